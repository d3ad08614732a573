# gve_slice settings

# Synthesis
set synth_units {slice_sched slice_gather slice_accum slice_drain slice_stage slice_ctrl}
set synth_blackboxes {}
set synth_abc speed
set synth_adder_map 0
set macros {fakeregfile_64x64 fakeram7_64x256}
set clock_period 943

# Floorplan
set accumulator_macros {0 *u_accum0/* 1 *u_accum1/*}
set macro_halo 1.0
set accumulator_gap 4.32
set band_fill 0.40
set north_pin_span 46.08
set scan_exempt {}

# Placement
set place_density 0.60

# Routing
set max_routing_layer M6
