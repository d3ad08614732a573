# gve_top scan chains

# Sort the flops by clock
set core_flops {}
set axi_flops {}
foreach item [scan_flops $scan_exempt] {
    lassign $item inst port
    switch $port {
        clk {lappend core_flops [list $inst [lindex [inst_center $inst] 0]]}
        axi_clk {lappend axi_flops $inst}
        default {error "scan: [$inst getName] is clocked from '$port'"}
    }
}

# Split the core flops into eight groups from west to east
# Chain 2c+k runs through the top's group 2c+k, then through chain k of slice c to scan_out[2c+k].
set slice_lengths [read_chain_lengths build/gve_slice/scan/chains.txt]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    set group [lmap item [lrange $core_flops $first $last] {lindex $item 0}]
    set slice_chain [expr {$chain % 2}]
    lappend chains [dict create name $chain in "scan_in\[$chain\]" out "scan_out\[$chain\]" \
        flops [order_by_location $group] block u_slice[expr {$chain / 2}] block_chain $slice_chain \
        block_length [dict get $slice_lengths $slice_chain]]
}

# The axi_clk flops form chain 8
lappend chains [dict create name 8 in {scan_in[8]} out {scan_out[8]} flops [order_by_location $axi_flops]]
stitch_chains $chains build/$block/scan/stitched.txt

# Buffer the long wires that the chains add
# A chain's last top flop drives its slice's scan input, up to 320 um away. On top-route-07 a BUFx2
# drove such a wire to u_slice3 and slewed 0.458 ns at SS.
estimate_parasitics -placement
repair_design -max_wire_length 100

# Legalize the new cells
detailed_placement -max_displacement {100 100}
check_placement
estimate_parasitics -placement
report_stage $report_file
report_timing $report_file 10
