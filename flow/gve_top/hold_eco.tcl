# gve_top hold ECO

# Route the nets that the incremental global route leaves bare
# On top-route-16, 2 of the hold ECO's 188 new nets, each from a buffer in the row above its register,
# came out of the incremental global route with no guides, and the detailed route then left them
# without wires. After each incremental route, such nets have their pins connected again, which marks
# them for the router, and are routed in one more incremental round, twice at most.
proc unguided_nets {} {
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"
            && ![llength [$net getGuides]]} {
            lappend bare $net
        }
    }
    return $bare
}

rename global_route global_route_once
proc global_route {args} {
    global_route_once {*}$args
    if {"-end_incremental" ni $args} {
        return
    }
    for {set round 1} {$round <= 2} {incr round} {
        set bare [unguided_nets]
        if {![llength $bare]} {
            return
        }
        puts "hold eco: [llength $bare] nets without guides, round $round: [lmap net $bare {$net getName}]"
        global_route_once -start_incremental
        foreach net $bare {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $net
            }
        }
        global_route_once {*}$args
    }
    if {[llength [set bare [unguided_nets]]]} {
        error "hold eco: [llength $bare] nets still without guides: [lmap net $bare {$net getName}]"
    }
}

source flow/lib/hold_eco.tcl
