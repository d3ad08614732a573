diff --git a/model/gve_model.sv b/model/gve_model.sv
index 64df15d..e996a6e 100644
--- a/model/gve_model.sv
+++ b/model/gve_model.sv
@@ -78,6 +78,13 @@ package gve_model;
 
     logic [255:0] sums[];
     logic [7:0] lane_valid[];
+`ifdef GVE_REV_B
+
+    // Last accumulator write of each PC (2 * slice + PC): entry, lanes written and the PC's sums
+    int last_entry[8];
+    logic [7:0] last_lanes[8];
+    logic [255:0] last_sums[8];
+`endif
 
     // Take the timing as a register word, because Verilator drops a packed-struct argument of a constructor
     function new(int index, int mode, int rows, int columns, int base, logic [31:0] timing_word, int unsigned seed,
@@ -131,7 +138,46 @@ package gve_model;
         end
 `endif
       end
+`ifdef GVE_REV_B
+      compute_last_writes();
+`endif
+    endfunction
+`ifdef GVE_REV_B
+
+    // Compute each PC's last accumulator write
+    //
+    // A slice's row count has nonzero low bits only when the slice holds row R - 1, which all slices do in K
+    // tiles and one slice does in V tiles. The last beat of that slice's last group writes only the lanes below
+    // the low bits. A slice without rows in a V tile has last_entry -1.
+    function void compute_last_writes();
+      for (int slice = 0; slice < 4; slice++) begin
+        int slice_groups = mode == MODE_K ? groups : (groups > slice ? (groups - slice + 3) / 4 : 0);
+        int group = mode == MODE_K ? groups - 1 : slice + 4 * (slice_groups - 1);
+        for (int pc = 0; pc < 2; pc++) begin
+          int index = 2 * slice + pc;
+          int first_column = mode == MODE_K ? slice * columns / 4 + pc * columns / 8 : pc * columns / 2;
+          int width = mode == MODE_K ? columns / 8 : columns / 2;
+          last_entry[index] = slice_groups - 1;
+          last_lanes[index] = 8'hff;
+          last_sums[index] = '0;
+          if (slice_groups == 0) begin
+            continue;
+          end
+          if (group == groups - 1 && rows % 8 != 0) begin
+            last_lanes[index] = 8'hff >> (8 - rows % 8);
+          end
+          for (int lane = 0; lane < 8; lane++) begin
+            int sum = 0;
+            int offset = (8 * group + lane) * columns;
+            for (int column = first_column; column < first_column + width; column++) begin
+              sum += int'(weights[offset + column]) * int'(vector[column]);
+            end
+            last_sums[index][32 * lane +: 32] = sum;
+          end
+        end
+      end
     endfunction
+`endif
 
     // Drop the bulk data once the tile is checked
     function void release_contents();
diff --git a/rtl/gve_slice.v b/rtl/gve_slice.v
index edfce18..5e0c702 100644
--- a/rtl/gve_slice.v
+++ b/rtl/gve_slice.v
@@ -58,6 +58,9 @@ module gve_slice #(
     wire [13:0]  desc_groups;
     wire [9:0]   desc_chunks;
     wire [27:0]  desc_row_base;
+    wire [5:0]   desc_rows_low;
+    wire         tile_sent;
+    wire         tile_sent_slot;
     wire [5:0]   tfaw;
     wire [3:0]   trrd;
     wire [2:0]   tccds;
@@ -134,10 +137,13 @@ module gve_slice #(
         .cfg_tmac      (cfg_tmac),
         .retire0       (retire0),
         .retire1       (retire1),
+        .tile_sent     (tile_sent),
+        .tile_sent_slot (tile_sent_slot),
         .desc_valid    (desc_valid),
         .desc_groups   (desc_groups),
         .desc_chunks   (desc_chunks),
         .desc_row_base (desc_row_base),
+        .desc_rows_low (desc_rows_low),
         .tfaw          (tfaw),
         .trrd          (trrd),
         .tccds         (tccds),
@@ -287,6 +293,7 @@ module gve_slice #(
         .beat_address       (beat_address0),
         .beat_last          (beat_last0),
         .beat_tile_last     (beat_tile_last0),
+        .desc_rows_low      (desc_rows_low),
         .complete_valid     (complete0_valid),
         .complete_data      (complete0_data),
         .complete_address   (complete0_address),
@@ -305,6 +312,7 @@ module gve_slice #(
         .beat_address       (beat_address1),
         .beat_last          (beat_last1),
         .beat_tile_last     (beat_tile_last1),
+        .desc_rows_low      (desc_rows_low),
         .complete_valid     (complete1_valid),
         .complete_data      (complete1_data),
         .complete_address   (complete1_address),
@@ -323,6 +331,9 @@ module gve_slice #(
         .complete1_data      (complete1_data),
         .complete1_address   (complete1_address),
         .complete1_tile_last (complete1_tile_last),
+        .desc_rows_low       (desc_rows_low),
+        .tile_sent           (tile_sent),
+        .tile_sent_slot      (tile_sent_slot),
         .combine_count       (combine_count),
         .credit_limit        (credit_limit),
         .res_valid           (res_valid),
diff --git a/rtl/slice_accum.v b/rtl/slice_accum.v
index 330e476..1c2e9df 100644
--- a/rtl/slice_accum.v
+++ b/rtl/slice_accum.v
@@ -19,6 +19,9 @@ module slice_accum (
     input            beat_last,
     input            beat_tile_last,
 
+    // low row bits of both descriptor slots
+    input  [5:0]     desc_rows_low,
+
     // finished group
     output           complete_valid,
     output [255:0]   complete_data,
@@ -50,15 +53,15 @@ module slice_accum (
     reg  [5:0]   sum_address;
     reg          sum_last;
     reg          sum_tile_last;
+    reg          tile_slot;
 
     wire [255:0] macro_data;
     wire [255:0] operand;
     wire [255:0] sum;
     wire [7:0]   lane_write;
-
-    // Each lane's write mask is one net, so that a later revision can mask
-    // single lanes without touching the macro pins.
-    assign lane_write = 8'hff;
+    wire [7:0]   lane_kept;
+    wire [2:0]   rows_low;
+    wire         tile_end;
 
     // gate the wide registers
     gve_clock_gate u_data_gate (
@@ -142,6 +145,32 @@ module slice_accum (
         writeback_q <= sum_q;
     end
 
+    // Tiles reach the accumulator in the order of their descriptor slots, so
+    // a pointer that turns at each tile's last write finds the tile's low row
+    // bits. The control refills a slot only once its tile's last group has
+    // been sent.
+    assign tile_end = sum_valid & sum_last & sum_tile_last;
+
+    always @(posedge clk) begin
+        if (!local_rst_n) begin
+            tile_slot <= 1'b0;
+        end else begin
+            tile_slot <= tile_slot ^ tile_end;
+        end
+    end
+
+    assign rows_low = tile_slot ? desc_rows_low[5:3] : desc_rows_low[2:0];
+
+    // keep the lanes below the row count
+    generate
+        for (lane = 0; lane < 8; lane = lane + 1) begin : g_kept
+            assign lane_kept[lane] = (rows_low == 3'd0) | (rows_low > lane);
+        end
+    endgenerate
+
+    // mask the others on the tile's last write
+    assign lane_write = lane_kept | {8{~tile_end}};
+
     // four macros, two lanes each
     genvar macro;
     generate
diff --git a/rtl/slice_ctrl.v b/rtl/slice_ctrl.v
index 80677e4..c11c288 100644
--- a/rtl/slice_ctrl.v
+++ b/rtl/slice_ctrl.v
@@ -21,11 +21,16 @@ module slice_ctrl (
     input             retire0,
     input             retire1,
 
+    // tile whose last group has been sent, and its slot
+    input             tile_sent,
+    input             tile_sent_slot,
+
     // descriptor slots
     output reg [1:0]  desc_valid,
     output reg [13:0] desc_groups,
     output reg [9:0]  desc_chunks,
     output reg [27:0] desc_row_base,
+    output     [5:0]  desc_rows_low,
 
     // DRAM timing in force
     output reg [5:0]  tfaw,
@@ -72,12 +77,14 @@ module slice_ctrl (
     reg [4:0]  slot_tmac  [0:1];
     reg [6:0]  wait_count;
 
-    // Revision B masks lanes with the low row bits of each tile, so they
-    // are kept although nothing in revision A reads them.
-    (* keep *) reg [2:0] rows_low [0:1];
+    reg [2:0]  rows_low   [0:1];
+
+    reg  [1:0] held;
 
     wire       accept;
     wire [1:0] release_slot;
+    wire [1:0] sent_slot;
+    wire [1:0] held_next;
     wire [1:0] valid_next;
     wire [1:0] free_next;
 
@@ -112,7 +119,12 @@ module slice_ctrl (
     assign release_slot = retired0 & retired1;
 
     assign valid_next = (desc_valid & ~release_slot) | ({2{accept}} & (fill_slot ? 2'b10 : 2'b01));
-    assign free_next  = ~valid_next;
+
+    // hold a retired slot until its tile's last group has been sent
+    // The accumulators and the drain read the slot's low row bits until then.
+    assign sent_slot = {2{tile_sent}} & (tile_sent_slot ? 2'b10 : 2'b01);
+    assign held_next = (held | release_slot) & ~sent_slot;
+    assign free_next = ~valid_next & ~held_next;
 
     // A descriptor taken now is seen one cycle late, so while tile_ready is
     // high the next cycle is offered only if a second slot is free.
@@ -153,13 +165,17 @@ module slice_ctrl (
     always @(posedge clk) begin
         if (!local_rst_n) begin
             desc_valid <= 2'b00;
+            held       <= 2'b00;
             fill_slot  <= 1'b0;
         end else begin
             desc_valid <= valid_next;
+            held       <= held_next;
             fill_slot  <= fill_slot ^ accept;
         end
     end
 
+    assign desc_rows_low = {rows_low[1], rows_low[0]};
+
     // collect retirements, which come in slot order from each scheduler
     always @(posedge clk) begin
         if (!local_rst_n) begin
@@ -213,4 +229,20 @@ module slice_ctrl (
         end
     end
 
+    // arm the checks
+    wire checks_armed;
+
+    gve_check_arm u_check_arm (
+        .clk   (clk),
+        .rst_n (local_rst_n),
+        .armed (checks_armed)
+    );
+
+    // send a tile's last group only after both schedulers have retired it
+    always @(posedge clk) begin
+        if (local_rst_n && checks_armed && tile_sent) begin
+            assert (((held | release_slot) & sent_slot) != 2'b00);
+        end
+    end
+
 endmodule
diff --git a/rtl/slice_drain.v b/rtl/slice_drain.v
index 130ad92..d804a2c 100644
--- a/rtl/slice_drain.v
+++ b/rtl/slice_drain.v
@@ -15,6 +15,13 @@ module slice_drain (
     input      [5:0]   complete1_address,
     input              complete1_tile_last,
 
+    // low row bits of both descriptor slots
+    input      [5:0]   desc_rows_low,
+
+    // tile whose last group has been sent, and its slot
+    output             tile_sent,
+    output             tile_sent_slot,
+
     // reservations seen by the schedulers
     output reg [2:0]   combine_count,
     output reg [2:0]   credit_limit,
@@ -44,11 +51,8 @@ module slice_drain (
 
     reg          credit_q;
     reg  [2:0]   results_sent;
-
-    // Revision B clears lane-valid bits of a tile's last group by this mark,
-    // so it is kept, with its path through the tags, although nothing in
-    // revision A reads it.
-    (* keep *) reg result_tile_last;
+    reg          result_tile_last;
+    reg          result_slot;
 
     wire         held0;
     wire         held1;
@@ -63,6 +67,9 @@ module slice_drain (
     wire [6:0]   tag1;
     wire [255:0] total;
     wire         result_clk;
+    wire         result_tile_end;
+    wire [2:0]   rows_low;
+    wire [7:0]   lane_kept;
 
     wire [255:0] entry0_data [0:ENTRIES];
     wire [255:0] entry1_data [0:ENTRIES];
@@ -171,15 +178,14 @@ module slice_drain (
         .gated_clk (result_clk)
     );
 
-    // Keep the last-group mark with the result, which revision B needs to
-    // clear the lanes beyond the row count. Revision A sets every lane valid.
+    // register the result with its last-group mark
     always @(posedge result_clk) begin
         res_data         <= total;
         res_group        <= tag0[6:1];
         result_tile_last <= tag0[0];
     end
 
-    // send the result, all lanes valid
+    // send the result
     always @(posedge clk) begin
         if (!port_rst_n) begin
             res_valid <= 1'b0;
@@ -188,17 +194,45 @@ module slice_drain (
         end
     end
 
-    // One register for each lane-valid output, kept apart although all eight
-    // hold the same value here, so that revision B sets the lanes of a tile's
-    // last group at the registers' inputs and the outputs keep these arcs.
+    // find the slot of the combined result
+    // The slot pointer follows the tiles in descriptor order and turns as a
+    // tile's last group is sent, so a result combined in that same cycle
+    // already belongs to the next slot.
+    assign result_tile_end = res_valid & result_tile_last;
+
+    always @(posedge clk) begin
+        if (!local_rst_n) begin
+            result_slot <= 1'b0;
+        end else begin
+            result_slot <= result_slot ^ result_tile_end;
+        end
+    end
+
+    assign rows_low = (result_slot ^ result_tile_end) ? desc_rows_low[5:3] : desc_rows_low[2:0];
+
+    // keep the lanes below the row count
+    generate
+        for (lane = 0; lane < 8; lane = lane + 1) begin : g_kept
+            assign lane_kept[lane] = (rows_low == 3'd0) | (rows_low > lane);
+        end
+    endgenerate
+
+    // load the lane-valid bits with the result
+    // The bits are set at the registers' inputs, so the outputs keep the
+    // register-driven arcs of revision A. A tile's last group clears the
+    // lanes from its row count up.
     (* keep *) always @(posedge clk) begin
         if (!local_rst_n) begin
             res_lane_valid <= 8'h00;
-        end else begin
-            res_lane_valid <= 8'hff;
+        end else if (combine) begin
+            res_lane_valid <= lane_kept | {8{~tag0[0]}};
         end
     end
 
+    // report each tile's last group as it leaves
+    assign tile_sent = result_tile_end;
+    assign tile_sent_slot = result_slot;
+
     // count combines and returned credits
     always @(posedge clk) begin
         if (!local_rst_n) begin
diff --git a/tb/gve_tb.sv b/tb/gve_tb.sv
index 8a40a58..9429a37 100644
--- a/tb/gve_tb.sv
+++ b/tb/gve_tb.sv
@@ -370,6 +370,9 @@ module gve_tb;
     tiles_done++;
     done_since_axi_reset++;
     note($sformatf("%s done, %0d entries checked", describe(index), tiles[index].groups));
+`ifdef GVE_REV_B
+    check_masked_writes_done(index);
+`endif
     tiles[index].release_contents();
   endfunction
 
@@ -902,6 +905,9 @@ module gve_tb;
     tile_lost.push_back(0);
     tile_done.push_back(0);
     expect_queued++;
+`ifdef GVE_REV_B
+    expect_masked_writes(t);
+`endif
     note($sformatf("queued %s at row %0d, tFAW %0d tRRD %0d tCCD_S %0d tCCD_L %0d tMAC %0d", describe(t.index), t.base,
                    t.timing.faw, t.timing.rrd, t.timing.ccd_s, t.timing.ccd_l, t.timing.mac));
   endfunction
@@ -998,6 +1004,9 @@ module gve_tb;
     STEP_RATE,
     STEP_RULE,
     STEP_GOAL,
+`ifdef GVE_REV_B
+    STEP_OVERLAP,
+`endif
     STEP_END
   } step_kind_t;
 
@@ -1119,6 +1128,13 @@ module gve_tb;
   function automatic void end_run();
     add_step(STEP_END);
   endfunction
+`ifdef GVE_REV_B
+
+  // Require a tile to start reading before the last beat of the tile before it
+  function automatic void expect_overlap(int index);
+    add_step(STEP_OVERLAP, index);
+  endfunction
+`endif
 
   // Step execution
 
@@ -1522,6 +1538,29 @@ module gve_tb;
       STEP_GOAL: begin
         goal_beats = step.first;
       end
+`ifdef GVE_REV_B
+
+      // Check on every PC that served both tiles that the later one read while the earlier one's last beat was
+      // still in flight, so that both descriptor slots held their own low bits
+      STEP_OVERLAP: begin
+        int served = 0;
+        int overlapped = 0;
+        for (int n = 0; n < 8; n++) begin
+          if (tile_reads[n].exists(step.first - 1) && tile_reads[n].exists(step.first)) begin
+            served++;
+            if (tile_first_read[n][step.first] < tile_last_read[n][step.first - 1] + read_latency[n]) begin
+              overlapped++;
+            end
+          end
+        end
+        note($sformatf("%s read while the last beat of tile %0d was in flight on %0d of %0d PCs", describe(step.first),
+                       step.first - 1, overlapped, served));
+        if (served == 0 || overlapped < served) begin
+          fail("bench/overlap", $sformatf("%s did not overlap tile %0d on every PC, so the run does not hold two low-bit values in the slices",
+                                          describe(step.first), step.first - 1));
+        end
+      end
+`endif
 
       STEP_END: begin
         forever begin
@@ -1550,6 +1589,9 @@ module gve_tb;
         end
         note($sformatf("%0d tiles checked, %0d lost to resets, %0d result entries, %0d vector beats, %0d read beats",
                        tiles_done, tiles_lost, res_beats, vec_beats, total_beats));
+`ifdef GVE_REV_B
+        note($sformatf("%0d masked accumulator writes checked", masked_writes_seen));
+`endif
         if (total_beats > 0) begin
           $display("FIGURE beats_per_cycle %0.2f", real'(total_beats) / real'(last_beat_cycle - first_beat_cycle + 1));
           if (1000 * total_beats < longint'(goal_beats) * (last_beat_cycle - first_beat_cycle + 1)) begin
@@ -1995,6 +2037,89 @@ module gve_tb;
     finish();
   endfunction
 
+`ifdef GVE_REV_B
+  // End K and V tiles on every row count modulo 8
+  //
+  // Each K tile has two chunks per PC and each V tile four, so a mask on any beat but the last writes a partial
+  // sum. The V tiles end on each slice in turn. The second round skews the read latencies of each channel's
+  // PCs, so that a PC's last group waits in the completion FIFO for the other's.
+  function automatic void run_revb_rows();
+    set_timing(BENCH_TIMING);
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        for (int n = 0; n < 8; n++) begin
+          set_knob(KNOB_LATENCY, n % 2 == 0 ? 31 - 3 * n : 2 + 3 * n, n);
+        end
+      end
+      for (int low = 1; low <= 8; low++) begin
+        add_tile(MODE_K, 8 * low + low % 8 + 64 * round, 512);
+        add_tile(MODE_V, 8 * (low + 1) + low % 8 + 96 * round, 256);
+      end
+    end
+    add_tile(MODE_K, 1, 256);
+    add_tile(MODE_V, 1, 64);
+    add_tile(MODE_K, 511, 1024);
+    add_tile(MODE_V, 1017, 128);
+    add_tile(MODE_K, 503, 4096, 1);
+    add_tile(MODE_V, 1023, 1024, 1);
+    finish();
+  endfunction
+
+  // Overlap tiles with different low row bits in the slices (DR-17)
+  //
+  // Each set of four tiles is queued before its vectors are streamed, so that the engine holds them all and
+  // runs them back to back. At a read latency of 32 the second tile's reads then issue while the last beats of
+  // the first are still in flight, and the fourth's while the third's are. The third waits for the first one's
+  // result half, so it cannot overlap the second. The small tiles have one group per slice or two, and in the
+  // large ones the reads outlast the vector load.
+  function automatic void queue_overlapped(int mode, int columns, int first_rows, int second_rows, int third_rows,
+                                           int fourth_rows);
+    int first = planned_tiles;
+    set_knob(KNOB_VECTOR_LIMIT, first);
+    add_tile(mode, first_rows, columns);
+    add_tile(mode, second_rows, columns);
+    add_tile(mode, third_rows, columns);
+    add_tile(mode, fourth_rows, columns);
+    set_knob(KNOB_VECTOR_LIMIT, 1 << 30);
+    wait_idle();
+    expect_overlap(first + 1);
+    expect_overlap(first + 3);
+  endfunction
+
+  function automatic void run_revb_overlap();
+    set_timing(BENCH_TIMING);
+    queue_overlapped(MODE_K, 256, 13, 16, 13, 14);
+    queue_overlapped(MODE_K, 1024, 253, 256, 253, 254);
+    queue_overlapped(MODE_V, 64, 13, 16, 13, 14);
+    queue_overlapped(MODE_V, 256, 1013, 1016, 1013, 1014);
+    finish();
+  endfunction
+
+  // Reset the core in mid-tile between tiles of different low row bits
+  //
+  // The first reset comes after one finished tile, the second after three, so that the slot pointers stand at
+  // 1 when the core is reset and must start again at slot 0.
+  function automatic void run_revb_reset();
+    set_timing(BENCH_TIMING);
+    add_tile(MODE_K, 13, 1024);
+    wait_idle();
+    add_tile(MODE_K, 506, 2048);
+    wait_beats(1500);
+    reset_core(20);
+    add_tile(MODE_K, 23, 1024);
+    add_tile(MODE_V, 30, 512);
+    add_tile(MODE_K, 17, 2048);
+    wait_idle();
+    add_tile(MODE_V, 1001, 1024);
+    wait_beats(1000);
+    reset_core(30);
+    add_tile(MODE_K, 7, 256);
+    add_tile(MODE_V, 1015, 512);
+    add_tile(MODE_K, 30, 512);
+    finish();
+  endfunction
+
+`endif
   // Run the tiles of a list, for debugging
   //
   // +tiles=K512x4096,V8x1024@0621030d gives the tiles, each with an optional TIMING word after @, and
@@ -2154,6 +2279,11 @@ module gve_tb;
       "backpressure": run_backpressure();
       "random": run_random();
       "tiles": run_tiles();
+`ifdef GVE_REV_B
+      "revb_rows": run_revb_rows();
+      "revb_overlap": run_revb_overlap();
+      "revb_reset": run_revb_reset();
+`endif
       default: fail("bench/test", $sformatf("no test named %s", test));
     endcase
 
@@ -2170,6 +2300,14 @@ module gve_tb;
     rst_n = 1;
     bench_running = 1;
     channel_ready_enable = 1;
+`ifdef GVE_REV_B
+    accumulators_watched = 1;
+    if (!ACCUMULATORS_MONITORED) begin
+      note("masked accumulator writes are not checked: the bench is built without the accumulator monitor");
+    end else if (accumulator_monitors != 32) begin
+      fail("bench/monitor", $sformatf("the accumulator monitor watches %0d macros, not 32", accumulator_monitors));
+    end
+`endif
     rst_axi_n = 1;
     idle_cycles(80);
     while (script.size() > 0 && !ended) begin
diff --git a/tb/gve_tb_accum_monitor.sv b/tb/gve_tb_accum_monitor.sv
new file mode 100644
index 0000000..f94c5fa
--- /dev/null
+++ b/tb/gve_tb_accum_monitor.sv
@@ -0,0 +1,47 @@
+// Accumulator write monitor
+
+module gve_tb_accum_monitor (
+    input        clk,
+    input        write_enable,
+    input [5:0]  write_address,
+    input [63:0] write_data,
+    input [63:0] write_mask
+);
+
+  import gve_tb_pkg::*;
+
+  int slice;
+  int pc;
+  int macro;
+
+  // Find the macro's slice, PC and lanes from its instance path
+  initial begin
+    string path = $sformatf("%m");
+    slice = path_digit(path, "u_slice");
+    pc = path_digit(path, "u_accum");
+    macro = path_digit(path, "g_macro[");
+    if (slice >= 0 && pc >= 0 && macro >= 0) begin
+      accumulator_monitors++;
+    end
+  end
+
+  // Check every write that leaves a lane out
+  always @(posedge clk) begin
+    if (accumulators_watched && write_enable && write_mask != '1) begin
+      if (slice < 0 || pc < 0 || macro < 0) begin
+        fail("bench/monitor", $sformatf("cannot tell the slice, PC and lanes of %m"));
+      end
+      check_masked_write(slice, pc, macro, int'(write_address), write_mask, write_data);
+    end
+  end
+
+endmodule
+
+// Watch the pins of every accumulator macro, which a netlist keeps as well
+bind fakeregfile_64x64 gve_tb_accum_monitor u_accum_monitor (
+    .clk           (wclk),
+    .write_enable  (wen_in),
+    .write_address (waddr_in),
+    .write_data    (wdata_in),
+    .write_mask    (wmask_in)
+);
diff --git a/tb/gve_tb_pkg.sv b/tb/gve_tb_pkg.sv
index 17e4c89..6540394 100644
--- a/tb/gve_tb_pkg.sv
+++ b/tb/gve_tb_pkg.sv
@@ -87,5 +87,119 @@ package gve_tb_pkg;
     end
     return t.groups > slice ? (t.groups - slice + 3) / 4 : 0;
   endfunction
+`ifdef GVE_REV_B
+
+  // Masked writes of the accumulator macros, per slice, PC and macro, in tile order
+  //
+  // Nothing reads an accumulator entry's masked lanes before the next group's first beat overwrites them, so
+  // the masks show at no port. The macros' write pins are watched instead.
+  typedef struct {
+    int          tile_index;
+    int          entry;
+    logic [1:0]  lanes;
+    logic [63:0] data;
+  } masked_write_t;
+
+  masked_write_t masked_writes [4][2][4][$];
+  bit accumulators_watched;
+  longint masked_writes_seen;
+
+  // Whether the accumulator monitor is bound
+  // Sign-off's bench may not reach inside the design, so it is built with GVE_NO_ACCUM_MONITOR and leaves the
+  // masked writes unchecked, saying so in its log; the project's own revision B runs bind the monitor to all 32
+  // accumulator macros and require each of them.
+`ifdef GVE_NO_ACCUM_MONITOR
+  localparam bit ACCUMULATORS_MONITORED = 0;
+`else
+  localparam bit ACCUMULATORS_MONITORED = 1;
+`endif
+  int accumulator_monitors;
+
+  // Expect the masked last writes of a tile
+  function automatic void expect_masked_writes(tile t);
+    if (!ACCUMULATORS_MONITORED) begin
+      return;
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int pc = 0; pc < 2; pc++) begin
+        int index = 2 * slice + pc;
+        for (int macro = 0; macro < 4; macro++) begin
+          logic [1:0] lanes = t.last_lanes[index][2 * macro +: 2];
+          if (t.last_entry[index] >= 0 && lanes != 2'b11) begin
+            masked_writes[slice][pc][macro].push_back('{t.index, t.last_entry[index], lanes,
+                                                        t.last_sums[index][64 * macro +: 64]});
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Check one masked write against the oldest one expected on its macro
+  function automatic void check_masked_write(int slice, int pc, int macro, int entry, logic [63:0] mask,
+                                             logic [63:0] data);
+    masked_write_t expected;
+    logic [1:0] lanes = {mask[32], mask[0]};
+    string where = $sformatf("slice %0d pc%0d lanes %0d and %0d", slice, pc, 2 * macro, 2 * macro + 1);
+    if (mask[31:0] != {32{mask[0]}} || mask[63:32] != {32{mask[32]}}) begin
+      fail("accumulator/mask_net", $sformatf("%s: write of entry %0d with mask %h, which splits a lane", where, entry,
+                                             mask));
+    end
+    while (masked_writes[slice][pc][macro].size() > 0 && tile_lost[masked_writes[slice][pc][macro][0].tile_index]) begin
+      void'(masked_writes[slice][pc][macro].pop_front());
+    end
+    if (masked_writes[slice][pc][macro].size() == 0) begin
+      fail("accumulator/mask_unexpected", $sformatf("%s: write of entry %0d with lanes %b written, where no tile ends on a partial group",
+                                                    where, entry, lanes));
+      return;
+    end
+    expected = masked_writes[slice][pc][macro].pop_front();
+    if (entry != expected.entry || lanes != expected.lanes) begin
+      fail("accumulator/mask", $sformatf("%s: tile %0d's last write expected at entry %0d with lanes %b written, got entry %0d with lanes %b",
+                                         where, expected.tile_index, expected.entry, expected.lanes, entry, lanes));
+    end
+    for (int half = 0; half < 2; half++) begin
+      if (lanes[half] && data[32 * half +: 32] != expected.data[32 * half +: 32]) begin
+        fail("accumulator/last_beat", $sformatf("%s: tile %0d's masked write gives lane %0d %0d, but the PC's sum of the group is %0d, so the mask came with another beat",
+                                                where, expected.tile_index, 2 * macro + half,
+                                                $signed(data[32 * half +: 32]), $signed(expected.data[32 * half +: 32])));
+      end
+    end
+    masked_writes_seen++;
+  endfunction
+
+  // Check that a tile whose results have left made all its masked writes
+  function automatic void check_masked_writes_done(int index);
+    if (!ACCUMULATORS_MONITORED) begin
+      return;
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int pc = 0; pc < 2; pc++) begin
+        for (int macro = 0; macro < 4; macro++) begin
+          foreach (masked_writes[slice][pc][macro][position]) begin
+            if (masked_writes[slice][pc][macro][position].tile_index == index) begin
+              fail("accumulator/mask_missing", $sformatf("tile %0d's results have left, but slice %0d pc%0d never wrote lanes %0d and %0d of entry %0d with lanes %b",
+                                                         index, slice, pc, 2 * macro, 2 * macro + 1,
+                                                         masked_writes[slice][pc][macro][position].entry,
+                                                         masked_writes[slice][pc][macro][position].lanes));
+            end
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Read the digit that follows a name in an instance path, or -1
+  function automatic int path_digit(string path, string name);
+    for (int position = 0; position + name.len() < path.len(); position++) begin
+      if (path.substr(position, position + name.len() - 1) == name) begin
+        int digit = path.getc(position + name.len()) - "0";
+        if (digit >= 0 && digit <= 9) begin
+          return digit;
+        end
+      end
+    end
+    return -1;
+  endfunction
+`endif
 
 endpackage
