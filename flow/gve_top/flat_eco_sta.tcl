# Flat timing session of the top's flat ECO (OpenSTA, one corner)
#
# Run by flow/gve_top/flat_eco.tcl as sta -exit on the top's routed layout with the slices as netlists:
#   FLAT_ECO_ROLE     setup: at SS, move top cells on the functional setup paths that cross a slice's
#                     edge one flavour faster, in rounds, until each has SETUP_MARGIN ps; writes SWAPS.
#                     hold: apply SWAPS, undo those on hold paths into a slice under HOLD_MARGIN ps,
#                     rewrite SWAPS, and list in MISSES each crossing hold path's endpoint still under it.
#   FLAT_ECO_CORNER   the corner; FLAT_ECO_DIR holds the top's top.v, top.spef and top.sdc (in ps)
#   FLAT_ECO_SLICE_NETLIST, FLAT_ECO_SLICE_SPEF   the slice's final netlist and its SPEF at the corner
# Only paths with one end in a slice and the other outside are judged here: the top's own paths are
# timed alike on the slice's views, which leave out the slice's derate and the slew at its pins.

source flow/lib/flat_timing.tcl

set role $::env(FLAT_ECO_ROLE)
set corner $::env(FLAT_ECO_CORNER)
set dir $::env(FLAT_ECO_DIR)
set swaps_file $dir/swaps.txt
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
puts "flat eco: $role session at $corner"

flat_read $corner $::env(FLAT_ECO_SLICE_NETLIST) $dir/top.v $dir/top.sdc ps \
    [list $dir/top.spef $::env(FLAT_ECO_SLICE_SPEF)] 0

# A path crosses a slice's edge when exactly one of its ends lies in a slice
proc in_slice {object} {
    return [regexp {^u_slice[0-3]/} [get_full_name $object]]
}
proc crossing {path} {
    return [expr {[in_slice [get_property $path startpoint]] != [in_slice [get_property $path endpoint]]}]
}
proc crossing_paths {side margin} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        if {[crossing $path]} {
            lappend found $path
        }
    }
    return $found
}
proc slack_ps {path} {
    return [format %.1f [get_property $path slack]]
}

# The top's combinational cells on a path, as instance names, launch to capture
# Registers, clock gates, the slices' cells and the layout's dont_touch cells (FLAT_ECO_DIR/fixed.txt)
# keep their masters.
set fixed [dict create]
set stream [open $dir/fixed.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set fixed $name 1
}
close $stream
proc top_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cell] || [in_slice $cell]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $::fixed [string map {\\ ""} $name]]} {
            continue
        }
        if {$name ni $cells} {
            lappend cells $name
        }
    }
    return $cells
}
proc faster {master} {
    foreach {from to} {_R _L _L _SL} {
        if {[regsub "ASAP7_75t$from\$" $master "ASAP7_75t$to" twin] && [llength [get_lib_cells -quiet */$twin]]} {
            return $twin
        }
    }
    return ""
}
proc swap {name master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Swaps as "instance original final", one a line
proc read_swaps {} {
    set swaps [dict create]
    if {[file exists $::swaps_file]} {
        set stream [open $::swaps_file]
        foreach line [split [string trim [read $stream]] \n] {
            if {[llength $line] != 3} {
                if {[string trim $line] ne ""} {
                    error "flat eco: $::swaps_file: line not understood: $line"
                }
                continue
            }
            lassign $line name original final
            dict set swaps $name [list $original $final]
        }
        close $stream
    }
    return $swaps
}
proc write_swaps {swaps} {
    set stream [open $::swaps_file.partial w]
    dict for {name pair} $swaps {
        puts $stream [list $name {*}$pair]
    }
    close $stream
    file rename -force $::swaps_file.partial $::swaps_file
}

# The worst crossing slack and the number of crossing endpoints under the margin; setup only in the
# functional mode, which the setup session holds
proc summary {label} {
    foreach side {max min} check {setup hold} margin [list $::setup_margin $::hold_margin] {
        if {$side eq "max" && $::role ne "setup"} {
            continue
        }
        set worst none
        foreach path [crossing_paths $side 1e6] {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        set under [llength [crossing_paths $side $margin]]
        set worst [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
        puts "flat eco: $label, crossing $check worst $worst ps, $under endpoints under $margin ps"
    }
}

if {$role eq "setup"} {
    # The functional mode, as sign-off times setup; the flow SDC times shift at the full clock.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set swaps [dict create]
    summary "$corner before"
    for {set round 1} {$round <= 3} {incr round} {
        set paths [crossing_paths max $setup_margin]
        if {![llength $paths]} {
            break
        }
        set changed 0
        foreach path $paths {
            foreach name [top_cells $path] {
                set master [get_property [get_cells $name] ref_name]
                set twin [faster $master]
                if {$twin eq ""} {
                    continue
                }
                swap $name $twin
                set original [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
                dict set swaps $name [list $original $twin]
                incr changed
            }
        }
        puts "flat eco: round $round, [llength $paths] crossing setup paths under $setup_margin ps, $changed cells one flavour faster"
        if {!$changed} {
            break
        }
    }
    write_swaps $swaps
    puts "flat eco: [dict size $swaps] cells change flavour"
    summary "$corner after"
    report_checks -path_delay max -fields {slew cap} -digits 1
} else {
    # Both modes at once: scan_en and test_mode stay free, so the shift paths count too.
    set swaps [read_swaps]
    dict for {name pair} $swaps {
        swap $name [lindex $pair 1]
    }
    summary "$corner with [dict size $swaps] swaps"
    # A hold miss into a slice can only be mended by undoing swaps on its path
    for {set round 1} {$round <= 4} {incr round} {
        set undone 0
        foreach path [crossing_paths min $hold_margin] {
            if {![in_slice [get_property $path endpoint]]} {
                continue
            }
            foreach name [top_cells $path] {
                if {[dict exists $swaps $name]} {
                    swap $name [lindex [dict get $swaps $name] 0]
                    dict unset swaps $name
                    incr undone
                }
            }
        }
        puts "flat eco: round $round, $undone swaps undone on hold paths into the slices"
        if {!$undone} {
            break
        }
    }
    write_swaps $swaps
    summary "$corner after"

    # The crossing hold misses left, by endpoint: "instance pin slack"
    set stream [open $dir/misses_$corner.txt.partial w]
    foreach path [crossing_paths min $hold_margin] {
        set pin [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        set port [expr {[llength $cell] ? [get_property $pin lib_pin_name] : ""}]
        puts $stream [list [expr {[llength $cell] ? [get_full_name $cell] : [get_full_name $pin]}] $port \
            [slack_ps $path]]
    }
    close $stream
    file rename -force $dir/misses_$corner.txt.partial $dir/misses_$corner.txt
    report_checks -path_delay min -fields {slew cap} -digits 1
}
puts "flat eco: $role session at $corner done"
