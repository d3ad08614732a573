# Timing ECO on the routed layout

# Read the routed wires, extracted in a session of their own (a layout saved after extract_parasitics
# loses the router's patches)
# The merged clock gates' enable nets are renamed as in the extraction, or the SPEF misses them.
source flow/lib/net_names.tcl
set spef build/$block/route_repair.spef
read_spef -corner SS $spef
read_spef -corner FF $spef
read_deferred_constraints

# Allow for the port budgets' reference register
# The SDC refers the port delays to the register nearest the mean clock arrival, chosen when it is
# read, and the stage read it before the SPEF; sign-off chooses on extracted wires. Sign-off read
# this stage's first +9.4 ps of setup as -9.2 ps at one endpoint, pc0_cmd_ready into u_sched0's
# clock gate. The port delays can't be set again (OpenSTA can't replace a delay with a reference
# pin), so the setup margin below grows by the two references' clock arrival difference at SS.
proc register_arrival {pin corner} {
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]]
}
set flow_reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
set extracted_reference [lindex [at_mean_arrival clk] 3]
set reference_shift [expr {[register_arrival $extracted_reference SS] - [register_arrival $flow_reference SS]}]
puts [format "timing eco: port reference %s, on extracted wires %s, %+.1f ps apart at SS" \
    [get_full_name $flow_reference] [get_full_name $extracted_reference] $reference_shift]
report_timing $report_file 10

# Judge the functional mode
# The flow SDC leaves scan_en and test_mode free, and times their paths at the full clock; sign-off
# holds both at 0 in its functional mode and times shift at 5 ns, where those paths have over 3.5 ns
# to spare. After route repair the free scan_en read -160 ps here and took every round of the ECO.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Change a cell's master through the timer, so that its graph follows
# An odb swapMaster of 473 cells ahead of the first hold search stopped the timer on an assertion.
# The database refuses a dont_touch cell a new master (ODB-0368), so a port buffer's mark is lifted
# for the change alone.
proc swap_cell {inst master} {
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    if {$lib_cell eq ""} {
        return 0
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set kept [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    set changed [replace_cell $inst $lib_cell]
    $db_inst setDoNotTouch $kept
    return [expr {$changed ? 1 : 0}]
}

# The faster flavour of a cell, or "" for the fastest
proc faster_twin {master} {
    foreach {from to} {_R _L _L _SL} {
        if {[regsub "ASAP7_75t$from\$" [$master getName] "ASAP7_75t$to" name]} {
            set twin [[ord::get_db] findMaster $name]
            return [expr {$twin eq "NULL" ? "" : $twin}]
        }
    }
    return ""
}

# Speed up the cells of failing setup paths
# A cell's faster flavour has the same layout but for its implant, so the wires stay as routed. Each
# data cell on the worst path to a failing endpoint moves one flavour faster, in rounds, until setup
# meets the margin or no cell is left to change. The top's channel port buffers are dont_touch, so
# that no repair removes, resizes or moves them, but a flavour change keeps the cell, its outline
# and its place: they change flavour too. On top-route-10 the eight pc*_cmd_ready inputs missed
# setup by 7.0 to 13.2 ps after this stage with their BUFx4 port buffers at RVT (34.3 ps at SS,
# against the port band's share of 25 ps in the specification's port budget). The route repair stage's fresh route moved slack
# by up to 40 ps, so this stage changes no wire and no placement.
set design [ord::get_db_block]
set setup_margin [expr {5.0 + abs($reference_shift)}]
set swapped 0
for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
    if {![llength $ends]} {
        break
    }
    set chosen {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
                || ([$inst isDoNotTouch] && ![string match BUF* [[$inst getMaster] getName]])} {
                continue
            }
            set sta_cell([$inst getName]) [$pin instance]
            set clocked 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            if {!$clocked} {
                dict set chosen [$inst getName] $inst
            }
        }
    }
    set changed 0
    dict for {name inst} $chosen {
        set twin [faster_twin [$inst getMaster]]
        if {$twin ne "" && [swap_cell $sta_cell($name) $twin]} {
            incr changed
        }
    }
    puts [format "timing eco: round %d, %d endpoints under %.0f ps of setup slack, %d cells one flavour faster" \
        $round [llength $ends] $setup_margin $changed]
    incr swapped $changed
    if {!$changed} {
        break
    }
}
puts "timing eco: $swapped flavour changes"

# The slower flavour, or for an inverter the weaker one of the same size, or ""
# INVxp67 and INVxp33 have INVx1's outline and output pin, but an input pin without INVx1's end stubs,
# so they serve only where the routed access point lies inside it (fits_access_points).
proc slower_twin {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "ASAP7_75t$from\$" $name "ASAP7_75t$to" other]} {
            set twin [[ord::get_db] findMaster $other]
            return [expr {$twin eq "NULL" ? "" : $twin}]
        }
    }
    foreach {from to} {INVx1_ INVxp67_ INVxp67_ INVxp33_} {
        if {[regsub "^$from" $name $to other]} {
            set twin [[ord::get_db] findMaster $other]
            return [expr {$twin eq "NULL" ? "" : $twin}]
        }
    }
    return ""
}

# Whether each signal pin's routed access point lies on the same pin of TWIN
# The router's preferred access points are kept per pin, relative to the placed cell; they are
# turned back into the master's frame and looked up in TWIN's pin shapes. A pin without one fails.
# The first form of this stage moved an INVx1 to INVxp33 whose input via sat on an end stub that
# INVxp33 lacks, and sign-off found that net open (parasitics, u_accum0/net12430).
proc fits_access_points {inst twin} {
    set width [$twin getWidth]
    set height [$twin getHeight]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set points [$iterm getPrefAccessPoints]
        set mterm [$twin findMTerm [[$iterm getMTerm] getName]]
        if {![llength $points] || $mterm eq "NULL"} {
            return 0
        }
        foreach point $points {
            lassign [$point getPoint] x y
            switch $orient {
                R0 {}
                MX {set y [expr {$height - $y}]}
                MY {set x [expr {$width - $x}]}
                R180 {set x [expr {$width - $x}]; set y [expr {$height - $y}]}
                default {return 0}
            }
            set inside 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                        set inside 1
                    }
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# Mend the failing hold paths
# A buffer ECO on this layout stopped twice in detailed routing on a neighbour's pin with no access
# point left (DRT-1231), so hold is mended in place: each data cell on the worst path to a failing
# endpoint at FF moves to its slower twin, in rounds. Clock cells keep their flavour, since flops and
# clock buffers are RVT. A change stays only if the worst setup slack stays above the margin (or what
# it already was) and the worst hold slack does not fall.
# A change must also leave the cell's own worst setup path its margin: judged by the worst slack of
# the block alone, the first form slowed every cell of vu_vec_valid's path at the top, which another
# endpoint's -50 ps hid, and sign-off read -33.2 ps there (signoff-12).
proc setup_through {sta_inst} {
    set paths [find_timing_paths -path_delay max -through [get_pins -of_objects $sta_inst -filter "direction == output"] \
        -group_path_count 1]
    set worst inf
    foreach path $paths {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}
set hold_margin 2.0
set setup_floor [expr {min($setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set slowed 0
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
    if {![llength $ends]} {
        break
    }
    # Gather the cells first: a swap rebuilds the timer's graph, and the paths found before it are gone
    set chosen {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_flop $inst] || [string match ICG* [[$inst getMaster] getName]]
                || [$inst isDoNotTouch]} {
                continue
            }
            set clocked 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            if {$clocked} {
                continue
            }
            set twin [slower_twin [$inst getMaster]]
            if {$twin ne "" && [fits_access_points $inst $twin]} {
                dict set chosen [$inst getName] [list [$pin instance] $twin]
            }
        }
    }
    set changed 0
    dict for {name pair} $chosen {
        lassign $pair sta_inst twin
        set inst [sta::sta_to_db_inst $sta_inst]
        set original [$inst getMaster]
        set hold_before [sta::worst_slack_cmd min]
        set through_before [setup_through $sta_inst]
        if {![swap_cell $sta_inst $twin]} {
            continue
        }
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor || [sta::worst_slack_cmd min] < $hold_before
            || [setup_through $sta_inst] < min($setup_margin, $through_before)} {
            swap_cell $sta_inst $original
            continue
        }
        puts "timing eco: [$inst getName] [$original getName] -> [$twin getName]"
        incr changed
    }
    puts [format "timing eco: round %d, %d endpoints under %.0f ps of hold slack, %d cells changed" \
        $round [llength $ends] $hold_margin $changed]
    incr slowed $changed
    if {!$changed} {
        break
    }
}
puts "timing eco: $slowed cells changed for hold"
report_stage $report_file

# Report the timing of the changed cells on the same wires
report_timing $report_file 10

# Hold with scan_en and test_mode free again, so that the shift paths count too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
puts [format "timing eco: hold %.1f ps with scan_en and test_mode free" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
