# Block abstract
#
# Run by flow/lib/stage.tcl with CORNER set and TIMING_VIEW=1, so the SDC leaves out its drivers; one
# session a corner, because a session with several corners gives every view the slow clock-to-output.
# Writes build/BLOCK/abstract/BLOCK_CORNER.lib, and BLOCK.lef from the SS session.

set view_dir build/$block/abstract
file mkdir $view_dir

# Extract the routed wires, or estimate them before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Write the corner's timing model
write_timing_model -library_name ${block}_$corner -cell_name $block $view_dir/${block}_$corner.lib
puts "abstract: wrote $view_dir/${block}_$corner.lib"

# Write the LEF, every routing layer of the block covered
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
    puts "abstract: wrote $view_dir/$block.lef"
}
