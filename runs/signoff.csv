name,figure,value
gve_slice,bench_beats_per_cycle,7.82
gve_slice,bench_cycles,4004
gve_slice,bench_first_beat_ns,695
gve_slice,bench_last_beat_ns,3657
gve_slice,cell_area_um2,6234.93
gve_slice,core_area_um2,17779.1
gve_slice,die_area_um2,18362.1
gve_slice,excepted_endpoints,0
gve_slice,exceptions,3
gve_slice,hold_slack_ns,-0.000103
gve_slice,period_ns,0.943
gve_slice,power_mw,94.8224
gve_slice,setup_slack_ns,-0.005909
gve_slice,synth_cells,32925
gve_slice,timed_endpoints,43453
gve_slice,wire_length_um,393329
