# Detailed routing

# Route on the layers of the global route
# Extraction drops the router's patches, so the routed layout is timed by sign-off and by the views.
# Rounds per level: the slice's first round alone took about 20 minutes and left 8,097 violations at half
# way in its congested south band, so five rounds bound it. The top's rounds shrink (15,044, 3,262, about
# 780 after its first three), so it runs until clean or its twentieth round.
set end_iter [dict get {gve_slice 4 gve_top 19} $block]
detailed_route -output_drc build/$block/reports/route_drc.rpt -droute_end_iter $end_iter -save_guide_updates -verbose 1
report_stage $report_file
