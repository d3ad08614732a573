// Result buffer and drain

module gve_resbuf (
    input              clk,
    input              rst_n,
    input              port_rst_n,
    input              scan_en,

    input              info_write,
    input              info_half,
    input      [7:0]   info_groups,

    input              sum_valid,
    input              sum_half,
    input      [6:0]   sum_entry,
    input      [7:0]   sum_lane_valid,
    input      [255:0] sum_data,

    output     [1:0]   half_free,
    output reg         tile_done,
    output reg         results_waiting,

    output reg         vu_res_valid,
    input              vu_res_ready,
    output reg [255:0] vu_res_data,
    output reg [7:0]   vu_res_lane_valid
);

    reg         write_valid;
    reg         write_half;
    reg [6:0]   write_entry;
    reg [7:0]   write_lanes;
    reg [255:0] write_data;

    reg [1:0]   half_busy;
    reg [7:0]   writes_left0;
    reg [7:0]   writes_left1;
    reg [6:0]   last_entry0;
    reg [6:0]   last_entry1;
    reg [7:0]   last_lanes0;
    reg [7:0]   last_lanes1;

    reg         drain_half;
    reg [6:0]   drain_entry;
    reg         pending;
    reg         pending_last;
    reg [7:0]   pending_lanes;
    reg         output_last;
    reg         spare_valid;
    reg         spare_last;
    reg [7:0]   spare_lanes;
    reg [255:0] spare_data;

    // write register in front of the SRAMs
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= sum_valid;
        end
        write_half <= sum_half;
        write_entry <= sum_entry;
        write_lanes <= sum_lane_valid;
        write_data <= sum_data;
    end

    // count the writes of each half's tile
    wire write0 = write_valid & ~write_half;
    wire write1 = write_valid & write_half;
    wire complete0 = half_busy[0] & (writes_left0 == 8'd0);
    wire complete1 = half_busy[1] & (writes_left1 == 8'd0);

    always @(posedge clk) begin
        if (info_write & ~info_half) begin
            writes_left0 <= info_groups;
            last_entry0 <= info_groups[6:0] - 7'd1;
        end else if (write0) begin
            writes_left0 <= writes_left0 - 8'd1;
        end
        if (info_write & info_half) begin
            writes_left1 <= info_groups;
            last_entry1 <= info_groups[6:0] - 7'd1;
        end else if (write1) begin
            writes_left1 <= writes_left1 - 8'd1;
        end
    end

    // keep the lane-valid bits of each tile's last entry
    always @(posedge clk) begin
        if (write0 & (write_entry == last_entry0)) begin
            last_lanes0 <= write_lanes;
        end
        if (write1 & (write_entry == last_entry1)) begin
            last_lanes1 <= write_lanes;
        end
    end

    // Drain the completed half in entry order, in cycles the tree leaves free.
    // The read ignores whether the output beat leaves in this cycle, to keep
    // vu_res_ready off the SRAM pins.
    wire drain_complete = drain_half ? complete1 : complete0;
    wire [6:0] drain_last_entry = drain_half ? last_entry1 : last_entry0;
    wire [7:0] drain_last_lanes = drain_half ? last_lanes1 : last_lanes0;
    wire room = ~((vu_res_valid & spare_valid) | (vu_res_valid & pending) | (spare_valid & pending));
    wire read_issue = drain_complete & ~write_valid & room;
    wire read_last = drain_entry == drain_last_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            half_busy <= 2'd0;
            drain_half <= 1'b0;
            drain_entry <= 7'd0;
            pending <= 1'b0;
        end else begin
            pending <= read_issue;
            if (info_write) begin
                half_busy[info_half] <= 1'b1;
            end
            if (read_issue) begin
                if (read_last) begin
                    half_busy[drain_half] <= 1'b0;
                    drain_half <= ~drain_half;
                    drain_entry <= 7'd0;
                end else begin
                    drain_entry <= drain_entry + 7'd1;
                end
            end
        end
        if (read_issue) begin
            pending_last <= read_last;
            pending_lanes <= read_last ? drain_last_lanes : 8'hff;
        end
    end

    assign half_free = ~half_busy;

    // two SRAMs side by side, lanes 0 to 3 and 4 to 7
    wire [7:0]   sram_address = write_valid ? {write_half, write_entry} : {drain_half, drain_entry};
    wire [255:0] read_data;

    gve_sram_256x128 u_low_lanes (
        .clk          (clk),
        .enable       (write_valid | read_issue),
        .write_enable (write_valid),
        .address      (sram_address),
        .write_data   (write_data[127:0]),
        .read_data    (read_data[127:0])
    );

    gve_sram_256x128 u_high_lanes (
        .clk          (clk),
        .enable       (write_valid | read_issue),
        .write_enable (write_valid),
        .address      (sram_address),
        .write_data   (write_data[255:128]),
        .read_data    (read_data[255:128])
    );

    // result port with one spare entry
    wire output_free = ~vu_res_valid | vu_res_ready;
    wire output_offer = spare_valid | pending;
    wire load_output = output_free & output_offer;
    wire load_spare = pending & ~(output_free & ~spare_valid);

    // Open the data clock gates for every entry that could load, whatever
    // vu_res_ready does. The gates sit early in the clock tree and leave their
    // enables little time, so output_free only selects in the data path
    // between the new entry and the held one. The spare may load an entry
    // that goes straight out, and then stays invalid.
    wire spare_offer = pending & (spare_valid | vu_res_valid);

    always @(posedge clk) begin
        if (!port_rst_n) begin
            vu_res_valid <= 1'b0;
        end else if (output_free) begin
            vu_res_valid <= spare_valid | pending;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            vu_res_lane_valid <= 8'd0;
            output_last <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (load_output) begin
                vu_res_lane_valid <= spare_valid ? spare_lanes : pending_lanes;
                output_last <= spare_valid ? spare_last : pending_last;
            end
            if (load_spare) begin
                spare_valid <= 1'b1;
            end else if (load_output) begin
                spare_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (spare_offer) begin
            spare_last <= pending_last;
            spare_lanes <= pending_lanes;
        end
    end

    // wide data registers on gated clocks
    wire output_clk;
    wire spare_clk;

    gve_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_offer),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    gve_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_offer),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    // Write the hold as gates, not as an enable. Synthesis turns a register
    // enable into one more clock gate, which would put vu_res_ready back on
    // a gate enable.
    wire [255:0] output_next = spare_valid ? spare_data : read_data;

    always @(posedge output_clk) begin
        vu_res_data <= ({256{output_free}} & output_next) | ({256{~output_free}} & vu_res_data);
    end

    always @(posedge spare_clk) begin
        spare_data <= read_data;
    end

    // report finished tiles and waiting results
    always @(posedge clk) begin
        if (!rst_n) begin
            tile_done <= 1'b0;
            results_waiting <= 1'b0;
        end else begin
            tile_done <= vu_res_valid & vu_res_ready & output_last;
            results_waiting <= complete0 | complete1 | vu_res_valid | spare_valid | pending;
        end
    end

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // check the write and drain bookkeeping
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(write0 && (!half_busy[0] || (writes_left0 == 8'd0))));
            assert (!(write1 && (!half_busy[1] || (writes_left1 == 8'd0))));
            assert (!(info_write && half_busy[info_half]));
            assert (!(load_spare && spare_valid && !load_output));
        end
    end

endmodule
