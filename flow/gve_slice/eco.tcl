# gve_slice revision B

source flow/lib/clock.tcl
source flow/lib/eco_patch.tcl

set design [ord::get_db_block]
set work build/$block/eco
file mkdir $work

# Flatten the new netlist
# Yosys joins the units with the database's hierarchy divider, so register names match. No clean-up
# follows, which would drop the registers that only feed unread unit ports, as the database keeps them.
set blif $work/netlist.blif
set reads {}
foreach lib [concat [liberty_files SS R] [macro_liberty_files]] {
    append reads "read_liberty -lib $lib; "
}
puts "eco: flattening $::env(ECO_NETLIST)"
exec yosys -q -l $work/flatten.log -p "$reads read_verilog $::env(ECO_NETLIST); hierarchy -top [$design getName];\
    flatten -separator /; write_blif -cname -conn $blif"
read_flat_netlist $blif

# Match the registers
# The ECO's list of renamed registers lets the equivalence check pair them too.
set added [match_registers]
set stream [open $work/renamed.txt w]
foreach cell [lsort [array names eco_register]] {
    puts $stream [list $cell [string map {\\ {}} [$eco_register($cell) getName]]]
}
close $stream
puts "eco: [array size eco_register] registers renamed, [llength $added] new: $added"

# Record the placement
set start {}
foreach inst [$design getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set start [$inst getName] "[$inst getLocation] [$inst getOrient]"
    }
}

# Clear the rows for the new cells
# The final stage fills them again.
remove_fillers

# Follow the edits in the global router
global_route -start_incremental

# Copy the changed cones
# The write masks were tied high, one tie cell a pin, and each now takes its own cone from the new
# netlist, as do the lane-valid registers' inputs and the descriptor port's ready, which waits for
# the slot's last group.
set eco_insts {}
set eco_nets {}
set eco_registers {}
set eco_left {}
set eco_serial 0
set changed_loads {u_accum*/g_macro*.u_rf.u_macro/wmask_in* u_drain/res_lane_valid*/D u_ctrl/tile_ready*/D}
set moved_pins [patch_loads $changed_loads]
foreach cell $added {
    eco_net [eco_pin_net $cell QN]
}
puts "eco: $moved_pins pins moved to [llength $eco_insts] new cells"

# Sweep the dead gates
set removed [sweep_dead_gates]
set kinds {}
foreach item $removed {
    dict incr kinds [lindex $item 1]
}
puts "eco: [llength $removed] dead cells removed: $kinds"

# Buffer the write masks
# Each lane's mask net meets the 32 mask pins of its macro, which the gate that computes it should not
# drive alone.
set buffers [buffer_macro_pins BUFx12f_ASAP7_75t_R]
puts "eco: [llength $buffers] write-mask buffers"

# Shield the old nets from the new loads
# New gates hung on a net that revision A timed lengthen it: eco-04's accumulator sum_last register
# drove 16.5 fF at 264 ps of slew, and the drain's FIFO path behind it missed setup by 47.7 ps at
# sign-off. Each old net that feeds new gates gives them a buffer beside its driver.
set shields [shield_old_nets BUFx2_ASAP7_75t_R]
puts "eco: [llength $shields] old nets shielded from their new loads"

# Place the new cells next to their loads
# Every other cell is locked, and a free site either side of a new cell keeps its neighbours' pins
# reachable for the router. The padding is set on the database cells, as set_placement_padding finds
# instances only by the timer's names. A shield stands beside its driver.
plan_places $eco_insts
foreach item $shields {
    lassign $item buffer driver
    lassign [pin_point $driver] x y
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
foreach inst $eco_insts {
    dpl::set_padding_inst $inst 1 1
}
lock_old_cells $eco_insts
detailed_placement
unlock_old_cells

# Hang the new registers on the nearest clock leaf
foreach item $eco_registers {
    lassign $item inst clock
    lassign [nearest_clock_leaf $inst $clock] leaf distance
    move_pin [$inst findITerm CLK] $leaf
    puts [format "eco: %s on %s, %.1f um from its buffer, %d sinks" [$inst getName] [$leaf getName] \
        [expr {$distance / double([$design getDbUnitsPerMicron])}] [expr {[llength [$leaf getITerms]] - 1}]]
}

# Check the order file against the chains
set chains_file $::env(ECO_CHAINS)
set chains [read_chains $chains_file]
set breaks 0
foreach chain $chains {
    set expected [dict get $chain in]
    foreach name [dict get $chain flops] {
        set inst [$design findInst $name]
        if {$inst eq "NULL" || [scan_source [$inst findITerm SI]] ne $expected} {
            incr breaks
        }
        set expected $inst
    }
}
if {$breaks} {
    error "eco: $chains_file disagrees with the database at $breaks flops"
}
puts "eco: $chains_file matches the database"

# Insert each new register into its chain
# It goes between two chain flops on its own clock leaf, the pair nearest to it, so that neither shift
# path crosses to another leaf's clock and needs a hold buffer. Failing such a pair, it follows the
# nearest flop on its leaf, or else the nearest flop.
foreach item $eco_registers {
    set inst [lindex $item 0]
    set leaf [[$inst findITerm CLK] getNet]
    set pairs {}
    set followers {}
    set everywhere {}
    foreach chain $chains {
        set flops [lmap name [dict get $chain flops] {$design findInst $name}]
        foreach flop $flops next [lrange $flops 1 end] {
            lappend everywhere $flop
            if {[[$flop findITerm CLK] getNet] ne $leaf} {
                continue
            }
            lappend followers $flop
            if {$next ne "" && [[$next findITerm CLK] getNet] eq $leaf} {
                lappend pairs $flop
            }
        }
    }
    lassign [inst_center $inst] x y
    foreach candidates [list $pairs $followers $everywhere] {
        if {[llength $candidates]} {
            set previous [nearest_inst $candidates $x $y]
            break
        }
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set position [lsearch -exact [dict get $chain flops] [$previous getName]]
        if {$position >= 0} {
            break
        }
    }
    set flops [dict get $chain flops]
    if {$position == [llength $flops] - 1} {
        set sink [chain_sink $chain $previous]
    } else {
        set sink [[$design findInst [lindex $flops [expr {$position + 1}]]] findITerm SI]
    }
    move_pin [$inst findITerm SI] [$sink getNet]
    move_pin $sink [output_pin_net $inst QN [$inst getName]]
    move_pin [$inst findITerm SE] [[$previous findITerm SE] getNet]
    dict set chain flops [linsert $flops [expr {$position + 1}] [$inst getName]]
    dict set chain length [expr {[dict get $chain length] + 1}]
    lset chains $index $chain
    puts "eco: [$inst getName] follows [$previous getName] in chain [dict get $chain name]"
}

# Write the revision B order file
set order_file $::env(ECO_CHAINS_OUT)
file mkdir [file dirname $order_file]
set stream [open $order_file w]
puts $stream "# [$design getName] scan chains in shift order, written by the flow's stitching stage,"
puts $stream "# reordered by clock leaf after the tree was built and extended by the revision B ECO"
puts $stream "# chain NAME IN OUT LENGTH, then one scan flop a line, or: block INSTANCE CHAIN LENGTH"
foreach chain $chains {
    puts $stream "chain [dict get $chain name] [dict get $chain in] [dict get $chain out] [dict get $chain length]"
    puts $stream [join [dict get $chain flops] "\n"]
}
close $stream
puts "eco: wrote $order_file"

# Connect the new cells' supply pins
global_connect

# Repair the changed nets
# Only the new cells may change, by size and threshold voltage; every other cell and net is held
# dont_touch meanwhile, so no buffer is inserted. The write masks have their buffers already.
set cells [new_cells $start]
set nets [changed_nets $cells]
puts "eco: [llength $cells] new cells on [llength $nets] changed nets before repair"
estimate_parasitics -placement
hold_unchanged $cells $nets
repair_design
allow_repair_flavors
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -sequence "vt_swap sizeup"
unset_case_analysis [get_ports {scan_en test_mode}]
release_unchanged
apply_dont_use

# Legalize the resized cells
set cells [new_cells $start]
foreach inst $cells {
    dpl::set_padding_inst $inst 1 1
}
lock_old_cells $cells
detailed_placement
unlock_old_cells
check_placement

# Count the change
lassign [count_change $start 250] added moved removed
puts "eco: $added cells added, $moved moved, $removed removed before routing"

# Route the changed nets
set nets [changed_nets $cells]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $nets] nets to route"

# Route them globally
# Without -allow_congestion the router stops with GRT-0232 on any overflow.
global_route -end_incremental -congestion_report_file build/$block/reports/eco_congestion.rpt
puts "eco: incremental global route of [llength $nets] nets ended without overflow"

# Route in detail, each time in a session of its own
# A detailed route on the routed slice can stop with DRT-1231 (a pin without access point) at a cell
# that the ECO did not touch. A second detailed_route in the same session goes on from the router's own
# state of the stopped run, in which the nets whose wires were removed keep their old shapes: on eco-05
# such a restart left 64 markers, shorts of the new nets among them, the same in every later round. So
# each route runs in a new session (flow/lib/hold_route.tcl) on the layout as written here. Where it
# stops on DRT-1231, the nets of that pin's cell lose their wires here and the route runs again; markers
# left by a finished route send the nets at them back to the router, twice at most.
set drc_report build/$block/reports/eco_drc.rpt
set route_input $work/unrouted.odb
set routed $work/routed.odb
set routed_rc $work/routed_rc.odb
set restarts 0
set rounds 0
while {1} {
    write_db $route_input
    file delete $drc_report $routed $routed_rc
    set route_log $work/detail_route_[expr {$restarts + $rounds}].log
    set failed [catch {exec env BLOCK=$block STAGE=eco_route SCRIPT=lib/hold_route INPUT=$route_input \
        OUTPUT=$routed RC_OUTPUT=$routed_rc DRC_REPORT=$drc_report REPORT=$work/route.rpt SDC=$::env(SDC) \
        CORNER=SS TREE_BUILT=1 openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl \
        > $route_log 2>@1} message]
    set freed {}
    if {$failed || ![file exists $routed]} {
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_text $route_log]]
        if {![llength $pins] || [incr restarts] > 3} {
            error "eco: detailed route stopped ($route_log): $message"
        }
        set pin [lindex $pins end]
        set inst [find_log_inst [join [lrange [split $pin /] 0 end-1] /]]
        foreach iterm [$inst getITerms] {
            lappend freed [$iterm getNet]
        }
        puts "eco: $pin has no access point, restart $restarts"
    } else {
        set markers [drc_markers $drc_report]
        puts "eco: detailed route left $markers markers"
        if {!$markers} {
            break
        }
        if {[incr rounds] > 2} {
            error "eco: detailed route left $markers markers after $rounds rounds ($drc_report)"
        }
        set freed [marker_nets $drc_report]
    }
    set cleared 0
    foreach net $freed {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: $cleared nets lose their wires and are routed again"
}
file delete $route_input $routed_rc
puts "eco: [llength $nets] changed nets routed, no markers, $restarts restarts, $rounds marker rounds"

# Finish on the routed layout
# This session holds the layout before the route, so the extraction, the flavour repair and the count
# run in a session of their own on the routed database (flow/gve_slice/eco_finish.tcl), whose output is
# the stage's.
set stream [open $work/start.txt w]
puts $stream $start
close $stream
exec env BLOCK=$block STAGE=eco_finish SCRIPT=gve_slice/eco_finish INPUT=$routed OUTPUT=$::env(OUTPUT) \
    REPORT=$work/finish.rpt SDC=$::env(SDC) CORNER=$::env(CORNER) TREE_BUILT=1 \
    openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl >@ stdout 2>@ stderr
set ::env(OUTPUT) ""
file delete $routed
set report [open $report_file a]
puts $report [read_text $work/finish.rpt]
close $report
