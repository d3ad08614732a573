# Stage driver
#
# openroad -exit -no_init flow/lib/stage.tcl, from the project root, runs one stage of one block:
#   BLOCK    selects flow/BLOCK/setup.tcl and the block's scripts
#   STAGE    the stage's name; the block script sees it as $stage
#   SCRIPT   flow/SCRIPT.tcl (BLOCK/place, lib/abstract), sourced in the global scope with the design
#            loaded and the SDC read
#   INPUT    the previous stage's .odb, or the synthesized netlist for the first stage
#   OUTPUT   the .odb written after the script (none if empty); REPORT the stage's report
#   SDC      the flow constraints; CORNER the Liberty corners (default SS; "SS FF" loads both); TIMING_VIEW=1 sets $timing_view
#            for the SDC; TREE_BUILT=1 reads the SDC with the clock tree built
# A stage that fails writes no database, so make runs it again.

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

set block $::env(BLOCK)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set report_file $::env(REPORT)
block_settings $block
set_thread_count $flow_threads
puts "flow: $block $stage, $flow_threads threads, corner $corner"

# Load the design
if {[file extension $::env(INPUT)] eq ".v"} {
    read_platform
    read_libraries $corner
    read_verilog $::env(INPUT)
    link_design $block
} else {
    read_libraries $corner
    read_db $::env(INPUT)
}
# Vias are extracted with the kit's cut resistances, in every stage
apply_cut_resistances
if {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)} {
    set timing_view 1
}
if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
    set ::clock_tree_built 1
}
# A stage that reads extracted wires reads the SDC after them (SDC_AFTER_PARASITICS=1), so that the
# port budgets' reference register is chosen on those wires, as sign-off chooses it
if {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS)} {
    set ::deferred_constraints $::env(SDC)
} else {
    read_constraints $::env(SDC)
}
source $flow_platform/setRC.tcl
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    apply_routing_layers
}
apply_dont_use
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "$block $stage"
close $report

# Run the step
source flow/$::env(SCRIPT).tcl

# Save
if {$::env(OUTPUT) ne ""} {
    file mkdir [file dirname $::env(OUTPUT)]
    write_db $::env(OUTPUT).partial
    file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
    puts "flow: wrote $::env(OUTPUT)"
}
