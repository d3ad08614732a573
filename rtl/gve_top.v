// Haven-GVE top level

module gve_top (
    input           clk,
    input           axi_clk,
    input           rst_n,
    input           rst_axi_n,
    input           scan_en,
    input           test_mode,
    input  [8:0]    scan_in,
    output [8:0]    scan_out,

    output          pc0_cmd_valid,
    input           pc0_cmd_ready,
    output [27:0]   pc0_cmd,
    output [255:0]  pc0_wdata,
    input           pc0_rdata_valid,
    input  [255:0]  pc0_rdata,

    output          pc1_cmd_valid,
    input           pc1_cmd_ready,
    output [27:0]   pc1_cmd,
    output [255:0]  pc1_wdata,
    input           pc1_rdata_valid,
    input  [255:0]  pc1_rdata,

    output          pc2_cmd_valid,
    input           pc2_cmd_ready,
    output [27:0]   pc2_cmd,
    output [255:0]  pc2_wdata,
    input           pc2_rdata_valid,
    input  [255:0]  pc2_rdata,

    output          pc3_cmd_valid,
    input           pc3_cmd_ready,
    output [27:0]   pc3_cmd,
    output [255:0]  pc3_wdata,
    input           pc3_rdata_valid,
    input  [255:0]  pc3_rdata,

    output          pc4_cmd_valid,
    input           pc4_cmd_ready,
    output [27:0]   pc4_cmd,
    output [255:0]  pc4_wdata,
    input           pc4_rdata_valid,
    input  [255:0]  pc4_rdata,

    output          pc5_cmd_valid,
    input           pc5_cmd_ready,
    output [27:0]   pc5_cmd,
    output [255:0]  pc5_wdata,
    input           pc5_rdata_valid,
    input  [255:0]  pc5_rdata,

    output          pc6_cmd_valid,
    input           pc6_cmd_ready,
    output [27:0]   pc6_cmd,
    output [255:0]  pc6_wdata,
    input           pc6_rdata_valid,
    input  [255:0]  pc6_rdata,

    output          pc7_cmd_valid,
    input           pc7_cmd_ready,
    output [27:0]   pc7_cmd,
    output [255:0]  pc7_wdata,
    input           pc7_rdata_valid,
    input  [255:0]  pc7_rdata,

    input           vu_vec_valid,
    output          vu_vec_ready,
    input  [127:0]  vu_vec_data,
    output          vu_res_valid,
    input           vu_res_ready,
    output [255:0]  vu_res_data,
    output [7:0]    vu_res_lane_valid,

    input           axi_awvalid,
    output          axi_awready,
    input  [11:0]   axi_awaddr,
    input           axi_wvalid,
    output          axi_wready,
    input  [31:0]   axi_wdata,
    input  [3:0]    axi_wstrb,
    output          axi_bvalid,
    input           axi_bready,
    output [1:0]    axi_bresp,
    input           axi_arvalid,
    output          axi_arready,
    input  [11:0]   axi_araddr,
    output          axi_rvalid,
    input           axi_rready,
    output [31:0]   axi_rdata,
    output [1:0]    axi_rresp
);

    wire          rst_slice_n;
    wire          rst_core_n;
    wire          rst_core_port_n;
    wire          rst_axi_sync_n;
    wire          rst_axi_port_n;
    wire          axi_phase;
    wire          axi_phase_next;

    wire          head_valid;
    wire          head_mode;
    wire [10:0]   head_rows;
    wire [12:0]   head_cols;
    wire [13:0]   head_row_base;
    wire [5:0]    head_tfaw;
    wire [3:0]    head_trrd;
    wire [2:0]    head_tccds;
    wire [3:0]    head_tccdl;
    wire [4:0]    head_tmac;
    wire          core_pop;
    wire          core_done;
    wire          core_busy;
    wire          core_results;

    wire          load_valid;
    wire          load_ready;
    wire          load_half;
    wire [8:0]    load_beats;
    wire          load_done;
    wire          load_done_half;

    wire          split_valid;
    wire          split_ready;
    wire          split_half;
    wire          split_mode;
    wire [8:0]    split_beats;
    wire [6:0]    split_quarter;
    wire [3:0]    split_select;
    wire          split_done;
    wire          split_done_half;

    wire          vector_read_enable;
    wire          vector_read_half;
    wire [7:0]    vector_read_address;
    wire [127:0]  vector_read_data;

    wire          info_write;
    wire          info_half;
    wire          info_mode;
    wire [7:0]    info_groups;
    wire [23:0]   info_last_group;
    wire [3:0]    info_has_groups;

    wire [1:0]    result_half_free;
    wire          tile_done;
    wire          results_waiting;

    wire          sum_valid;
    wire          sum_half;
    wire [6:0]    sum_entry;
    wire [7:0]    sum_lane_valid;
    wire [255:0]  sum_data;

    wire [3:0]    tile_valid;
    wire [3:0]    tile_ready;
    wire          tile_mode;
    wire [43:0]   tile_rows;
    wire [27:0]   tile_groups;
    wire [4:0]    tile_chunks;
    wire [13:0]   tile_row_base;
    wire [5:0]    cfg_tfaw;
    wire [3:0]    cfg_trrd;
    wire [2:0]    cfg_tccds;
    wire [3:0]    cfg_tccdl;
    wire [4:0]    cfg_tmac;

    wire [3:0]    seg_valid;
    wire [3:0]    seg_ready;
    wire [127:0]  seg_data;

    wire [3:0]    res_valid;
    wire [1023:0] res_data;
    wire [31:0]   res_lane_valid;
    wire [23:0]   res_group;
    wire [3:0]    res_credit;

    // resets and AXI phase
    gve_clkrst u_clkrst (
        .clk             (clk),
        .axi_clk         (axi_clk),
        .rst_n           (rst_n),
        .rst_axi_n       (rst_axi_n),
        .test_mode       (test_mode),
        .rst_slice_n     (rst_slice_n),
        .rst_core_n      (rst_core_n),
        .rst_core_port_n (rst_core_port_n),
        .rst_axi_sync_n  (rst_axi_sync_n),
        .rst_axi_port_n  (rst_axi_port_n),
        .axi_phase       (axi_phase),
        .axi_phase_next  (axi_phase_next)
    );

    // AXI4-Lite registers and descriptor queue
    gve_axil u_axil (
        .clk           (axi_clk),
        .rst_n         (rst_axi_sync_n),
        .port_rst_n    (rst_axi_port_n),
        .scan_en       (scan_en),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_awaddr    (axi_awaddr),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .head_valid    (head_valid),
        .head_mode     (head_mode),
        .head_rows     (head_rows),
        .head_cols     (head_cols),
        .head_row_base (head_row_base),
        .head_tfaw     (head_tfaw),
        .head_trrd     (head_trrd),
        .head_tccds    (head_tccds),
        .head_tccdl    (head_tccdl),
        .head_tmac     (head_tmac),
        .core_pop      (core_pop),
        .core_done     (core_done),
        .core_busy     (core_busy),
        .core_results  (core_results)
    );

    // tile sequencer
    gve_ctrl u_ctrl (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .axi_phase        (axi_phase),
        .axi_phase_next   (axi_phase_next),
        .axi_rst_n        (rst_axi_sync_n),
        .head_valid       (head_valid),
        .head_mode        (head_mode),
        .head_rows        (head_rows),
        .head_cols        (head_cols),
        .head_row_base    (head_row_base),
        .head_tfaw        (head_tfaw),
        .head_trrd        (head_trrd),
        .head_tccds       (head_tccds),
        .head_tccdl       (head_tccdl),
        .head_tmac        (head_tmac),
        .core_pop         (core_pop),
        .core_done        (core_done),
        .core_busy        (core_busy),
        .core_results     (core_results),
        .load_valid       (load_valid),
        .load_ready       (load_ready),
        .load_half        (load_half),
        .load_beats       (load_beats),
        .load_done        (load_done),
        .load_done_half   (load_done_half),
        .split_valid      (split_valid),
        .split_ready      (split_ready),
        .split_half       (split_half),
        .split_mode       (split_mode),
        .split_beats      (split_beats),
        .split_quarter    (split_quarter),
        .split_select     (split_select),
        .split_done       (split_done),
        .split_done_half  (split_done_half),
        .info_write       (info_write),
        .info_half        (info_half),
        .info_mode        (info_mode),
        .info_groups      (info_groups),
        .info_last_group  (info_last_group),
        .info_has_groups  (info_has_groups),
        .result_half_free (result_half_free),
        .tile_done        (tile_done),
        .results_waiting  (results_waiting),
        .tile_valid       (tile_valid),
        .tile_ready       (tile_ready),
        .tile_mode        (tile_mode),
        .tile_rows        (tile_rows),
        .tile_groups      (tile_groups),
        .tile_chunks      (tile_chunks),
        .tile_row_base    (tile_row_base),
        .cfg_tfaw         (cfg_tfaw),
        .cfg_trrd         (cfg_trrd),
        .cfg_tccds        (cfg_tccds),
        .cfg_tccdl        (cfg_tccdl),
        .cfg_tmac         (cfg_tmac)
    );

    // vector buffer
    gve_vecbuf u_vecbuf (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .port_rst_n     (rst_core_port_n),
        .vu_vec_valid   (vu_vec_valid),
        .vu_vec_ready   (vu_vec_ready),
        .vu_vec_data    (vu_vec_data),
        .load_valid     (load_valid),
        .load_ready     (load_ready),
        .load_half      (load_half),
        .load_beats     (load_beats),
        .load_done      (load_done),
        .load_done_half (load_done_half),
        .read_enable    (vector_read_enable),
        .read_half      (vector_read_half),
        .read_address   (vector_read_address),
        .read_data      (vector_read_data)
    );

    // segment split
    gve_split u_split (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .split_valid     (split_valid),
        .split_ready     (split_ready),
        .split_half      (split_half),
        .split_mode      (split_mode),
        .split_beats     (split_beats),
        .split_quarter   (split_quarter),
        .split_select    (split_select),
        .split_done      (split_done),
        .split_done_half (split_done_half),
        .read_enable     (vector_read_enable),
        .read_half       (vector_read_half),
        .read_address    (vector_read_address),
        .read_data       (vector_read_data),
        .seg_valid       (seg_valid),
        .seg_ready       (seg_ready),
        .seg_data        (seg_data)
    );

    // adder tree
    gve_tree u_tree (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_lane_valid  (res_lane_valid),
        .res_group       (res_group),
        .res_credit      (res_credit),
        .info_write      (info_write),
        .info_half       (info_half),
        .info_mode       (info_mode),
        .info_last_group (info_last_group),
        .info_has_groups (info_has_groups),
        .sum_valid       (sum_valid),
        .sum_half        (sum_half),
        .sum_entry       (sum_entry),
        .sum_lane_valid  (sum_lane_valid),
        .sum_data        (sum_data)
    );

    // result buffer
    gve_resbuf u_resbuf (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .port_rst_n        (rst_core_port_n),
        .scan_en           (scan_en),
        .info_write        (info_write),
        .info_half         (info_half),
        .info_groups       (info_groups),
        .sum_valid         (sum_valid),
        .sum_half          (sum_half),
        .sum_entry         (sum_entry),
        .sum_lane_valid    (sum_lane_valid),
        .sum_data          (sum_data),
        .half_free         (result_half_free),
        .tile_done         (tile_done),
        .results_waiting   (results_waiting),
        .vu_res_valid      (vu_res_valid),
        .vu_res_ready      (vu_res_ready),
        .vu_res_data       (vu_res_data),
        .vu_res_lane_valid (vu_res_lane_valid)
    );

    // channel 0
    gve_slice u_slice0 (
        .clk             (clk),
        .rst_n           (rst_slice_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0]),
        .pc0_cmd_valid   (pc0_cmd_valid),
        .pc0_cmd_ready   (pc0_cmd_ready),
        .pc0_cmd         (pc0_cmd),
        .pc0_wdata       (pc0_wdata),
        .pc0_rdata_valid (pc0_rdata_valid),
        .pc0_rdata       (pc0_rdata),
        .pc1_cmd_valid   (pc1_cmd_valid),
        .pc1_cmd_ready   (pc1_cmd_ready),
        .pc1_cmd         (pc1_cmd),
        .pc1_wdata       (pc1_wdata),
        .pc1_rdata_valid (pc1_rdata_valid),
        .pc1_rdata       (pc1_rdata),
        .tile_valid      (tile_valid[0]),
        .tile_ready      (tile_ready[0]),
        .tile_mode       (tile_mode),
        .tile_rows       (tile_rows[10:0]),
        .tile_groups     (tile_groups[6:0]),
        .tile_chunks     (tile_chunks),
        .tile_row_base   (tile_row_base),
        .cfg_tfaw        (cfg_tfaw),
        .cfg_trrd        (cfg_trrd),
        .cfg_tccds       (cfg_tccds),
        .cfg_tccdl       (cfg_tccdl),
        .cfg_tmac        (cfg_tmac),
        .seg_valid       (seg_valid[0]),
        .seg_ready       (seg_ready[0]),
        .seg_data        (seg_data),
        .res_valid       (res_valid[0]),
        .res_data        (res_data[255:0]),
        .res_lane_valid  (res_lane_valid[7:0]),
        .res_group       (res_group[5:0]),
        .res_credit      (res_credit[0])
    );

    // channel 1
    gve_slice u_slice1 (
        .clk             (clk),
        .rst_n           (rst_slice_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2]),
        .pc0_cmd_valid   (pc2_cmd_valid),
        .pc0_cmd_ready   (pc2_cmd_ready),
        .pc0_cmd         (pc2_cmd),
        .pc0_wdata       (pc2_wdata),
        .pc0_rdata_valid (pc2_rdata_valid),
        .pc0_rdata       (pc2_rdata),
        .pc1_cmd_valid   (pc3_cmd_valid),
        .pc1_cmd_ready   (pc3_cmd_ready),
        .pc1_cmd         (pc3_cmd),
        .pc1_wdata       (pc3_wdata),
        .pc1_rdata_valid (pc3_rdata_valid),
        .pc1_rdata       (pc3_rdata),
        .tile_valid      (tile_valid[1]),
        .tile_ready      (tile_ready[1]),
        .tile_mode       (tile_mode),
        .tile_rows       (tile_rows[21:11]),
        .tile_groups     (tile_groups[13:7]),
        .tile_chunks     (tile_chunks),
        .tile_row_base   (tile_row_base),
        .cfg_tfaw        (cfg_tfaw),
        .cfg_trrd        (cfg_trrd),
        .cfg_tccds       (cfg_tccds),
        .cfg_tccdl       (cfg_tccdl),
        .cfg_tmac        (cfg_tmac),
        .seg_valid       (seg_valid[1]),
        .seg_ready       (seg_ready[1]),
        .seg_data        (seg_data),
        .res_valid       (res_valid[1]),
        .res_data        (res_data[511:256]),
        .res_lane_valid  (res_lane_valid[15:8]),
        .res_group       (res_group[11:6]),
        .res_credit      (res_credit[1])
    );

    // channel 2
    gve_slice u_slice2 (
        .clk             (clk),
        .rst_n           (rst_slice_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .pc0_cmd_valid   (pc4_cmd_valid),
        .pc0_cmd_ready   (pc4_cmd_ready),
        .pc0_cmd         (pc4_cmd),
        .pc0_wdata       (pc4_wdata),
        .pc0_rdata_valid (pc4_rdata_valid),
        .pc0_rdata       (pc4_rdata),
        .pc1_cmd_valid   (pc5_cmd_valid),
        .pc1_cmd_ready   (pc5_cmd_ready),
        .pc1_cmd         (pc5_cmd),
        .pc1_wdata       (pc5_wdata),
        .pc1_rdata_valid (pc5_rdata_valid),
        .pc1_rdata       (pc5_rdata),
        .tile_valid      (tile_valid[2]),
        .tile_ready      (tile_ready[2]),
        .tile_mode       (tile_mode),
        .tile_rows       (tile_rows[32:22]),
        .tile_groups     (tile_groups[20:14]),
        .tile_chunks     (tile_chunks),
        .tile_row_base   (tile_row_base),
        .cfg_tfaw        (cfg_tfaw),
        .cfg_trrd        (cfg_trrd),
        .cfg_tccds       (cfg_tccds),
        .cfg_tccdl       (cfg_tccdl),
        .cfg_tmac        (cfg_tmac),
        .seg_valid       (seg_valid[2]),
        .seg_ready       (seg_ready[2]),
        .seg_data        (seg_data),
        .res_valid       (res_valid[2]),
        .res_data        (res_data[767:512]),
        .res_lane_valid  (res_lane_valid[23:16]),
        .res_group       (res_group[17:12]),
        .res_credit      (res_credit[2])
    );

    // channel 3
    gve_slice u_slice3 (
        .clk             (clk),
        .rst_n           (rst_slice_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .pc0_cmd_valid   (pc6_cmd_valid),
        .pc0_cmd_ready   (pc6_cmd_ready),
        .pc0_cmd         (pc6_cmd),
        .pc0_wdata       (pc6_wdata),
        .pc0_rdata_valid (pc6_rdata_valid),
        .pc0_rdata       (pc6_rdata),
        .pc1_cmd_valid   (pc7_cmd_valid),
        .pc1_cmd_ready   (pc7_cmd_ready),
        .pc1_cmd         (pc7_cmd),
        .pc1_wdata       (pc7_wdata),
        .pc1_rdata_valid (pc7_rdata_valid),
        .pc1_rdata       (pc7_rdata),
        .tile_valid      (tile_valid[3]),
        .tile_ready      (tile_ready[3]),
        .tile_mode       (tile_mode),
        .tile_rows       (tile_rows[43:33]),
        .tile_groups     (tile_groups[27:21]),
        .tile_chunks     (tile_chunks),
        .tile_row_base   (tile_row_base),
        .cfg_tfaw        (cfg_tfaw),
        .cfg_trrd        (cfg_trrd),
        .cfg_tccds       (cfg_tccds),
        .cfg_tccdl       (cfg_tccdl),
        .cfg_tmac        (cfg_tmac),
        .seg_valid       (seg_valid[3]),
        .seg_ready       (seg_ready[3]),
        .seg_data        (seg_data),
        .res_valid       (res_valid[3]),
        .res_data        (res_data[1023:768]),
        .res_lane_valid  (res_lane_valid[31:24]),
        .res_group       (res_group[23:18]),
        .res_credit      (res_credit[3])
    );
    // the axi_clk chain is stitched after synthesis
    assign scan_out[8] = 1'b0;

endmodule
