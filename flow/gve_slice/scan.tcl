# gve_slice scan chains

# Split the flops between the chains
# Chain 0 takes the west half and chain 1 the east half, each a serpentine that starts and ends at the
# north edge, where both chains' ports are.
set flops [lsort -integer -index 1 [lmap item [scan_flops $scan_exempt] {
    list [lindex $item 0] [lindex [inst_center [lindex $item 0]] 0]
}]]
set half [expr {[llength $flops] / 2}]
set west [lmap item [lrange $flops 0 [expr {$half - 1}]] {lindex $item 0}]
set east [lmap item [lrange $flops $half end] {lindex $item 0}]

# Stitch
set chains [list \
    [dict create name 0 in {scan_in[0]} out {scan_out[0]} flops [order_by_location $west]] \
    [dict create name 1 in {scan_in[1]} out {scan_out[1]} flops [order_by_location $east]]]
stitch_chains $chains build/$block/scan/stitched.txt

# Legalize the new input buffers
detailed_placement
check_placement
estimate_parasitics -placement
report_stage $report_file
report_timing $report_file 10
