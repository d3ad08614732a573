// Result adder tree

module gve_tree (
    input               clk,
    input               rst_n,
    input               scan_en,

    input      [3:0]    res_valid,
    input      [1023:0] res_data,
    input      [31:0]   res_lane_valid,
    input      [23:0]   res_group,
    output reg [3:0]    res_credit,

    input               info_write,
    input               info_half,
    input               info_mode,
    input      [23:0]   info_last_group,
    input      [3:0]    info_has_groups,

    output reg          sum_valid,
    output reg          sum_half,
    output reg [6:0]    sum_entry,
    output reg [7:0]    sum_lane_valid,
    output reg [255:0]  sum_data
);

    // per-tile state, one set per result half
    reg [1:0]  tile_active;
    reg [1:0]  tile_mode;
    reg [23:0] tile_last_group0;
    reg [23:0] tile_last_group1;
    reg [3:0]  tile_has_groups0;
    reg [3:0]  tile_has_groups1;
    reg [3:0]  tile_finished0;
    reg [3:0]  tile_finished1;

    // the half each input is on, and the V slot
    reg [3:0]  input_half;
    reg [1:0]  slot;

    wire [3:0]    head_valid;
    wire [1023:0] operand;
    wire [31:0]   head_lanes;
    wire [23:0]   head_group;
    wire [3:0]    current_open;
    wire [3:0]    current_mode;
    wire [3:0]    current_has;
    wire [23:0]   current_last;
    wire [3:0]    pop;

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    genvar c;
    genvar lane;

    generate
        for (c = 0; c < 4; c = c + 1) begin : input_path
            reg         input_valid;
            reg [255:0] input_data;
            reg [13:0]  input_tag;
            reg [1:0]   fifo_count;
            reg [269:0] fifo_entry0;
            reg [269:0] fifo_entry1;
            reg [269:0] fifo_entry2;

            // Tree input register, placed where the result buses meet. It is
            // also the fourth entry of the alignment FIFO, so it keeps its group
            // while the three FIFO entries are full. The credits keep the slice
            // from sending in that time.
            wire fifo_empty = fifo_count == 2'd0;
            wire direct_pop = pop[c] & fifo_empty;
            wire fifo_pull = pop[c] & ~fifo_empty;
            wire fifo_space = (fifo_count != 2'd3) | fifo_pull;
            wire fifo_push = input_valid & ~direct_pop & fifo_space;
            wire input_leaves = direct_pop | fifo_push;
            wire input_clk;

            always @(posedge clk) begin
                if (!rst_n) begin
                    input_valid <= 1'b0;
                end else begin
                    input_valid <= res_valid[c] | (input_valid & ~input_leaves);
                end
            end

            gve_clock_gate u_input_gate (
                .clk       (clk),
                .enable    (res_valid[c]),
                .scan_en   (scan_en),
                .gated_clk (input_clk)
            );

            always @(posedge input_clk) begin
                input_data <= res_data[256*c +: 256];
                input_tag <= {res_group[6*c +: 6], res_lane_valid[8*c +: 8]};
            end

            // Alignment FIFO with one-hot pointers. The read pointer selects
            // the head in the same AND-OR that zeroes inputs which stay, so the
            // entries need no read multiplexer of their own.
            reg  [2:0]   fifo_write;
            reg  [2:0]   fifo_read;
            wire [269:0] fifo_in = {input_tag, input_data};

            always @(posedge clk) begin
                if (!rst_n) begin
                    fifo_count <= 2'd0;
                    fifo_write <= 3'b001;
                    fifo_read <= 3'b001;
                end else begin
                    fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pull};
                    if (fifo_push) begin
                        fifo_write <= {fifo_write[1:0], fifo_write[2]};
                    end
                    if (fifo_pull) begin
                        fifo_read <= {fifo_read[1:0], fifo_read[2]};
                    end
                end
            end

            // FIFO entries on gated clocks
            wire entry0_clk;
            wire entry1_clk;
            wire entry2_clk;

            gve_clock_gate u_entry0_gate (
                .clk       (clk),
                .enable    (fifo_push & fifo_write[0]),
                .scan_en   (scan_en),
                .gated_clk (entry0_clk)
            );

            gve_clock_gate u_entry1_gate (
                .clk       (clk),
                .enable    (fifo_push & fifo_write[1]),
                .scan_en   (scan_en),
                .gated_clk (entry1_clk)
            );

            gve_clock_gate u_entry2_gate (
                .clk       (clk),
                .enable    (fifo_push & fifo_write[2]),
                .scan_en   (scan_en),
                .gated_clk (entry2_clk)
            );

            always @(posedge entry0_clk) begin
                fifo_entry0 <= fifo_in;
            end

            always @(posedge entry1_clk) begin
                fifo_entry1 <= fifo_in;
            end

            always @(posedge entry2_clk) begin
                fifo_entry2 <= fifo_in;
            end

            // head tag, from the input register when the FIFO is empty
            wire [13:0] fifo_tag = ({14{fifo_read[0]}} & fifo_entry0[269:256])
                                 | ({14{fifo_read[1]}} & fifo_entry1[269:256])
                                 | ({14{fifo_read[2]}} & fifo_entry2[269:256]);
            wire [13:0] head_tag = fifo_empty ? input_tag : fifo_tag;

            assign head_valid[c] = input_valid | ~fifo_empty;
            assign head_lanes[8*c +: 8] = head_tag[7:0];
            assign head_group[6*c +: 6] = head_tag[13:8];

            // select the leaving group, zero when the input stays
            wire [2:0] pull_select = fifo_read & {3{fifo_pull}};

            assign operand[256*c +: 256] = ({256{direct_pop}} & input_data)
                                         | ({256{pull_select[0]}} & fifo_entry0[255:0])
                                         | ({256{pull_select[1]}} & fifo_entry1[255:0])
                                         | ({256{pull_select[2]}} & fifo_entry2[255:0]);

            // look up the tile this input is on
            wire [5:0] last_group0 = tile_last_group0[6*c +: 6];
            wire [5:0] last_group1 = tile_last_group1[6*c +: 6];

            assign current_open[c] = input_half[c] ? (tile_active[1] & ~tile_finished1[c])
                                                   : (tile_active[0] & ~tile_finished0[c]);
            assign current_mode[c] = tile_mode[input_half[c]];
            assign current_has[c] = input_half[c] ? tile_has_groups1[c] : tile_has_groups0[c];
            assign current_last[6*c +: 6] = input_half[c] ? last_group1 : last_group0;

            // return a credit as each group leaves
            always @(posedge clk) begin
                if (!rst_n) begin
                    res_credit[c] <= 1'b0;
                end else begin
                    res_credit[c] <= pop[c];
                end
            end

            // check that the credits keep a held group from being overwritten
            always @(posedge clk) begin
                if (rst_n && checks_armed) begin
                    assert (!(res_valid[c] && input_valid && !input_leaves));
                end
            end
        end
    endgenerate

    // K merges the four inputs of one group, V takes one input per slot
    wire       same_half = (input_half == 4'b0000) | (input_half == 4'b1111);
    wire       k_ready = (head_valid == 4'b1111) & (current_open == 4'b1111) & same_half & ~current_mode[0];
    wire [3:0] v_ready = head_valid & current_open & current_has & current_mode;
    wire [3:0] slot_select = 4'd1 << slot;
    wire [3:0] v_fire = v_ready & slot_select;
    wire       fire = k_ready | (v_fire != 4'd0);

    assign pop = {4{k_ready}} | v_fire;

    // move each input to the next tile after its last group
    wire [3:0] finish_input;
    wire [3:0] skip_input;

    generate
        for (c = 0; c < 4; c = c + 1) begin : input_advance
            assign finish_input[c] = pop[c] & (head_group[6*c +: 6] == current_last[6*c +: 6]);
            assign skip_input[c] = current_open[c] & ~current_has[c];
        end
    endgenerate

    wire [3:0] advance = finish_input | skip_input;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_half <= 4'd0;
            slot <= 2'd0;
            tile_active <= 2'd0;
            tile_mode <= 2'd0;
            tile_finished0 <= 4'd0;
            tile_finished1 <= 4'd0;
        end else begin
            input_half <= input_half ^ advance;
            slot <= slot + 2'd1;
            tile_finished0 <= tile_finished0 | (advance & ~input_half);
            tile_finished1 <= tile_finished1 | (advance & input_half);
            if (tile_active[0] & (tile_finished0 == 4'b1111)) begin
                tile_active[0] <= 1'b0;
            end
            if (tile_active[1] & (tile_finished1 == 4'b1111)) begin
                tile_active[1] <= 1'b0;
            end
            if (info_write) begin
                tile_mode[info_half] <= info_mode;
            end
            if (info_write & ~info_half) begin
                tile_active[0] <= 1'b1;
                tile_finished0 <= 4'd0;
            end
            if (info_write & info_half) begin
                tile_active[1] <= 1'b1;
                tile_finished1 <= 4'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (info_write & ~info_half) begin
            tile_last_group0 <= info_last_group;
            tile_has_groups0 <= info_has_groups;
        end
        if (info_write & info_half) begin
            tile_last_group1 <= info_last_group;
            tile_has_groups1 <= info_has_groups;
        end
    end

    // Level 1 compresses the four operands to a sum and a carry word per
    // lane, with no carry chain. Operands of inputs that stay are zero, so a
    // V group passes through unchanged.
    reg          level1_valid;
    reg          level1_half;
    reg  [6:0]   level1_entry;
    reg  [7:0]   level1_lanes;
    reg  [255:0] level1_sum;
    reg  [255:0] level1_carry;

    wire [5:0] slot_group = head_group[6*slot +: 6];
    wire [7:0] slot_lanes = head_lanes[8*slot +: 8];
    wire [7:0] merged_lanes = head_lanes[7:0] & head_lanes[15:8] & head_lanes[23:16] & head_lanes[31:24];

    always @(posedge clk) begin
        if (!rst_n) begin
            level1_valid <= 1'b0;
        end else begin
            level1_valid <= fire;
        end
        if (k_ready) begin
            level1_half <= input_half[0];
            level1_entry <= {1'b0, head_group[5:0]};
            level1_lanes <= merged_lanes;
        end else begin
            level1_half <= input_half[slot];
            level1_entry <= {slot_group[4:0], slot};
            level1_lanes <= slot_lanes;
        end
    end

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : level1_lane
            wire [31:0] a = operand[32*lane +: 32];
            wire [31:0] b = operand[256 + 32*lane +: 32];
            wire [31:0] d = operand[512 + 32*lane +: 32];
            wire [31:0] e = operand[768 + 32*lane +: 32];

            // first full-adder row
            wire [31:0] partial_sum = a ^ b ^ d;
            wire [31:0] partial_carry = (a & b) | (a & d) | (b & d);
            wire [31:0] shifted_carry = {partial_carry[30:0], 1'b0};

            // second full-adder row
            wire [31:0] final_sum = partial_sum ^ shifted_carry ^ e;
            wire [31:0] final_carry = (partial_sum & shifted_carry) | (partial_sum & e) | (shifted_carry & e);

            always @(posedge clk) begin
                level1_sum[32*lane +: 32] <= final_sum;
                level1_carry[32*lane +: 32] <= {final_carry[30:0], 1'b0};
            end
        end
    endgenerate

    // level 2: one carry-propagate add per lane
    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= level1_valid;
        end
        sum_half <= level1_half;
        sum_entry <= level1_entry;
        sum_lane_valid <= level1_lanes;
    end

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : level2_lane
            always @(posedge clk) begin
                sum_data[32*lane +: 32] <= level1_sum[32*lane +: 32] + level1_carry[32*lane +: 32];
            end
        end
    endgenerate

    // Latency check. A head that may leave (K: all four parts present, V: its
    // own input) waits at most three cycles for its slot. A group that meets
    // no older group at the tree is therefore in the result buffer's write
    // register at most seven cycles after the slice's res_valid (input
    // register, up to three slot cycles, the cycle it leaves, two tree levels,
    // write register), one cycle inside the top's share of eight.
    reg  [2:0] wait_count [0:3];
    wire [3:0] may_leave = head_valid & current_open & current_has & (current_mode | {4{k_ready}});
    integer    index;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (!rst_n || !may_leave[index] || pop[index]) begin
                wait_count[index] <= 3'd0;
            end else begin
                wait_count[index] <= wait_count[index] + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (wait_count[0] <= 3'd3);
            assert (wait_count[1] <= 3'd3);
            assert (wait_count[2] <= 3'd3);
            assert (wait_count[3] <= 3'd3);
            assert (!(info_write && tile_active[info_half]));
            assert (!(k_ready && (head_group[5:0] != head_group[11:6])));
            assert (!(k_ready && (head_group[5:0] != head_group[17:12])));
            assert (!(k_ready && (head_group[5:0] != head_group[23:18])));
        end
    end

endmodule
