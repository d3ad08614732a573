# gve_top clock trees

source flow/lib/clock.tcl
source flow/lib/trunks.tcl
source flow/gve_top/trunk_balance.tcl
source flow/gve_top/func_setup.tcl

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Prepare the sinks
# The slices come off the tree and get trunks of their own, below.
merge_chained_gates
set detached [detach_macro_clocks $macros]
set slice_pins [lmap item [detach_macro_clocks gve_slice] {lindex $item 0}]

# Build the clk and axi_clk trees
# Leaves drive at most 16 sinks within 40 um. With the builder's defaults a leaf of u_split's
# registers slewed 64.4 ps at TT on top-route-07, against 60.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -apply_ndr none
attach_macro_clocks $detached

# Move far sinks to their nearest leaf
# One register beside slice 3 was left on a branch net 240 um away, which slewed at 0.63 ns. A flop
# clocked from more than 40 um away moves to the nearest leaf buffer of the same tree. Flops on
# branch nets count too: on top-route-09 u_tree/input_path[3].fifo_in[265] hung on the first-level
# net of its gated tree, 165 um from the net's buffer, and its clock pin slewed at 0.331 ns at SS.
proc reattach_far_sinks {distance} {
    set block [ord::get_db_block]
    set limit [expr {round($distance * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [set pin [$inst findITerm CLK]] eq "NULL" || [set net [$pin getNet]] eq "NULL"} {
            continue
        }
        if {![regexp {^clknet_(?:leaf_[0-9]+|[0-9_]+_leaf|[0-9]+(?:_[0-9]+)*)_(.+)$} [$net getName] -> root]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [inst_center $inst] x y
        lassign [inst_center [$driver getInst]] dx dy
        if {abs($x - $dx) + abs($y - $dy) <= $limit} {
            continue
        }
        set nearest ""
        set best 0
        foreach leaf [$block getInsts] {
            if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf getName] -> leaf_root] || $leaf_root ne $root} {
                continue
            }
            lassign [inst_center $leaf] lx ly
            set gap [expr {abs($x - $lx) + abs($y - $ly)}]
            if {$nearest eq "" || $gap < $best} {
                set nearest $leaf
                set best $gap
            }
        }
        if {$nearest ne ""} {
            $pin disconnect
            $pin connect [[$nearest findITerm Y] getNet]
            puts [format "clock: %s moved to %s, %.0f um away" [$inst getName] [$nearest getName] \
                [expr {$best / double([$block getDbUnitsPerMicron])}]]
            incr moved
        }
    }
    puts "clock: $moved far sinks moved"
}
reattach_far_sinks 40.0

# Buffer long branches
# The builder buffers its branches by topology, not by length. On top-route-09 the first-level net of
# u_tree/input_path[3]'s gated tree ran from its buffer at x = 219 um to a leaf buffer at x = 366 um,
# whose input slewed at 0.327 ns at SS against the limit of 0.32. Sinks of a tree net that lie more
# than DISTANCE um from its driver get a buffer of their own halfway there, one for each quarter of
# the plane around the driver, until no sink is that far.
proc buffer_far_branches {distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($distance * $dbu)}]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set inserted 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [inst_center [$driver getInst]] dx dy
            set far {}
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} {
                    continue
                }
                lassign [inst_center [$iterm getInst]] x y
                if {abs($x - $dx) + abs($y - $dy) > $limit} {
                    dict lappend far [list [expr {$x > $dx}] [expr {$y > $dy}]] $iterm
                }
            }
            dict for {side iterms} $far {
                set sx 0
                set sy 0
                foreach iterm $iterms {
                    lassign [inst_center [$iterm getInst]] x y
                    incr sx $x
                    incr sy $y
                }
                set count [llength $iterms]
                set x [expr {($dx + $sx / $count) / 2}]
                set y [expr {($dy + $sy / $count) / 2}]
                set name clkbuf_far_[incr added]
                set buffer [odb::dbInst_create $block $master $name]
                [$buffer findITerm A] connect $net
                set branch [odb::dbNet_create $block clknet_far_${added}]
                $branch setSigType CLOCK
                [$buffer findITerm Y] connect $branch
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $branch
                }
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                puts [format "clock: %s on %s drives %d sinks, %.0f um from its driver" $name [$net getName] \
                    $count [expr {(abs($x - $dx) + abs($y - $dy)) * 2.0 / $dbu}]]
                incr inserted
            }
        }
        if {!$inserted} {
            break
        }
    }
    puts "clock: $added branch buffers"
}
buffer_far_branches 100.0

# Split slow upper tree nets
# The builder gave one upper net of the register tree 18 leaf buffers spread over 82 x 35 um of the
# west leg. On top-route-16 its far leaf buffers' inputs slewed 175 ps at SS on placement estimates,
# and their leaves clocked u_vecbuf's vector write registers about 100 ps after the mean on extracted
# wires, which made them miss hold from vu_vec_data by 39.9 ps at FF. A tree net whose slowest sink
# is slower than LIMIT ps at SS gets the strongest buffer as its driver; one that has it already
# gives the sinks beyond half its reach a copy of that driver, fed from the same net.
proc split_slow_tree_nets {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set split 0
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set slowest 0.0
            set sinks {}
            lassign [inst_center [$driver getInst]] dx dy
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slowest [expr {max($slowest, [get_property $pin slew_max])}]
                lassign [inst_center [$iterm getInst]] x y
                lappend sinks [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
            }
            if {$slowest <= $limit} {
                continue
            }
            if {[[$driver getInst] getMaster] ne $master} {
                [$driver getInst] swapMaster $master
                puts [format "clock: %s's driver upsized, slowest sink %.0f ps" [$net getName] $slowest]
                incr changed
                continue
            }
            set feed [[[$driver getInst] findITerm A] getNet]
            set reach [tcl::mathfunc::max 0 {*}[lmap sink $sinks {lindex $sink 1}]]
            set far {}
            foreach sink $sinks {
                if {[lindex $sink 1] > $reach / 2.0} {
                    lappend far $sink
                }
            }
            if {$feed eq "NULL" || [llength $far] < 2} {
                continue
            }
            set copy [odb::dbInst_create $block $master "clkbuf_tree_split_$split"]
            [$copy findITerm A] connect $feed
            set branch [odb::dbNet_create $block "clknet_tree_split_$split"]
            $branch setSigType CLOCK
            [$copy findITerm Y] connect $branch
            set sx 0
            set sy 0
            foreach sink $far {
                lassign $sink iterm distance x y
                $iterm disconnect
                $iterm connect $branch
                incr sx $x
                incr sy $y
            }
            $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
            $copy setPlacementStatus PLACED
            puts [format "clock: %s split, slowest sink %.0f ps, %d of %d sinks to %s" [$net getName] $slowest \
                [llength $far] [llength $sinks] [$copy getName]]
            incr split
            incr changed
        }
        if {!$changed} {
            break
        }
    }
    puts "clock: $split slow tree nets split"
}
split_slow_tree_nets 100.0

# Reorder the chains by clock leaf
restitch_by_clock build/$block/scan/stitched.txt build/$block/scan/chains.txt
detailed_placement -max_displacement {100 100}

# Read the port budgets again against the built tree
# The SDC refers the port delays to the register nearest the mean clock arrival, chosen when it is
# read, so the wires are estimated first. Without them, top-route-17 chose u_tree/res_credit[3],
# which three far-branch buffers clock about 170 ps after the mean once the wires count.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC)

# Clock the slices
# Each slice's registers sit its own tree's latency behind its clk pin. Trunks run from the clk port
# down the west leg and along the bus channel, are padded to arrive together, and the top's trees are
# then delayed until the top's registers meet the slices' registers.
set slice_top 0
foreach pin $slice_pins {
    set slice_top [expr {max($slice_top, [[[$pin getInst] getBBox] yMax])}]
}
set channel_y [expr {$slice_top / double([[ord::get_db_block] getDbUnitsPerMicron]) + $bus_height / 2}]
set trunks [build_block_trunks $slice_pins clk $channel_y 80.0]
detailed_placement -max_displacement {100 100}
set slice_latency [view_clock_latency $slice_views/gve_slice_SS.latency]
set target [balance_trunks $trunks $slice_latency]
# The delay chains ahead of the top's trees are SLVT. Lightly loaded, an RVT BUFx12f takes 0.53 of its
# SS delay at FF and an SLVT one 0.66, while the slices' trunks and own trees take about 0.57 and more,
# their wires scaling less than gates. With about 420 ps of RVT chain, top-route-05's slices stood 52 to
# 85 ps later against the top's registers at FF than at SS after routing, which no trunk padding can
# split between the corners; the SLVT chain gains about 50 ps at FF on the top's side.
set ::trunk_buffer BUFx12f_ASAP7_75t_SL
delay_register_tree clk $target
delay_register_tree axi_clk $target
set ::trunk_buffer BUFx12f_ASAP7_75t_R
detailed_placement -max_displacement {100 100}

# Delay u_split's spare registers
# Each slice's seg_ready reaches the select of u_split's spare registers across the bus channel, and
# slice 3's, the furthest, missed setup by 24.9 ps at SS on top-route-16 after its timing ECO. Its
# launch clock runs down slice 3's own trunk and tree and shares only the clk port with the spare
# registers' capture clock, so the 5% derate takes about 70 ps of the period. The spare registers
# feed only the output registers and each other, with over 600 ps of setup to spare, so both gated
# trees are delayed by DELAY ps behind their gates.
proc mean_pin_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc delay_gated_tree {gate delay} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set inst [$block findInst $gate]
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    set queue [list $output]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_flop [$iterm getInst]]} {
                lappend sinks $iterm
            } elseif {[set next [[[$iterm getInst] findITerm Y] getNet]] ne "NULL"} {
                lappend queue $next
            }
        }
    }
    set start [mean_pin_arrival $sinks]
    set step 16.0
    set added 0
    lassign [inst_center $inst] x y
    for {set round 0} {$round < 3} {incr round} {
        set mean [mean_pin_arrival $sinks]
        set count [expr {int(round(($start + $delay - $mean) / $step))}]
        if {$count <= 0} {
            break
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        regsub -all {[/.]} $gate _ name
        set net [insert_chain ${name}_delay_$round $count $output [expr {$x / $dbu}] [expr {$y / $dbu}] \
            BUFx4_ASAP7_75t_R]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        incr added $count
        estimate_parasitics -placement
        if {$round == 0} {
            set step [expr {max(6.0, ([mean_pin_arrival $sinks] - $mean) / $count)}]
        }
    }
    puts [format "clock: %s's %d registers at %.1f ps, %.1f ps later, %d delay buffers" $gate [llength $sinks] \
        [mean_pin_arrival $sinks] [expr {[mean_pin_arrival $sinks] - $start}] $added]
}
estimate_parasitics -placement
delay_gated_tree u_split/u_spare0_gate.u_icg 45.0
delay_gated_tree u_split/u_spare1_gate.u_icg 45.0
detailed_placement -max_displacement {100 100}

# Pad the early port registers
# Sign-off of top-route-06 read port skew of 51.2 ps at SS against 47.2: 56 of the 422 port
# registers of clk, u_resbuf's vu_res_data registers the earliest, 51 ps before the mean register
# arrival. As in the slice, a port register more than 30 ps early is padded, here to about 16 ps
# before the mean.
estimate_parasitics -placement
pad_early_port_registers 30.0 16.0 cts
foreach pin $slice_pins {
    puts [format "clock: %s/clk at %.1f ps" [[$pin getInst] getName] [pin_arrival $pin]]
}
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
report_clock_tree $report_file
report_timing $report_file 10
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file

# Repair setup, then hold at both corners
allow_repair_flavors
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# Hold repair may stop at its buffer limit with misses left. The stage goes on, and the misses stand in
# the report and at sign-off.
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 30} message]} {
    puts "clock: hold repair stopped: $message"
}
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement
estimate_parasitics -placement
report_stage $report_file
report_timing $report_file 10
