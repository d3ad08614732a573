# gve_top flat ECO
#
# The top is laid out and signed off against the slice's timing views, which leave out two things that
# flat timing of the top with the slices' netlists sees: the slice's 5% derate over its own cells and
# wires (write_timing_model ignores set_timing_derate), and the slew at the slice's input pins, since
# the views' constraints are scalars taken at an ideal input slew. On top-route-18 with slice-route-08
# (make flat-sta) the view gave u_split/seg_data[55] into slice 3 +17.5 ps at SS and flat timing
# -30.9 ps: the derate over the slice's input hold buffers and clock tree took about 25 ps, and the
# slice's first hold buffer, driven through 78.6 ps of slew, 23 ps more than at an ideal slew. At FF,
# slice 3's res_data[32] reached u_tree 13.7 ps earlier in flat timing than on the view (+7.5 against
# -5.3 ps of hold).
#
# This stage times the routed top flat, with the slices' final netlists and extracted wires, in
# sessions of their own (flow/gve_top/flat_eco_sta.tcl): at SS it moves the top's cells on the
# functional setup paths across a slice's edge one flavour faster, in rounds, until each path has
# 5 ps; at FF and then at SS it undoes any of those swaps on a hold path into a slice under 2 ps, and
# lists the hold paths across an edge still under 2 ps. A flavour keeps the cell's footprint and pins,
# so no wire moves; the channel ports' buffers, which are dont_touch, change flavour too, as in the
# timing ECO. Each listed endpoint in the top then has its register's hold uncertainty raised by
# the difference between its view slack and its flat slack at that corner, so that the view timing of
# this session reads the flat slack there, and the top's hold ECO (flow/gve_top/hold_eco.tcl, with
# its 2 ps margin) buffers it and routes the result.

source flow/lib/net_names.tcl

set work [file dirname $report_file]
set flat_dir $work/flat_eco
file delete -force $flat_dir
file mkdir $flat_dir
set flat_setup_margin 5.0
set flat_hold_margin 2.0
set design [ord::get_db_block]

# Extract a copy in a child session, since extraction drops the router's patches from the database
write_db $flat_dir/top.odb
exec env BLOCK=$block STAGE=extract_flat_eco SCRIPT=lib/extract INPUT=$flat_dir/top.odb OUTPUT= \
    REPORT=$work/extract_flat_eco.rpt SDC=$::env(SDC) CORNER=SS TREE_BUILT=1 SPEF=$flat_dir/top.spef \
    openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl >@ stdout 2>@ stderr
file delete $flat_dir/top.odb
read_spef -corner SS $flat_dir/top.spef
read_spef -corner FF $flat_dir/top.spef
read_deferred_constraints

# The netlist and the constraints as this session holds them, with the port budgets' reference register
# chosen on the extracted wires
write_verilog $flat_dir/top.v
write_sdc -no_timestamp $flat_dir/top.sdc
set stream [open $flat_dir/top.sdc]
set text [read $stream]
close $stream
if {![regexp {create_clock -name clk -period (\S+)} $text -> period] || abs($period - $clock_period) > 0.5} {
    error "flat eco: $flat_dir/top.sdc gives clk no period of $clock_period ps"
}

# The cells that keep their masters: dont_touch ones but the channel ports' buffers, which change
# flavour as in the timing ECO
set stream [open $flat_dir/fixed.txt w]
foreach inst [$design getInsts] {
    if {[$inst isDoNotTouch] && ![string match BUF* [[$inst getMaster] getName]]} {
        puts $stream [$inst getName]
    }
}
close $stream

# The flat sessions, one a corner
proc flat_session {role corner} {
    global flat_dir flat_setup_margin flat_hold_margin flow_threads work
    set log $work/flat_eco_${role}_$corner.log
    puts "flat eco: $role session at $corner, log $log"
    if {[catch {exec env FLAT_ECO_ROLE=$role FLAT_ECO_CORNER=$corner FLAT_ECO_DIR=$flat_dir \
            FLAT_ECO_SLICE_NETLIST=build/gve_slice/final.v \
            FLAT_ECO_SLICE_SPEF=$::env(GVE_SLICE_VIEWS)/gve_slice_$corner.spef \
            SETUP_MARGIN=$flat_setup_margin HOLD_MARGIN=$flat_hold_margin \
            sta -no_init -no_splash -exit -threads $flow_threads flow/gve_top/flat_eco_sta.tcl > $log 2>@1} message]} {
        error "flat eco: the $role session at $corner stopped ($log): $message"
    }
    set stream [open $log]
    set lines [regexp -all -inline -line {^flat eco: .*$} [read $stream]]
    close $stream
    if {[lindex $lines end] ne "flat eco: $role session at $corner done"} {
        error "flat eco: the $role session at $corner did not end ($log)"
    }
    foreach line $lines {
        puts $line
    }
    set report [open $::report_file a]
    puts $report [join $lines \n]
    close $report
}
flat_session setup SS
flat_session hold FF
flat_session hold SS

# A cell of the layout by its name in the timing sessions, which leave out the escapes that the
# database keeps before brackets
proc find_cell {name} {
    set plain [string map {\\ ""} $name]
    foreach candidate [list $plain [string map {[ \\[ ] \\]} $plain]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "flat eco: no cell $name in the layout"
}

# Change a cell's master through the timer, so that its graph follows
# As in the timing ECO: a port buffer's dont_touch mark is lifted for the change alone.
proc swap_cell {inst master} {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        error "flat eco: the timer has no cell [$inst getName]"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set changed [replace_cell $sta_inst [lindex [get_lib_cells */$master] 0]]
    $inst setDoNotTouch $kept
    return $changed
}

# Apply the flavour swaps
set stream [open $flat_dir/swaps.txt]
set swaps [split [string trim [read $stream]] \n]
close $stream
set swapped 0
foreach line $swaps {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line name original final
    set inst [find_cell $name]
    if {[[$inst getMaster] getName] ne $original} {
        error "flat eco: $name is [[$inst getMaster] getName], not $original"
    }
    if {![swap_cell $inst $final] || [[$inst getMaster] getName] ne $final} {
        error "flat eco: $name could not take $final"
    }
    incr swapped
}
puts "flat eco: $swapped cells changed flavour"

# Raise the hold uncertainty of each top register that flat timing puts under the margin
# The view's slack at the register's data pin less the flat slack is what the views miss there.
if {![regexp -line {^set_clock_uncertainty -hold (\S+) clk$} $text -> hold_uncertainty]} {
    error "flat eco: $flat_dir/top.sdc gives clk no hold uncertainty"
}
set raised [dict create]
set unmended {}
foreach corner {FF SS} {
    set stream [open $flat_dir/misses_$corner.txt]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line name port flat_slack
        if {$port eq "" || [regexp {^u_slice[0-3]/} $name]} {
            lappend unmended "$name $port ($corner, $flat_slack ps)"
            continue
        }
        set inst [find_cell $name]
        set data [get_pins "[$inst getName]/$port"]
        set view_slack ""
        foreach path [find_timing_paths -to $data -path_delay min -corner $corner -group_path_count 1] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$view_slack eq "" || $slack < $view_slack} {
                set view_slack $slack
            }
        }
        if {$view_slack eq ""} {
            error "flat eco: [$inst getName]/$port has no hold path on the views at $corner"
        }
        set missed [expr {$view_slack - $flat_slack}]
        puts [format "flat eco: %s/%s hold at %s: %.1f ps flat, %.1f ps on the views" [$inst getName] $port \
            $corner $flat_slack $view_slack]
        if {$missed > 0 && (![dict exists $raised [$inst getName]] || $missed > [dict get $raised [$inst getName]])} {
            dict set raised [$inst getName] $missed
        }
    }
}
dict for {name missed} $raised {
    set clock_pin ""
    foreach candidate {CLK clk} {
        if {[[find_cell $name] findITerm $candidate] ne "NULL"} {
            set clock_pin $name/$candidate
        }
    }
    if {$clock_pin eq ""} {
        error "flat eco: $name has no clock pin for its hold uncertainty"
    }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $missed}] [get_pins $clock_pin]
    puts [format "flat eco: %s hold uncertainty %.1f ps" $clock_pin [expr {$hold_uncertainty + $missed}]]
}
set report [open $report_file a]
puts $report "flat eco: $swapped cells changed flavour, [dict size $raised] registers with a raised hold uncertainty"
foreach item $unmended {
    puts $report "flat eco: not mended here, hold into a slice or at a port: $item"
    puts "flat eco: not mended here, hold into a slice or at a port: $item"
}
close $report

# Buffer the hold misses and route, as the hold ECO does
source flow/gve_top/hold_eco.tcl
