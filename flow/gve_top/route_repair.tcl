# gve_top timing repair on the routed layout
# The slice's route repair, with the top's setup repair in the functional mode and its global routes
# resistance-aware, and an incremental route in place of the slice's fresh one (see Route the
# changes). The merged clock gates' enable nets are renamed first, so that the extraction covers
# them.
source flow/gve_top/func_setup.tcl
source flow/gve_top/route_layers.tcl
source flow/lib/net_names.tcl
source flow/lib/trunks.tcl
source flow/gve_top/trunk_balance.tcl

# A cell's master and placement, and a net's pins, as the incremental route compares them
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_state {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc routed_cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [cell_state $inst]
    }
    return $state
}
proc routed_net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set state [$net getName] [net_state $net]
        }
    }
    return $state
}

# Rebalance the slices on the routed wires
# The global-route stage balances the slices' trunks on the router's estimate. On the routed layout of
# top-route-05, extracted, the slices' registers stood 30 to 65 ps earlier against the top's at SS and
# 18 to 58 ps earlier at FF than that estimate had put them. The routed layout is extracted here, and
# the trunks and the top's trees get further pad buffers, by the same choice as at global route; the
# repair and the incremental route below then take them in.
# Extract in a session of its own
# extract_parasitics drops the router's patches from the database (see the extraction stage), and
# the incremental route below keeps most of the routed wires: a first trial that extracted in this
# session started its detailed route with 600,000 markers at a fifth of the first round. The layout,
# with its cut resistances, is extracted by the extraction stage's script in a child session.
set balance_odb build/$block/reports/detail_route_balance.odb
set balance_spef build/$block/reports/detail_route_balance.spef
write_db $balance_odb
exec env BLOCK=$block STAGE=extract_balance SCRIPT=lib/extract INPUT=$balance_odb OUTPUT= \
    REPORT=build/$block/reports/extract_balance.rpt SDC=$::env(SDC) CORNER=SS TREE_BUILT=1 SPEF=$balance_spef \
    openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl >@ stdout 2>@ stderr
file delete $balance_odb
read_spef -corner SS $balance_spef
read_spef -corner FF $balance_spef
read_deferred_constraints
report_timing $report_file 10

# Record the routed layout, so that only what the repair changes is routed again
global_route -start_incremental
set routed_cells [routed_cell_state]
set routed_nets [routed_net_state]
set slice_pins [lmap inst [insts_of gve_slice u_slice*] {$inst findITerm clk}]
set slice_latency [dict create \
    SS [view_clock_latency $slice_views/gve_slice_SS.latency] \
    FF [view_clock_latency $slice_views/gve_slice_FF.latency]]
# Each slice whose channel inputs lack 15 ps of setup at SS aims its registers that much later, by
# the extracted wires and sign-off's choice of reference register; the repair below then takes the
# slice's outputs into the top, which lose as much. On top-route-11 this stage's measure, before its
# repair, read the command-ready inputs 1 to 11 ps better than sign-off read the final layout, hence
# 15 ps and not sign-off's zero.
set input_needs [channel_input_needs $slice_pins 15.0 [reference_shift]]
rebalance_block_trunks $slice_pins $slice_latency eco $input_needs

set design [ord::get_db_block]

# Pad the early port registers, lift the late ones
# The tree stage padded them on placement estimates; on the extracted wires, any port register of
# clk that comes more than 35 ps before the mean register arrival at SS, against sign-off's 47.2,
# is padded again, and any that comes more than 38 ps after it is lifted. At the tree stage, on
# placement estimates, 113 of the 395 port registers read more than 30 ps late, where sign-off of
# top-route-15 found 32 more than 47.2 ps late, so lifting waits for the extracted wires.
pad_early_port_registers 35.0 16.0 route 38.0

# Upsize the leaf buffers of slow clock pins
# As on the slice: each leaf buffer that drives a clock pin slower than 55 ps at SS gets the strongest
# size, against sign-off's 60 ps at TT.
set strongest [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set upsized 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= 55.0} {
        continue
    }
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
        && [[$driver getInst] getMaster] ne $strongest} {
        [$driver getInst] swapMaster $strongest
        incr upsized
    }
}
puts "route repair: $upsized clock leaf buffers upsized"

# Repair slew and capacitance, setup, then hold at both corners
# With the slice's margins: the incremental route moves only the changed nets' wires.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
allow_repair_flavors
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 12 -setup_margin 10

# Legalize only what changed
# Every cell that the repair left as it was is locked, so that only new and resized cells move.
set locked {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name] \
        && [dict get $routed_cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "route repair: [llength $locked] cells held in place"

# Route the changes
# The slice's route repair routes the whole repaired netlist afresh: two hours of detailed routing
# at the top in top-route-06. Here every net whose pins changed, or whose cells moved or changed
# size, loses its wires, and the global and detailed routers route those nets alone around the
# kept wires.
set rerouted 0
foreach net [$design getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_state $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {![dict exists $routed_cells $cell] || [dict get $routed_cells $cell] ne [cell_state [$iterm getInst]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "route repair: $rerouted nets routed again"
# The incremental route runs without -allow_congestion, so the router stops with GRT-0232 on any
# overflow, and the line below records that it ended without.
global_route -end_incremental -congestion_report_file build/$block/reports/congestion_route_repair.rpt
puts "route repair: incremental global route of $rerouted nets ended without overflow"

# Route in a session of its own, and again where a pin lost its access
# On top-route-06's detailed route, the first trial of this stage stopped in the third round with
# DRT-1231 (u_tree/input_path[2].fifo_entry1[209]$_DFF_P_/D without an access point), on a register
# that the repair had not touched. A second detailed_route in the same session does not read the
# layout again but goes on from the stopped run's own state, where removed wires stay: on
# top-route-11 three restarts in one session, the last with every signal wire removed, held 6,345
# markers from the fifth round to the last. So each route runs in a new session
# (flow/gve_top/route_session.tcl) on the layout as written; where it stops on DRT-1231, the nets of
# that pin's cell and its row neighbours lose their wires here and the route runs again; a second
# DRT-1231 removes every signal wire for a route afresh.
proc access_failure_pin {log} {
    if {![file exists $log]} {
        return ""
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    # The log names the cell as the database does, brackets escaped
    return [expr {[llength $pins] ? [lindex $pins end] : ""}]
}
# The cell INST and the cells whose outline lies within MARGIN um of it, in its row
proc cells_beside {inst margin} {
    set block [ord::get_db_block]
    set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set cells {}
    foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax]} {
            lappend cells $other
        }
    }
    return $cells
}
set work build/$block/reports
set drc_report $work/route_repair_drc.rpt
set route_input $work/route_repair_unrouted.odb
set routed $work/route_repair_routed.odb
set restarts 0
while 1 {
    write_db $route_input
    file delete $drc_report $routed
    set log build/$block/logs/route_repair_route_$restarts.log
    set failed [catch {exec env BLOCK=$block STAGE=route_repair_route SCRIPT=gve_top/route_session INPUT=$route_input \
        OUTPUT=$routed DRC_REPORT=$drc_report REPORT=$work/route_repair_route.rpt SDC=$::env(SDC) CORNER=SS \
        TREE_BUILT=1 openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl > $log 2>@1} message]
    if {!$failed && [file exists $routed]} {
        break
    }
    set pin [access_failure_pin $log]
    if {$pin eq ""} {
        error "route repair: detailed routing stopped ($log): $message"
    }
    incr restarts
    if {$restarts > 2} {
        error "route repair: detailed routing stopped on DRT-1231 after the layout was routed afresh ($log)"
    }
    set cell [join [lrange [split $pin /] 0 end-1] /]
    set inst [$design findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$design findInst [string map {\\ ""} $cell]]
    }
    if {$inst eq "NULL"} {
        error "route repair: no cell for the pin $pin of DRT-1231"
    }
    # The first time, the nets of the cell and of the cells beside it in its row lose their wires; after
    # that every signal wire goes, and the layout is routed afresh on its guides, as the detailed route
    # stage routed it clean. top-route-11 stopped on four different registers of u_tree in turn when
    # only the failing cells' nets were cleared, and on the same four with their row neighbours'.
    if {$restarts == 1} {
        set cells [cells_beside $inst 1.0]
        set nets {}
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                lappend nets [$iterm getNet]
            }
        }
    } else {
        set cells [$design getInsts]
        set nets [$design getNets]
    }
    set cleared 0
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "route repair: $pin had no access point; $cleared nets of [llength $cells] cells lose their wires, restart $restarts"
}
file delete $route_input
if {![file exists $drc_report]} {
    error "route repair: the router wrote no marker report ($drc_report)"
}
set stream [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "route repair: routed in a session of its own, $markers markers, $restarts restarts"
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
