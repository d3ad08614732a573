// Tile sequencer

module gve_ctrl (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             axi_phase,
    input             axi_phase_next,
    input             axi_rst_n,

    input             head_valid,
    input             head_mode,
    input      [10:0] head_rows,
    input      [12:0] head_cols,
    input      [13:0] head_row_base,
    input      [5:0]  head_tfaw,
    input      [3:0]  head_trrd,
    input      [2:0]  head_tccds,
    input      [3:0]  head_tccdl,
    input      [4:0]  head_tmac,
    output reg        core_pop,
    output reg        core_done,
    output reg        core_busy,
    output reg        core_results,

    output            load_valid,
    input             load_ready,
    output            load_half,
    output     [8:0]  load_beats,
    input             load_done,
    input             load_done_half,

    output            split_valid,
    input             split_ready,
    output            split_half,
    output            split_mode,
    output     [8:0]  split_beats,
    output     [6:0]  split_quarter,
    output     [3:0]  split_select,
    input             split_done,
    input             split_done_half,

    output reg        info_write,
    output reg        info_half,
    output reg        info_mode,
    output reg [7:0]  info_groups,
    output reg [23:0] info_last_group,
    output reg [3:0]  info_has_groups,

    input      [1:0]  result_half_free,
    input             tile_done,
    input             results_waiting,

    output reg [3:0]  tile_valid,
    input      [3:0]  tile_ready,
    output reg        tile_mode,
    output reg [43:0] tile_rows,
    output reg [27:0] tile_groups,
    output reg [4:0]  tile_chunks,
    output reg [13:0] tile_row_base,
    output reg [5:0]  cfg_tfaw,
    output reg [3:0]  cfg_trrd,
    output reg [2:0]  cfg_tccds,
    output reg [3:0]  cfg_tccdl,
    output reg [4:0]  cfg_tmac
);

    // Tile contexts, one per vector buffer half. Tiles pass through them in
    // queue order, so each stage keeps its own pointer.
    reg [1:0]  context_valid;
    reg [1:0]  context_load_issued;
    reg [1:0]  context_loaded;
    reg [1:0]  context_started;
    reg [1:0]  context_split_issued;
    reg [3:0]  context_select0;
    reg [3:0]  context_select1;
    reg [60:0] context_descriptor0;
    reg [60:0] context_descriptor1;

    reg        take_pointer;
    reg        load_pointer;
    reg        start_pointer;
    reg        split_pointer;
    reg        dispatching;
    reg [1:0]  done_owed;
    reg [2:0]  tiles_in_core;

    integer slice;

    // take the queue head in a cycle that ends on an axi_clk edge
    wire want_take = ~context_valid[take_pointer] & head_valid & axi_rst_n;
    wire take = core_pop;

    wire [60:0] head_descriptor = {head_tmac, head_tccdl, head_tccds, head_trrd, head_tfaw,
                                   head_row_base, head_cols, head_rows, head_mode};

    wire context0_clk;
    wire context1_clk;

    gve_clock_gate u_context0_gate (
        .clk       (clk),
        .enable    (take & ~take_pointer),
        .scan_en   (scan_en),
        .gated_clk (context0_clk)
    );

    gve_clock_gate u_context1_gate (
        .clk       (clk),
        .enable    (take & take_pointer),
        .scan_en   (scan_en),
        .gated_clk (context1_clk)
    );

    always @(posedge context0_clk) begin
        context_descriptor0 <= head_descriptor;
    end

    always @(posedge context1_clk) begin
        context_descriptor1 <= head_descriptor;
    end

    // vector load request
    wire [60:0] load_descriptor = load_pointer ? context_descriptor1 : context_descriptor0;

    assign load_valid = context_valid[load_pointer] & ~context_load_issued[load_pointer];
    assign load_half = load_pointer;
    assign load_beats = load_descriptor[24:16];

    wire load_take = load_valid & load_ready;

    // split request, once the vector is in and the slices hold the descriptor
    wire [60:0] split_descriptor = split_pointer ? context_descriptor1 : context_descriptor0;

    assign split_valid = context_valid[split_pointer] & context_loaded[split_pointer]
                       & context_started[split_pointer] & ~context_split_issued[split_pointer];
    assign split_half = split_pointer;
    assign split_mode = split_descriptor[0];
    assign split_beats = split_descriptor[24:16];
    assign split_quarter = split_descriptor[24:18];
    assign split_select = split_pointer ? context_select1 : context_select0;

    wire split_take = split_valid & split_ready;

    // derive the per-slice descriptors of the tile to start
    wire [60:0] start_descriptor = start_pointer ? context_descriptor1 : context_descriptor0;
    wire        start_mode = start_descriptor[0];
    wire [10:0] start_rows = start_descriptor[11:1];
    wire [12:0] start_cols = start_descriptor[24:12];
    wire [7:0]  groups_total = start_rows[10:3] + {7'd0, start_rows[2:0] != 3'd0};
    wire [1:0]  last_group_slice = groups_total[1:0] - 2'd1;
    wire        partial_group = start_rows[2:0] != 3'd0;

    reg  [7:0]  v_sum [0:3];
    reg  [5:0]  v_groups [0:3];
    reg  [10:0] slice_rows [0:3];
    reg  [6:0]  slice_groups [0:3];
    reg  [3:0]  slice_select;

    // Every K slice gets all R rows and groups. A V slice gets groups 4h + c,
    // and only the slice holding row R-1 keeps the low three bits of R.
    always @(*) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            v_sum[slice] = groups_total + 8'd3 - slice[7:0];
            v_groups[slice] = v_sum[slice][7:2];
            if (start_mode) begin
                slice_groups[slice] = {1'b0, v_groups[slice]};
                if (partial_group && (last_group_slice == slice[1:0])) begin
                    slice_rows[slice] = {2'd0, v_groups[slice] - 6'd1, start_rows[2:0]};
                end else begin
                    slice_rows[slice] = {2'd0, v_groups[slice], 3'd0};
                end
                slice_select[slice] = v_groups[slice] != 6'd0;
            end else begin
                slice_groups[slice] = groups_total[6:0];
                slice_rows[slice] = start_rows;
                slice_select[slice] = 1'b1;
            end
        end
    end

    wire [4:0] start_chunks = start_mode ? start_cols[10:6] : start_cols[12:8];

    // start a tile only when its result half is free
    wire start_go = context_valid[start_pointer] & ~context_started[start_pointer]
                  & ~dispatching & result_half_free[start_pointer];
    wire dispatch_end = dispatching & ((tile_valid & ~tile_ready) == 4'd0);

    // descriptors to the slices
    always @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 4'd0;
            dispatching <= 1'b0;
            tile_mode <= 1'b0;
            tile_rows <= 44'd0;
            tile_groups <= 28'd0;
            tile_chunks <= 5'd0;
            tile_row_base <= 14'd0;
            cfg_tfaw <= 6'd0;
            cfg_trrd <= 4'd0;
            cfg_tccds <= 3'd0;
            cfg_tccdl <= 4'd0;
            cfg_tmac <= 5'd0;
        end else if (start_go) begin
            tile_valid <= slice_select;
            dispatching <= 1'b1;
            tile_mode <= start_mode;
            tile_rows <= {slice_rows[3], slice_rows[2], slice_rows[1], slice_rows[0]};
            tile_groups <= {slice_groups[3], slice_groups[2], slice_groups[1], slice_groups[0]};
            tile_chunks <= start_chunks;
            tile_row_base <= start_descriptor[38:25];
            cfg_tfaw <= start_descriptor[44:39];
            cfg_trrd <= start_descriptor[48:45];
            cfg_tccds <= start_descriptor[51:49];
            cfg_tccdl <= start_descriptor[55:52];
            cfg_tmac <= start_descriptor[60:56];
        end else begin
            tile_valid <= tile_valid & ~tile_ready;
            if (dispatch_end) begin
                dispatching <= 1'b0;
            end
        end
    end

    // tile bookkeeping for the tree and the result buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            info_write <= 1'b0;
        end else begin
            info_write <= start_go;
        end
    end

    always @(posedge clk) begin
        if (start_go) begin
            info_half <= start_pointer;
            info_mode <= start_mode;
            info_groups <= groups_total;
            info_last_group <= {slice_groups[3][5:0] - 6'd1, slice_groups[2][5:0] - 6'd1,
                                slice_groups[1][5:0] - 6'd1, slice_groups[0][5:0] - 6'd1};
            info_has_groups <= slice_select;
        end
    end

    // context flags
    always @(posedge clk) begin
        if (!rst_n) begin
            context_valid <= 2'd0;
            context_load_issued <= 2'd0;
            context_loaded <= 2'd0;
            context_started <= 2'd0;
            context_split_issued <= 2'd0;
            take_pointer <= 1'b0;
            load_pointer <= 1'b0;
            start_pointer <= 1'b0;
            split_pointer <= 1'b0;
        end else begin
            if (take) begin
                context_valid[take_pointer] <= 1'b1;
                take_pointer <= ~take_pointer;
            end
            if (load_take) begin
                context_load_issued[load_pointer] <= 1'b1;
                load_pointer <= ~load_pointer;
            end
            if (load_done) begin
                context_loaded[load_done_half] <= 1'b1;
            end
            if (dispatch_end) begin
                context_started[start_pointer] <= 1'b1;
                start_pointer <= ~start_pointer;
            end
            if (split_take) begin
                context_split_issued[split_pointer] <= 1'b1;
                split_pointer <= ~split_pointer;
            end
            if (split_done) begin
                context_valid[split_done_half] <= 1'b0;
                context_load_issued[split_done_half] <= 1'b0;
                context_loaded[split_done_half] <= 1'b0;
                context_started[split_done_half] <= 1'b0;
                context_split_issued[split_done_half] <= 1'b0;
            end
        end
    end

    // remember which slices the tile went to
    always @(posedge clk) begin
        if (start_go & ~start_pointer) begin
            context_select0 <= slice_select;
        end
        if (start_go & start_pointer) begin
            context_select1 <= slice_select;
        end
    end

    // pop the head and track the tiles in the core
    wire [2:0] tiles_next = tiles_in_core + {2'd0, take} - {2'd0, tile_done};

    always @(posedge clk) begin
        if (!rst_n) begin
            core_pop <= 1'b0;
            core_busy <= 1'b0;
            core_results <= 1'b0;
            tiles_in_core <= 3'd0;
        end else begin
            core_pop <= axi_phase_next & want_take;
            tiles_in_core <= tiles_next;
            core_busy <= tiles_next != 3'd0;
            core_results <= results_waiting;
        end
    end

    // report finished tiles
    // A done event stays on core_done until a cycle with axi_phase high has
    // ended, so the AXI domain counts it exactly once. Only the AXI reset
    // clears the events owed, since they belong to its counter: a tile whose
    // last result left just before a core reset is still counted.
    wire done_sent = core_done & axi_phase;
    wire [1:0] done_owed_next = done_owed + {1'b0, tile_done} - {1'b0, done_sent};

    always @(posedge clk) begin
        if (!axi_rst_n) begin
            done_owed <= 2'd0;
            core_done <= 1'b0;
        end else begin
            done_owed <= done_owed_next;
            core_done <= done_owed_next != 2'd0;
        end
    end

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // check the bookkeeping limits
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(tile_done && axi_rst_n && (done_owed == 2'd3) && !done_sent));
            assert (!(take && !head_valid));
            assert (!(load_done && !context_load_issued[load_done_half]));
            assert (!(split_done && !context_split_issued[split_done_half]));
        end
    end

endmodule
