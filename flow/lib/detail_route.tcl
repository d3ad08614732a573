# Detailed routing

# Route on the layers of the global route
# Extraction drops the router's patches, so the routed layout is timed by sign-off and by the views.
# The router stops when clean or after its twentieth round. At the top of the first pass the rounds
# shrank from 15,044 violations to about 780 in three; the slice's congested band of that pass did
# not converge in five and is gone from this floorplan.
detailed_route -output_drc build/$block/reports/route_drc.rpt -droute_end_iter 19 -save_guide_updates -verbose 1
report_stage $report_file
