# Detailed route of the hold ECO, in a session of its own
#
# The hold ECO stage (flow/lib/hold_eco.tcl) runs this through the stage driver with INPUT its layout
# after the incremental global route and OUTPUT the routed layout. DRC_REPORT names the router's
# marker report. A second copy, RC_OUTPUT, is written for the stage's extraction.

detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 19 -save_guide_updates -verbose 1

# Every signal net with more than one pin has wires
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "hold route: [llength $open_nets] nets have no wires after detailed routing, [lrange $open_nets 0 9]"
}

write_db $::env(RC_OUTPUT)
