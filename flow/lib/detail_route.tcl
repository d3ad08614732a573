# Detailed routing

# Route on the layers of the global route
# Extraction drops the router's patches, so the routed layout is timed by sign-off and by the views.
# Four rounds bound the run: the slice's first round alone took about 20 minutes, and left 8,097
# violations at half way in the congested south band.
detailed_route -output_drc build/$block/reports/route_drc.rpt -droute_end_iter 4 -save_guide_updates -verbose 1
report_stage $report_file
