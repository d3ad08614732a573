# Global routing

# Route globally
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file build/$block/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $report_file
report_timing $report_file 10

# Repair slew and capacitance on the routed estimates
# The detailed placer's moves are routed again after each repair, so the next one reads current wires.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$block/reports/congestion_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
allow_repair_flavors
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$block/reports/congestion_timing.rpt
check_placement
estimate_parasitics -global_routing
report_stage $report_file
report_timing $report_file 10
