name,figure,value
gve_slice,bench_beats_per_cycle,7.82
gve_slice,bench_cycles,4004
gve_slice,bench_first_beat_ns,695
gve_slice,bench_last_beat_ns,3657
gve_slice,cell_area_um2,6513.03
gve_slice,core_area_um2,17779.1
gve_slice,die_area_um2,18362.1
gve_slice,excepted_endpoints,0
gve_slice,exceptions,3
gve_slice,hold_slack_ns,0.007343
gve_slice,period_ns,0.943
gve_slice,power_mw,91.8162
gve_slice,setup_slack_ns,0.006673
gve_slice,synth_cells,32925
gve_slice,timed_endpoints,43488
gve_slice,wire_length_um,341437
gve_slice_eco,bench_beats_per_cycle,7.82
gve_slice_eco,bench_cycles,4004
gve_slice_eco,bench_first_beat_ns,695
gve_slice_eco,bench_last_beat_ns,3657
gve_slice_eco,cell_area_um2,6510.14
gve_slice_eco,core_area_um2,17779.1
gve_slice_eco,die_area_um2,18362.1
gve_slice_eco,eco_cells_added_and_moved,192
gve_slice_eco,excepted_endpoints,0
gve_slice_eco,exceptions,3
gve_slice_eco,hold_slack_ns,0.007698
gve_slice_eco,period_ns,0.943
gve_slice_eco,power_mw,91.8349
gve_slice_eco,setup_slack_ns,0.006621
gve_slice_eco,synth_cells,33002
gve_slice_eco,timed_endpoints,44409
gve_slice_eco,wire_length_um,344260
gve_top,bench_beats_per_cycle,7.82
gve_top,bench_cycles,4004
gve_top,bench_first_beat_ns,695
gve_top,bench_last_beat_ns,3657
gve_top,cell_area_um2,5725.03
gve_top,core_area_um2,139578
gve_top,die_area_um2,141471
gve_top,excepted_endpoints,848
gve_top,exceptions,7
gve_top,hold_slack_ns,0.000952
gve_top,max_delays_ns,7.829
gve_top,period_ns,0.943
gve_top,power_mw,410.69
gve_top,setup_slack_ns,0.005132
gve_top,synth_cells,22075
gve_top,timed_endpoints,48747
gve_top,wire_length_um,537107
gve_top_eco,bench_beats_per_cycle,7.82
gve_top_eco,bench_cycles,4004
gve_top_eco,bench_first_beat_ns,695
gve_top_eco,bench_last_beat_ns,3657
gve_top_eco,cell_area_um2,5725.03
gve_top_eco,core_area_um2,139578
gve_top_eco,die_area_um2,141471
gve_top_eco,eco_cells_changed,0
gve_top_eco,excepted_endpoints,848
gve_top_eco,exceptions,7
gve_top_eco,hold_slack_ns,0.000952
gve_top_eco,max_delays_ns,7.829
gve_top_eco,period_ns,0.943
gve_top_eco,power_mw,410.765
gve_top_eco,setup_slack_ns,0.005132
gve_top_eco,synth_cells,22075
gve_top_eco,timed_endpoints,48747
gve_top_eco,wire_length_um,537107
