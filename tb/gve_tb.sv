// Haven-GVE testbench

module gve_tb;

  import gve_model::*;
  import gve_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SHAPE = 12'h010;
  localparam logic [11:0] REG_COLS = 12'h014;
  localparam logic [11:0] REG_BASE = 12'h018;
  localparam logic [11:0] REG_PUSH = 12'h01C;
  localparam logic [11:0] REG_TIMING = 12'h020;
  localparam logic [11:0] REG_QUEUED = 12'h024;
  localparam logic [11:0] REG_STARTED = 12'h028;
  localparam logic [11:0] REG_DONE = 12'h02C;
  localparam logic [11:0] REG_ERROR = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h47564531;
  localparam logic [31:0] TIMING_RESET = 32'h1FF70F3F;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int ERROR_FULL = 0;
  localparam int ERROR_RANGE = 1;

  // Bench timing of the workload
  localparam timing_t BENCH_TIMING = '{faw: 6'd13, rrd: 4'd3, ccd_s: 3'd1, ccd_l: 4'd2, mac: 5'd6};

  // Clocks
  logic clk;
  logic axi_clk;
  real  period_ns;
  int   axi_parity;

  initial begin
    real high;
    real low;
    int edges;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("axi_parity=%d", axi_parity)) begin
      axi_parity = 0;
    end
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    clk = 0;
    axi_clk = 0;
    edges = 0;
    forever begin
      #(low);
      clk = 1;
      if (edges >= axi_parity) begin
        axi_clk = ~axi_clk;
      end
      edges++;
      #(high);
      clk = 0;
    end
  end

  // Design ports
  logic         rst_n;
  logic         rst_axi_n;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  wire          pc_cmd_valid [8];
  logic         pc_cmd_ready [8];
  wire  [27:0]  pc_cmd [8];
  wire  [255:0] pc_wdata [8];
  logic         pc_rdata_valid [8];
  logic [255:0] pc_rdata [8];

  logic         vu_vec_valid;
  wire          vu_vec_ready;
  logic [127:0] vu_vec_data;
  wire          vu_res_valid;
  logic         vu_res_ready;
  wire  [255:0] vu_res_data;
  wire  [7:0]   vu_res_lane_valid;

  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  gve_top dut (
      .clk                (clk),
      .axi_clk            (axi_clk),
      .rst_n              (rst_n),
      .rst_axi_n          (rst_axi_n),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .scan_in            (scan_in),
      .scan_out           (scan_out),
      .pc0_cmd_valid      (pc_cmd_valid[0]),
      .pc0_cmd_ready      (pc_cmd_ready[0]),
      .pc0_cmd            (pc_cmd[0]),
      .pc0_wdata          (pc_wdata[0]),
      .pc0_rdata_valid    (pc_rdata_valid[0]),
      .pc0_rdata          (pc_rdata[0]),
      .pc1_cmd_valid      (pc_cmd_valid[1]),
      .pc1_cmd_ready      (pc_cmd_ready[1]),
      .pc1_cmd            (pc_cmd[1]),
      .pc1_wdata          (pc_wdata[1]),
      .pc1_rdata_valid    (pc_rdata_valid[1]),
      .pc1_rdata          (pc_rdata[1]),
      .pc2_cmd_valid      (pc_cmd_valid[2]),
      .pc2_cmd_ready      (pc_cmd_ready[2]),
      .pc2_cmd            (pc_cmd[2]),
      .pc2_wdata          (pc_wdata[2]),
      .pc2_rdata_valid    (pc_rdata_valid[2]),
      .pc2_rdata          (pc_rdata[2]),
      .pc3_cmd_valid      (pc_cmd_valid[3]),
      .pc3_cmd_ready      (pc_cmd_ready[3]),
      .pc3_cmd            (pc_cmd[3]),
      .pc3_wdata          (pc_wdata[3]),
      .pc3_rdata_valid    (pc_rdata_valid[3]),
      .pc3_rdata          (pc_rdata[3]),
      .pc4_cmd_valid      (pc_cmd_valid[4]),
      .pc4_cmd_ready      (pc_cmd_ready[4]),
      .pc4_cmd            (pc_cmd[4]),
      .pc4_wdata          (pc_wdata[4]),
      .pc4_rdata_valid    (pc_rdata_valid[4]),
      .pc4_rdata          (pc_rdata[4]),
      .pc5_cmd_valid      (pc_cmd_valid[5]),
      .pc5_cmd_ready      (pc_cmd_ready[5]),
      .pc5_cmd            (pc_cmd[5]),
      .pc5_wdata          (pc_wdata[5]),
      .pc5_rdata_valid    (pc_rdata_valid[5]),
      .pc5_rdata          (pc_rdata[5]),
      .pc6_cmd_valid      (pc_cmd_valid[6]),
      .pc6_cmd_ready      (pc_cmd_ready[6]),
      .pc6_cmd            (pc_cmd[6]),
      .pc6_wdata          (pc_wdata[6]),
      .pc6_rdata_valid    (pc_rdata_valid[6]),
      .pc6_rdata          (pc_rdata[6]),
      .pc7_cmd_valid      (pc_cmd_valid[7]),
      .pc7_cmd_ready      (pc_cmd_ready[7]),
      .pc7_cmd            (pc_cmd[7]),
      .pc7_wdata          (pc_wdata[7]),
      .pc7_rdata_valid    (pc_rdata_valid[7]),
      .pc7_rdata          (pc_rdata[7]),
      .vu_vec_valid       (vu_vec_valid),
      .vu_vec_ready       (vu_vec_ready),
      .vu_vec_data        (vu_vec_data),
      .vu_res_valid       (vu_res_valid),
      .vu_res_ready       (vu_res_ready),
      .vu_res_data        (vu_res_data),
      .vu_res_lane_valid  (vu_res_lane_valid),
      .axi_awvalid        (axi_awvalid),
      .axi_awready        (axi_awready),
      .axi_awaddr         (axi_awaddr),
      .axi_wvalid         (axi_wvalid),
      .axi_wready         (axi_wready),
      .axi_wdata          (axi_wdata),
      .axi_wstrb          (axi_wstrb),
      .axi_bvalid         (axi_bvalid),
      .axi_bready         (axi_bready),
      .axi_bresp          (axi_bresp),
      .axi_arvalid        (axi_arvalid),
      .axi_arready        (axi_arready),
      .axi_araddr         (axi_araddr),
      .axi_rvalid         (axi_rvalid),
      .axi_rready         (axi_rready),
      .axi_rdata          (axi_rdata),
      .axi_rresp          (axi_rresp)
  );

  // Pseudo-channel models
  for (genvar n = 0; n < 8; n++) begin : pc
    gve_tb_pc u_model (
        .clk          (clk),
        .index        (n),
        .cmd_valid    (pc_cmd_valid[n]),
        .cmd_ready    (pc_cmd_ready[n]),
        .cmd          (pc_cmd[n]),
        .wdata        (pc_wdata[n]),
        .rdata_valid  (pc_rdata_valid[n]),
        .rdata        (pc_rdata[n])
    );
  end

  // Tile stream
  int     next_base;
  int     tile_seed;
  int     tiles_done;
  int     tiles_lost;
  bit     bench_running = 0;

  // Reset history, updated on falling edges
  longint core_low;
  longint core_high;
  longint core_last_low;
  longint axi_low;
  longint axi_high;
  longint axi_last_low;
  longint axi_cycle;

  initial begin
    cycle = 0;
    failed = 0;
    core_low = 0;
    core_high = 0;
    core_last_low = 0;
    axi_low = 0;
    axi_high = 0;
    axi_last_low = 0;
    axi_cycle = 0;
    core_ports_off = 0;
    core_command_quiet = 0;
    axi_ports_off = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    total_beats = 0;
    channel_ready_enable = 0;
    for (int n = 0; n < 8; n++) begin
      read_latency[n] = 20;
      ready_low_percent[n] = 0;
      ready_drop_bank[n] = -1;
      ready_low_from[n] = 0;
      ready_low_to[n] = 0;
      read_beats[n] = 0;
      reads_issued[n] = 0;
      pc_rdata_valid[n] = 0;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_high == 0) begin
        core_last_low = core_low;
      end
      core_high++;
      core_low = 0;
    end
    core_ports_off = (!rst_n && core_low >= 8) || (rst_n && core_high <= 2 && core_last_low >= 8);
    core_command_quiet = core_ports_off || (rst_n && core_high <= 64 && core_last_low >= 8);
  end

  always @(negedge axi_clk) begin
    axi_cycle++;
    if (!rst_axi_n) begin
      axi_low++;
      axi_high = 0;
    end else begin
      if (axi_high == 0) begin
        axi_last_low = axi_low;
      end
      axi_high++;
      axi_low = 0;
    end
    axi_ports_off = (!rst_axi_n && axi_low >= 8) || (rst_axi_n && axi_high <= 2 && axi_last_low >= 8);
  end

  // Watchdog and progress
  longint timeout_cycles;
  longint progress_every;

  always @(negedge clk) begin
    if (bench_running && cycle >= timeout_cycles) begin
      fail("watchdog", $sformatf("the run did not end within %0d cycles (tiles done %0d of %0d, vector at tile %0d, results at tile %0d)",
                                 timeout_cycles, tiles_done, tiles.size(), vec_tile, res_tile));
    end
    if (bench_running && cycle % progress_every == 0) begin
      note($sformatf("progress: %0d read beats, tiles done %0d of %0d, results at tile %0d entry %0d", total_beats,
                     tiles_done, tiles.size(), res_tile, res_entry));
    end
  end

  // Vector-unit driver

  int          vec_tile;
  int          vec_beat;
  int          vec_limit;
  int          vec_gap_percent;
  longint      vec_beats;
  longint      vec_last_accept;
  int unsigned vec_random;
  bit          push_pending = 0;

  function automatic logic [127:0] vector_beat(int index, int beat);
    logic [127:0] data;
    for (int element = 0; element < 16; element++) begin
      data[8 * element +: 8] = tiles[index].vector[16 * beat + element];
    end
    return data;
  endfunction

  function automatic int next_live(int index);
    while (index < tiles.size() && tile_lost[index]) begin
      index++;
    end
    return index;
  endfunction

  always @(posedge clk) begin
    bit offered;
    if (!bench_running) begin
      vu_vec_valid <= 0;
    end else begin
      if (core_ports_off && vu_vec_ready) begin
        fail("reset/vu_vec_ready", "vu_vec_ready is high while the core is in reset");
      end
      if (vu_vec_ready && !push_pending && next_live(vec_tile) >= tiles.size() && cycle > vec_last_accept + 2) begin
        fail("vector/ready_without_tile", "vu_vec_ready is high while every queued tile's vector has been taken");
      end
      offered = vu_vec_valid;
      if (vu_vec_valid && vu_vec_ready) begin
        vec_beats++;
        vec_last_accept = cycle;
        vec_beat++;
        if (vec_beat == tiles[vec_tile].columns / 16) begin
          vec_tile = next_live(vec_tile + 1);
          vec_beat = 0;
        end
        offered = 0;
      end
      if (!offered) begin
        if (vec_tile < tiles.size() && vec_tile < vec_limit && !chance(vec_random, vec_gap_percent)) begin
          vu_vec_valid <= 1;
          vu_vec_data <= vector_beat(vec_tile, vec_beat);
        end else begin
          vu_vec_valid <= 0;
        end
      end
    end
  end

  // Result monitor

  int          res_tile;
  int          res_entry;
  bit          res_hold;
  int          res_low_percent;
  longint      res_beats;
  longint      res_last_cycle;
  int          done_since_axi_reset;
  int unsigned res_random;

  function automatic string describe(int index);
    tile t = tiles[index];
    return $sformatf("tile %0d (%s R=%0d C=%0d)", index, t.mode == MODE_K ? "K" : "V", t.rows, t.columns);
  endfunction

  function automatic void finish_tile(int index);
    tile_done[index] = 1;
    tiles_done++;
    done_since_axi_reset++;
    note($sformatf("%s done, %0d entries checked", describe(index), tiles[index].groups));
    tiles[index].release_contents();
  endfunction

  function automatic void check_result();
    tile t;
    logic [255:0] expected;
    logic [7:0] valid;
    if (res_tile >= tiles.size()) begin
      fail("result/unexpected", $sformatf("a result entry arrived with no tile outstanding (lane 0 %0d)", $signed(vu_res_data[31:0])));
    end
    t = tiles[res_tile];
    expected = t.sums[res_entry];
    valid = t.lane_valid[res_entry];
    if (vu_res_lane_valid != valid) begin
      fail("result/lane_valid", $sformatf("%s entry %0d: lane-valid expected %b, got %b", describe(res_tile), res_entry,
                                          valid, vu_res_lane_valid));
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (valid[lane] && vu_res_data[32 * lane +: 32] != expected[32 * lane +: 32]) begin
        string row = $sformatf("row %0d", 8 * res_entry + lane);
        if (8 * res_entry + lane >= t.rows) begin
          row = $sformatf("pad row %0d", 8 * res_entry + lane);
        end
        fail("result/data", $sformatf("%s entry %0d lane %0d (%s): expected %0d, got %0d", describe(res_tile), res_entry,
                                      lane, row, $signed(expected[32 * lane +: 32]), $signed(vu_res_data[32 * lane +: 32])));
      end
    end
    res_beats++;
    res_last_cycle = cycle;
    res_entry++;
    if (res_entry == t.groups) begin
      finish_tile(res_tile);
      res_tile = next_live(res_tile + 1);
      res_entry = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!bench_running) begin
      vu_res_ready <= 0;
    end else begin
      if (core_ports_off && vu_res_valid) begin
        fail("reset/vu_res_valid", "vu_res_valid is high while the core is in reset");
      end
      if (vu_res_valid && vu_res_ready) begin
        check_result();
      end
      vu_res_ready <= !res_hold && !chance(res_random, res_low_percent);
    end
  end

  // Result port around a reset
  //
  // Edges are the rising edges of clk after the fall of rst_n, counted from 1. The core logic is in reset from
  // the fourth at the latest until the second after the rise at the earliest, so vu_res_valid must be low over
  // that window. Its values at the first four edges are kept for the log. Around an AXI reset the edges are
  // counted from the rise of rst_axi_n instead, and only the edge that takes the entry is used.
  bit    port_watch = 0;
  int    port_edge;
  int    port_release_edge;
  int    port_taken_edge;
  string port_early_valid;
  string port_valid_in_reset;

  always @(posedge clk) begin
    if (port_watch) begin
      port_edge++;
      if (vu_res_valid && vu_res_ready && port_taken_edge == 0) begin
        port_taken_edge = port_edge;
      end
      if (port_edge <= 4) begin
        port_early_valid = {port_early_valid, vu_res_valid ? "1" : "0"};
      end
      if (port_edge >= 4 && vu_res_valid && (port_release_edge == 0 || port_edge <= port_release_edge + 2)) begin
        port_valid_in_reset = {port_valid_in_reset, $sformatf(" E+%0d", port_edge)};
      end
    end
  end

  // AXI4-Lite master

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } access_t;

  access_t     write_requests [$];
  access_t     read_requests [$];
  int          write_tickets = 0;
  int          writes_done = 0;
  int          read_tickets = 0;
  int          reads_done = 0;
  logic [1:0]  write_responses [int];
  logic [1:0]  read_responses [int];
  logic [31:0] read_values [int];
  bit          write_aborts [int];
  bit          read_aborts [int];
  longint      write_accept_cycle [int];
  longint      read_accept_cycle [int];
  bit          axi_in_reset = 0;
  int          axi_ready_percent;
  int          axi_skew;
  int unsigned axi_random;
  bit          write_in_flight;
  logic [11:0] write_in_flight_address;

  // Register file as the bench expects it
  logic [31:0] shadow_shape;
  logic [31:0] shadow_cols;
  logic [31:0] shadow_base;
  logic [31:0] shadow_timing;
  logic [31:0] shadow_error;
  int          expect_queued;
  int          started_offset;
  logic [15:0] last_started;
  logic [15:0] last_done;

  function automatic bit mapped(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID, REG_STATUS, REG_SHAPE, REG_COLS, REG_BASE, REG_PUSH, REG_TIMING, REG_QUEUED, REG_STARTED, REG_DONE,
      REG_ERROR: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] strobed(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    for (int index = 0; index < 4; index++) begin
      if (strobe[index]) begin
        old[8 * index +: 8] = data[8 * index +: 8];
      end
    end
    return old;
  endfunction

  function automatic void reset_shadow();
    shadow_shape = 0;
    shadow_cols = 0;
    shadow_base = 0;
    shadow_timing = TIMING_RESET;
    shadow_error = 0;
    expect_queued = 0;
    last_started = 0;
    last_done = 0;
    done_since_axi_reset = 0;
  endfunction

  // Compare a read with the register file
  function automatic void check_register(logic [11:0] address, logic [31:0] value);
    logic [11:0] word = {address[11:2], 2'b00};
    bit busy = write_in_flight && {write_in_flight_address[11:2], 2'b00} == word;
    int high_queued = expect_queued + (push_pending ? 1 : 0);
    case (word)
      REG_ID: begin
        if (value != ID_VALUE) begin
          fail("axi/id", $sformatf("ID reads %h, expected %h", value, ID_VALUE));
        end
      end
      REG_STATUS: begin
        if (value[1:0] > 2) begin
          fail("axi/status", $sformatf("STATUS shows %0d descriptors queued, the queue holds two", value[1:0]));
        end
      end
      REG_SHAPE: begin
        if (!busy && (value & 32'h07FF0001) != (shadow_shape & 32'h07FF0001)) begin
          fail("axi/desc_shape", $sformatf("DESC_SHAPE reads %h, expected %h", value, shadow_shape));
        end
      end
      REG_COLS: begin
        if (!busy && value[12:0] != shadow_cols[12:0]) begin
          fail("axi/desc_cols", $sformatf("DESC_COLS reads %h, expected %h", value, shadow_cols));
        end
      end
      REG_BASE: begin
        if (!busy && value[13:0] != shadow_base[13:0]) begin
          fail("axi/desc_base", $sformatf("DESC_BASE reads %h, expected %h", value, shadow_base));
        end
      end
      REG_TIMING: begin
        if (!busy && (value & TIMING_RESET) != (shadow_timing & TIMING_RESET)) begin
          fail("axi/timing", $sformatf("TIMING reads %h, expected %h", value, shadow_timing));
        end
      end
      REG_QUEUED: begin
        if (value[15:0] != 16'(expect_queued) && value[15:0] != 16'(high_queued)) begin
          fail("axi/queued", $sformatf("QUEUED reads %0d, expected %0d", value[15:0], 16'(expect_queued)));
        end
      end
      REG_STARTED: begin
        if (16'(value[15:0] - last_started) >= 16'h8000) begin
          fail("axi/started", $sformatf("STARTED went back from %0d to %0d", last_started, value[15:0]));
        end
        if (16'(16'(high_queued) - value[15:0]) >= 16'h8000) begin
          fail("axi/started", $sformatf("STARTED reads %0d, more than the %0d descriptors queued", value[15:0],
                                        high_queued));
        end
        last_started = value[15:0];
      end
      REG_DONE: begin
        if (16'(value[15:0] - last_done) >= 16'h8000) begin
          fail("axi/done", $sformatf("DONE went back from %0d to %0d", last_done, value[15:0]));
        end
        if (16'(16'(done_since_axi_reset) - value[15:0]) >= 16'h8000) begin
          fail("axi/done", $sformatf("DONE reads %0d, but only %0d tiles have left the result port", value[15:0],
                                     done_since_axi_reset));
        end
        last_done = value[15:0];
      end
      REG_ERROR: begin
        if (!busy && !push_pending && value[1:0] != shadow_error[1:0]) begin
          fail("axi/error", $sformatf("ERROR reads %b, expected %b", value[1:0], shadow_error[1:0]));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Drive one write at a time, and give it up in an AXI reset
  //
  // Handshakes are sampled on the rising edge of axi_clk and the outputs change on the falling edge of clk.
  // In an initial block a non-blocking assignment runs as a blocking one under Verilator, so a change on the
  // rising edge would race the design.
  initial begin
    forever begin
      access_t request;
      int ticket;
      bit address_done;
      bit data_done;
      bit address_taken;
      bit data_taken;
      bit aborted;
      int skew;
      int address_delay;
      int data_delay;
      wait (writes_done < write_tickets && !axi_in_reset);
      request = write_requests.pop_front();
      ticket = writes_done + 1;
      address_done = 0;
      data_done = 0;
      aborted = 0;
      skew = 0;
      if (axi_skew > 0) begin
        skew = int'(next_random(axi_random) % (2 * axi_skew + 1)) - axi_skew;
      end
      address_delay = skew > 0 ? skew : 0;
      data_delay = skew < 0 ? -skew : 0;
      write_responses[ticket] = OKAY;
      axi_awaddr = request.address;
      axi_wdata = request.data;
      axi_wstrb = request.strobe;
      axi_awvalid = address_delay == 0;
      axi_wvalid = data_delay == 0;
      while (!(address_done && data_done)) begin
        @(posedge axi_clk);
        address_taken = axi_awvalid && axi_awready;
        data_taken = axi_wvalid && axi_wready;
        @(negedge clk);
        if (!rst_axi_n) begin
          aborted = 1;
          break;
        end
        if (address_taken) begin
          address_done = 1;
          axi_awvalid = 0;
          write_accept_cycle[ticket] = axi_cycle;
        end
        if (data_taken) begin
          data_done = 1;
          axi_wvalid = 0;
          write_accept_cycle[ticket] = axi_cycle;
        end
        if (address_delay > 0) begin
          address_delay--;
          axi_awvalid = address_delay == 0;
        end
        if (data_delay > 0) begin
          data_delay--;
          axi_wvalid = data_delay == 0;
        end
      end
      while (!aborted) begin
        axi_bready = chance(axi_random, axi_ready_percent);
        @(posedge axi_clk);
        data_taken = axi_bvalid && axi_bready;
        write_responses[ticket] = axi_bresp;
        @(negedge clk);
        if (!rst_axi_n) begin
          aborted = 1;
        end else if (data_taken) begin
          break;
        end
      end
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_bready = 0;
      write_aborts[ticket] = aborted;
      writes_done = ticket;
    end
  end

  // Drive one read at a time
  initial begin
    forever begin
      access_t request;
      int ticket;
      bit taken;
      bit aborted;
      wait (reads_done < read_tickets && !axi_in_reset);
      request = read_requests.pop_front();
      ticket = reads_done + 1;
      aborted = 0;
      read_values[ticket] = 0;
      read_responses[ticket] = OKAY;
      axi_araddr = request.address;
      axi_arvalid = 1;
      forever begin
        @(posedge axi_clk);
        taken = axi_arvalid && axi_arready;
        @(negedge clk);
        if (!rst_axi_n) begin
          aborted = 1;
          break;
        end
        if (taken) begin
          axi_arvalid = 0;
          read_accept_cycle[ticket] = axi_cycle;
          break;
        end
      end
      while (!aborted) begin
        axi_rready = chance(axi_random, axi_ready_percent);
        @(posedge axi_clk);
        taken = axi_rvalid && axi_rready;
        read_values[ticket] = axi_rdata;
        read_responses[ticket] = axi_rresp;
        @(negedge clk);
        if (!rst_axi_n) begin
          aborted = 1;
        end else if (taken) begin
          break;
        end
      end
      axi_arvalid = 0;
      axi_rready = 0;
      read_aborts[ticket] = aborted;
      reads_done = ticket;
    end
  end

  function automatic int issue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    write_requests.push_back('{address, data, strobe});
    write_tickets++;
    return write_tickets;
  endfunction

  function automatic int issue_read(logic [11:0] address);
    read_requests.push_back('{address, 32'h0, 4'h0});
    read_tickets++;
    return read_tickets;
  endfunction

  // Check a finished write and apply it to the register file
  function automatic void finish_write(int ticket, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] expected = mapped(address) ? OKAY : DECERR;
    if (write_aborts[ticket]) begin
      fail("axi/aborted", $sformatf("the write of %h was cut by the AXI reset", address));
    end
    if (write_responses[ticket] != expected) begin
      fail("axi/bresp", $sformatf("the write of %h got response %b, expected %b", address, write_responses[ticket],
                                  expected));
    end
    case ({address[11:2], 2'b00})
      REG_SHAPE: shadow_shape = strobed(shadow_shape, data, strobe);
      REG_COLS: shadow_cols = strobed(shadow_cols, data, strobe);
      REG_BASE: shadow_base = strobed(shadow_base, data, strobe);
      REG_TIMING: shadow_timing = strobed(shadow_timing, data, strobe);
      REG_ERROR: shadow_error = shadow_error & ~(strobe[0] ? data : 32'h0);
      default: begin
      end
    endcase
    write_in_flight = 0;
  endfunction

  function automatic logic [31:0] finish_read(int ticket, logic [11:0] address);
    logic [1:0] expected = mapped(address) ? OKAY : DECERR;
    logic [31:0] value = read_values[ticket];
    if (read_aborts[ticket]) begin
      fail("axi/aborted", $sformatf("the read of %h was cut by the AXI reset", address));
    end
    if (read_responses[ticket] != expected) begin
      fail("axi/rresp", $sformatf("the read of %h got response %b, expected %b", address, read_responses[ticket],
                                  expected));
    end
    if (!mapped(address) && value != 0) begin
      fail("axi/decerr_data", $sformatf("the read of unmapped %h returned %h, expected 0", address, value));
    end
    check_register(address, value);
    return value;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    int ticket;
    write_in_flight = 1;
    write_in_flight_address = address;
    ticket = issue_write(address, data, strobe);
    wait (writes_done >= ticket);
    finish_write(ticket, address, data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int ticket = issue_read(address);
    wait (reads_done >= ticket);
    value = finish_read(ticket, address);
  endtask

  // Read a counter without the register checks, so that a case reports its own miss and the run goes on
  task automatic read_counter(input logic [11:0] address, output logic [15:0] value);
    int ticket = issue_read(address);
    wait (reads_done >= ticket);
    if (read_aborts[ticket] || read_responses[ticket] != OKAY) begin
      fail("axi/rresp", $sformatf("the read of %h got response %b", address, read_responses[ticket]));
    end
    value = read_values[ticket][15:0];
  endtask

  // Check the AXI handshakes and the reset window
  longint aw_count;
  longint w_count;
  longint b_count;
  longint ar_count;
  longint r_count;

  always @(posedge axi_clk) begin
    if (bench_running) begin
      if (axi_ports_off && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("reset/axi", $sformatf("in the AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b", axi_awready,
                                    axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (!rst_axi_n) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end else begin
        if (axi_bvalid && axi_bready) begin
          if (b_count >= aw_count || b_count >= w_count) begin
            fail("axi/bvalid", "a write response came with no write outstanding");
          end
          b_count++;
        end
        if (axi_rvalid && axi_rready) begin
          if (r_count >= ar_count) begin
            fail("axi/rvalid", "read data came with no read outstanding");
          end
          r_count++;
        end
        aw_count += longint'(axi_awvalid && axi_awready);
        w_count += longint'(axi_wvalid && axi_wready);
        ar_count += longint'(axi_arvalid && axi_arready);
      end
    end
  end

  // Poll the counters while tiles run
  bit polling = 0;

  initial begin
    forever begin
      logic [31:0] value;
      wait (polling);
      read_register(REG_STATUS, value);
      read_register(REG_QUEUED, value);
      read_register(REG_STARTED, value);
      read_register(REG_DONE, value);
    end
  end

  // Tiles

  int last_base;
  int unsigned last_seed;

  // Hold loop bounds in variables, so Verilator does not unroll the loops
  int lanes = 8;
  int elements = 32;

  // Count the DRAM rows of a tile, four groups to a row
  function automatic int rows_used(int mode, int rows);
    int groups = (rows + 7) / 8;
    if (mode == MODE_K) begin
      return (groups + 3) / 4;
    end
    return ((groups + 3) / 4 + 3) / 4;
  endfunction

  // Place the weights in every PC as the weight-layout table gives them
  function automatic void load_weights(tile t);
    bit [8191:0] data;
    bit used;
    int chunks = t.mode == MODE_K ? t.columns / 256 : t.columns / 64;
    for (int channel = 0; channel < 4; channel++) begin
      for (int half = 0; half < 2; half++) begin
        int pc = 2 * channel + half;
        for (int bank = 0; bank < 16; bank++) begin
          for (int row = 0; row < rows_used(t.mode, t.rows); row++) begin
            data = '0;
            used = 0;
            for (int index = 0; index < 4; index++) begin
              int group;
              int first_column;
              if (t.mode == MODE_K) begin
                group = bank < chunks ? 4 * row + index : t.groups;
                first_column = channel * t.columns / 4 + half * t.columns / 8 + 32 * bank;
              end else begin
                group = bank < chunks ? 4 * (4 * row + index) + channel : t.groups;
                first_column = half * t.columns / 2 + 32 * bank;
              end
              if (group < t.groups) begin
                used = 1;
                for (int lane = 0; lane < lanes; lane++) begin
                  for (int element = 0; element < elements; element++) begin
                    data[2048 * index + 8 * (32 * lane + element) +: 8] = t.weight(8 * group + lane, first_column + element);
                  end
                end
              end
            end
            if (used) begin
              dram[pc][key_of(bank, t.base + row)] = data;
            end
          end
        end
      end
    end
  endfunction

  // Generate a tile and load its weights
  function automatic tile make_tile(int mode, int rows, int columns, int pattern, bit reuse);
    tile t;
    int index = tiles.size();
    int base = reuse ? last_base : next_base;
    int unsigned seed = reuse ? last_seed : mix(tile_seed + index);
    if (!shape_legal(mode, rows, columns)) begin
      fail("bench/tile", $sformatf("a run asks for an illegal tile, %0d rows by %0d columns", rows, columns));
    end
    if (!reuse) begin
      next_base += rows_used(mode, rows) + 1;
      if (next_base > 16000) begin
        next_base = 16;
      end
    end
    last_base = base;
    last_seed = seed;
    t = new(index, mode, rows, columns, base, shadow_timing, seed, mix(seed ^ (index * 32'h9e3779b9)));

    // Set the vector seed again, because Verilator passes a function call as a constructor argument as zero,
    // which gave every tile the same vector
    t.vector_seed = mix(seed ^ (index * 32'h9e3779b9));
    t.generate_contents(pattern);
    t.compute();
    load_weights(t);
    return t;
  endfunction

  function automatic void accept_tile(tile t);
    tiles.push_back(t);
    tile_lost.push_back(0);
    tile_done.push_back(0);
    expect_queued++;
    note($sformatf("queued %s at row %0d, tFAW %0d tRRD %0d tCCD_S %0d tCCD_L %0d tMAC %0d", describe(t.index), t.base,
                   t.timing.faw, t.timing.rrd, t.timing.ccd_s, t.timing.ccd_l, t.timing.mac));
  endfunction

  function automatic void lose_tiles(int first, int last, string why);
    for (int index = first; index < last; index++) begin
      if (!tile_done[index] && !tile_lost[index]) begin
        tile_lost[index] = 1;
        tiles_lost++;
        tiles[index].release_contents();
        note($sformatf("%s lost in the %s", describe(index), why));
      end
    end
    res_tile = next_live(res_tile);
    vec_tile = next_live(vec_tile);
  endfunction

  // Read rate of one PC over tiles first to last, from the first read to the last
  function automatic void check_rate(int pc, int first, int last, real minimum, string why);
    longint reads = 0;
    longint from = -1;
    longint to = -1;
    real rate;
    for (int index = first; index <= last; index++) begin
      if (tile_reads[pc].exists(index)) begin
        reads += tile_reads[pc][index];
        if (from < 0 || tile_first_read[pc][index] < from) begin
          from = tile_first_read[pc][index];
        end
        if (tile_last_read[pc][index] > to) begin
          to = tile_last_read[pc][index];
        end
      end
    end
    if (reads == 0) begin
      fail("rate/no_reads", $sformatf("pc%0d issued no read for tiles %0d to %0d", pc, first, last));
    end
    rate = real'(reads) / real'(to - from + 1);
    note($sformatf("pc%0d tiles %0d to %0d: %0d reads in %0d cycles, %0.3f per cycle, at least %0.3f", pc, first, last,
                   reads, to - from + 1, rate, minimum));
    if (rate < minimum) begin
      fail("rate/reads", $sformatf("pc%0d read %0.3f beats per cycle over tiles %0d to %0d, at least %0.3f are needed (%s)",
                                   pc, rate, first, last, minimum, why));
    end
  endfunction

  // Reads per cycle that the DRAM timing allows one PC in a tile of whole sets
  //
  // A set is four groups, so 4N reads and N activates per PC. The N reads of a group, one per bank, take at
  // least N tCCD_S, min(N, 4) tCCD_L for the banks of one bank group, and 4 cycles, the spacing of the groups'
  // last reads. A bank's MAC for the next set follows its last read of the set in a later beat, and its next
  // read waits tMAC more, which adds tMAC + 1 less one group's reads to each set. The N activates of a set
  // take at least N tRRD and N tFAW / 4, and overlap the reads. Runs require 80% of this rate, which leaves
  // room for the first set, the tile's start and the arbitration of the command slots.
  function automatic real rule_rate(tile t);
    real chunks = real'(chunks_of(t));
    real group = chunks * real'(t.timing.ccd_s);
    real reads;
    real activates;
    if (group < (chunks < 4.0 ? chunks : 4.0) * real'(t.timing.ccd_l)) begin
      group = (chunks < 4.0 ? chunks : 4.0) * real'(t.timing.ccd_l);
    end
    if (group < 4.0) begin
      group = 4.0;
    end
    reads = 4.0 * group + (real'(t.timing.mac) + 1.0 > group ? real'(t.timing.mac) + 1.0 - group : 0.0);
    activates = chunks * real'(t.timing.rrd);
    if (activates < chunks * real'(t.timing.faw) / 4.0) begin
      activates = chunks * real'(t.timing.faw) / 4.0;
    end
    return 4.0 * chunks / (reads > activates ? reads : activates);
  endfunction

  // Steps of a run

  typedef enum int {
    STEP_TIMING,
    STEP_TILE,
    STEP_REFUSE,
    STEP_WRITE,
    STEP_READ,
    STEP_CYCLES,
    STEP_BEATS,
    STEP_IDLE,
    STEP_HOLD,
    STEP_SET,
    STEP_CORE_RESET,
    STEP_AXI_RESET,
    STEP_FILL,
    STEP_SAME_CYCLE,
    STEP_POLL,
    STEP_DONE_COUNT,
    STEP_RESULT_RESET,
    STEP_RESULT_AXI_RESET,
    STEP_RESULT_RESET_VERDICT,
    STEP_EXPECT,
    STEP_RATE,
    STEP_RULE,
    STEP_GOAL,
    STEP_END
  } step_kind_t;

  typedef enum int {
    KNOB_RESULTS_HELD,
    KNOB_VECTOR_LIMIT,
    KNOB_RESULT_LOW,
    KNOB_VECTOR_GAP,
    KNOB_COMMAND_LOW,
    KNOB_COMMAND_BEFORE_TMAC,
    KNOB_AXI_READY,
    KNOB_AXI_SKEW,
    KNOB_LATENCY
  } knob_t;

  typedef struct {
    step_kind_t kind;
    int         first;
    int         second;
    int         third;
    int         fourth;
    int         fifth;
    timing_t    timing;
    string      text;
  } step_t;

  step_t script [$];
  bit ended = 0;
  int goal_beats = 0;

  function automatic void add_step(step_kind_t kind, int first = 0, int second = 0, int third = 0, int fourth = 0,
                                   int fifth = 0, timing_t timing = BENCH_TIMING, string text = "");
    script.push_back('{kind, first, second, third, fourth, fifth, timing, text});
  endfunction

  function automatic void set_timing(timing_t timing);
    add_step(STEP_TIMING, 0, 0, 0, 0, 0, timing);
  endfunction

  int planned_tiles = 0;

  // Queue a tile
  //
  // Pattern 1 fills weights and vector with -128. A reused tile keeps the last tile's rows and weights.
  function automatic void add_tile(int mode, int rows, int columns, int pattern = 0, bit reuse = 0);
    planned_tiles++;
    add_step(STEP_TILE, mode, rows, columns, pattern, int'(reuse));
  endfunction

  function automatic void refuse_push(int mode, int rows, int columns, int error_bit, string why);
    add_step(STEP_REFUSE, mode, rows, columns, error_bit, 0, BENCH_TIMING, why);
  endfunction

  function automatic void write_at(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    add_step(STEP_WRITE, int'(address), int'(data), int'(strobe));
  endfunction

  function automatic void read_at(logic [11:0] address);
    add_step(STEP_READ, int'(address));
  endfunction

  function automatic void wait_cycles(int count);
    add_step(STEP_CYCLES, count);
  endfunction

  function automatic void wait_beats(int count);
    add_step(STEP_BEATS, count);
  endfunction

  function automatic void wait_idle();
    add_step(STEP_IDLE);
  endfunction

  function automatic void hold_ready(int pc, int delay, int length);
    add_step(STEP_HOLD, pc, delay, length);
  endfunction

  function automatic void set_knob(knob_t knob, int value, int pc = -1);
    add_step(STEP_SET, int'(knob), value, pc);
  endfunction

  // Reset the core, in scan test mode if asked, and push the next tiles of the script while it is held
  function automatic void reset_core(int length, bit scan = 0, int tiles_held = 0);
    add_step(STEP_CORE_RESET, length, int'(scan), tiles_held);
  endfunction

  // Reset the AXI domain, in scan test mode if asked
  function automatic void reset_axi(int length, timing_t timing_after, bit scan = 0);
    add_step(STEP_AXI_RESET, length, int'(scan), 0, 0, 0, timing_after);
  endfunction

  function automatic void fill_queue();
    add_step(STEP_FILL);
  endfunction

  function automatic void poll_counters(bit on);
    add_step(STEP_POLL, int'(on));
  endfunction

  function automatic void expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    add_step(STEP_EXPECT, int'(address), int'(mask), int'(value), 0, 0, BENCH_TIMING, what);
  endfunction

  // Reset the core while a tile's result entry waits, taken at edge E+taken_at or held with 0, with axi_clk at
  // axi_level as rst_n falls
  function automatic void reset_at_result(int taken_at, int axi_level);
    add_step(STEP_RESULT_RESET, taken_at, axi_level);
  endfunction

  // Reset the AXI domain alone while a tile's result entry waits, taken at edge R+taken_at after rst_axi_n rises,
  // with axi_clk at axi_level after edge R
  function automatic void reset_axi_at_result(int taken_at, int axi_level);
    add_step(STEP_RESULT_AXI_RESET, taken_at, axi_level);
  endfunction

  function automatic void judge_result_resets(string test);
    add_step(STEP_RESULT_RESET_VERDICT, 0, 0, 0, 0, 0, BENCH_TIMING, test);
  endfunction

  // Require a read rate per PC over tiles first to last, in reads per cycle times 1000
  function automatic void expect_rate(int first, int last, int permille, string why);
    add_step(STEP_RATE, first, last, permille, 0, 0, BENCH_TIMING, why);
  endfunction

  // Require each of the tiles first to last to reach a share of the read rate that its timing allows
  function automatic void expect_rule_rate(int first, int last, int permille = 800);
    add_step(STEP_RULE, first, last, permille);
  endfunction

  // Require the run's beats per cycle over the eight PCs, times 1000
  function automatic void expect_beats_per_cycle(int permille);
    add_step(STEP_GOAL, permille);
  endfunction

  function automatic void end_run();
    add_step(STEP_END);
  endfunction

  // Step execution

  task automatic idle_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_descriptor(int mode, int rows, int columns, int base);
    write_register(REG_SHAPE, {5'b0, 11'(rows), 15'b0, 1'(mode)});
    write_register(REG_COLS, 32'(columns));
    write_register(REG_BASE, 32'(base));
    push_pending = 1;
    write_register(REG_PUSH, 32'h1);
  endtask

  function automatic void apply_knob(knob_t knob, int value, int pc);
    case (knob)
      KNOB_RESULTS_HELD: res_hold = value != 0;
      KNOB_VECTOR_LIMIT: vec_limit = value;
      KNOB_RESULT_LOW: res_low_percent = value;
      KNOB_VECTOR_GAP: vec_gap_percent = value;
      KNOB_AXI_READY: axi_ready_percent = value;
      KNOB_AXI_SKEW: axi_skew = value;
      default: begin
        for (int n = 0; n < 8; n++) begin
          if (pc < 0 || pc == n) begin
            if (knob == KNOB_COMMAND_LOW) begin
              ready_low_percent[n] = value;
            end else if (knob == KNOB_COMMAND_BEFORE_TMAC) begin
              ready_drop_bank[n] = value;
            end else begin
              read_latency[n] = value;
            end
          end
        end
      end
    endcase
  endfunction

  // Scan test mode bypasses the reset synchronizers
  //
  // The ports are taken busy into the reset, so that a reset that passed the two synchronizer stages would still
  // find one of them high one cycle after the port falls.
  function automatic bit core_ports_busy();
    bit busy = vu_vec_ready || vu_res_valid;
    for (int n = 0; n < 8; n++) begin
      busy |= pc_cmd_valid[n];
    end
    return busy;
  endfunction

  task automatic scan_reset_wait();
    longint start = cycle;
    test_mode = 1;
    idle_cycles(1);
    while (!core_ports_busy()) begin
      if (cycle - start > 2000) begin
        fail("bench/scan_reset", "no core port was busy for 2000 cycles before the reset in scan test mode");
      end
      idle_cycles(1);
    end
    note("test_mode raised, the core reset bypasses its synchronizer");
  endtask

  function automatic bit axi_ports_busy();
    return axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid;
  endfunction

  task automatic scan_axi_reset_wait();
    longint start = cycle;
    test_mode = 1;
    idle_cycles(1);
    while (!axi_ports_busy()) begin
      if (cycle - start > 2000) begin
        fail("bench/scan_reset", "no AXI port was busy for 2000 cycles before the reset in scan test mode");
      end
      idle_cycles(1);
    end
    note("test_mode raised, the AXI reset bypasses its synchronizer");
  endtask

  // Check the AXI ports one axi_clk cycle after the reset port fell
  task automatic scan_axi_reset_check();
    @(posedge axi_clk);
    idle_cycles(1);
    if (axi_ports_busy()) begin
      fail("reset/scan_bypass", $sformatf("in scan test mode the AXI ports were still busy one axi_clk cycle into the reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                                          axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  endtask

  // Check the ports one cycle after the reset port fell
  task automatic scan_reset_check();
    idle_cycles(1);
    if (core_ports_busy()) begin
      string valid = "";
      for (int n = 0; n < 8; n++) begin
        valid = {valid, pc_cmd_valid[n] ? "1" : "0"};
      end
      fail("reset/scan_bypass", $sformatf("in scan test mode the core ports were still busy one cycle into the reset (vu_vec_ready %b vu_res_valid %b pc cmd_valid %s)",
                                          vu_vec_ready, vu_res_valid, valid));
    end
  endtask

  // Push a tile once the descriptor queue has room
  task automatic queue_tile(step_t step);
    logic [31:0] value;
    longint start = cycle;
    tile t = make_tile(step.first, step.second, step.third, step.fourth, step.fifth != 0);
    forever begin
      read_register(REG_STATUS, value);
      if (value[1:0] < 2) begin
        break;
      end
      if (cycle - start > 100000) begin
        fail("watchdog/queue", "the descriptor queue stayed full for 100000 cycles");
      end
      idle_cycles(8);
    end
    push_descriptor(t.mode, t.rows, t.columns, t.base);
    accept_tile(t);
    push_pending = 0;
    read_register(REG_QUEUED, value);
    read_register(REG_ERROR, value);
  endtask

  // Reset both domains together, as at power-up
  task automatic power_up_reset();
    longint start = cycle;

    // Let open AXI accesses finish
    while (reads_done < read_tickets || writes_done < write_tickets) begin
      if (cycle - start > 2000) begin
        fail("watchdog/axi", "an AXI access stayed open for 2000 cycles before the power-up reset");
      end
      idle_cycles(1);
    end

    // Hold both resets and clear the bench's view of the engine
    rst_n = 0;
    rst_axi_n = 0;
    axi_in_reset = 1;
    idle_cycles(20);
    lose_tiles(res_tile, tiles.size(), "power-up reset");
    started_offset = tiles.size();
    res_entry = 0;
    vec_beat = 0;
    reset_shadow();

    // Release both and wait out the slices' start-up
    rst_n = 1;
    rst_axi_n = 1;
    axi_in_reset = 0;
    note("both resets released");
    idle_cycles(80);
  endtask

  int    result_resets = 0;
  string result_reset_misses [$];

  function automatic string joined(string parts [$], string separator);
    string text = "";
    foreach (parts[index]) begin
      if (index > 0) begin
        text = {text, separator};
      end
      text = {text, parts[index]};
    end
    return text;
  endfunction

  // Reset the core while the only result entry of a V tile of 8 rows waits
  //
  // E is the edge after which rst_n falls, chosen so that axi_clk is at axi_level as it falls. vu_res_ready
  // rises one cycle before edge E+taken_at, so the entry leaves there if vu_res_valid is still high. DONE must
  // count the tile exactly when its entry left, then and after a second tile. With taken_at 0 the entry is
  // held until rst_n rises, so the whole reset shows whether vu_res_valid falls.
  task automatic result_reset_case(int taken_at, int axi_level);
    step_t shape = '{STEP_TILE, MODE_V, 8, 64, 0, 0, BENCH_TIMING, ""};
    string name;
    string misses [$];
    string entry;
    logic [15:0] started;
    logic [15:0] done;
    longint start;
    int index;
    bit taken;

    // Name the case
    if (taken_at == 0) begin
      name = "entry held through the reset";
    end else begin
      name = $sformatf("entry at E+%0d", taken_at);
    end
    if (axi_level != 0) begin
      name = {name, ", axi_clk high at the fall"};
    end else begin
      name = {name, ", axi_clk low at the fall"};
    end
    result_resets++;
    note($sformatf("done_reset case %0d: %s", result_resets, name));
    power_up_reset();

    // Queue the tile at DRAM row 5 and hold its entry
    res_hold = 1;
    write_register(REG_TIMING, timing_word(BENCH_TIMING));
    next_base = 5;
    index = tiles.size();
    queue_tile(shape);

    // Wait for the entry
    start = cycle;
    while (!vu_res_valid) begin
      if (cycle - start > 2000) begin
        fail("watchdog/result", $sformatf("%s offered no result entry in 2000 cycles", describe(index)));
      end
      idle_cycles(1);
    end

    // Step to the falling edge after E-1, where axi_clk is at the other level, and release the entry there for E+1
    idle_cycles(1);
    if (axi_clk == 1'(axi_level)) begin
      idle_cycles(1);
    end
    if (taken_at == 1) begin
      res_hold = 0;
    end
    idle_cycles(1);
    if (axi_clk != 1'(axi_level) || !vu_res_valid || tile_done[index]) begin
      fail("bench/done_reset", $sformatf("the entry of %s was not waiting at edge E with axi_clk %0d", describe(index),
                                         axi_level));
    end

    // Drop rst_n after E and raise vu_res_ready in the cycle before E+taken_at
    rst_n = 0;
    port_edge = 0;
    port_release_edge = 0;
    port_taken_edge = 0;
    port_early_valid = "";
    port_valid_in_reset = "";
    port_watch = 1;
    note($sformatf("rst_n falls after edge E with %s waiting", describe(index)));
    if (taken_at == 2) begin
      res_hold = 0;
    end
    idle_cycles(1);
    if (taken_at == 3) begin
      res_hold = 0;
    end

    // Hold rst_n low for 40 cycles, and drop the tile unless its entry left
    while (port_edge < 40) begin
      idle_cycles(1);
    end
    taken = port_taken_edge != 0;
    if (!taken) begin
      lose_tiles(index, index + 1, "core reset");
    end
    port_release_edge = port_edge;
    res_hold = 0;
    rst_n = 1;
    idle_cycles(40);
    port_watch = 0;
    if (taken) begin
      entry = $sformatf("entry taken at E+%0d", port_taken_edge);
    end else begin
      entry = "entry not taken";
    end
    if (port_valid_in_reset == "") begin
      note($sformatf("%s, vu_res_valid at E+1 to E+4 %s, low in reset", entry, port_early_valid));
    end else begin
      note($sformatf("%s, vu_res_valid at E+1 to E+4 %s, high in reset at%s", entry, port_early_valid,
                     port_valid_in_reset));
      misses.push_back($sformatf("vu_res_valid high in reset at%s", port_valid_in_reset));
    end

    // Read the counters after the reset
    read_counter(REG_STARTED, started);
    read_counter(REG_DONE, done);
    note($sformatf("after the reset STARTED %0d DONE %0d, expected 1 and %0d", started, done, int'(taken)));
    if (started != 1) begin
      misses.push_back($sformatf("STARTED %0d after the reset, expected 1", started));
    end
    if (done != 16'(taken)) begin
      misses.push_back($sformatf("DONE %0d after the reset with the %s, expected %0d", done, entry, int'(taken)));
    end

    // Run a second tile and read the counters again
    queue_tile(shape);
    start = cycle;
    while (!tile_done[index + 1]) begin
      if (cycle - start > 5000) begin
        fail("watchdog/result", $sformatf("%s did not finish in 5000 cycles after the core reset", describe(index + 1)));
      end
      idle_cycles(1);
    end
    start = cycle;
    forever begin
      read_counter(REG_DONE, done);
      if (done == 16'(done_since_axi_reset) || cycle - start > 400) begin
        break;
      end
      idle_cycles(4);
    end
    read_counter(REG_STARTED, started);
    note($sformatf("after the next tile STARTED %0d DONE %0d, expected 2 and %0d", started, done, done_since_axi_reset));
    if (started != 2) begin
      misses.push_back($sformatf("STARTED %0d after the next tile, expected 2", started));
    end
    if (done != 16'(done_since_axi_reset)) begin
      misses.push_back($sformatf("DONE %0d after the next tile, expected %0d", done, done_since_axi_reset));
    end

    // Report the case
    if (misses.size() == 0) begin
      note($sformatf("done_reset case %0d (%s): PASS", result_resets, name));
    end else begin
      result_reset_misses.push_back($sformatf("case %0d (%s): %s", result_resets, name, joined(misses, ", ")));
      note($sformatf("done_reset case %0d (%s): MISS, %s", result_resets, name, joined(misses, ", ")));
    end
  endtask

  // Reset the AXI domain alone while the only result entry of a V tile of 8 rows waits
  //
  // rst_axi_n is held low for four axi_clk cycles and rises after edge R, with axi_clk at axi_level after R.
  // vu_res_ready rises one cycle before edge R+taken_at, so the entry leaves there. The rise passes two
  // synchronizer stages and one more register, all on axi_clk, so the AXI domain's first edge out of reset is
  // the fourth rising edge of axi_clk after R: R+8 when axi_clk rises at R, R+7 when it falls there. DONE must
  // read 1 for an entry taken at that edge or later. An entry taken earlier may or may not be counted, but
  // never twice.
  task automatic result_axi_reset_case(int taken_at, int axi_level);
    step_t shape = '{STEP_TILE, MODE_V, 8, 64, 0, 0, BENCH_TIMING, ""};
    int first_counted = axi_level != 0 ? 8 : 7;
    string name;
    string misses [$];
    string entry;
    logic [15:0] done;
    longint start;
    int index;

    // Name the case
    name = $sformatf("entry at R+%0d", taken_at);
    if (axi_level != 0) begin
      name = {name, ", axi_clk rising at R"};
    end else begin
      name = {name, ", axi_clk falling at R"};
    end
    result_resets++;
    note($sformatf("done_axi_reset case %0d: %s", result_resets, name));
    power_up_reset();

    // Queue the tile at DRAM row 5 and hold its entry
    res_hold = 1;
    write_register(REG_TIMING, timing_word(BENCH_TIMING));
    next_base = 5;
    index = tiles.size();
    queue_tile(shape);

    // Wait for the entry
    start = cycle;
    while (!vu_res_valid) begin
      if (cycle - start > 2000) begin
        fail("watchdog/result", $sformatf("%s offered no result entry in 2000 cycles", describe(index)));
      end
      idle_cycles(1);
    end

    // Wait until no AXI access is open
    while (reads_done < read_tickets || writes_done < write_tickets) begin
      if (cycle - start > 4000) begin
        fail("watchdog/axi", "an AXI access stayed open before the AXI reset");
      end
      idle_cycles(1);
    end

    // Drop rst_axi_n after an edge that takes axi_clk to axi_level, and hold it for four axi_clk cycles
    idle_cycles(1);
    if (axi_clk != 1'(axi_level)) begin
      idle_cycles(1);
    end
    rst_axi_n = 0;
    axi_in_reset = 1;
    note($sformatf("rst_axi_n falls with %s waiting", describe(index)));
    idle_cycles(8);
    if (axi_clk != 1'(axi_level) || !vu_res_valid || tile_done[index]) begin
      fail("bench/done_axi_reset", $sformatf("the entry of %s was not waiting at edge R with axi_clk %0d",
                                             describe(index), axi_level));
    end

    // Raise rst_axi_n after R, with the bench's view of the registers at their reset values
    reset_shadow();
    started_offset = tiles.size();
    port_edge = 0;
    port_release_edge = 0;
    port_taken_edge = 0;
    port_early_valid = "";
    port_valid_in_reset = "";
    port_watch = 1;
    rst_axi_n = 1;
    axi_in_reset = 0;
    note("rst_axi_n rises after edge R");

    // Raise vu_res_ready in the cycle before R+taken_at
    while (port_edge < taken_at - 2) begin
      idle_cycles(1);
    end
    res_hold = 0;

    // Wait 400 cycles after the entry's edge and read DONE
    while (port_edge < taken_at) begin
      idle_cycles(1);
    end
    idle_cycles(400);
    port_watch = 0;
    read_counter(REG_DONE, done);

    // Judge the entry's edge and DONE
    if (port_taken_edge == 0) begin
      entry = "entry not taken";
      misses.push_back($sformatf("entry not taken, expected at R+%0d", taken_at));
    end else begin
      entry = $sformatf("entry taken at R+%0d", port_taken_edge);
      if (port_taken_edge != taken_at) begin
        misses.push_back($sformatf("entry taken at R+%0d, expected at R+%0d", port_taken_edge, taken_at));
      end
    end
    if (port_taken_edge != 0 && port_taken_edge >= first_counted) begin
      note($sformatf("%s, DONE %0d, expected 1 from R+%0d on", entry, done, first_counted));
      if (done != 1) begin
        misses.push_back($sformatf("DONE %0d with the %s, expected 1", done, entry));
      end
    end else begin
      note($sformatf("%s, DONE %0d, expected 0 or 1 before R+%0d", entry, done, first_counted));
      if (done > 1) begin
        misses.push_back($sformatf("DONE %0d with the %s, at most 1", done, entry));
      end
    end

    // Report the case
    if (misses.size() == 0) begin
      note($sformatf("done_axi_reset case %0d (%s): PASS", result_resets, name));
    end else begin
      result_reset_misses.push_back($sformatf("case %0d (%s): %s", result_resets, name, joined(misses, ", ")));
      note($sformatf("done_axi_reset case %0d (%s): MISS, %s", result_resets, name, joined(misses, ", ")));
    end
  endtask

  task automatic execute(step_t step);
    logic [31:0] value;
    logic [31:0] again;
    longint start = cycle;
    case (step.kind)
      STEP_TIMING: begin
        write_register(REG_TIMING, timing_word(step.timing));
      end

      STEP_TILE: begin
        queue_tile(step);
      end

      STEP_REFUSE: begin
        push_descriptor(step.first, step.second, step.third, int'(shadow_base));
        push_pending = 0;
        shadow_error[step.fourth] = 1;
        read_register(REG_ERROR, value);
        read_register(REG_QUEUED, value);
        write_register(REG_ERROR, 32'(1 << step.fourth));
        read_register(REG_ERROR, value);
        note($sformatf("push refused as expected: %s", step.text));
      end

      STEP_WRITE: begin
        write_register(12'(step.first), 32'(step.second), 4'(step.third));
      end

      STEP_READ: begin
        read_register(12'(step.first), value);
      end

      STEP_CYCLES: begin
        idle_cycles(step.first);
      end

      STEP_BEATS: begin
        longint target = total_beats + step.first;
        while (total_beats < target) begin
          if (cycle - start > 100000) begin
            fail("watchdog/reads", $sformatf("%0d read beats missing after 100000 cycles", target - total_beats));
          end
          idle_cycles(1);
        end
      end

      STEP_IDLE: begin
        longint beats = -1;
        longint results = -1;
        longint still = cycle;
        while (next_live(res_tile) < tiles.size()) begin
          if (total_beats != beats || res_beats != results || res_hold) begin
            beats = total_beats;
            results = res_beats;
            still = cycle;
          end
          if (cycle - still > 20000) begin
            fail("watchdog/idle", $sformatf("no read beat or result for 20000 cycles, waiting for %s entry %0d (vector at tile %0d beat %0d, reads per PC %0d %0d %0d %0d %0d %0d %0d %0d)",
                                            describe(res_tile), res_entry, vec_tile, vec_beat, read_beats[0], read_beats[1],
                                            read_beats[2], read_beats[3], read_beats[4], read_beats[5], read_beats[6],
                                            read_beats[7]));
          end
          idle_cycles(1);
        end
      end

      STEP_HOLD: begin
        ready_low_from[step.first] = cycle + step.second;
        ready_low_to[step.first] = cycle + step.second + step.third;
        note($sformatf("pc%0d_cmd_ready held low for %0d cycles from cycle %0d", step.first, step.third,
                       cycle + step.second));
      end

      STEP_SET: begin
        apply_knob(knob_t'(step.first), step.second, step.third);
      end

      STEP_POLL: begin
        polling = step.first != 0;
      end

      // Fill the queue until the core takes no more tiles
      STEP_FILL: begin
        forever begin
          idle_cycles(200);
          read_register(REG_STARTED, value);
          read_register(REG_STATUS, again);
          if (again[1:0] < 2) begin
            tile t = make_tile(MODE_K, 32, 256, 0, 0);
            push_descriptor(t.mode, t.rows, t.columns, t.base);
            accept_tile(t);
            push_pending = 0;
            continue;
          end
          idle_cycles(200);
          read_register(REG_STARTED, again);
          if (again == value) begin
            break;
          end
        end
      end

      // Reset the core alone and restart the vector stream at the oldest queued tile
      STEP_CORE_RESET: begin
        int first_queued;
        while (cycle - res_last_cycle < 40) begin
          idle_cycles(1);
        end
        idle_cycles(1);
        if (step.second != 0) begin
          scan_reset_wait();
        end
        rst_n = 0;
        start = cycle;
        note($sformatf("core reset asserted, %0d read beats so far", total_beats));
        // Check the bypass, and leave scan test mode once both synchronizer stages hold the reset
        if (step.second != 0) begin
          scan_reset_check();
          idle_cycles(11);
          test_mode = 0;
        end else begin
          idle_cycles(12);
        end
        read_register(REG_STARTED, value);
        first_queued = started_offset + int'(value[15:0]);
        lose_tiles(res_tile, first_queued, "core reset");
        res_tile = next_live(first_queued > res_tile ? first_queued : res_tile);
        res_entry = 0;
        vec_tile = next_live(first_queued);
        vec_beat = 0;
        for (int index = 0; index < step.third; index++) begin
          if (script.size() == 0 || script[0].kind != STEP_TILE) begin
            fail("bench/script", "a core reset is asked to hold tiles that the script does not give next");
          end
          queue_tile(script.pop_front());
        end
        while (cycle - start < step.first) begin
          idle_cycles(1);
        end
        idle_cycles(1);
        if (vec_tile < tiles.size() && vec_tile < vec_limit) begin
          vu_vec_valid = 1;
          vu_vec_data = vector_beat(vec_tile, 0);
        end else begin
          vu_vec_valid = 0;
        end
        rst_n = 1;
        note($sformatf("core reset released, the vector port is offered tile %0d in the first cycle", vec_tile));
      end

      // Reset the AXI domain alone and drop the queued tiles
      STEP_AXI_RESET: begin
        int first_queued;
        int write_ticket;
        int read_ticket;
        read_register(REG_STARTED, value);
        first_queued = started_offset + int'(value[15:0]);
        lose_tiles(first_queued, tiles.size(), "AXI reset");
        started_offset = tiles.size();
        read_ticket = issue_read(REG_STATUS);
        idle_cycles(2);
        if (step.second != 0) begin
          scan_axi_reset_wait();
        end
        rst_axi_n = 0;
        axi_in_reset = 1;
        note($sformatf("AXI reset asserted with a read outstanding, %0d read beats so far", total_beats));

        // Check the bypass, and leave scan test mode once both synchronizer stages hold the reset
        if (step.second != 0) begin
          scan_axi_reset_check();
          repeat (step.first - 1) @(posedge axi_clk);
          test_mode = 0;
        end else begin
          repeat (step.first) @(posedge axi_clk);
        end
        idle_cycles(1);
        if (!read_aborts.exists(read_ticket) || !read_aborts[read_ticket]) begin
          note("the read outstanding at the AXI reset had completed before it");
        end
        reset_shadow();
        rst_axi_n = 1;
        axi_in_reset = 0;
        write_in_flight = 1;
        write_in_flight_address = REG_TIMING;
        write_ticket = issue_write(REG_TIMING, timing_word(step.timing), 4'hf);
        read_ticket = issue_read(REG_ID);
        note("AXI reset released, with a TIMING write and an ID read offered in the first cycle");
        wait (writes_done >= write_ticket && reads_done >= read_ticket);
        finish_write(write_ticket, REG_TIMING, timing_word(step.timing), 4'hf);
        value = finish_read(read_ticket, REG_ID);
        read_register(REG_STATUS, value);
        if (value[1:0] != 0) begin
          fail("axi/status", $sformatf("STATUS shows %0d descriptors queued after the AXI reset", value[1:0]));
        end
        read_register(REG_QUEUED, value);
        read_register(REG_STARTED, value);
        if (value[15:0] != 0) begin
          fail("axi/started", $sformatf("STARTED reads %0d after the AXI reset", value[15:0]));
        end
        read_register(REG_DONE, value);
        read_register(REG_ERROR, value);
        read_register(REG_SHAPE, value);
        read_register(REG_COLS, value);
        read_register(REG_BASE, value);
        read_register(REG_TIMING, value);
      end

      // Write and read one register together
      STEP_SAME_CYCLE: begin
        int same = 0;
        for (int attempt = 0; attempt < 8; attempt++) begin
          logic [31:0] old_value = shadow_base;
          int write_ticket;
          int read_ticket;
          write_in_flight = 1;
          write_in_flight_address = REG_BASE;
          write_ticket = issue_write(REG_BASE, 32'(attempt * 1111 + 7), 4'hf);
          idle_cycles(attempt % 4);
          read_ticket = issue_read(REG_BASE);
          wait (writes_done >= write_ticket && reads_done >= read_ticket);
          value = finish_read(read_ticket, REG_BASE);
          finish_write(write_ticket, REG_BASE, 32'(attempt * 1111 + 7), 4'hf);
          if (read_accept_cycle[read_ticket] == write_accept_cycle[write_ticket]) begin
            same++;
            if (value[13:0] != old_value[13:0]) begin
              fail("axi/same_cycle", $sformatf("a read of DESC_BASE in the cycle of its write returned %h, not the old %h",
                                               value[13:0], old_value[13:0]));
            end
          end
        end
        note($sformatf("a write and a read of DESC_BASE met in one cycle %0d times", same));
      end

      STEP_DONE_COUNT: begin
        forever begin
          read_register(REG_DONE, value);
          if (value[15:0] == 16'(done_since_axi_reset)) begin
            break;
          end
          if (cycle - start > 400) begin
            fail("axi/done", $sformatf("DONE reads %0d, expected %0d", value[15:0], done_since_axi_reset));
          end
          idle_cycles(4);
        end
      end

      STEP_RESULT_RESET: begin
        result_reset_case(step.first, step.second);
      end

      STEP_RESULT_AXI_RESET: begin
        result_axi_reset_case(step.first, step.second);
      end

      // Judge the cases of one test, and start the next test's count afresh
      STEP_RESULT_RESET_VERDICT: begin
        note($sformatf("%s: %0d of %0d cases right", step.text, result_resets - result_reset_misses.size(),
                       result_resets));
        if (result_reset_misses.size() > 0) begin
          fail({"reset/", step.text}, $sformatf("%0d of %0d cases wrong: %s", result_reset_misses.size(), result_resets,
                                               joined(result_reset_misses, "; ")));
        end
        result_resets = 0;
        result_reset_misses.delete();
      end

      STEP_EXPECT: begin
        read_register(12'(step.first), value);
        if ((value & step.second) != step.third) begin
          fail("axi/expect", $sformatf("%s: register %h reads %h under mask %h, expected %h", step.text, 12'(step.first),
                                       value & step.second, step.second, step.third));
        end
      end

      // Check the read rate of each PC over a span of tiles
      STEP_RATE: begin
        for (int n = 0; n < 8; n++) begin
          check_rate(n, step.first, step.second, real'(step.third) / 1000.0, step.text);
        end
      end

      // Check each tile against the read rate that its own DRAM timing allows
      STEP_RULE: begin
        for (int index = step.first; index <= step.second; index++) begin
          real allowed = rule_rate(tiles[index]);
          for (int n = 0; n < 8; n++) begin
            check_rate(n, index, index, real'(step.third) / 1000.0 * allowed,
                       $sformatf("%0d%% of the %0.3f that the timing of %s allows", step.third / 10, allowed,
                                 describe(index)));
          end
        end
      end

      STEP_GOAL: begin
        goal_beats = step.first;
      end

      STEP_END: begin
        forever begin
          read_register(REG_STARTED, value);
          if (value[15:0] == 16'(expect_queued)) begin
            break;
          end
          if (cycle - start > 400) begin
            fail("axi/started", $sformatf("STARTED reads %0d with every tile done, expected %0d", value[15:0],
                                          16'(expect_queued)));
          end
          idle_cycles(4);
        end
        read_register(REG_QUEUED, value);
        read_register(REG_ERROR, value);
        read_register(REG_STATUS, value);
        if (value[3:0] != 0) begin
          fail("axi/status", $sformatf("STATUS reads %h with every tile done", value[3:0]));
        end
        idle_cycles(40);
        for (int n = 0; n < 8; n++) begin
          if (reads_issued[n] != read_beats[n]) begin
            fail("protocol/in_flight", $sformatf("pc%0d issued %0d reads and returned %0d", n, reads_issued[n],
                                                 read_beats[n]));
          end
        end
        note($sformatf("%0d tiles checked, %0d lost to resets, %0d result entries, %0d vector beats, %0d read beats",
                       tiles_done, tiles_lost, res_beats, vec_beats, total_beats));

        // Go on with the next test of a list
        if (script.size() > 0) begin
          note("the next test of the list follows");
          return;
        end
        if (total_beats > 0) begin
          $display("FIGURE beats_per_cycle %0.2f", real'(total_beats) / real'(last_beat_cycle - first_beat_cycle + 1));
          if (1000 * total_beats < longint'(goal_beats) * (last_beat_cycle - first_beat_cycle + 1)) begin
            fail("rate/beats_per_cycle", $sformatf("%0.2f beats per cycle, at least %0.2f are needed",
                                                   real'(total_beats) / real'(last_beat_cycle - first_beat_cycle + 1),
                                                   real'(goal_beats) / 1000.0));
          end
          $display("FIGURE first_beat_ns %0.1f", real'(first_beat_cycle) * period_ns);
          $display("FIGURE last_beat_ns %0.1f", real'(last_beat_cycle) * period_ns);
        end
        $display("FIGURE cycles %0d", cycle);
        if (!failed) begin
          $display("BENCH PASS");
        end
        ended = 1;
        $finish;
      end

      default: begin
        fail("bench/step", $sformatf("unknown step %0d", step.kind));
      end
    endcase
  endtask

  // Runs

  localparam timing_t SLOW_TIMING = '{faw: 6'd24, rrd: 4'd6, ccd_s: 3'd2, ccd_l: 4'd4, mac: 5'd12};
  localparam timing_t FAST_TIMING = '{faw: 6'd4, rrd: 4'd1, ccd_s: 3'd7, ccd_l: 4'd7, mac: 5'd1};

  function automatic void check_done();
    add_step(STEP_DONE_COUNT);
  endfunction

  function automatic void finish();
    wait_idle();
    check_done();
    end_run();
  endfunction

  function automatic void check_registers();
    logic [11:0] unmapped [5] = '{12'h008, 12'h00C, 12'h034, 12'h400, 12'hFFC};
    read_at(REG_ID);
    read_at(REG_STATUS);
    read_at(REG_TIMING);
    read_at(REG_SHAPE);
    read_at(REG_COLS);
    read_at(REG_BASE);
    read_at(REG_QUEUED);
    read_at(REG_STARTED);
    read_at(REG_DONE);
    read_at(REG_ERROR);
    read_at(REG_PUSH);
    foreach (unmapped[index]) begin
      read_at(unmapped[index]);
      write_at(unmapped[index], 32'hFFFFFFFF);
    end

    // Byte strobes and ignored low address bits
    write_at(REG_BASE, 32'h00003ABC);
    write_at(REG_BASE, 32'h00001155, 4'b0001);
    read_at(REG_BASE);
    write_at(REG_SHAPE | 12'h3, 32'h05550001, 4'b1100);
    read_at(REG_SHAPE | 12'h1);
    write_at(REG_COLS, 32'h12345678, 4'b0010);
    read_at(REG_COLS);
    write_at(REG_TIMING, 32'h0A0B0C0D, 4'b0101);
    read_at(REG_TIMING);

    // Read-only registers keep their values
    write_at(REG_ID, 32'h0);
    read_at(REG_ID);
    write_at(REG_QUEUED, 32'h5);
    read_at(REG_QUEUED);
    write_at(REG_DONE, 32'h5);
    read_at(REG_DONE);
    write_at(REG_STATUS, 32'hF);
    read_at(REG_STATUS);

    // ERROR clears only where ones are written
    write_at(REG_ERROR, 32'h3);
    read_at(REG_ERROR);
    add_step(STEP_SAME_CYCLE);
  endfunction

  // Sustain K and V tiles at the bench timing
  //
  // The bench timing lets every PC read once a cycle, so the stream must reach the goal of 7.6 beats per cycle
  // over the eight PCs, 0.95 per PC, across tile boundaries as well.
  function automatic void run_workload();
    set_timing(BENCH_TIMING);
    add_tile(MODE_K, 512, 4096);
    add_tile(MODE_V, 1024, 1024);
    add_tile(MODE_K, 256, 4096);
    add_tile(MODE_V, 1024, 1024);
    add_tile(MODE_K, 256, 4096);
    wait_idle();
    expect_rule_rate(0, 4);
    expect_rate(0, 4, 950, "the goal of 7.6 beats per cycle over eight PCs");
    expect_beats_per_cycle(7600);
    finish();
  endfunction

  // Count small tiles over AXI (DR-1)
  function automatic void run_dr1_parity();
    check_registers();
    set_timing(BENCH_TIMING);
    poll_counters(1);
    for (int index = 0; index < 6; index++) begin
      add_tile(MODE_K, 16, 256);
      add_tile(MODE_V, 24, 64);
      add_tile(MODE_K, 8 * (index + 1), 512);
    end
    wait_idle();
    poll_counters(0);
    finish();
  endfunction

  // Run V tiles of the largest C back to back (DR-3)
  function automatic void run_dr3_vfull();
    set_timing(BENCH_TIMING);
    add_tile(MODE_V, 1024, 1024);
    add_tile(MODE_V, 1024, 1024);
    add_tile(MODE_V, 8, 1024);
    add_tile(MODE_V, 512, 1024);
    add_tile(MODE_V, 1024, 1024);
    finish();
  endfunction

  // Run tiles on the same banks at the slowest tFAW and tMAC (DR-4, DR-13), then let each timing rule set the rate
  function automatic void run_dr4_order();
    timing_t timing = BENCH_TIMING;

    // Wait for tMAC at every set, and stall pc3 for one cycle near the end of each wait for bank 12
    timing.mac = 31;
    set_timing(timing);
    set_knob(KNOB_COMMAND_BEFORE_TMAC, 12, 3);
    add_tile(MODE_K, 256, 4096);
    wait_idle();
    set_knob(KNOB_COMMAND_BEFORE_TMAC, -1, 3);
    expect_rule_rate(0, 0);

    timing = BENCH_TIMING;
    timing.faw = 63;
    set_timing(timing);
    add_tile(MODE_K, 64, 1024);
    add_tile(MODE_K, 64, 1024, 0, 1);
    add_tile(MODE_K, 64, 1024, 0, 1);
    add_tile(MODE_V, 64, 512);
    add_tile(MODE_V, 64, 512, 0, 1);
    add_tile(MODE_V, 64, 512, 0, 1);
    timing.mac = 31;
    set_timing(timing);
    add_tile(MODE_K, 32, 2048);
    add_tile(MODE_K, 32, 2048, 0, 1);
    add_tile(MODE_V, 32, 1024);
    add_tile(MODE_V, 32, 1024, 0, 1);
    wait_idle();

    // Make each rule in turn set the read rate
    timing = BENCH_TIMING;
    timing.ccd_l = 6;
    set_timing(timing);
    add_tile(MODE_K, 128, 4096);
    add_tile(MODE_K, 128, 2048);
    wait_idle();
    expect_rule_rate(11, 12);

    timing = BENCH_TIMING;
    timing.faw = 20;
    timing.rrd = 5;
    set_timing(timing);
    add_tile(MODE_K, 128, 4096);
    wait_idle();
    expect_rule_rate(13, 13);

    // Hold a slow tile and a fast one together, the slow one in the first descriptor slot
    timing = BENCH_TIMING;
    timing.ccd_s = 3;
    timing.ccd_l = 3;
    set_timing(timing);
    add_tile(MODE_K, 128, 4096);
    set_timing(BENCH_TIMING);
    add_tile(MODE_K, 128, 4096);
    wait_idle();
    expect_rule_rate(14, 15);
    finish();
  endfunction

  // Hold one PC, then channel 3, off in mid-tile (DR-5, DR-12)
  function automatic void run_dr5_stall();
    set_timing(BENCH_TIMING);
    add_tile(MODE_K, 512, 4096);
    add_tile(MODE_V, 512, 1024);
    add_tile(MODE_K, 256, 1024);
    wait_beats(800);
    hold_ready(1, 1, 40);
    wait_cycles(150);
    hold_ready(4, 1, 35);
    wait_cycles(150);
    hold_ready(6, 1, 300);
    hold_ready(7, 1, 300);
    set_timing(FAST_TIMING);
    wait_idle();
    set_timing(BENCH_TIMING);
    add_tile(MODE_V, 1024, 512);
    wait_beats(400);
    hold_ready(0, 1, 60);
    wait_cycles(100);
    hold_ready(3, 1, 45);
    wait_idle();

    // Stall pc6 at random while tCCD_L exceeds four tCCD_S, so that pc7's last reads wait for their partner
    // while a bank group is still busy
    set_timing('{faw: 6'd13, rrd: 4'd3, ccd_s: 3'd1, ccd_l: 4'd6, mac: 5'd6});
    set_knob(KNOB_COMMAND_LOW, 20, 6);
    add_tile(MODE_K, 64, 4096);
    add_tile(MODE_V, 128, 1024);
    finish();
  endfunction

  // Vary the row count (DR-6, DR-15, DR-17)
  function automatic void run_dr6_vshape();
    set_timing(BENCH_TIMING);

    // Skew the read latencies of each channel's two PCs, so that one PC's finished groups queue for the other's
    for (int n = 0; n < 8; n++) begin
      set_knob(KNOB_LATENCY, n % 2 == 0 ? 32 - n : 1 + n, n);
    end
    add_tile(MODE_V, 8, 256);
    add_tile(MODE_V, 1000, 256);
    add_tile(MODE_V, 1024, 256);
    add_tile(MODE_V, 16, 512);
    add_tile(MODE_K, 13, 1024);
    add_tile(MODE_K, 16, 1024);
    add_tile(MODE_V, 13, 512);
    add_tile(MODE_V, 16, 512);
    add_tile(MODE_V, 8, 512);
    add_tile(MODE_K, 64, 1024);
    add_tile(MODE_K, 7, 256);
    add_tile(MODE_K, 509, 512);
    add_tile(MODE_V, 1001, 256);
    add_tile(MODE_V, 9, 1024);
    add_tile(MODE_K, 33, 4096, 1);
    add_tile(MODE_V, 57, 1024, 1);
    finish();
  endfunction

  // Hold the results across two tiles (DR-7)
  function automatic void run_dr7_resfull();
    set_timing(BENCH_TIMING);
    set_knob(KNOB_RESULTS_HELD, 1);
    add_tile(MODE_K, 256, 1024);
    add_tile(MODE_V, 512, 512);
    add_tile(MODE_K, 128, 2048);
    add_tile(MODE_V, 256, 256);
    fill_queue();
    expect_register(REG_STATUS, 32'hF, 32'hE, "two queued, a tile in the core and results waiting");
    refuse_push(MODE_K, 64, 256, ERROR_FULL, "the queue is full");
    set_knob(KNOB_RESULTS_HELD, 0);
    add_tile(MODE_K, 512, 512);
    finish();
  endfunction

  // Reset the AXI domain in mid-tile (DR-8)
  function automatic void run_dr8_axireset();
    set_timing(SLOW_TIMING);
    set_knob(KNOB_RESULTS_HELD, 1);
    set_knob(KNOB_VECTOR_LIMIT, 1);
    add_tile(MODE_K, 512, 4096);
    wait_beats(400);
    add_tile(MODE_V, 256, 512);
    add_tile(MODE_K, 64, 1024);
    fill_queue();
    refuse_push(MODE_K, 64, 256, ERROR_FULL, "the queue is full");
    reset_axi(16, BENCH_TIMING);
    set_knob(KNOB_VECTOR_LIMIT, 1 << 30);
    set_knob(KNOB_RESULTS_HELD, 0);
    wait_idle();
    check_done();
    add_tile(MODE_K, 128, 1024);
    add_tile(MODE_V, 128, 256);
    wait_idle();

    // Reset the AXI domain in scan test mode with a tile running
    add_tile(MODE_K, 128, 2048);
    wait_beats(400);
    reset_axi(16, BENCH_TIMING, 1);
    wait_idle();
    check_done();
    add_tile(MODE_V, 64, 256);
    finish();
  endfunction

  // Reset the core with reads in flight and banks open (DR-16)
  function automatic void run_core_reset();
    set_timing(BENCH_TIMING);
    add_tile(MODE_K, 512, 2048);
    add_tile(MODE_V, 512, 1024);
    add_tile(MODE_K, 128, 1024);
    add_tile(MODE_V, 64, 256);
    add_tile(MODE_K, 32, 512);
    wait_beats(2000);
    reset_core(20);
    add_tile(MODE_V, 256, 512);
    add_tile(MODE_K, 256, 2048);
    wait_beats(1500);
    reset_core(40);
    add_tile(MODE_K, 64, 512);
    wait_idle();

    // Reset with no tile in flight, then hold a slow tile and a fast one, in two rounds three tiles apart, so
    // that one of the resets follows an odd number of tiles; the fast tile must run at its own timing
    for (int round = 0; round < 2; round++) begin
      timing_t slow = BENCH_TIMING;
      slow.ccd_s = 7;
      slow.ccd_l = 7;
      reset_core(20);
      set_timing(slow);
      add_tile(MODE_K, 32, 1024);
      set_timing(BENCH_TIMING);
      add_tile(MODE_K, 128, 4096);
      wait_idle();
      expect_rule_rate(planned_tiles - 1, planned_tiles - 1);
      add_tile(MODE_K, 32, 256);
      wait_idle();
    end

    // Reset in scan test mode with reads in flight, then use each descriptor slot twice
    add_tile(MODE_K, 256, 2048);
    add_tile(MODE_V, 256, 512);
    wait_beats(1200);
    reset_core(20, 1);
    add_tile(MODE_K, 64, 1024);
    add_tile(MODE_V, 64, 512);
    add_tile(MODE_K, 32, 256);
    add_tile(MODE_V, 32, 256);
    wait_idle();

    // Queue two one-set tiles of one chunk count while the core is held in reset, so that both are loaded
    // before the schedulers end their start-up wait and the second follows the first without a gap
    reset_core(200, 0, 2);
    add_tile(MODE_K, 32, 256);
    add_tile(MODE_K, 16, 256);
    finish();
  endfunction

  // Reset the core while a tile's last result entry waits at the port
  //
  // Each case starts from power-up. The entry is taken at one of the three edges after the fall of rst_n over
  // which the core logic enters reset, and rst_n falls once in each phase of axi_clk, since the tile's done
  // event crosses into the AXI domain after its entry has left. A last case in each phase holds the entry
  // through the reset, because an entry taken by edge E+3 leaves vu_res_valid nothing to show later.
  function automatic void run_done_reset();
    for (int axi_level = 1; axi_level >= 0; axi_level--) begin
      for (int taken_at = 1; taken_at <= 3; taken_at++) begin
        reset_at_result(taken_at, axi_level);
      end
    end
    for (int axi_level = 1; axi_level >= 0; axi_level--) begin
      reset_at_result(0, axi_level);
    end
    judge_result_resets("done_reset");
    finish();
  endfunction

  // Reset the AXI domain alone while a tile's last result entry waits at the port
  //
  // Each case starts from power-up. The entry is taken at each edge from R+2 to R+20 after the rise of
  // rst_axi_n, in both phases of axi_clk, so that it leaves before, while and after the AXI domain comes out
  // of reset.
  function automatic void run_done_axi_reset();
    for (int axi_level = 1; axi_level >= 0; axi_level--) begin
      for (int taken_at = 2; taken_at <= 20; taken_at++) begin
        reset_axi_at_result(taken_at, axi_level);
      end
    end
    judge_result_resets("done_axi_reset");
    finish();
  endfunction

  // Push tiles at and beyond their limits
  function automatic void run_limits();
    timing_t timing = BENCH_TIMING;
    set_timing(BENCH_TIMING);
    add_tile(MODE_K, 1, 256);
    add_tile(MODE_K, 512, 4096);
    add_tile(MODE_K, 1, 4096);
    add_tile(MODE_K, 512, 256);
    add_tile(MODE_V, 1, 64);
    add_tile(MODE_V, 1024, 1024);
    add_tile(MODE_V, 1, 1024);
    add_tile(MODE_V, 1024, 64);
    wait_idle();
    refuse_push(MODE_K, 0, 256, ERROR_RANGE, "K with R = 0");
    refuse_push(MODE_K, 513, 256, ERROR_RANGE, "K with R = 513");
    refuse_push(MODE_K, 8, 0, ERROR_RANGE, "K with C = 0");
    refuse_push(MODE_K, 8, 128, ERROR_RANGE, "K with C = 128");
    refuse_push(MODE_K, 8, 1000, ERROR_RANGE, "K with C = 1000");
    refuse_push(MODE_K, 8, 4352, ERROR_RANGE, "K with C = 4352");
    refuse_push(MODE_V, 0, 64, ERROR_RANGE, "V with R = 0");
    refuse_push(MODE_V, 1025, 64, ERROR_RANGE, "V with R = 1025");
    refuse_push(MODE_V, 8, 32, ERROR_RANGE, "V with C = 32");
    refuse_push(MODE_V, 8, 100, ERROR_RANGE, "V with C = 100");
    refuse_push(MODE_V, 8, 1088, ERROR_RANGE, "V with C = 1088");
    timing.faw = 3;
    set_timing(timing);
    refuse_push(MODE_K, 8, 256, ERROR_RANGE, "tFAW = 3");
    timing = BENCH_TIMING;
    timing.rrd = 0;
    set_timing(timing);
    refuse_push(MODE_K, 8, 256, ERROR_RANGE, "tRRD = 0");
    timing = BENCH_TIMING;
    timing.ccd_s = 0;
    set_timing(timing);
    refuse_push(MODE_K, 8, 256, ERROR_RANGE, "tCCD_S = 0");
    timing = BENCH_TIMING;
    timing.ccd_s = 4;
    timing.ccd_l = 3;
    set_timing(timing);
    refuse_push(MODE_K, 8, 256, ERROR_RANGE, "tCCD_L below tCCD_S");
    timing = BENCH_TIMING;
    timing.mac = 0;
    set_timing(timing);
    refuse_push(MODE_K, 8, 256, ERROR_RANGE, "tMAC = 0");
    set_timing(FAST_TIMING);
    add_tile(MODE_K, 64, 512);
    add_tile(MODE_V, 64, 128);
    finish();
  endfunction

  // Hold a slow tile together with a faster one
  //
  // While a slice holds two descriptors, each timing field in force is the slower of the two. Because the
  // tiles have 16 chunks, successive reads go to different bank groups and tCCD_S spaces them. The third and
  // fourth tiles are both slow, so a slow tile meets a faster one in each descriptor slot, whichever slot the
  // first tile takes.
  function automatic void run_held_timing();
    timing_t slow [3];

    // Slow down tCCD_S, and other fields as well in the later tiles
    slow[0] = BENCH_TIMING;
    slow[0].ccd_s = 3;
    slow[0].ccd_l = 3;
    slow[1] = BENCH_TIMING;
    slow[1].ccd_s = 5;
    slow[1].ccd_l = 7;
    slow[1].rrd = 5;
    slow[1].mac = 9;
    slow[2] = BENCH_TIMING;
    slow[2].ccd_s = 7;
    slow[2].ccd_l = 9;
    slow[2].faw = 25;
    slow[2].mac = 7;

    // Queue slow, fast, slow, slow and fast tiles of one shape
    set_timing(slow[0]);
    add_tile(MODE_K, 64, 4096);
    set_timing(BENCH_TIMING);
    add_tile(MODE_K, 64, 4096);
    set_timing(slow[1]);
    add_tile(MODE_K, 64, 4096);
    set_timing(slow[2]);
    add_tile(MODE_K, 64, 4096);
    set_timing(BENCH_TIMING);
    add_tile(MODE_K, 64, 4096);
    finish();
  endfunction

  // Hold back every ready and the vector stream
  function automatic void run_backpressure();
    set_timing(BENCH_TIMING);
    set_knob(KNOB_COMMAND_LOW, 30);
    set_knob(KNOB_RESULT_LOW, 50);
    set_knob(KNOB_VECTOR_GAP, 30);
    set_knob(KNOB_AXI_READY, 40);
    set_knob(KNOB_AXI_SKEW, 3);
    poll_counters(1);
    add_tile(MODE_K, 128, 1024);
    add_tile(MODE_V, 256, 512);
    add_tile(MODE_K, 64, 4096);
    add_tile(MODE_V, 1024, 256);
    add_tile(MODE_K, 512, 512);
    add_tile(MODE_V, 40, 1024);
    add_tile(MODE_K, 256, 256);
    wait_idle();
    poll_counters(0);
    finish();
  endfunction

  // Mix random tiles, timing, latency and backpressure
  function automatic void run_random();
    int unsigned state = 32'h2545f491 ^ tile_seed;
    for (int n = 0; n < 8; n++) begin
      set_knob(KNOB_LATENCY, 1 + int'(next_random(state) % 32), n);
      set_knob(KNOB_COMMAND_LOW, int'(next_random(state) % 25), n);
    end
    set_knob(KNOB_RESULT_LOW, 20);
    set_knob(KNOB_VECTOR_GAP, 20);
    set_knob(KNOB_AXI_READY, 70);
    set_knob(KNOB_AXI_SKEW, 2);
    for (int index = 0; index < 10; index++) begin
      timing_t timing;
      timing.faw = 6'(4 + next_random(state) % 20);
      timing.rrd = 4'(1 + next_random(state) % 4);
      timing.ccd_s = 3'(1 + next_random(state) % 3);
      timing.ccd_l = 4'(timing.ccd_s + next_random(state) % 3);
      timing.mac = 5'(1 + next_random(state) % 12);
      set_timing(timing);
      if (next_random(state) % 2 == 0) begin
        add_tile(MODE_K, 1 + int'(next_random(state) % 256), 256 * (1 + int'(next_random(state) % 4)));
      end else begin
        add_tile(MODE_V, 1 + int'(next_random(state) % 512), 64 * (1 + int'(next_random(state) % 8)));
      end
    end
    finish();
  endfunction

  // Run the tiles of a list, for debugging
  //
  // +tiles=K512x4096,V8x1024@0621030d gives the tiles, each with an optional TIMING word after @, and
  // +timing=HEX the word for all before it. +lat0= to +lat7= set read latencies. +cmd_low=PERCENT holds
  // cmd_ready low at random and +cmd_mac_bank=BANK drops it before the ends of that bank's tMAC, for the PC of
  // +cmd_pc= or all. +rate=PERMILLE checks the read rate of every PC over the list.
  function automatic void run_tiles();
    string list;
    string token;
    logic [31:0] word;
    int value;
    int pc = -1;
    int from = 0;
    if (!$value$plusargs("tiles=%s", list)) begin
      fail("bench/tiles", "the run needs +tiles=, for example +tiles=K512x4096,V8x1024");
    end
    if ($value$plusargs("timing=%h", word)) begin
      set_timing(timing_of(word));
    end else begin
      set_timing(BENCH_TIMING);
    end
    for (int n = 0; n < 8; n++) begin
      if ($value$plusargs($sformatf("lat%0d=%%d", n), value)) begin
        set_knob(KNOB_LATENCY, value, n);
      end
    end
    void'($value$plusargs("cmd_pc=%d", pc));
    if ($value$plusargs("cmd_low=%d", value)) begin
      set_knob(KNOB_COMMAND_LOW, value, pc);
    end
    if ($value$plusargs("cmd_mac_bank=%d", value)) begin
      set_knob(KNOB_COMMAND_BEFORE_TMAC, value, pc);
    end
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list.getc(position) == ",") begin
        int split = -1;
        token = list.substr(from, position - 1);
        for (int index = 0; index < token.len(); index++) begin
          if (token.getc(index) == "@") begin
            set_timing(timing_of(token.substr(index + 1, token.len() - 1).atohex()));
            token = token.substr(0, index - 1);
            break;
          end
        end
        for (int index = 0; index < token.len(); index++) begin
          if (token.getc(index) == "x") begin
            split = index;
          end
        end
        if (split < 2 || (token.getc(0) != "K" && token.getc(0) != "V")) begin
          fail("bench/tiles", $sformatf("cannot read the tile %s", token));
        end
        add_tile(token.getc(0) == "K" ? MODE_K : MODE_V, token.substr(1, split - 1).atoi(),
                 token.substr(split + 1, token.len() - 1).atoi());
        from = position + 1;
      end
    end
    if ($value$plusargs("rate=%d", value)) begin
      wait_idle();
      expect_rate(0, planned_tiles - 1, value, "the rate of +rate=");
    end
    finish();
  endfunction

  // Tests by name
  function automatic void plan_test(string test);
    case (test)
      "workload": run_workload();
      "dr1_parity": run_dr1_parity();
      "dr3_vfull": run_dr3_vfull();
      "dr4_order": run_dr4_order();
      "dr5_stall": run_dr5_stall();
      "dr6_vshape": run_dr6_vshape();
      "dr7_resfull": run_dr7_resfull();
      "dr8_axireset": run_dr8_axireset();
      "core_reset": run_core_reset();
      "done_reset": run_done_reset();
      "done_axi_reset": run_done_axi_reset();
      "limits": run_limits();
      "held_timing": run_held_timing();
      "backpressure": run_backpressure();
      "random": run_random();
      "tiles": run_tiles();
      default: fail("bench/test", $sformatf("no test named %s", test));
    endcase
  endfunction

  // Start

  initial begin
    string test;
    int from;
    int latency;
    int seed;
    rst_n = 0;
    rst_axi_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    vu_vec_valid = 0;
    vu_vec_data = '0;
    vu_res_ready = 0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    axi_ready_percent = 100;
    axi_skew = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    vec_tile = 0;
    vec_beat = 0;
    vec_limit = 1 << 30;
    vec_gap_percent = 0;
    vec_beats = 0;
    vec_last_accept = 0;
    res_tile = 0;
    res_entry = 0;
    res_hold = 0;
    res_low_percent = 0;
    res_beats = 0;
    res_last_cycle = 0;
    tiles_done = 0;
    tiles_lost = 0;
    next_base = 16;
    last_base = 16;
    last_seed = 0;
    started_offset = 0;
    write_in_flight = 0;
    write_in_flight_address = 0;
    reset_shadow();

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lat=%d", latency)) begin
      latency = 20;
    end
    if (!$value$plusargs("trace_pc=%d", trace_pc)) begin
      trace_pc = -1;
    end
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 60000;
    end
    progress_every = 5000;
    tile_seed = seed * 1000003;
    vec_random = 32'h6b8b4567 ^ seed;
    res_random = 32'h327b23c6 ^ seed;
    axi_random = 32'h643c9869 ^ seed;
    for (int n = 0; n < 8; n++) begin
      read_latency[n] = latency;
    end
`ifdef GVE_REV_B
    $display("test %s, revision B, seed %0d, read latency %0d, axi_clk parity %0d", test, seed, latency, axi_parity);
`else
    $display("test %s, revision A, seed %0d, read latency %0d, axi_clk parity %0d", test, seed, latency, axi_parity);
`endif

    // Plan each test of a list such as core_reset+done_reset in turn
    from = 0;
    for (int position = 0; position <= test.len(); position++) begin
      if (position == test.len() || test.getc(position) == "+") begin
        plan_test(test.substr(from, position - 1));
        from = position + 1;
      end
    end

    // Release both resets, then run the steps
    idle_cycles(24);
    pc[0].u_model.seed_ready(32'h9e3779b9 * 1 ^ seed);
    pc[1].u_model.seed_ready(32'h9e3779b9 * 2 ^ seed);
    pc[2].u_model.seed_ready(32'h9e3779b9 * 3 ^ seed);
    pc[3].u_model.seed_ready(32'h9e3779b9 * 4 ^ seed);
    pc[4].u_model.seed_ready(32'h9e3779b9 * 5 ^ seed);
    pc[5].u_model.seed_ready(32'h9e3779b9 * 6 ^ seed);
    pc[6].u_model.seed_ready(32'h9e3779b9 * 7 ^ seed);
    pc[7].u_model.seed_ready(32'h9e3779b9 * 8 ^ seed);
    rst_n = 1;
    bench_running = 1;
    channel_ready_enable = 1;
    rst_axi_n = 1;
    idle_cycles(80);
    while (script.size() > 0 && !ended) begin
      execute(script.pop_front());
    end
    if (!ended) begin
      fail("bench/script", "the run ended without its final step");
    end
  end

endmodule
