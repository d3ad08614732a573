# Slice clock balance

# A block's mean register clock arrival behind its clock pin, as its view session wrote it
proc view_clock_latency {file} {
    set stream [open $file]
    set text [string trim [read $stream]]
    close $stream
    if {![string is double -strict $text]} {
        error "clock: $file holds no latency"
    }
    return $text
}

proc corner_arrival {pin corner} {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $found clk $corner]} {
        error "clock: no $corner arrival of clk at $name"
    }
    return [sta::time_sta_ui [dict get $found clk $corner]]
}

# A trunk pad buffer's mean delay at CORNER, in ps, from the pads that the tree stage placed
proc pad_delay {corner} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[llength $delays] < 16 && [string match trunk_*_pad_* [$inst getName]]} {
            lappend delays [expr {[corner_arrival [$inst findITerm Y] $corner] - [corner_arrival [$inst findITerm A] $corner]}]
        }
    }
    if {![llength $delays]} {
        error "clock: no trunk pad buffer to measure"
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Each slice's registers against the top's, in ps: the slice pin's arrival plus the slice's own
# latency, less the top's mean register arrival, at SS and FF
proc slice_clock_offsets {pins latencies} {
    set offsets {}
    foreach corner {SS FF} {
        set mean [mean_clock_arrival clk $corner]
        foreach pin $pins {
            set offset [expr {[corner_arrival $pin $corner] + [dict get $latencies $corner] - $mean}]
            dict set offsets [[$pin getInst] getName] $corner $offset
        }
    }
    return $offsets
}

# The port budgets' reference register against sign-off's, in ps at SS
# The SDC refers the port delays to the register nearest the mean clock arrival, chosen when the stage
# read it, before any extracted wires; sign-off chooses on its own extraction. Called once the SPEF is
# read, this gives how much later sign-off's choice is clocked than the flow's.
proc reference_shift {} {
    set flow_reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
    set extracted_reference [lindex [at_mean_arrival clk] 3]
    set arrivals {}
    foreach pin [list $flow_reference $extracted_reference] {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend arrivals [sta::time_sta_ui [dict get $found clk SS]]
    }
    set shift [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
    puts [format "clock: port reference %s, on extracted wires %s, %+.1f ps apart at SS" \
        [get_full_name $flow_reference] [get_full_name $extracted_reference] $shift]
    return $shift
}

# What each slice's channel inputs lack of MARGIN ps of setup slack at SS, in ps
# A channel input runs from its die pin through one port buffer in the band, which no later stage
# removes or moves, to the slice's pin, so no repair changes its delay: only the slice's clock can
# give it slack. Launched from the reference register's late clock and captured on the slice's early
# one, these paths carry the derate over both the top's trees and the slice's trunk, which the slice's
# own budget does not see: on top-trial-16 (top-route-11) the command-ready inputs missed by up to
# 18.5 ps at SS with the slices' registers 2.5 ps from the top's mean, while the slices' outputs into
# the top had 21.6 ps and more to spare. SHIFT is the reference's correction (reference_shift).
proc channel_input_needs {pins margin shift} {
    set needs {}
    foreach pin $pins {
        set name [[$pin getInst] getName]
        set inputs [get_pins -quiet -filter "direction == input" $name/pc*]
        if {![llength $inputs]} {
            error "clock: $name has no channel input pins"
        }
        set ends [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "clock: no timed path into the channel inputs of $name"
        }
        set end [lindex $ends 0]
        set slack [expr {[sta::time_sta_ui [$end slack]] - $shift}]
        dict set needs $name [expr {$margin - $slack}]
        puts [format "clock: %s channel inputs %+.1f ps of setup slack at SS against sign-off's reference (%s), %+.1f ps short of %.1f" \
            $name $slack [get_full_name [$end pin]] [expr {$margin - $slack}] $margin]
    }
    return $needs
}

# Rebalance the slices on routed wires
# The trunks are balanced on placement estimates at the tree stage, and their long routed wires
# came out up to 57 ps apart at FF. On the global route's estimate, each slice gets pad buffers at
# its trunk's start, and the top's clk and axi_clk trees a common delay, in the counts that bring
# every slice nearest the top's registers at both corners. TAG names the inserted chains, so that a
# later round on the routed layout adds chains of its own.
# NEEDS, when given, holds for a slice the setup slack in ps that its unrepairable inputs lack (see
# channel_input_needs): its registers then aim that much later than they stand at SS, and the pad
# buffers' share of it later at FF, or at the top's registers if that is later still.
proc rebalance_block_trunks {pins latencies {tag route} {needs {}}} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set step [dict create SS [pad_delay SS] FF [pad_delay FF]]
    puts [format "clock: a pad buffer takes %.1f ps at SS and %.1f ps at FF" [dict get $step SS] [dict get $step FF]]
    set offsets [slice_clock_offsets $pins $latencies]
    set goals {}
    dict for {name corners} $offsets {
        foreach corner {SS FF} {
            set goal 0.0
            if {[dict exists $needs $name]} {
                set scaled [expr {[dict get $needs $name] * [dict get $step $corner] / [dict get $step SS]}]
                set goal [expr {max(0.0, [dict get $corners $corner] + $scaled)}]
            }
            dict set goals $name $corner $goal
        }
    }

    # Choose the counts
    set best ""
    for {set top 0} {$top <= 6} {incr top} {
        set worst 0.0
        set pads {}
        foreach pin $pins {
            set name [[$pin getInst] getName]
            set chosen 0
            set chosen_worst 1e9
            for {set pad 0} {$pad <= 8} {incr pad} {
                set error 0.0
                foreach corner {SS FF} {
                    set shift [expr {($pad - $top) * [dict get $step $corner]}]
                    set error [expr {max($error, abs([dict get $offsets $name $corner] + $shift - [dict get $goals $name $corner]))}]
                }
                if {$error < $chosen_worst} {
                    set chosen $pad
                    set chosen_worst $error
                }
            }
            dict set pads $pin $chosen
            set worst [expr {max($worst, $chosen_worst)}]
        }
        if {$best eq "" || $worst < [lindex $best 0] - 1.0} {
            set best [list $worst $top $pads]
        }
    }
    lassign $best worst top pads
    dict for {name corners} $offsets {
        puts [format "clock: %s registers %+.1f ps at SS and %+.1f ps at FF off the top's, aimed at %+.1f and %+.1f" $name \
            [dict get $corners SS] [dict get $corners FF] [dict get $goals $name SS] [dict get $goals $name FF]]
    }
    puts [format "clock: %d delay buffers ahead of the top's trees, worst slice offset then %.1f ps" $top $worst]

    # Pad the trunks
    dict for {pin count} $pads {
        if {$count == 0} {
            continue
        }
        set first [$block findInst trunk_[[$pin getInst] getName]_0]
        if {$first eq "NULL"} {
            error "clock: no trunk buffer for [[$pin getInst] getName]"
        }
        set input [[$first findITerm A] getNet]
        [$first findITerm A] disconnect
        lassign [inst_center $first] x y
        set net [insert_chain [$first getName]_${tag}_pad $count $input [expr {$x / $dbu}] [expr {$y / $dbu}]]
        [$first findITerm A] connect $net
        puts "clock: [[$pin getInst] getName] trunk padded by $count buffers"
    }

    # Delay the top's trees together
    if {$top > 0} {
        foreach port {clk axi_clk} {
            set source [[$block findBTerm $port] getNet]
            set loads {}
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && ![string match trunk_* [[$iterm getInst] getName]]} {
                    lappend loads $iterm
                }
            }
            lassign [inst_center [[lindex $loads 0] getInst]] x y
            set net [insert_chain ${port}_${tag}_delay $top $source [expr {$x / $dbu}] [expr {$y / $dbu}]]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}

# The top's port registers of CLOCK
# The flops that port_cells reaches from the data ports, as for the slice's alignment, less those of
# the other clock: the top's AXI ports lead to axi_clk registers.
proc top_port_registers {clock} {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match scan_* [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    sta::worst_slack_cmd max
    set registers {}
    foreach inst [port_cells $ports] {
        if {![is_flop $inst] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set found [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
        if {[dict exists $found $clock SS]} {
            lappend registers $inst
        }
    }
    return $registers
}

# Pad the early port registers
# Each port register of clk whose clock pin comes more than WINDOW ps before the mean register arrival
# at SS, on the parasitics as they stand, gets a chain of port alignment buffers (16 ps each) that
# brings it to about TARGET ps before the mean. Registers on one leaf net that need the same count
# share a chain; TAG names the chains. A port register that comes more than LATE ps after the mean,
# when given, takes its clock from above its leaf buffer: on top-route-15, u_vecbuf's beat address
# registers hung on leaves below a far-branch buffer and came 53.1 ps after the mean at sign-off,
# against 47.15.
proc pad_early_port_registers {window target tag {late inf}} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set step 16.0
    set mean [mean_clock_arrival clk SS]
    set registers [top_port_registers clk]
    set groups {}
    set worst 0.0
    set lifted 0
    foreach inst $registers {
        set pin [$inst findITerm CLK]
        set early [expr {$mean - [pin_arrival $pin]}]
        set worst [expr {max($worst, $early)}]
        if {$early > $window} {
            set count [expr {max(1, int(ceil(($early - $target) / $step)))}]
            dict lappend groups [list [[$pin getNet] getName] $count] $pin
        } elseif {-$early > $late} {
            set driver [net_driver [$pin getNet]]
            if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set parent [[[$driver getInst] findITerm A] getNet]
                $pin disconnect
                $pin connect $parent
                incr lifted
            }
        }
    }
    set index 0
    set padded 0
    dict for {key pins} $groups {
        lassign $key name count
        lassign [inst_center [[lindex $pins 0] getInst]] x y
        set net [insert_chain port_align_${tag}_$index $count [$block findNet $name] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] $::port_align_buffer]
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
            incr padded
        }
        incr index
    }
    puts [format "clock: %d port registers of clk, mean arrival %.1f ps, earliest %.1f ps before it; %d padded in %d chains, %d late ones lifted" \
        [llength $registers] $mean $worst $padded $index $lifted]
}
