// Channel slice

module gve_slice #(
    parameter LOOKAHEAD_DEPTH = 8
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          test_mode,
    input  [1:0]   scan_in,
    output [1:0]   scan_out,

    // pseudo-channel 0
    output         pc0_cmd_valid,
    input          pc0_cmd_ready,
    output [27:0]  pc0_cmd,
    output [255:0] pc0_wdata,
    input          pc0_rdata_valid,
    input  [255:0] pc0_rdata,

    // pseudo-channel 1
    output         pc1_cmd_valid,
    input          pc1_cmd_ready,
    output [27:0]  pc1_cmd,
    output [255:0] pc1_wdata,
    input          pc1_rdata_valid,
    input  [255:0] pc1_rdata,

    // descriptor
    input          tile_valid,
    output         tile_ready,
    input          tile_mode,
    input  [10:0]  tile_rows,
    input  [6:0]   tile_groups,
    input  [4:0]   tile_chunks,
    input  [13:0]  tile_row_base,
    input  [5:0]   cfg_tfaw,
    input  [3:0]   cfg_trrd,
    input  [2:0]   cfg_tccds,
    input  [3:0]   cfg_tccdl,
    input  [4:0]   cfg_tmac,

    // vector segment
    input          seg_valid,
    output         seg_ready,
    input  [127:0] seg_data,

    // results
    output         res_valid,
    output [255:0] res_data,
    output [7:0]   res_lane_valid,
    output [5:0]   res_group,
    input          res_credit
);

    wire [1:0]   desc_valid;
    wire [1:0]   desc_loaded;
    wire [13:0]  desc_groups;
    wire [9:0]   desc_chunks;
    wire [27:0]  desc_row_base;
    wire [5:0]   tfaw;
    wire [3:0]   trrd;
    wire [2:0]   tccds;
    wire [3:0]   tccdl;
    wire [4:0]   tmac;
    wire         start;

    wire         retire0;
    wire         retire1;
    wire [255:0] broadcast_data;
    wire         broadcast_valid0;
    wire         broadcast_valid1;
    wire [1:0]   data_count0;
    wire [1:0]   data_count1;
    wire [1:0]   last_count0;
    wire [1:0]   last_count1;
    wire [2:0]   combine_count;
    wire [2:0]   credit_limit;

    wire         tag_space0;
    wire         tag_push0;
    wire [5:0]   tag_address0;
    wire         tag_first0;
    wire         tag_last0;
    wire         tag_tile_last0;
    wire         tag_space1;
    wire         tag_push1;
    wire [5:0]   tag_address1;
    wire         tag_first1;
    wire         tag_last1;
    wire         tag_tile_last1;

    wire         read_enable0;
    wire [5:0]   read_address0;
    wire         read_first0;
    wire         beat_valid0;
    wire [5:0]   beat_address0;
    wire         beat_last0;
    wire         beat_tile_last0;
    wire         read_enable1;
    wire [5:0]   read_address1;
    wire         read_first1;
    wire         beat_valid1;
    wire [5:0]   beat_address1;
    wire         beat_last1;
    wire         beat_tile_last1;

    wire         complete0_valid;
    wire [255:0] complete0_data;
    wire [5:0]   complete0_address;
    wire         complete0_tile_last;
    wire         complete1_valid;
    wire [255:0] complete1_data;
    wire [5:0]   complete1_address;
    wire         complete1_tile_last;

    // Scan chains are stitched after synthesis. Both tile modes use one
    // bank layout, so the slice does not read tile_mode.
    assign scan_out = 2'b00;

    slice_ctrl u_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .tile_valid    (tile_valid),
        .tile_ready    (tile_ready),
        .tile_rows     (tile_rows),
        .tile_groups   (tile_groups),
        .tile_chunks   (tile_chunks),
        .tile_row_base (tile_row_base),
        .cfg_tfaw      (cfg_tfaw),
        .cfg_trrd      (cfg_trrd),
        .cfg_tccds     (cfg_tccds),
        .cfg_tccdl     (cfg_tccdl),
        .cfg_tmac      (cfg_tmac),
        .retire0       (retire0),
        .retire1       (retire1),
        .desc_valid    (desc_valid),
        .desc_groups   (desc_groups),
        .desc_chunks   (desc_chunks),
        .desc_row_base (desc_row_base),
        .tfaw          (tfaw),
        .trrd          (trrd),
        .tccds         (tccds),
        .tccdl         (tccdl),
        .tmac          (tmac),
        .start         (start)
    );

    slice_stage u_stage (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .seg_valid        (seg_valid),
        .seg_ready        (seg_ready),
        .seg_data         (seg_data),
        .desc_valid       (desc_valid),
        .desc_chunks      (desc_chunks),
        .desc_loaded      (desc_loaded),
        .data_count0      (data_count0),
        .data_count1      (data_count1),
        .broadcast_data   (broadcast_data),
        .broadcast_valid0 (broadcast_valid0),
        .broadcast_valid1 (broadcast_valid1)
    );

    slice_sched #(
        .LOOKAHEAD_DEPTH (LOOKAHEAD_DEPTH)
    ) u_sched0 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (start),
        .desc_valid         (desc_valid),
        .desc_loaded        (desc_loaded),
        .desc_groups        (desc_groups),
        .desc_chunks        (desc_chunks),
        .desc_row_base      (desc_row_base),
        .tfaw               (tfaw),
        .trrd               (trrd),
        .tccds              (tccds),
        .tccdl              (tccdl),
        .tmac               (tmac),
        .broadcast_data     (broadcast_data),
        .broadcast_valid    (broadcast_valid0),
        .data_count         (data_count0),
        .partner_last_count (last_count1),
        .last_count         (last_count0),
        .combine_count      (combine_count),
        .credit_limit       (credit_limit),
        .tag_space          (tag_space0),
        .tag_push           (tag_push0),
        .tag_address        (tag_address0),
        .tag_first          (tag_first0),
        .tag_last           (tag_last0),
        .tag_tile_last      (tag_tile_last0),
        .retire             (retire0),
        .cmd_valid          (pc0_cmd_valid),
        .cmd_ready          (pc0_cmd_ready),
        .cmd                (pc0_cmd),
        .wdata              (pc0_wdata)
    );

    slice_sched #(
        .LOOKAHEAD_DEPTH (LOOKAHEAD_DEPTH)
    ) u_sched1 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (start),
        .desc_valid         (desc_valid),
        .desc_loaded        (desc_loaded),
        .desc_groups        (desc_groups),
        .desc_chunks        (desc_chunks),
        .desc_row_base      (desc_row_base),
        .tfaw               (tfaw),
        .trrd               (trrd),
        .tccds              (tccds),
        .tccdl              (tccdl),
        .tmac               (tmac),
        .broadcast_data     (broadcast_data),
        .broadcast_valid    (broadcast_valid1),
        .data_count         (data_count1),
        .partner_last_count (last_count0),
        .last_count         (last_count1),
        .combine_count      (combine_count),
        .credit_limit       (credit_limit),
        .tag_space          (tag_space1),
        .tag_push           (tag_push1),
        .tag_address        (tag_address1),
        .tag_first          (tag_first1),
        .tag_last           (tag_last1),
        .tag_tile_last      (tag_tile_last1),
        .retire             (retire1),
        .cmd_valid          (pc1_cmd_valid),
        .cmd_ready          (pc1_cmd_ready),
        .cmd                (pc1_cmd),
        .wdata              (pc1_wdata)
    );

    slice_gather u_gather0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .rdata_valid    (pc0_rdata_valid),
        .tag_push       (tag_push0),
        .tag_address    (tag_address0),
        .tag_first      (tag_first0),
        .tag_last       (tag_last0),
        .tag_tile_last  (tag_tile_last0),
        .tag_space      (tag_space0),
        .read_enable    (read_enable0),
        .read_address   (read_address0),
        .read_first     (read_first0),
        .beat_valid     (beat_valid0),
        .beat_address   (beat_address0),
        .beat_last      (beat_last0),
        .beat_tile_last (beat_tile_last0)
    );

    slice_gather u_gather1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .rdata_valid    (pc1_rdata_valid),
        .tag_push       (tag_push1),
        .tag_address    (tag_address1),
        .tag_first      (tag_first1),
        .tag_last       (tag_last1),
        .tag_tile_last  (tag_tile_last1),
        .tag_space      (tag_space1),
        .read_enable    (read_enable1),
        .read_address   (read_address1),
        .read_first     (read_first1),
        .beat_valid     (beat_valid1),
        .beat_address   (beat_address1),
        .beat_last      (beat_last1),
        .beat_tile_last (beat_tile_last1)
    );

    slice_accum u_accum0 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .rdata              (pc0_rdata),
        .read_enable        (read_enable0),
        .read_address       (read_address0),
        .read_first         (read_first0),
        .beat_valid         (beat_valid0),
        .beat_address       (beat_address0),
        .beat_last          (beat_last0),
        .beat_tile_last     (beat_tile_last0),
        .complete_valid     (complete0_valid),
        .complete_data      (complete0_data),
        .complete_address   (complete0_address),
        .complete_tile_last (complete0_tile_last)
    );

    slice_accum u_accum1 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .rdata              (pc1_rdata),
        .read_enable        (read_enable1),
        .read_address       (read_address1),
        .read_first         (read_first1),
        .beat_valid         (beat_valid1),
        .beat_address       (beat_address1),
        .beat_last          (beat_last1),
        .beat_tile_last     (beat_tile_last1),
        .complete_valid     (complete1_valid),
        .complete_data      (complete1_data),
        .complete_address   (complete1_address),
        .complete_tile_last (complete1_tile_last)
    );

    slice_drain u_drain (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .complete0_valid     (complete0_valid),
        .complete0_data      (complete0_data),
        .complete0_address   (complete0_address),
        .complete0_tile_last (complete0_tile_last),
        .complete1_valid     (complete1_valid),
        .complete1_data      (complete1_data),
        .complete1_address   (complete1_address),
        .complete1_tile_last (complete1_tile_last),
        .combine_count       (combine_count),
        .credit_limit        (credit_limit),
        .res_valid           (res_valid),
        .res_data            (res_data),
        .res_lane_valid      (res_lane_valid),
        .res_group           (res_group),
        .res_credit          (res_credit)
    );

    // Latency check. A group is due when the later of its two last beats has
    // reached the input register, which is the cycle after it was at the
    // slice pin. Its result must be on res_valid two cycles after that, so
    // at every cycle the results sent so far must include every group that
    // was due two cycles earlier. Nothing can hold a due group: credits and
    // completion FIFO entries were reserved before its last reads issued.
    reg  [7:0] due0;
    reg  [7:0] due1;
    reg  [7:0] due_early;
    reg  [7:0] results;
    wire [7:0] due_both = (due1 - due0 < 8'd128) ? due0 : due1;
    wire [7:0] lag      = results + {7'd0, res_valid} - due_early;

    always @(posedge clk) begin
        if (!rst_n) begin
            due0      <= 8'd0;
            due1      <= 8'd0;
            due_early <= 8'd0;
            results   <= 8'd0;
        end else begin
            due0      <= due0 + {7'd0, beat_valid0 & beat_last0};
            due1      <= due1 + {7'd0, beat_valid1 & beat_last1};
            due_early <= due_both;
            results   <= results + {7'd0, res_valid};
        end
    end

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (lag < 8'd128);
        end
    end

endmodule
