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

# Lift the late port registers here too
# flow/lib/hold_eco.tcl lifts the port registers that the extracted wires put late only in the slice,
# and the top's route repair aligns only the registers that buffers alone join to a port. On
# top-route-18 sign-off found 12 of the top's 422 port registers more than 47.15 ps after the mean at
# SS, among them u_vecbuf's vector write registers, u_vecbuf/u_half0.write_data[127] 50.0 ps after
# it. When the library script sets its list of late registers, this trace fills it for the top with
# the registers more than 38 ps late, the same threshold as the slice's.
#
# A lift brings a register's clock about its lateness earlier, and u_vecbuf/beat_address[7] (50.2 ps
# late) had only about 10 ps of setup from vu_vec_valid: lifted, it read -34.8 ps. So before the
# lifts, the cells on the worst setup path into each late register move one flavour faster, in
# rounds, until its setup slack at SS covers its lateness and 10 ps more. A flavour keeps the cell's
# footprint and pins, so no wire moves.
proc faster_flavour {master} {
    foreach {from to} {_R _L _L _SL} {
        if {[regsub "ASAP7_75t$from\$" [$master getName] "ASAP7_75t$to" name]} {
            return [lindex [get_lib_cells -quiet */$name] 0]
        }
    }
    return ""
}

proc cover_lift {register needed} {
    set swapped 0
    for {set round 0} {$round < 6} {incr round} {
        set ends [find_timing_paths -to [get_pins [$register getName]/D] -path_delay max -corner SS \
            -group_path_count 1]
        if {![llength $ends] || [worst_of $ends] >= $needed} {
            break
        }
        set changed 0
        foreach pin [[[lindex $ends 0] path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
                continue
            }
            set twin [faster_flavour [$inst getMaster]]
            if {$twin ne "" && [replace_cell [$pin instance] $twin]} {
                incr changed
            }
        }
        incr swapped $changed
        if {!$changed} {
            break
        }
    }
    return $swapped
}

trace add variable ::late_registers write {apply {{name index operation} {
    trace remove variable ::late_registers write [lindex [trace info variable ::late_registers] 0 1]
    set late [late_port_registers 38.0]
    foreach item $late {
        lassign $item iterm offset
        set register [$iterm getInst]
        set needed [expr {$offset + 10.0}]
        set swapped [cover_lift $register $needed]
        if {$swapped} {
            puts [format "hold eco: %s %.1f ps late, %d cells on its setup path one flavour faster, setup %s ps" \
                [$register getName] $offset $swapped [ps [end_slack [get_pins [$register getName]/D] max]]]
        }
    }
    set ::late_registers $late
}}}

source flow/lib/hold_eco.tcl
