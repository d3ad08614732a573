# Stage checks and reports
#
# Each require_* stops the stage with an error, so make and CI fail on it.
#   require_constrained               no unconstrained endpoint, port without a delay, unclocked register,
#                                     loop or clock fault
#   require_legal_macros              macros placed, inside the core, on the manufacturing grid, signal pins on
#                                     their layer's tracks, halos set, no overlap and no row inside a halo
#                                     (check_placement takes unplaced cells as misplaced, so it runs once
#                                     the cells are legalized)
#   require_row_taps REACH            every point of every row within REACH um of a tap in that row
#   require_supply NETS               every supply pin connected, and check_power_grid clean on each net
#   report_stage FILE                 area, utilization, cell flavours and scan census into FILE
#   report_timing FILE COUNT          WNS, TNS, the worst path and a summary of the COUNT worst endpoints

proc require_constrained {{unstitched {}}} {
    # Until the chains are stitched a hardened block's scan outputs are constants, so the top may name
    # them; any other finding, or a line that cannot be read, still stops the stage.
    sta::redirect_string_begin
    set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -multiple_clock -loops -generated_clocks]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$clean} {
        puts "check: every endpoint constrained"
        return
    }
    set allowed [lmap port $unstitched {get_full_name [get_ports $port]}]
    set excused {}
    foreach line [split [string trim $text] "\n"] {
        set line [string trim $line]
        if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
            continue
        }
        if {$line ne "" && [lsearch -exact $allowed $line] >= 0} {
            lappend excused $line
            continue
        }
        error "check_setup: the constraints leave endpoints or registers untimed: $line"
    }
    if {![llength $excused]} {
        error "check_setup: the constraints leave endpoints or registers untimed (warnings above)"
    }
    puts "check: every endpoint constrained but [llength $excused] unstitched scan outputs"
}

proc on_grid {value grid} {
    return [expr {$value % $grid == 0}]
}

proc require_legal_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [expr {round([$tech getManufacturingGrid])}]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    set halo 1000000
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {![on_grid $x $grid] || ![on_grid $y $grid]} {
            lappend faults "$name origin ($x, $y) is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set halo_box [$inst getHalo]
        if {$halo_box eq "NULL"} {
            lappend faults "$name has no halo"
        } else {
            set halo [expr {min($halo, [$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax])}]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set tracks [$block findTrackGrid $layer]
            set rect [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                set positions [$tracks getGridY]
            } else {
                set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
                set positions [$tracks getGridX]
            }
            if {[lsearch -exact -integer $positions $centre] < 0} {
                lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
            }
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
                lappend faults "row [$row getName] enters the halo of $other_name"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "macro fault: $fault"
        }
        error "[llength $faults] macro faults"
    }
    puts "check: [llength $boxes] macros legal"
}

proc require_row_taps {reach} {
    global tap_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set limit [expr {round($reach * $dbu)}]
    set faults 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set centres {}
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    lappend centres $x
                }
            }
        }
        set centres [lsort -integer $centres]
        if {![llength $centres]} {
            set gap [$box dx]
        } else {
            set gap [expr {max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end])}]
            foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
                set gap [expr {max($gap, ($b - $a) / 2)}]
            }
        }
        if {$gap > $limit} {
            puts "tap fault: row [$row getName] has a point [expr {$gap / double($dbu)}] um from its nearest tap"
            incr faults
        }
    }
    if {$faults} {
        error "$faults rows reach beyond $reach um of a tap"
    }
    puts "check: every row within $reach um of a tap"
}

proc require_supply {nets} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts "supply: unconnected pins [lrange $open 0 19]"
        error "[llength $open] supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "check: every supply pin connected, grid of $nets clean"
}

proc report_stage {file} {
    global scan_exempt
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set flavors {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        }
    }
    lassign [scan_census $scan_exempt] scan plain kept
    set report [open $file a]
    puts $report [format "core %.1f um2, cells %d (%.1f um2), macros %.1f um2" $core_area $cells $cell_area $macro_area]
    puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    dict for {flavor count} $flavors {
        puts $report [format "flavour %-2s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $report "scan flops $scan, plain flops [llength $plain], exempt $kept"
    close $report
}

# Cells between the startpoint and the endpoint, counted at their outputs
proc path_levels {path start} {
    set levels 0
    foreach pin [$path pins] {
        if {$pin eq $start} {
            break
        }
        if {[$pin is_driver]} {
            incr levels
        }
    }
    return $levels
}

proc report_timing {file count} {
    set report [open $file a]
    puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $report "worst endpoints: slack (ps), levels, start, end"
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set path [$end path]
        set start [[$path start_path] pin]
        puts $report [format "  %8.1f %3d  %s -> %s" [sta::time_sta_ui [$end slack]] [path_levels $path $start] \
            [get_full_name $start] [get_full_name [$end pin]]]
    }
    # Count violating endpoints by unit
    set units {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        dict incr units [lindex [split [get_full_name [$end pin]] /] 0]
    }
    puts $report "violating endpoints by unit: [expr {[dict size $units] ? $units : "none"}]"
    close $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_wns
    report_tns
}
