# Hand-off views of one corner

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Refuse a layout without wires
set wired [lmap net [[ord::get_db_block] getNets] {expr {[$net getWire] ne "NULL"}}]
if {[lsearch -exact $wired 1] < 0} {
    error "views: $::env(INPUT) has no routed wires"
}

# Extract the wires
# Extraction fills the database alone, so the timer reads the result back from the SPEF.
source flow/lib/net_names.tcl
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
set spef $view_dir/${block}_$corner.spef
write_spef $spef.partial
file rename -force $spef.partial $spef
read_spef $spef
puts "views: wrote $spef"

# Write the corner's timing model
# Write it before any other timing query: written after the clock arrivals below, the slice's
# clock-to-output arcs came out 8.5 ps slower at SS than in a session that wrote the model first.
write_timing_model -library_name ${block}_$corner -cell_name $block $view_dir/${block}_$corner.lib.partial
file rename -force $view_dir/${block}_$corner.lib.partial $view_dir/${block}_$corner.lib
puts "views: wrote $view_dir/${block}_$corner.lib"

# Record each clock's mean register arrival
# The file of clk keeps the flow's name, so the folder can stand in for the flow's slice views.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set suffix [expr {$name eq "clk" ? "" : "_$name"}]
    set latency [mean_clock_arrival $name $corner]
    set stream [open $view_dir/${block}_$corner$suffix.latency w]
    puts $stream [format "%.1f" $latency]
    close $stream
    puts [format "views: %s mean register clock arrival %.1f ps" $name $latency]
}

# Write the LEF and the cell count once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
    puts "views: wrote $view_dir/$block.lef"

    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    file mkdir $view_dir/check
    set stream [open $view_dir/check/masters.txt w]
    foreach master [lsort [dict keys $counts]] {
        puts $stream "$master [dict get $counts $master]"
    }
    close $stream
    puts "views: [dict size $counts] masters counted for the GDS check"
}
