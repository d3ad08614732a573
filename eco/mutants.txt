Revision B mutants

Each mutant changes one line of the patched slice. eco-mutant copies the patched sources, applies the
sed expression, checks that exactly one line changed, builds the revision B bench and runs the twelve
runs of ECO_BENCH_RUNS. A mutant is killed when a run fails. Unmutated, all twelve runs pass (eco-bench).
The commands were run from the project's root; the first failing check of each is quoted.

mask_polarity: write mask polarity inverted: the lanes below the row count are masked instead
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/mask_polarity ECO_MUTANT=mask_polarity \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT='s/assign lane_write = lane_kept | /assign lane_write = ~lane_kept | /'
  result: killed by 12 of 12 runs (test=workload,lat=20, test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=dr1_parity,axi_parity=1, test=dr5_stall, test=dr7_resfull, test=core_reset,lat=32, test=limits,lat=1, test=backpressure,lat=32,seed=3, test=random,seed=7,axi_parity=1)
  first: test=workload,lat=20: ERROR cycle 1778: accumulator/mask_unexpected: slice 0 pc0 lanes 0 and 1: write of entry 63 with lanes 00 written, where no tile ends on a partial group

mask_low_bits_plus_one: one lane too many kept in the write mask (>= for >)
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/mask_low_bits_plus_one ECO_MUTANT=mask_low_bits_plus_one \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT='s/(rows_low > lane)/(rows_low >= lane)/'
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 261: accumulator/mask_missing: tile 0's results have left, but slice 0 pc0 never wrote lanes 0 and 1 of entry 1 with lanes 01

mask_early_beat: mask taken from the input register stage, one beat early
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/mask_early_beat ECO_MUTANT=mask_early_beat \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT='s/{8{~tile_end}}/{8{~(beat_valid \& beat_last \& beat_tile_last)}}/'
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 261: accumulator/mask_missing: tile 0's results have left, but slice 0 pc0 never wrote lanes 0 and 1 of entry 1 with lanes 01

mask_every_group: mask on the last beat of every group, not only the tile's last
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/mask_every_group ECO_MUTANT=mask_every_group \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT='s/{8{~tile_end}}/{8{~complete_valid}}/'
  result: killed by 5 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 245: accumulator/mask: slice 0 pc0 lanes 0 and 1: tile 0's last write expected at entry 1 with lanes 01 written, got entry 0 with lanes 01

mask_full_tiles: tiles with R a multiple of eight mask every lane
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/mask_full_tiles ECO_MUTANT=mask_full_tiles \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT='s/(rows_low == 3.d0) | (rows_low > lane)/(rows_low > lane)/'
  result: killed by 12 of 12 runs (test=workload,lat=20, test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=dr1_parity,axi_parity=1, test=dr5_stall, test=dr7_resfull, test=core_reset,lat=32, test=limits,lat=1, test=backpressure,lat=32,seed=3, test=random,seed=7,axi_parity=1)
  first: test=workload,lat=20: ERROR cycle 1778: accumulator/mask_unexpected: slice 0 pc0 lanes 0 and 1: write of entry 63 with lanes 00 written, where no tile ends on a partial group

accum_slot_stuck: accumulator slot pointer never turns
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/accum_slot_stuck ECO_MUTANT=accum_slot_stuck \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT='s/tile_slot <= tile_slot ^ tile_end;/tile_slot <= tile_slot;/'
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 273: accumulator/mask: slice 0 pc0 lanes 2 and 3: tile 2's last write expected at entry 2 with lanes 00 written, got entry 0 with lanes 00

accum_slot_reset_lost: accumulator slot pointer loses its reset
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/accum_slot_reset_lost ECO_MUTANT=accum_slot_reset_lost \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT='s/tile_slot <= 1.b0;/tile_slot <= tile_slot;/'
  result: killed by 1 of 12 runs (test=revb_reset,lat=32)
  first: test=revb_reset,lat=32: ERROR cycle 1194: accumulator/mask: slice 3 pc0 lanes 6 and 7: tile 2's last write expected at entry 2 with lanes 01 written, got entry 2 with lanes 00

lane_valid_clear_missing: lane-valid bits never cleared
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/lane_valid_clear_missing ECO_MUTANT=lane_valid_clear_missing \
      ECO_MUTANT_FILE=rtl/slice_drain.v ECO_MUTANT_EDIT='s/assign res_lane_valid = result_lanes \& (lane_kept | {8{~result_tile_end}});/assign res_lane_valid = result_lanes;/'
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 261: result/lane_valid: tile 0 (K R=9 C=512) entry 1: lane-valid expected 00000001, got 11111111

lane_valid_low_bits_minus_one: one lane too few valid (> lane + 1)
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/lane_valid_low_bits_minus_one ECO_MUTANT=lane_valid_low_bits_minus_one \
      ECO_MUTANT_FILE=rtl/slice_drain.v ECO_MUTANT_EDIT='s/(rows_low > lane)/(rows_low > lane + 1)/'
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 261: result/lane_valid: tile 0 (K R=9 C=512) entry 1: lane-valid expected 00000001, got 00000000

drain_other_slot: drain reads the other descriptor slot's low bits
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/drain_other_slot ECO_MUTANT=drain_other_slot \
      ECO_MUTANT_FILE=rtl/slice_drain.v ECO_MUTANT_EDIT='s/result_slot ? desc_rows_low\[5:3\] : desc_rows_low\[2:0\]/result_slot ? desc_rows_low[2:0] : desc_rows_low[5:3]/'
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 287: result/lane_valid: tile 1 (V R=17 C=256) entry 2: lane-valid expected 00000001, got 00000011

drain_slot_early: drain pointer turns at the combine, a cycle before the result leaves
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/drain_slot_early ECO_MUTANT=drain_slot_early \
      ECO_MUTANT_FILE=rtl/slice_drain.v ECO_MUTANT_EDIT='s/assign result_tile_end = res_valid \& result_tile_last;/assign result_tile_end = combine \& tag0[0];/'
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 261: result/lane_valid: tile 0 (K R=9 C=512) entry 1: lane-valid expected 00000001, got 11111111

In the twelve runs the early mask of mask_early_beat falls on a cycle with no write, so the tile's masked
write goes missing. On a tile whose beats arrive back to back it masks the group's second-to-last write
instead, and the data check names it:
  build/eco/m/mask_early_beat/mutants/mask_early_beat/obj/bench +verilator+seed+1 \
      +test=tiles +tiles=K13x4096 +period_ns=0.943
  result: ERROR cycle 754: accumulator/last_beat: slice 0 pc0 lanes 4 and 5: tile 0's masked write gives
  lane 4 204960, but the PC's sum of the group is 227696, so the mask came with another beat

All eleven mutants were killed.

mask_kept_stuck0: the kept-lane term stuck at 0 (sign-off's mutant 25 of revision B, which survived its
bench: that bench may not watch the accumulator macros, and the masks show at no port)
  make -f eco/rules.mk eco-mutant ECO_DIR=build/eco/mutants/mask_kept_stuck0 ECO_MUTANT=mask_kept_stuck0 \
      ECO_MUTANT_FILE=rtl/slice_accum.v ECO_MUTANT_EDIT="s/(rows_low > lane)/(lane > 7)/"
  result: killed by 6 of 12 runs (test=revb_rows, test=revb_overlap,lat=32, test=revb_reset,lat=32, test=dr6_vshape, test=limits,lat=1, test=random,seed=7,axi_parity=1)
  first: test=revb_rows: ERROR cycle 249: accumulator/mask: slice 0 pc0 lanes 0 and 1: tile 0's last write expected at entry 1 with lanes 01 written, got entry 1 with lanes 00
