// Vector segment split

module gve_split (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              split_valid,
    output             split_ready,
    input              split_half,
    input              split_mode,
    input      [8:0]   split_beats,
    input      [6:0]   split_quarter,
    input      [3:0]   split_select,
    output reg         split_done,
    output reg         split_done_half,

    output             read_enable,
    output             read_half,
    output     [7:0]   read_address,
    input      [127:0] read_data,

    output reg [3:0]   seg_valid,
    input      [3:0]   seg_ready,
    output reg [127:0] seg_data
);

    reg         active;
    reg         half;
    reg         mode;
    reg [3:0]   select;
    reg [7:0]   slice_address0;
    reg [7:0]   slice_address1;
    reg [7:0]   slice_address2;
    reg [7:0]   slice_address3;
    reg [7:0]   last_address;
    reg [1:0]   turn;
    reg         pending;
    reg [3:0]   pending_select;
    reg         spare0_valid;
    reg [3:0]   spare0_select;
    reg [127:0] spare0_data;
    reg         spare1_valid;
    reg [3:0]   spare1_select;
    reg [127:0] spare1_data;

    // A beat is read only when the output register, the two spare registers
    // and the read in flight leave room for it. The read ignores whether the
    // output beat leaves in this cycle, to keep seg_ready off the SRAM pins,
    // and the second spare register makes up for that at one beat a cycle.
    wire output_busy = seg_valid != 4'd0;
    wire room = ~((output_busy & spare0_valid & (spare1_valid | pending)) | (spare1_valid & pending));
    wire issue = active & room;

    // K takes the four quarters in turn, a beat each, so every slice gets its
    // first chunk early and the slices start together. V reads the vector in
    // order and sends each beat to every chosen slice.
    reg [7:0] address;

    always @(*) begin
        case (turn)
            2'd1:    address = slice_address1;
            2'd2:    address = slice_address2;
            2'd3:    address = slice_address3;
            default: address = slice_address0;
        endcase
    end

    wire       last_read = address == last_address;
    wire [3:0] turn_select = 4'd1 << turn;
    wire [3:0] beat_select = mode ? select : turn_select;
    wire [7:0] quarter = {1'b0, split_quarter};

    assign split_ready = ~active;

    wire take = split_valid & ~active;

    assign read_enable = issue;
    assign read_half = half;
    assign read_address = address;

    // walk the tile's vector
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            turn <= 2'd0;
            split_done <= 1'b0;
        end else begin
            split_done <= issue & last_read;
            if (take) begin
                active <= 1'b1;
                turn <= 2'd0;
            end else if (issue) begin
                active <= ~last_read;
                if (!mode) begin
                    turn <= turn + 2'd1;
                end
            end
        end
    end

    // start each quarter at its own base
    always @(posedge clk) begin
        if (take) begin
            slice_address0 <= 8'd0;
            slice_address1 <= quarter;
            slice_address2 <= {quarter[6:0], 1'b0};
            slice_address3 <= quarter + {quarter[6:0], 1'b0};
        end else if (issue) begin
            if (turn == 2'd0) begin
                slice_address0 <= slice_address0 + 8'd1;
            end
            if (turn == 2'd1) begin
                slice_address1 <= slice_address1 + 8'd1;
            end
            if (turn == 2'd2) begin
                slice_address2 <= slice_address2 + 8'd1;
            end
            if (turn == 2'd3) begin
                slice_address3 <= slice_address3 + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            half <= split_half;
            mode <= split_mode;
            select <= split_select;
            last_address <= split_beats[7:0] - 8'd1;
        end
        if (issue & last_read) begin
            split_done_half <= half;
        end
    end

    // track the read in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= issue;
        end
        if (issue) begin
            pending_select <= beat_select;
        end
    end

    // hold the beat until every chosen slice has taken it
    wire [3:0] still_waiting = seg_valid & ~seg_ready;
    wire       output_free = still_waiting == 4'd0;

    // keep the waiting beats in order in the spare registers
    wire spare0_from_spare1 = output_free & spare1_valid;
    wire spare0_load = spare0_from_spare1 | (pending & (output_free ? spare0_valid & ~spare1_valid : ~spare0_valid));
    wire spare0_keep = ~output_free & spare0_valid;
    wire spare1_load = pending & (output_free ? spare1_valid : spare0_valid & ~spare1_valid);
    wire spare1_keep = ~output_free & spare1_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            seg_valid <= 4'd0;
            spare0_valid <= 1'b0;
            spare1_valid <= 1'b0;
        end else begin
            if (output_free) begin
                if (spare0_valid) begin
                    seg_valid <= spare0_select;
                end else if (pending) begin
                    seg_valid <= pending_select;
                end else begin
                    seg_valid <= 4'd0;
                end
            end else begin
                seg_valid <= still_waiting;
            end
            spare0_valid <= spare0_load | spare0_keep;
            spare1_valid <= spare1_load | spare1_keep;
        end
    end

    always @(posedge clk) begin
        if (spare0_load) begin
            spare0_select <= spare0_from_spare1 ? spare1_select : pending_select;
        end
        if (spare1_load) begin
            spare1_select <= pending_select;
        end
    end

    // Open each data clock gate for every beat that could load, whatever
    // seg_ready does. The gates sit early in the clock tree and leave their
    // enables little time, so output_free only selects in the data path
    // between the new beat and the held one. A spare that loads a beat it
    // does not keep stays invalid.
    wire output_offer = spare0_valid | pending;
    wire spare0_offer = spare1_valid | pending;
    wire spare1_offer = pending & spare0_valid;
    wire spare0_hold = spare0_valid & ~output_free;

    // beat data on gated clocks
    wire output_clk;
    wire spare0_clk;
    wire spare1_clk;

    gve_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_offer),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    gve_clock_gate u_spare0_gate (
        .clk       (clk),
        .enable    (spare0_offer),
        .scan_en   (scan_en),
        .gated_clk (spare0_clk)
    );

    gve_clock_gate u_spare1_gate (
        .clk       (clk),
        .enable    (spare1_offer),
        .scan_en   (scan_en),
        .gated_clk (spare1_clk)
    );

    // Write the holds as gates, not as enables. Synthesis turns a register
    // enable into one more clock gate, which would put seg_ready back on a
    // gate enable.
    wire [127:0] output_next = spare0_valid ? spare0_data : read_data;
    wire [127:0] spare0_next = spare1_valid ? spare1_data : read_data;

    always @(posedge output_clk) begin
        seg_data <= ({128{output_free}} & output_next) | ({128{~output_free}} & seg_data);
    end

    always @(posedge spare0_clk) begin
        spare0_data <= ({128{~spare0_hold}} & spare0_next) | ({128{spare0_hold}} & spare0_data);
    end

    always @(posedge spare1_clk) begin
        spare1_data <= read_data;
    end

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // check that a beat never meets full spare registers
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(pending && !output_free && spare1_valid));
            assert (!(spare1_valid && !spare0_valid));
        end
    end

endmodule
