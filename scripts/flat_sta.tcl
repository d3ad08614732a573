# Flat timing across the hierarchy

set sessions [expr {[info exists ::env(FLAT_SESSIONS)] ? $::env(FLAT_SESSIONS) : {{func SS} {func FF} {shift SS} {shift FF}}}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat"}]
file mkdir $out_dir

# FLAT_PARASITICS=none times the netlists without wires, and FLAT_CLOCKS=ideal a netlist without a
# clock tree. Either makes the run an estimate.
set estimate [expr {[info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) eq "none"}]
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]

# A level's netlist, from sign-off's export when there is one
proc level_netlist {level} {
    set variable FLAT_[string toupper $level]_NETLIST
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    if {[file exists build/signoff/$level/layout/final.v]} {
        return build/signoff/$level/layout/final.v
    }
    return build/$level/final.v
}

proc level_spef {level corner} {
    set variable FLAT_[string toupper $level]_SPEF_DIR
    set folder [expr {[info exists ::env($variable)] ? $::env($variable) : "build/signoff/$level/parasitics"}]
    return $folder/$corner.spef
}

# The top's constraints of a mode and corner, as sign-off wrote them for its own run
# The port budgets count from the mean clock arrival at the level's own registers (the specification's
# section Port budgets). Read flat, the mode's SDC would choose its reference register among the
# slices' registers too: on signoff-16's layout that register stood 31.3 ps later at SS than the top's
# own, which sign-off chose. Sign-off's effective SDC names the top's choice, so the flat sessions
# read it.
proc level_sdc {mode corner} {
    set folder [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "build/signoff/gve_top/timing"}]
    return $folder/$mode/$corner/effective.sdc
}
proc session_inputs {mode corner} {
    set inputs [list [level_netlist gve_slice] [level_netlist gve_top] [level_sdc $mode $corner]]
    if {!$::estimate} {
        lappend inputs [level_spef gve_top $corner] [level_spef gve_slice $corner]
    }
    return $inputs
}

proc missing_inputs {mode corner} {
    set missing {}
    foreach file [session_inputs $mode $corner] {
        if {![file exists $file]} {
            lappend missing $file
        }
    }
    return $missing
}

if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    set stem $out_dir/${mode}_$corner
    file delete -force $stem.result $stem.unannotated
    set results {}
    puts "flat_sta: session $mode $corner"

    proc stop {message} {
        puts "flat_sta: FAIL $message"
        exit 1
    }

    foreach file [missing_inputs $mode $corner] {
        stop "$file is missing"
    }

    # Read both levels, their wires and the mode's constraints (sign-off wrote them in ns and fF)
    source flow/lib/flat_timing.tcl
    set parasitics [expr {$estimate ? {} : [list [level_spef gve_top $corner] [level_spef gve_slice $corner]]}]
    if {[catch {flat_read $corner [level_netlist gve_slice] [level_netlist gve_top] [level_sdc $mode $corner] ns \
            $parasitics $ideal} instances]} {
        stop $instances
    }
    dict set results instances $instances
    dict set results parasitics [expr {$estimate ? "none" : "spef"}]
    dict set results clocks [expr {$ideal ? "ideal" : "propagated"}]

    # Report slack and the worst paths
    foreach {check side} {setup max hold min} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        if {![string is double -strict $worst] || abs($worst) > 1e6 || ![string is double -strict $total]} {
            stop "no $check slack was found (got $worst)"
        }
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
        set endpoint [get_full_name [[lindex $ends 0] pin]]
        dict set results ${check}_wns $worst
        dict set results ${check}_tns $total
        dict set results ${check}_endpoint $endpoint
        puts "flat_sta: $check worst [format %.1f $worst] ps at $endpoint, total [format %.1f $total] ps"
        report_checks -path_delay $side -group_path_count 1 -fields {slew capacitance fanout} -digits 1
        report_checks -path_delay $side -group_path_count 20 -format end -digits 1
    }

    # Count the loaded nets without parasitics
    # The timer lists every driver without parasitics, so a driver that reaches no load is set apart.
    proc has_load {name} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            return 1
        }
        set connected [$pin connected_pin_iterator]
        set loads 0
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
                incr loads
            }
        }
        $connected finish
        return [expr {$loads > 0}]
    }
    if {$estimate} {
        dict set results unannotated 0
        dict set results unannotated_unloaded 0
    } else {
        report_parasitic_annotation -report_unannotated > $stem.annotation
        set handle [open $stem.annotation]
        set lines [split [read $handle] \n]
        close $handle
        set counted 0
        set listing 0
        set loaded {}
        set unloaded 0
        foreach line $lines {
            if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
                incr counted
                set listing 1
            } elseif {$listing && [string trim $line] ne ""} {
                if {[has_load [string trim $line]]} {
                    lappend loaded [string trim $line]
                } else {
                    incr unloaded
                }
            }
        }
        if {$counted != 2} {
            stop "report_parasitic_annotation gave no counts, see $stem.annotation"
        }
        set handle [open $stem.unannotated w]
        puts -nonewline $handle [join $loaded \n]
        close $handle
        puts "flat_sta: [llength $loaded] loaded nets without parasitics, $unloaded drivers without a load"
        dict set results unannotated [llength $loaded]
        dict set results unannotated_unloaded $unloaded
    }

    # Write the session's figures
    set handle [open $stem.result.partial w]
    dict for {key value} $results {
        puts $handle "$key=$value"
    }
    close $handle
    file rename -force $stem.result.partial $stem.result
    puts "flat_sta: wrote $stem.result"
    exit 0
}

# Check every input before the first session
set failures 0
foreach session $sessions {
    foreach file [missing_inputs {*}$session] {
        if {![info exists reported($file)]} {
            puts "flat_sta: FAIL $file is missing"
            set reported($file) 1
            incr failures
        }
    }
}
if {$failures} {
    puts "flat_sta: FAILED, $failures inputs missing"
    exit 1
}
set kind [expr {$estimate || $ideal ? "estimate" : "final"}]
puts "flat_sta: slice netlist [level_netlist gve_slice], top netlist [level_netlist gve_top]"
if {$estimate} {
    puts "flat_sta: estimate, no parasitics"
}
if {$ideal} {
    puts "flat_sta: estimate, ideal clocks"
}

# Run each mode and corner in a session of its own
set sta_binary [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
set keys {instances parasitics clocks setup_wns setup_tns setup_endpoint hold_wns hold_tns hold_endpoint unannotated unannotated_unloaded}
set rows {}
foreach session $sessions {
    lassign $session mode corner
    set stem $out_dir/${mode}_$corner
    puts "flat_sta: running $mode $corner, log $stem.log"
    file delete -force $stem.result $stem.unannotated
    set start [clock seconds]
    set ::env(FLAT_SESSION) $session
    set crashed [catch {exec $sta_binary -no_init -no_splash -exit -threads 4 [info script] >& $stem.log}]
    unset ::env(FLAT_SESSION)
    set seconds [expr {[clock seconds] - $start}]

    # Read the session's figures
    set figures {}
    set problem ""
    if {$crashed || ![file exists $stem.result]} {
        set problem "the session stopped, see $stem.log"
        catch {set problem [string range [exec grep -m1 {^flat_sta: FAIL} $stem.log] 15 end]}
    } else {
        set handle [open $stem.result]
        foreach line [split [string trimright [read $handle] \n] \n] {
            if {![regexp {^([a-z_]+)=(\S+)$} $line -> key value] || $key ni $keys} {
                set problem "$stem.result: line not understood: $line"
                break
            }
            dict set figures $key $value
        }
        close $handle
        foreach key $keys {
            if {$problem eq "" && ![dict exists $figures $key]} {
                set problem "$stem.result gives no $key"
            }
        }
        foreach key {setup_wns setup_tns hold_wns hold_tns unannotated} {
            if {$problem eq "" && ![string is double -strict [dict get $figures $key]]} {
                set problem "$stem.result: $key is not a number"
            }
        }
    }

    # Judge the session
    if {$problem ne ""} {
        puts "flat_sta: FAIL $mode $corner: $problem"
        incr failures
        lappend rows [list $mode $corner - - - - - - FAIL $seconds]
        continue
    }
    set verdict [expr {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0 ? "MISS" : "MET"}]
    if {[dict get $figures unannotated] > 0} {
        puts "flat_sta: FAIL $mode $corner: [dict get $figures unannotated] loaded nets have no parasitics:"
        set handle [open $stem.unannotated]
        set names [split [read $handle] \n]
        close $handle
        foreach name [lrange $names 0 19] {
            puts "    $name"
        }
        if {[llength $names] > 20} {
            puts "    and [expr {[llength $names] - 20}] more in $stem.unannotated"
        }
        incr failures
        set verdict FAIL
    }
    puts "flat_sta: $mode $corner $verdict in $seconds s, worst setup at [dict get $figures setup_endpoint], worst hold at [dict get $figures hold_endpoint]"
    lappend rows [list $mode $corner {*}[lmap key {setup_wns setup_tns hold_wns hold_tns} {format %.1f [dict get $figures $key]}] \
        [dict get $figures unannotated] [dict get $figures parasitics]/[dict get $figures clocks] $verdict $seconds]
}

# Print the summary
set handle [open $out_dir/summary.txt w]
set layout "%-6s %-6s %10s %12s %10s %12s %12s %18s %-7s %8s"
foreach channel [list stdout $handle] {
    puts $channel "flat_sta: summary ($kind), slack in ps"
    puts $channel [format $layout mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated "parasitics/clocks" result seconds]
    foreach row $rows {
        puts $channel [format $layout {*}$row]
    }
}
close $handle
if {$failures} {
    puts "flat_sta: FAILED with $failures FAIL lines"
    exit 1
}
set misses [llength [lsearch -all -index 8 $rows MISS]]
puts "flat_sta: passed, every session timed, $misses of [llength $rows] with negative slack"
