# Hold ECO on the routed layout

source flow/lib/net_names.tcl

# Files beside the stage report
# Make runs the stage with REPORT in build/BLOCK/reports; a trial run elsewhere keeps all its files there.
set work [file dirname $report_file]
set drc_report $work/${stage}_drc.rpt
set congestion_report $work/congestion_$stage.rpt
file delete $drc_report $congestion_report {*}[glob -nocomplain $work/${stage}_detail_route_*.log]

set design [ord::get_db_block]
# The slice's endpoints read up to 4.3 ps less hold in flat timing than alone (signoff-12), so
# the slice keeps a wider margin for the top.
set hold_margin [dict get {gve_slice 7.0 gve_top 2.0} $block]
set max_rounds 3
# The kit's delay cells (HB*xp67) fall under the *xp* bar of DONT_USE
set hold_buffer BUFx2_ASAP7_75t_R

# Extract in a session of its own
# extract_parasitics drops the router's patches from the database (see the extraction stage), so a
# copy is extracted by the extraction stage's script in a child session, with the cut resistances
# that every stage sets (apply_cut_resistances). COPY, when given, is such a copy written by the
# route's own session.
proc read_extracted {label {copy ""}} {
    global block stage work flow_threads
    set spef $work/${stage}_$label.spef
    if {$copy eq ""} {
        set odb $work/${stage}_$label.odb
        write_db $odb
    } else {
        set odb $copy
    }
    exec env BLOCK=$block STAGE=extract_${stage}_$label SCRIPT=lib/extract INPUT=$odb OUTPUT= \
        REPORT=$work/extract_${stage}_$label.rpt SDC=$::env(SDC) CORNER=SS TREE_BUILT=1 SPEF=$spef \
        openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl >@ stdout 2>@ stderr
    file delete $odb
    read_spef -corner SS $spef
    read_spef -corner FF $spef
    return $spef
}

# Keep the extracted parasitics as text
# The timer keeps a changed net's parasitics but finds no node for a new pin, and so gave a long net's
# new buffer no wire delay (an SRAM output read 47 ps early at SS). A buffer sits beside its endpoint,
# so the endpoint's extracted wire is read again with its pin renamed to the buffer's input. read_spef
# replaces every net's parasitics, so the whole text is written and read again.
proc spef_key {name} {
    return [string map {\\ ""} $name]
}
proc load_spef {file} {
    set stream [open $file]
    set ::spef_text [read $stream]
    close $stream
    set start [string first "\n*NAME_MAP\n" $::spef_text]
    set end [string first "\n\n" $::spef_text [expr {$start + 11}]]
    if {$start < 0 || $end < 0} {
        error "hold eco: no name map in $file"
    }
    array unset ::spef_index
    set ::spef_next 0
    foreach line [split [string range $::spef_text [expr {$start + 11}] $end-1] \n] {
        set index [lindex [split $line " "] 0]
        set ::spef_index([spef_key [string range $line [string length $index]+1 end]]) $index
        set ::spef_next [expr {max($::spef_next, [string range $index 1 end])}]
    }
    set ::spef_names {}
}

# The SPEF name of a cell's pin; a new cell gets a name map entry
proc spef_pin {inst pin} {
    set key [spef_key $inst]
    if {![info exists ::spef_index($key)]} {
        set index "*[incr ::spef_next]"
        set ::spef_index($key) $index
        append ::spef_names "$index [regsub -all {[][$.]} $key {\\&}]\n"
    }
    return "$::spef_index($key):$pin"
}

# Rename a pin in a net's section
proc rename_spef_pins {net old new} {
    set key [spef_key $net]
    if {![info exists ::spef_index($key)]} {
        return
    }
    set start [string first "\n*D_NET $::spef_index($key) " $::spef_text]
    set end [string first "\n*END" $::spef_text $start]
    if {$start < 0 || $end < 0} {
        return
    }
    set section [string map [list "$old " "$new " "$old\n" "$new\n"] [string range $::spef_text $start $end]]
    set ::spef_text [string replace $::spef_text $start $end $section]
}

# Write the renamed parasitics and read them at both corners
proc read_renamed_spef {file} {
    set start [expr {[string first "\n*NAME_MAP\n" $::spef_text] + 11}]
    set ::spef_text "[string range $::spef_text 0 $start-1]$::spef_names[string range $::spef_text $start end]"
    set ::spef_names {}
    set stream [open $file w]
    puts -nonewline $stream $::spef_text
    close $stream
    read_spef -corner SS $file
    read_spef -corner FF $file
}

# Hold scan_en and test_mode at 0, or leave them free
# Sign-off's functional mode holds both at 0; with both free the shift paths count too.
set case_held 0
proc functional_mode {on} {
    if {$on == $::case_held} {
        return
    }
    foreach port {scan_en test_mode} {
        if {$on} {
            set_case_analysis 0 [get_ports $port]
        } else {
            unset_case_analysis [get_ports $port]
        }
    }
    set ::case_held $on
}

# Worst slack at a pin over both corners, or "" without a path
# Each path group gives its own worst path (the top has clk, axi_clk and the reset's path delay).
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc end_slack {pin delay} {
    return [worst_of [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]]
}

# A slack in ps, or "none"
proc ps {slack} {
    return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

# Worst slack at one corner
proc corner_slack {delay corner} {
    set worst [worst_of [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]]
    return [expr {$worst eq "" ? inf : $worst}]
}

# Endpoints under the hold margin in either mode
# A dict of pin and worst slack, worst first; the functional mode is left on. ::miss_mode keeps the
# mode of each pin's worst slack (1 functional, 0 free; the functional mode on a tie), in which its buffer is judged: a scan enable
# pin has no hold path in the functional mode, and top-route-09's hold ECO judged eleven such buffers
# there and kept them unjudged.
proc hold_misses {margin} {
    set misses {}
    foreach on {0 1} {
        functional_mode $on
        foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [$end pin]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
                set ::miss_mode($pin) $on
            } elseif {$on && $slack == [dict get $misses $pin]} {
                set ::miss_mode($pin) 1
            }
        }
    }
    functional_mode 1
    return [lsort -stride 2 -index 1 -real $misses]
}

# Summarize hold and setup at both corners
proc timing_summary {} {
    set line ""
    foreach on {1 0} mode {functional free} {
        functional_mode $on
        append line " $mode:"
        foreach corner {SS FF} {
            append line [format " hold %s %.1f" $corner [corner_slack min $corner]]
        }
        if {$on} {
            foreach corner {SS FF} {
                append line [format " setup %s %.1f" $corner [corner_slack max $corner]]
            }
        }
    }
    functional_mode 1
    return "[string trim $line] ps"
}

# A point beside the endpoint pin, in microns
# A macro's pin lies on its edge, so the point steps out past the nearest edge.
proc beside {iterm} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set body [$inst getBBox]
        set step [expr {round(2.0 * $dbu)}]
        set sides [list [expr {$x - [$body xMin]}] [expr {[$body xMax] - $x}] \
            [expr {$y - [$body yMin]}] [expr {[$body yMax] - $y}]]
        switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
            0 {set x [expr {[$body xMin] - $step}]}
            1 {set x [expr {[$body xMax] + $step}]}
            2 {set y [expr {[$body yMin] - $step}]}
            3 {set y [expr {[$body yMax] + $step}]}
        }
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# A cell's master and placement, and a net's pins, as the incremental route compares them
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_state {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Read the routed wires
load_spef [read_extracted before]
read_deferred_constraints
report_timing $report_file 10

# Allow for the port budgets' reference register
# As in the timing ECO: the SDC chose its reference register before the SPEF was read, and sign-off
# chooses on extracted wires, so the setup margin grows by their clock arrival difference at SS.
proc register_arrival {pin corner} {
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]]
}
set flow_reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
set extracted_reference [lindex [at_mean_arrival clk] 3]
set reference_shift [expr {[register_arrival $extracted_reference SS] - [register_arrival $flow_reference SS]}]
set setup_margin [expr {5.0 + abs($reference_shift)}]

# Find the hold misses
set misses [hold_misses $hold_margin]
set before [timing_summary]
puts "hold eco: before, $before"
set report [open $report_file a]
puts $report "hold eco: before, $before"
close $report

# The signal nets of the router's markers
proc marker_net_names {file} {
    if {![file exists $file]} {
        return {}
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# A net or cell of the router's report, whose names escape brackets and slashes
proc find_named {kind name} {
    set design [ord::get_db_block]
    set found [$design find$kind $name]
    if {$found eq "NULL"} {
        set found [$design find$kind [string map {\\ ""} $name]]
    }
    return $found
}

# Remove the signal wires of NETS; returns how many had wires
proc clear_wires {nets} {
    set cleared 0
    foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Route again the nets that route repair left with markers
# Route repair's detailed route of slice-route-08 ended its 19 rounds with 11 spacing markers at the
# west end of the port band, 10 of them against the supply's via stacks on M3; the stage before it had
# left one (slice-route-07). Those nets lose their wires here and are routed with the buffers' nets.
# A second pass (hold_eco2) reads the markers that the first pass's route left.
set marker_source [expr {$stage eq "hold_eco2" ? "hold_eco_drc.rpt" : "route_repair_drc.rpt"}]
set marker_nets [marker_net_names build/$block/reports/$marker_source]
if {[llength $marker_nets]} {
    puts "hold eco: route repair left markers on [llength $marker_nets] nets: $marker_nets"
}

# Find the late port registers
# Sign-off holds every register on a port path, through any logic, within 5% of the period of the
# mean register arrival at each corner. The slice's tree stage aligns, on placement estimates, only
# the registers that buffers alone join to a port: on slice-route-08 sign-off found 13 of its 1,568
# port registers more than 47.15 ps after the mean at SS, u_drain/credit_q (behind an AND gate from
# res_credit) 75.2 ps after it, u_sched0/cmd_valid 43.9 ps. On the slice, each port register of clk
# that the extracted wires put more than LATE ps after the mean at SS takes its clock from the net
# above its leaf buffer, one tree level earlier, before the hold misses are sought.
proc late_port_registers {late} {
    functional_mode 1
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[string match scan_* $name] || $name in {clk test_mode}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set registers {}
    foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[is_flop $inst] && [$inst findITerm CLK] ne "NULL"} {
            dict set registers [$inst getName] $inst
        }
    }
    # The registers behind the outputs, through any logic (the timer's own fan-in search stopped
    # this session with a segmentation fault)
    set frontier {}
    foreach port $outputs {
        lappend frontier [[sta::sta_to_db_port $port] getNet]
    }
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set registers [$inst getName] $inst
            }
            continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    set mean [mean_clock_arrival clk SS]
    set found {}
    dict for {name inst} $registers {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise]
        if {![dict exists $arrival clk SS]} {
            continue
        }
        set offset [expr {[sta::time_sta_ui [dict get $arrival clk SS]] - $mean}]
        set iterm [$inst findITerm CLK]
        set driver [net_driver [$iterm getNet]]
        if {$offset > $late && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend found [list $iterm $offset]
        }
    }
    puts [format "hold eco: %d port registers of clk, mean arrival %.1f ps at SS, %d more than %.1f ps after it" \
        [dict size $registers] $mean [llength $found] $late]
    return $found
}
# Only the first pass lifts registers; the second one mends hold on the wires that the lifts left.
set late_registers [expr {$block eq "gve_slice" && $stage eq "hold_eco" ? [late_port_registers 38.0] : {}}]

if {![dict size $misses] && ![llength $marker_nets] && ![llength $late_registers]} {
    puts [format "hold eco: no endpoint under %.1f ps of hold slack at SS or FF; layout unchanged" $hold_margin]
    report_stage $report_file
    return
}

# Record the routed layout
global_route -start_incremental
set routed_cells [dict create]
foreach inst [$design getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_nets [dict create]
set known_nets [dict create]
foreach net [$design getNets] {
    dict set known_nets [$net getName] 1
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set routed_nets [$net getName] [net_state $net]
    }
}

# Lift the late port registers, and seek the hold misses again
# Up to four registers that share the net above their leaf join that net. More take a copy of that
# net's driver, fed from the net above it and placed at their centre: on the first form of this step
# 16 of u_ctrl's registers joined one BUFx12f net, which then slewed 79 ps at SS.
set lift_groups {}
foreach item $late_registers {
    lassign $item iterm offset
    set driver [net_driver [$iterm getNet]]
    set parent [[[$driver getInst] findITerm A] getNet]
    dict lappend lift_groups [$parent getName] $item
}
set lift_copies 0
dict for {name items} $lift_groups {
    set parent [$design findNet $name]
    set target $parent
    set upper [net_driver $parent]
    if {[llength $items] > 4 && $upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set sx 0.0
        set sy 0.0
        foreach item $items {
            lassign [inst_center [[lindex $item 0] getInst]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set copy [odb::dbInst_create $design [[$upper getInst] getMaster] "clkbuf_lift_$lift_copies"]
        [$copy findITerm A] connect [[[$upper getInst] findITerm A] getNet]
        set target [odb::dbNet_create $design "clknet_lift_$lift_copies"]
        $target setSigType CLOCK
        [$copy findITerm Y] connect $target
        $copy setLocation [expr {round($sx / [llength $items])}] [expr {round($sy / [llength $items])}]
        $copy setPlacementStatus PLACED
        incr lift_copies
    }
    foreach item $items {
        lassign $item iterm offset
        $iterm disconnect
        $iterm connect $target
        puts [format "hold eco: %s %.1f ps late, clocked from %s" [[$iterm getInst] getName] $offset [$target getName]]
    }
}
if {[llength $late_registers]} {
    puts "hold eco: [llength $late_registers] late port registers lifted, $lift_copies driver copies"
    set misses [hold_misses $hold_margin]
}

# Insert a buffer before each missing endpoint
# Each buffer is judged on the extracted wires, read again as the buffers change them; one stays only
# if its endpoint keeps the setup margin. Setup is judged in the functional mode, since the flow SDC
# times shift paths at the full clock.
set eco_spef $work/${stage}_eco.spef
set buffers {}
set edits 0
set refused {}
for {set round 0} {$round < $max_rounds && [dict size $misses]} {incr round} {
    set trials {}
    dict for {pin slack} $misses {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] || [dict exists $refused $name]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] isDoNotTouch]} {
            puts "hold eco: $name is on a dont_touch net; left as it is"
            dict set refused $name 1
            continue
        }
        functional_mode $::miss_mode($pin)
        set hold_before [end_slack $pin min]
        functional_mode 1
        set setup_before [end_slack $pin max]
        if {$hold_before eq ""} {
            error "hold eco: $name missed hold but has no hold path in its own mode"
        }
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [beside $iterm] \
            -buffer_name hold_eco_buf -net_name hold_eco_net]
        if {$buffer eq ""} {
            error "hold eco: no buffer inserted before $name"
        }
        incr edits
        # Keep the buffer in the endpoint's fence
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} {
            $group addInst [sta::sta_to_db_inst $buffer]
        }
        # Move the endpoint's wire to the buffer
        set net [[[[sta::sta_to_db_inst $buffer] findITerm A] getNet] getName]
        set load [spef_pin [get_full_name [$pin instance]] [[$iterm getMTerm] getName]]
        set input [spef_pin [get_full_name $buffer] A]
        rename_spef_pins $net $load $input
        lappend trials [list $pin $buffer $net $load $input $hold_before $setup_before]
    }
    if {![llength $trials]} {
        break
    }
    read_renamed_spef $eco_spef

    # Keep the buffers that leave setup its margin
    set kept 0
    set undone 0
    foreach trial $trials {
        lassign $trial pin buffer net load input hold_before setup_before
        set name [get_full_name $pin]
        functional_mode $::miss_mode($pin)
        set hold_after [end_slack $pin min]
        functional_mode 1
        set setup_after [end_slack $pin max]
        set change "hold [ps $hold_before] -> [ps $hold_after] ps, setup [ps $setup_before] -> [ps $setup_after] ps"
        if {$setup_after ne "" && $setup_before ne "" && $setup_after < min($setup_margin, $setup_before)} {
            remove_buffers $buffer
            rename_spef_pins $net $input $load
            dict set refused $name 1
            incr undone
            puts "hold eco: $name refused, $change"
            continue
        }
        puts "hold eco: [get_full_name $buffer] before $name, $change"
        lappend buffers $buffer
        incr kept
    }
    if {$undone} {
        read_renamed_spef $eco_spef
    }
    puts [format "hold eco: round %d, %d endpoints under %.1f ps of hold slack, %d buffers, worst setup %.1f ps" \
        $round [dict size $misses] $hold_margin $kept [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$kept} {
        break
    }
    set misses [hold_misses $hold_margin]
}
file delete $eco_spef
set added [llength $buffers]
puts "hold eco: $added buffers added"
if {!$edits && ![llength $marker_nets] && ![llength $late_registers]} {
    puts "hold eco: no buffer could be placed; layout unchanged"
    report_stage $report_file
    return
}
global_connect

# Legalize only the new cells
# A site's gap beside each new buffer leaves its neighbours' pins their access points.
if {[llength $buffers]} {
    set_placement_padding -instances $buffers -left 1 -right 1
}
set locked {}
foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[llength $buffers]} {
    set_placement_padding -instances $buffers -left 0 -right 0
}
check_placement

# Remove the wires of changed nets
set rerouted {}
foreach net [$design getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $known_nets $name]} {
        lappend rerouted $name
        continue
    }
    if {![dict exists $routed_nets $name]} {
        continue
    }
    set changed [expr {[dict get $routed_nets $name] ne [net_state $net]}]
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {![dict exists $routed_cells $cell] || [dict get $routed_cells $cell] ne [cell_state [$iterm getInst]]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
    }
}
foreach name $marker_nets {
    set net [find_named Net $name]
    if {$net eq "NULL"} {
        error "hold eco: route repair's marker names net $name, which the layout does not hold"
    }
    if {[clear_wires [list $net]]} {
        lappend rerouted [$net getName]
    }
}
puts "hold eco: [llength $rerouted] nets routed again"

# Route the changed nets globally
# Without -allow_congestion the router stops with GRT-0232 on any overflow.
global_route -end_incremental -congestion_report_file $congestion_report

# Route in a session of its own, and again where a pin lost its access
# An ECO's detailed route on a routed block can stop with DRT-1231 (a pin without access point) on
# a net that the ECO did not touch. A second detailed_route in the same session does not read the
# layout again: it goes on from the router's own state of the stopped run, and the nets whose wires
# were removed in between keep their old shapes there. On this layout's first form (top-route-09,
# top-route-10 and this machine's slice of 4536d06) the restarted route then held the same markers
# from round to round, 74, 45 and 18, and a route of every net afresh in the same session came back to
# the same 18 at the same places. So each route runs in a new session (flow/lib/hold_route.tcl) on
# the layout as written; where it stops on DRT-1231, the nets of that pin's cell lose their wires
# here and the route runs again, the third time with every signal wire removed.
proc access_failure_pin {log} {
    if {![file exists $log]} {
        return ""
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    return [expr {[llength $pins] ? [lindex $pins end] : ""}]
}
proc count_markers {} {
    global drc_report
    if {![file exists $drc_report]} {
        error "hold eco: the router wrote no marker report ($drc_report)"
    }
    set stream [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $markers
}

set route_input $work/${stage}_unrouted.odb
set routed $work/${stage}_routed.odb
set routed_rc $work/${stage}_routed_rc.odb
set restarts 0
set marker_restarts 0
while 1 {
    write_db $route_input
    file delete $drc_report $routed $routed_rc
    set log $work/${stage}_detail_route_$restarts.log
    set failed [catch {exec env BLOCK=$block STAGE=${stage}_route SCRIPT=lib/hold_route INPUT=$route_input \
        OUTPUT=$routed RC_OUTPUT=$routed_rc DRC_REPORT=$drc_report REPORT=$work/${stage}_route.rpt \
        SDC=$::env(SDC) CORNER=SS TREE_BUILT=1 \
        openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl > $log 2>@1} message]
    if {!$failed && [file exists $routed] && [file exists $routed_rc]} {
        # Markers left: their nets lose their wires too and the route runs again, twice at most
        set left [marker_net_names $drc_report]
        if {![llength $left] || $marker_restarts >= 2} {
            break
        }
        incr marker_restarts
        set nets [lmap name $left {find_named Net $name}]
        puts "hold eco: markers on [join $left {, }]; [clear_wires $nets] nets lose their wires, marker restart $marker_restarts"
        continue
    }
    set pin [access_failure_pin $log]
    if {$pin eq ""} {
        error "hold eco: detailed routing stopped ($log): $message"
    }
    incr restarts
    if {$restarts > 3} {
        error "hold eco: detailed routing stopped on DRT-1231 after the layout was routed afresh ($log)"
    }
    set inst [find_named Inst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} {
        error "hold eco: no cell for the pin $pin of DRT-1231"
    }
    # The third time every signal wire goes, for a route afresh on the guides (top-route-11's route repair
    # met a new register each time only the failing cells' nets were cleared)
    set nets [expr {$restarts < 3 ? [lmap iterm [$inst getITerms] {$iterm getNet}] : [$design getNets]}]
    puts "hold eco: $pin had no access point; [clear_wires $nets] nets lose their wires, restart $restarts"
}
file delete $route_input
set markers [count_markers]
if {$markers} {
    error "hold eco: detailed routing left $markers markers ($drc_report)"
}
puts "hold eco: [llength $rerouted] nets routed in a session of their own, no markers, $restarts restarts"

# Time the routed result
read_extracted after $routed_rc
set after [timing_summary]
puts "hold eco: $added buffers; before, $before"
puts "hold eco: $added buffers; after, $after"
set report [open $report_file a]
puts $report "hold eco: $added buffers, [llength $rerouted] nets routed again, $restarts restarts"
puts $report "hold eco: after, $after"
close $report
report_timing $report_file 10
report_stage $report_file

# The stage's layout is the routed one
# This session holds the layout before the route, so the stage driver writes nothing and the route's
# session's database becomes the stage's output.
if {$::env(OUTPUT) ne ""} {
    file copy -force $routed $::env(OUTPUT).partial
    file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
    puts "flow: wrote $::env(OUTPUT) from the route's session"
    set ::env(OUTPUT) ""
}
file delete $routed
