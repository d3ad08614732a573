# Global routing

# Route globally
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file build/$block/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $report_file
report_timing $report_file 10

# Repair on the routed estimates
# Slew and capacitance first, then setup, then hold at both corners.
repair_design
allow_repair_flavors
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 5
join_fence_hold_buffers
detailed_placement
check_placement

# Route again
# Incremental rerouting of the repaired nets did not end in 20 minutes on the slice, with 24
# overflows left to resolve, so the whole design is routed afresh.
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file build/$block/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage $report_file
report_timing $report_file 10
