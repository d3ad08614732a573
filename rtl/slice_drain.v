// Completion FIFOs, PC combine and result port

module slice_drain (
    input              clk,
    input              rst_n,
    input              scan_en,

    // finished groups of both pseudo-channels
    input              complete0_valid,
    input      [255:0] complete0_data,
    input      [5:0]   complete0_address,
    input              complete0_tile_last,
    input              complete1_valid,
    input      [255:0] complete1_data,
    input      [5:0]   complete1_address,
    input              complete1_tile_last,

    // reservations seen by the schedulers
    output reg [2:0]   combine_count,
    output reg [2:0]   credit_limit,

    // result port
    output reg         res_valid,
    output reg [255:0] res_data,
    output reg [7:0]   res_lane_valid,
    output reg [5:0]   res_group,
    input              res_credit
);

    // Register the reset at the unit, so that the slice's reset pin drives
    // one flop per unit. The port handshake flops are also held by the pin,
    // so that they drop with it and release with the logic behind them.
    reg  local_rst_n;
    wire port_rst_n = rst_n & local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    localparam ENTRIES = 4;

    reg  [2:0]   fifo0_count;
    reg  [2:0]   fifo1_count;

    reg          credit_q;
    reg  [2:0]   results_sent;

    // Revision B clears lane-valid bits of a tile's last group by this mark,
    // so it is kept, with its path through the tags, although nothing in
    // revision A reads it.
    (* keep *) reg result_tile_last;

    wire         held0;
    wire         held1;
    wire         combine;
    wire         push0;
    wire         push1;
    wire         pop0;
    wire         pop1;
    wire [255:0] operand0;
    wire [255:0] operand1;
    wire [6:0]   tag0;
    wire [6:0]   tag1;
    wire [255:0] total;
    wire         result_clk;

    wire [255:0] entry0_data [0:ENTRIES];
    wire [255:0] entry1_data [0:ENTRIES];
    wire [6:0]   entry0_tag  [0:ENTRIES];
    wire [6:0]   entry1_tag  [0:ENTRIES];

    // combine as soon as both PCs hold a group
    assign held0   = fifo0_count != 3'd0;
    assign held1   = fifo1_count != 3'd0;
    assign combine = (held0 | complete0_valid) & (held1 | complete1_valid);

    // A group finished this cycle bypasses an empty FIFO.
    assign pop0  = combine & held0;
    assign pop1  = combine & held1;
    assign push0 = complete0_valid & ~(combine & ~held0);
    assign push1 = complete1_valid & ~(combine & ~held1);

    // Completion entries shift towards entry 0 on a combine, so that the
    // head is always entry 0 and no wide read select sits before the add.
    // Each entry loads through its own clock gate, from the entry above or
    // from the accumulator.
    assign entry0_data[ENTRIES] = complete0_data;
    assign entry1_data[ENTRIES] = complete1_data;
    assign entry0_tag[ENTRIES]  = {complete0_address, complete0_tile_last};
    assign entry1_tag[ENTRIES]  = {complete1_address, complete1_tile_last};

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire        entry0_clk;
            wire        entry1_clk;
            wire        shift0;
            wire        shift1;
            wire        load0;
            wire        load1;
            reg [255:0] fifo0_data;
            reg [255:0] fifo1_data;
            reg [6:0]   fifo0_tag;
            reg [6:0]   fifo1_tag;

            // take the entry above on a pop, the new group at the tail
            assign shift0 = pop0 & (entry + 1 < fifo0_count);
            assign shift1 = pop1 & (entry + 1 < fifo1_count);
            assign load0  = push0 & (entry == fifo0_count - {2'd0, pop0});
            assign load1  = push1 & (entry == fifo1_count - {2'd0, pop1});

            gve_clock_gate u_entry0_gate (
                .clk       (clk),
                .enable    (shift0 | load0),
                .scan_en   (scan_en),
                .gated_clk (entry0_clk)
            );

            gve_clock_gate u_entry1_gate (
                .clk       (clk),
                .enable    (shift1 | load1),
                .scan_en   (scan_en),
                .gated_clk (entry1_clk)
            );

            always @(posedge entry0_clk) begin
                fifo0_data <= shift0 ? entry0_data[entry+1] : complete0_data;
                fifo0_tag  <= shift0 ? entry0_tag[entry+1] : {complete0_address, complete0_tile_last};
            end

            always @(posedge entry1_clk) begin
                fifo1_data <= shift1 ? entry1_data[entry+1] : complete1_data;
                fifo1_tag  <= shift1 ? entry1_tag[entry+1] : {complete1_address, complete1_tile_last};
            end

            assign entry0_data[entry] = fifo0_data;
            assign entry1_data[entry] = fifo1_data;
            assign entry0_tag[entry]  = fifo0_tag;
            assign entry1_tag[entry]  = fifo1_tag;
        end
    endgenerate

    assign operand0 = held0 ? entry0_data[0] : complete0_data;
    assign operand1 = held1 ? entry1_data[0] : complete1_data;
    assign tag0     = held0 ? entry0_tag[0] : entry0_tag[ENTRIES];
    assign tag1     = held1 ? entry1_tag[0] : entry1_tag[ENTRIES];

    // count FIFO entries
    always @(posedge clk) begin
        if (!local_rst_n) begin
            fifo0_count <= 3'd0;
            fifo1_count <= 3'd0;
        end else begin
            fifo0_count <= fifo0_count + {2'd0, push0} - {2'd0, pop0};
            fifo1_count <= fifo1_count + {2'd0, push1} - {2'd0, pop1};
        end
    end

    // add the two halves of the channel lane by lane
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign total[32*lane +: 32] = operand0[32*lane +: 32] + operand1[32*lane +: 32];
        end
    endgenerate

    gve_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (combine),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // Keep the last-group mark with the result, which revision B needs to
    // clear the lanes beyond the row count. Revision A sets every lane valid.
    always @(posedge result_clk) begin
        res_data         <= total;
        res_group        <= tag0[6:1];
        result_tile_last <= tag0[0];
    end

    // send the result, all lanes valid
    always @(posedge clk) begin
        if (!port_rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= combine;
        end
    end

    // One register for each lane-valid output, kept apart although all eight
    // hold the same value here, so that revision B sets the lanes of a tile's
    // last group at the registers' inputs and the outputs keep these arcs.
    (* keep *) always @(posedge clk) begin
        if (!local_rst_n) begin
            res_lane_valid <= 8'h00;
        end else begin
            res_lane_valid <= 8'hff;
        end
    end

    // count combines and returned credits
    always @(posedge clk) begin
        if (!local_rst_n) begin
            combine_count <= 3'd0;
            credit_q      <= 1'b0;
            credit_limit  <= 3'd4;
            results_sent  <= 3'd0;
        end else begin
            combine_count <= combine_count + {2'd0, combine};
            credit_q      <= res_credit;
            credit_limit  <= credit_limit + {2'd0, credit_q};
            results_sent  <= results_sent + {2'd0, res_valid};
        end
    end

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (local_rst_n),
        .armed (checks_armed)
    );

    // check that both PCs finish the same group
    always @(posedge clk) begin
        if (local_rst_n && checks_armed && combine) begin
            assert (tag0 == tag1);
        end
    end

    // spend only credits that were returned, and never overfill a FIFO
    always @(posedge clk) begin
        if (local_rst_n && checks_armed && res_valid) begin
            assert (credit_limit != results_sent);
        end
        if (local_rst_n && checks_armed) begin
            assert (fifo0_count <= ENTRIES && fifo1_count <= ENTRIES);
        end
    end

endmodule
