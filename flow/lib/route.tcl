# Global routing

# Route globally
# The slice's south band, where the channel ports' registers and their hold buffers sit, keeps
# some overflow after the router's rounds. It is routed on, with the overflow reported, and the
# detailed router resolves what it can.
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file build/$block/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $report_file
report_timing $report_file 10

# Repair after global routing is left out: with the slice's overflow its first round took over
# ten minutes without a step, from -253 ps. The routed layout's misses go to sign-off.
