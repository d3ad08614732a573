# Routing report

set root [expr {[info exists ::env(ROUTE_ROOT)] ? $::env(ROUTE_ROOT) : "build"}]
set levels [expr {[info exists ::env(ROUTE_LEVELS)] ? $::env(ROUTE_LEVELS) : "gve_slice gve_top"}]
set channel_margin 20.0
set pin_reach 1.0
set bin_size 10.0
set failures 0

proc say {text} {
    puts "route_report: $text"
}

proc verdict {level target ok figure} {
    if {!$ok} {
        incr ::failures
    }
    say "[expr {$ok ? "PASS" : "FAIL"}] $level $target: $figure"
}

proc um {value dbu} {
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_text {box dbu} {
    lassign $box x0 y0 x1 y1
    return "([um $x0 $dbu], [um $y0 $dbu]) - ([um $x1 $dbu], [um $y1 $dbu])"
}

proc open_database {file} {
    if {![file exists $file]} {
        error "$file is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        error "$file holds no block"
    }
    return $db
}

# Count a marker category's markers, or -1 when the database has no such category, and tell whether
# any of its kinds reached the category's cap, which the router stops adding markers at
proc marker_count {db name} {
    foreach category [[$db getChip] getMarkerCategories] {
        if {[$category getName] ne $name} {
            continue
        }
        set count 0
        set capped 0
        foreach kind [concat [list $category] [$category getMarkerCategories]] {
            set markers [llength [$kind getMarkers]]
            incr count $markers
            if {$markers > 0 && $markers >= [$kind getMaxMarkers]} {
                set capped 1
            }
        }
        return [list $count $capped]
    }
    return {-1 0}
}

# Read a marker report
# Each marker is a type line, optional srcs and comment lines and one bbox line, in microns.
proc read_markers {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set markers {}
    set marker {}
    set number 0
    foreach line [split [string trimright $text \n] \n] {
        incr number
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            if {[dict size $marker]} {
                error "line $number starts a marker before the last one has a bbox"
            }
            set marker [dict create type $type comment "" line $number]
        } elseif {[dict size $marker] && [regexp {^\tsrcs:( .*)?$} $line -> sources]} {
            dict set marker sources [string trim $sources]
        } elseif {[dict size $marker] && [regexp {^\tcomment: (.*)$} $line -> comment]} {
            dict set marker comment $comment
        } elseif {[dict size $marker] && [regexp \
                {^\tbbox = \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\) on Layer (\S+)$} \
                $line -> x0 y0 x1 y1 layer]} {
            dict set marker box [list $x0 $y0 $x1 $y1]
            dict set marker layer $layer
            lappend markers $marker
            set marker {}
        } else {
            error "line $number not understood: [string range $line 0 79]"
        }
    }
    if {[dict size $marker]} {
        error "line [dict get $marker line] starts a marker that has no bbox"
    }
    return $markers
}

# Find the global router's final total overflow in its log
proc logged_overflow {file} {
    if {![file exists $file]} {
        error "$file is missing"
    }
    set handle [open $file]
    set total ""
    set in_table 0
    while {[gets $handle line] >= 0} {
        if {[string match {*Final congestion report*} $line]} {
            set in_table 1
        } elseif {$in_table && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
            set in_table 0
        }
    }
    close $handle
    if {$total eq ""} {
        error "$file has no final congestion table"
    }
    return $total
}

# Find the detailed router's last violation count in its log
proc logged_violations {file} {
    if {![file exists $file]} {
        return ""
    }
    set handle [open $file]
    set count ""
    while {[gets $handle line] >= 0} {
        regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count
    }
    close $handle
    return $count
}

# Read an incremental route repair from its log
# A route repair counts as incremental when its log holds either line that only the incremental
# route prints ("N nets routed again" or "... ended without overflow"). A fresh route prints neither,
# and the result is then empty.
proc incremental_route {file} {
    if {![file exists $file]} {
        return {}
    }
    set handle [open $file]
    set rerouted ""
    set ended ""
    set errors {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {GRT-0(118|119|232)\M} $line id]} {
            lappend errors "$id at line $number"
        }
        if {[regexp {^route repair: (\d+) nets routed again\s*$} $line -> rerouted]} {
            set ended ""
        }
        regexp {^route repair: incremental global route of (\d+) nets ended without overflow\s*$} $line -> ended
    }
    close $handle
    if {$rerouted eq "" && $ended eq ""} {
        return {}
    }

    # Require a clean end of the incremental route
    # The route runs without -allow_congestion, so the router stops with an error on any overflow, and
    # the line after -end_incremental is the only record that it ended.
    if {[llength $errors]} {
        return [list 0 "not measured, $file holds [join $errors {, }], so the incremental route stopped"]
    }
    if {$ended eq ""} {
        return [list 0 "not measured, $file has no line \"route repair: incremental global route of N nets\
            ended without overflow\" after \"$rerouted nets routed again\""]
    }
    if {$rerouted ne "" && $rerouted != $ended} {
        return [list 0 "not measured, $file routed $rerouted nets again but its incremental route ended with $ended"]
    }
    return [list 1 "incremental route of $ended nets: no overflow (the router stops on any)"]
}

# Join the two overflow figures
proc overflow_verdict {level ok figure incremental} {
    set target "overflow in macro channels"
    if {![llength $incremental]} {
        verdict $level $target $ok $figure
        return
    }
    lassign $incremental routed routed_figure
    if {!$routed} {
        verdict $level $target 0 "$routed_figure (global-route stage: $figure)"
    } else {
        verdict $level $target $ok "$figure; $routed_figure"
    }
}

# Macro boxes and halos, in database units
proc macros_of {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set halo 0
        set halo_box [$inst getHalo]
        if {$halo_box ne "NULL"} {
            set halo [tcl::mathfunc::max [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]]
        }
        lappend macros [dict create name [$inst getName] inst $inst halo $halo \
            box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $macros
}

# Macro channels
# A channel is the space between two macros whose facing sides overlap, or between a macro and the
# core edge it faces, where the gap is below the two halos plus the margin (twice the macro's halo plus
# the margin at the core edge). It spans the gap and the overlap of the sides. A gap narrower than the
# finest routing pitch takes no wire, so it counts as abutment.
proc channels_of {block macros margin} {
    set narrowest inf
    foreach layer [[[$block getDataBase] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getPitch] > 0} {
            set narrowest [expr {min($narrowest, [$layer getPitch])}]
        }
    }
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set channels {}
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $macros $i]
        lassign [dict get $a box] ax0 ay0 ax1 ay1

        # Gaps to the core edges
        lassign $core_box cx0 cy0 cx1 cy1
        set limit [expr {2 * [dict get $a halo] + $margin}]
        set name [dict get $a name]
        foreach {side gap box} [list \
                left [expr {$ax0 - $cx0}] [list $cx0 $ay0 $ax0 $ay1] \
                right [expr {$cx1 - $ax1}] [list $ax1 $ay0 $cx1 $ay1] \
                bottom [expr {$ay0 - $cy0}] [list $ax0 $cy0 $ax1 $ay0] \
                top [expr {$cy1 - $ay1}] [list $ax0 $ay1 $ax1 $cy1]] {
            if {$gap >= $narrowest && $gap < $limit} {
                lappend channels [dict create name "$name and the core $side edge" box $box gap $gap]
            }
        }

        # Gaps to the other macros
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [lindex $macros $j]
            lassign [dict get $b box] bx0 by0 bx1 by1
            set limit [expr {[dict get $a halo] + [dict get $b halo] + $margin}]
            set pair "$name and [dict get $b name]"
            set low [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            if {$high > $low} {
                if {$bx0 >= $ax1 && $bx0 - $ax1 >= $narrowest && $bx0 - $ax1 < $limit} {
                    lappend channels [dict create name $pair box [list $ax1 $low $bx0 $high] gap [expr {$bx0 - $ax1}]]
                } elseif {$ax0 >= $bx1 && $ax0 - $bx1 >= $narrowest && $ax0 - $bx1 < $limit} {
                    lappend channels [dict create name $pair box [list $bx1 $low $ax0 $high] gap [expr {$ax0 - $bx1}]]
                }
            }
            set low [expr {max($ax0, $bx0)}]
            set high [expr {min($ax1, $bx1)}]
            if {$high > $low} {
                if {$by0 >= $ay1 && $by0 - $ay1 >= $narrowest && $by0 - $ay1 < $limit} {
                    lappend channels [dict create name $pair box [list $low $ay1 $high $by0] gap [expr {$by0 - $ay1}]]
                } elseif {$ay0 >= $by1 && $ay0 - $by1 >= $narrowest && $ay0 - $by1 < $limit} {
                    lappend channels [dict create name $pair box [list $low $by1 $high $ay0] gap [expr {$ay0 - $by1}]]
                }
            }
        }
    }
    return $channels
}

proc to_dbu {box dbu} {
    set result {}
    foreach value $box {
        lappend result [expr {round($value * $dbu)}]
    }
    return $result
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0, $ax0 - $bx1, $bx0 - $ax1, $ay0 - $by1, $by0 - $ay1)}]
}

proc bins_of {box size} {
    lassign $box x0 y0 x1 y1
    set bins {}
    for {set x [expr {int(floor($x0 / $size))}]} {$x <= int(floor($x1 / $size))} {incr x} {
        for {set y [expr {int(floor($y0 / $size))}]} {$y <= int(floor($y1 / $size))} {incr y} {
            lappend bins $x,$y
        }
    }
    return $bins
}

# Overflow in macro channels
proc check_congestion {level} {
    global root channel_margin
    set report $root/$level/reports/congestion.rpt
    set log $root/$level/logs/global_route.log
    set database $root/$level/global_route.odb

    # Read the global routes that the level's final detailed route followed
    # The global routing stage routes again after its repair, and the slice's route repair routes the
    # repaired layout afresh; each writes a report of its own. The top's route repair routes only the
    # changed nets incrementally, which writes no report and leaves the global-route stage's markers in
    # the database. Its other nets keep the wires that followed the global-route stage's last route, so
    # that route is measured, and the incremental one is taken from the log.
    if {[file exists $root/$level/reports/congestion_repaired.rpt]} {
        set report $root/$level/reports/congestion_repaired.rpt
    }
    set repair_log $root/$level/logs/route_repair.log
    set incremental [incremental_route $repair_log]
    if {[llength $incremental]} {
        say "$level: route repair was incremental ($repair_log), so its rerouted nets are judged by the log\
            and the others by the global-route stage"
    } elseif {[file exists $root/$level/route_repair.odb]} {
        set report $root/$level/reports/congestion_route_repair.rpt
        set log $root/$level/logs/route_repair.log
        set database $root/$level/route_repair.odb
    }

    # Take the macros from the clock tree database when the global route stopped before writing its own
    if {![file exists $database] && [file exists $report] && [file exists $root/$level/cts.odb]} {
        say "$level: note: $database is missing, so the macros are read from the clock tree database"
        set database $root/$level/cts.odb
    }
    say "$level global route: $database, $report, $log"
    if {[catch {open_database $database} db]} {
        overflow_verdict $level 0 "not measured, $db" $incremental
        return
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]

    # Read the report
    # The database keeps the router's last congestion markers and the report is written from them, so
    # the two must agree. The log only settles the case where the database holds no markers.
    lassign [marker_count $db "Global route"] stored capped
    if {![file exists $report]} {
        set markers {}
    } elseif {[catch {read_markers $report} markers]} {
        overflow_verdict $level 0 "not measured, $report $markers" $incremental
        odb::dbDatabase_destroy $db
        return
    }

    # Sum the overflow of each gcell
    set gcells [dict create]
    set directions [dict create]
    set total 0
    foreach marker $markers {
        if {![string match {* congestion} [dict get $marker type]] ||
                ![regexp {^capacity:(\d+) usage:(\d+) overflow:(\d+)$} [dict get $marker comment] -> capacity usage overflow]} {
            overflow_verdict $level 0 "not measured, $report line [dict get $marker line] is no congestion marker" $incremental
            odb::dbDatabase_destroy $db
            return
        }
        set key [to_dbu [dict get $marker box] $dbu]
        dict set gcells $key [expr {[dict exists $gcells $key] ? [dict get $gcells $key] + $overflow : $overflow}]
        dict lappend directions $key [lindex [dict get $marker type] 0]
        incr total $overflow
    }

    # Check the report against the database, or else the log
    if {$stored >= 0} {
        say "$level: [llength $markers] markers on [dict size $gcells] overflowing gcells, overflow $total;\
            database $stored congestion markers"
        if {[llength $markers] != $stored} {
            set problem [expr {[file exists $report] ? "disagrees with the database (left from an earlier run?)" : "is missing"}]
            overflow_verdict $level 0 "not measured, the report $problem" $incremental
            odb::dbDatabase_destroy $db
            return
        }
    } else {
        if {[catch {logged_overflow $log} logged]} {
            overflow_verdict $level 0 "not measured, the database holds no congestion markers and $logged" $incremental
            odb::dbDatabase_destroy $db
            return
        }
        say "$level: [llength $markers] markers on [dict size $gcells] overflowing gcells, overflow $total;\
            no congestion markers in the database, log total overflow $logged"
        if {$total != $logged} {
            set problem [expr {[file exists $report] ? "disagrees with the log (left from an earlier run?)" : "is missing"}]
            overflow_verdict $level 0 "not measured, the report $problem" $incremental
            odb::dbDatabase_destroy $db
            return
        }
        if {![file exists $report]} {
            say "$level: no congestion report, as the global router writes none without overflow"
        }
    }

    # Find the channels
    set macros [macros_of $block]
    set channels [channels_of $block $macros [expr {$channel_margin * $dbu}]]
    say "$level: [llength $macros] macros, [llength $channels] channels narrower than the halos plus $channel_margin um"
    foreach channel $channels {
        say "  channel [box_text [dict get $channel box] $dbu], gap [um [dict get $channel gap] $dbu] um, between [dict get $channel name]"
    }

    if {$capped} {
        say "$level: note: the router capped its congestion markers, so the counts below are lower bounds"
    }

    # List the gcells that overlap a channel
    set inside 0
    set tally [dict create]
    dict for {key overflow} $gcells {
        foreach channel $channels {
            if {[boxes_overlap $key [dict get $channel box]]} {
                incr inside
                dict incr tally [dict get $channel name]
                say "  overflow $overflow ([join [lsort -unique [dict get $directions $key]] /]) at gcell [box_text $key $dbu], between [dict get $channel name]"
                break
            }
        }
    }
    dict for {name count} $tally {
        say "$level: $count overflowing gcells between $name"
    }
    if {$capped && $inside == 0} {
        overflow_verdict $level 0 "not measured, the congestion markers were capped, so gcells in channels may be left out" $incremental
    } else {
        set least [expr {$capped ? "at least " : ""}]
        overflow_verdict $level [expr {$inside == 0}] "$least$inside of $least[dict size $gcells] overflowing gcells" $incremental
    }
    odb::dbDatabase_destroy $db
}

# Violations at macro pins
proc check_pins {level} {
    global root pin_reach bin_size
    set target "DRC violations at macro pins"
    set report $root/$level/reports/route_drc.rpt
    set database $root/$level/detail_route.odb
    set log $root/$level/logs/detail_route.log
    if {[file exists $root/$level/route_repair.odb]} {
        set report $root/$level/reports/route_repair_drc.rpt
        set database $root/$level/route_repair.odb
        set log $root/$level/logs/route_repair.log
    }
    if {![file exists $database]} {
        set database $root/$level/final.odb
    }
    say "$level detailed route: $database, $report"
    if {![file exists $database]} {
        verdict $level $target 0 "not measured, neither $root/$level/detail_route.odb nor $database exists"
        return
    }
    if {[catch {open_database $database} db]} {
        verdict $level $target 0 "not measured, $db"
        return
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    if {![file exists $report]} {
        verdict $level $target 0 "not measured, $report is missing"
        odb::dbDatabase_destroy $db
        return
    }
    if {[catch {read_markers $report} markers]} {
        verdict $level $target 0 "not measured, $report $markers"
        odb::dbDatabase_destroy $db
        return
    }

    # Compare the count with the database's markers, or else the router's log
    lassign [marker_count $db DRC] stored capped
    set logged [logged_violations $log]
    if {$stored >= 0} {
        say "$level: database $stored DRC markers"
        set reference "the database's $stored DRC markers"
        set expected $stored
    } elseif {$logged ne ""} {
        set reference "the log's $logged violations"
        set expected $logged
    } else {
        say "$level: note: neither the database nor a log gives a violation count to compare with"
        set expected [llength $markers]
    }
    if {[llength $markers] != $expected} {
        verdict $level $target 0 "not measured, $report lists [llength $markers] violations against $reference (left from an earlier run?)"
        odb::dbDatabase_destroy $db
        return
    }
    set types [dict create]
    foreach marker $markers {
        dict incr types [dict get $marker type]
    }
    set breakdown {}
    dict for {type count} $types {
        lappend breakdown "$count $type"
    }
    say "$level: [llength $markers] violations[expr {[llength $breakdown] ? " ([join $breakdown {, }])" : ""}]"

    # Bin the signal pin shapes of every macro
    set reach [expr {round($pin_reach * $dbu)}]
    set size [expr {round($bin_size * $dbu)}]
    set bins [dict create]
    set shapes 0
    set masters [dict create]
    foreach macro [macros_of $block] {
        set inst [dict get $macro inst]
        dict incr masters [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                set pin [list "[$inst getName]/[[$iterm getMTerm] getName]" [$layer getName] $box]
                lassign $box x0 y0 x1 y1
                foreach bin [bins_of [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] $size] {
                    dict lappend bins $bin $pin
                }
                incr shapes
            }
        }
    }
    set counted {}
    dict for {master count} $masters {
        lappend counted "$count $master"
    }
    say "$level: $shapes signal pin shapes on [join $counted {, }]"
    if {$capped} {
        say "$level: note: the router capped its DRC markers, so the counts below are lower bounds"
    }

    # Match each violation against the pins around it
    set near 0
    foreach marker $markers {
        set box [to_dbu [dict get $marker box] $dbu]
        set hit ""
        set nearest [expr {$reach + 1}]
        foreach bin [bins_of $box $size] {
            if {![dict exists $bins $bin]} {
                continue
            }
            foreach pin [dict get $bins $bin] {
                set distance [box_distance $box [lindex $pin 2]]
                if {$distance < $nearest} {
                    set nearest $distance
                    set hit $pin
                }
            }
        }
        if {$hit ne ""} {
            incr near
            lassign $hit name layer pin_box
            say "  [dict get $marker type] on [dict get $marker layer] at [box_text $box $dbu], pin $name ($layer [box_text $pin_box $dbu])"
        }
    }
    if {$capped && $near == 0} {
        verdict $level $target 0 "not measured, the DRC markers were capped, so violations at pins may be left out"
    } else {
        set least [expr {$capped ? "at least " : ""}]
        verdict $level $target [expr {$near == 0}] "$least$near of $least[llength $markers] violations within $pin_reach um of a macro pin"
    }
    odb::dbDatabase_destroy $db
}

foreach level $levels {
    check_congestion $level
    check_pins $level
}
if {$failures} {
    say "$failures failed"
    exit 1
}
say "every target met"
