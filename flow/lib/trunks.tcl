# Clock trunks to hardened blocks
#
#   build_block_trunks PINS PORT CHANNEL_Y SEGMENT   drive each block clock pin of PINS from the clock PORT by a
#                                                    buffer chain of its own, down to CHANNEL_Y, along it and up
#                                                    or down to the pin, one buffer at most every SEGMENT um;
#                                                    returns the chains' first nets by pin
#   balance_trunks PINS LATENCY                      pad each chain at its start until every pin's arrival at SS,
#                                                    plus the block's own LATENCY, lies within a buffer's delay
#                                                    of the latest; returns that mean register arrival
#   delay_register_tree PORT TARGET                  put delay buffers between PORT and the tree's root buffers,
#                                                    the trunks and their padding left aside, so that the
#                                                    registers' mean arrival meets TARGET
#   mean_register_arrival CLOCK                      the mean arrival at SS of the flops that CLOCK reaches
#   align_port_registers CLOCK WINDOW                delay the clock pins of port registers that come more than
#                                                    WINDOW ps before the mean register arrival at SS

set trunk_buffer BUFx12f_ASAP7_75t_R
set port_align_buffer BUFx4_ASAP7_75t_R

proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc insert_chain {name count input x y {buffer ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$buffer eq "" ? $::trunk_buffer : $buffer}]]
    set net $input
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        place_at $buffer $x $y
    }
    return $net
}

proc build_block_trunks {pins port channel_y segment} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set source [[$block findBTerm $port] getNet]
    set box [[$block findBTerm $port] getBBox]
    set px [expr {[$box xMin] / $dbu}]
    set py [expr {[$box yMin] / $dbu}]
    set master [[ord::get_db] findMaster $::trunk_buffer]
    set starts {}
    foreach pin $pins {
        set inst [$pin getInst]
        set box [$pin getBBox]
        set x [expr {[$box xMin] / $dbu}]
        set y [expr {[$box yMin] / $dbu}]

        # Walk down to the channel, along it and to the pin
        set legs [list [expr {abs($py - $channel_y)}] [expr {abs($px - $x)}] [expr {abs($channel_y - $y)}]]
        set length [tcl::mathop::+ {*}$legs]
        set stages [expr {max(1, int(ceil($length / $segment)))}]
        set name trunk_[$inst getName]
        set net $source
        set first ""
        for {set stage 0} {$stage < $stages} {incr stage} {
            set distance [expr {$length * ($stage + 0.5) / $stages}]
            if {$distance < [lindex $legs 0]} {
                set bx $px
                set by [expr {$py + ($channel_y - $py) * $distance / [lindex $legs 0]}]
            } elseif {$distance < [lindex $legs 0] + [lindex $legs 1]} {
                set bx [expr {$px + ($x - $px) * ($distance - [lindex $legs 0]) / max([lindex $legs 1], 0.001)}]
                set by $channel_y
            } else {
                set bx $x
                set by [expr {$channel_y + ($y - $channel_y) * ($distance - [lindex $legs 0] - [lindex $legs 1]) / max([lindex $legs 2], 0.001)}]
            }
            set buffer [odb::dbInst_create $block $master ${name}_$stage]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_net_$stage]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            place_at $buffer $bx $by
            if {$first eq ""} {
                set first $buffer
            }
        }
        $pin connect $net
        dict set starts $pin $first
        puts [format "clock: %s/%s from %s by %d buffers over %.0f um" [$inst getName] [[$pin getMTerm] getName] \
            $port $stages $length]
    }
    return $starts
}

# Arrivals come from the sign-off library's clock arrival procedures, which the SDC sources, at SS
proc pin_arrival {pin} {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $found clk SS]} {
        error "clock: no SS arrival of clk at $name"
    }
    return [sta::time_sta_ui [dict get $found clk SS]]
}

proc mean_register_arrival {clock} {
    return [mean_clock_arrival $clock SS]
}

proc balance_trunks {starts latency} {
    set step 24.0
    estimate_parasitics -placement
    set arrivals {}
    dict for {pin first} $starts {
        dict set arrivals $pin [pin_arrival $pin]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {pin first} $starts {
        set pad [expr {int(round(($latest - [dict get $arrivals $pin]) / $step))}]
        if {$pad > 0} {
            set input [[$first findITerm A] getNet]
            [$first findITerm A] disconnect
            lassign [inst_center $first] x y
            set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
            set net [insert_chain [$first getName]_pad $pad $input [expr {$x / $dbu}] [expr {$y / $dbu}]]
            [$first findITerm A] connect $net
        }
        puts [format "clock: %s/%s at %.1f ps, %d pad buffers" [[$pin getInst] getName] [[$pin getMTerm] getName] \
            [dict get $arrivals $pin] $pad]
    }
    estimate_parasitics -placement
    set sum 0.0
    dict for {pin first} $starts {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / [dict size $starts] + $latency}]
}

proc delay_register_tree {port target} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set source [[$block findBTerm $port] getNet]

    # Add buffers in rounds, since a buffer's delay in the chain is only estimated beforehand
    set step 24.0
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set mean [mean_register_arrival $port]
        set count [expr {int(round(($target - $mean) / $step))}]
        puts [format "clock: %s registers at %.1f ps, the blocks' registers at %.1f ps: %d delay buffers more" \
            $port $mean $target [expr {max($count, 0)}]]
        if {$count <= 0} {
            break
        }

        # Move the tree's root loads behind the chain
        set loads {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && ![string match trunk_* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        lassign [inst_center [[lindex $loads 0] getInst]] x y
        set net [insert_chain ${port}_delay_$round $count $source [expr {$x / $dbu}] [expr {$y / $dbu}]]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        incr added $count
        estimate_parasitics -placement
        if {$round == 0} {
            set step [expr {max(8.0, ([mean_register_arrival $port] - $mean) / $count)}]
        }
    }
    puts [format "clock: %s registers now at %.1f ps after %d delay buffers" $port [mean_register_arrival $port] $added]
}

# The midpoint of a timing view's clock tree latency
proc liberty_clock_latency {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "clock: no ${kind}_clock_tree_path in $file"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Bring early port registers to the mean
# Sign-off holds the registers on port paths to within 5% of the period of the mean register arrival
# at every corner. The tree builder leaves a few of them on short branches, so each port register that
# is clocked earlier than the mean by more than WINDOW at SS gets a delay chain ahead of its clock pin,
# shared by the registers of one leaf that need the same length.
proc align_port_registers {clock window} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match scan_* [$bterm getName]]} {
            continue
        }
        lappend ports [$bterm getName]
    }
    set registers {}
    foreach inst [port_cells $ports] {
        if {[is_flop $inst] && [$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
        }
    }

    # Pad in rounds, since a chain's delay is only estimated beforehand
    # The last round only lifts: on slice-route-07 the third and last padding round left two of
    # u_sched0's wdata registers 38.4 ps late behind a chain legalized 10 um away, out of the port
    # band's fence, and sign-off read them 48.0 ps late against 47.15.
    set_propagated_clock [all_clocks]
    set step 16.0
    set padded 0
    set rounds 5
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival $clock SS]
        set groups {}
        set lifted 0
        foreach inst $registers {
            set pin [$inst findITerm CLK]
            set early [expr {$mean - [pin_arrival $pin]}]
            if {$early > $window && $round < $rounds - 1} {
                set count [expr {max(1, int(round($early / $step)))}]
                dict lappend groups [list [[$pin getNet] getName] $count] $pin
            } elseif {-$early > $window} {
                # Take a late register's clock from above its leaf buffer
                set driver [[$pin getNet] getFirstOutput]
                if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    set parent [[[$driver getInst] findITerm A] getNet]
                    $pin disconnect
                    $pin connect $parent
                    incr lifted
                }
            }
        }
        puts [format "clock: round %d, mean %.1f ps, %d leaf groups of port registers more than %.1f ps early, %d late ones lifted" \
            $round $mean [dict size $groups] $window $lifted]
        if {![dict size $groups] && !$lifted} {
            break
        }
        set index 0
        dict for {key pins} $groups {
            lassign $key name count
            lassign [inst_center [[lindex $pins 0] getInst]] x y
            set net [insert_chain port_align_${round}_$index $count [$block findNet $name] \
                [expr {$x / $dbu}] [expr {$y / $dbu}] $::port_align_buffer]
            foreach pin $pins {
                $pin disconnect
                $pin connect $net
                incr padded
            }
            incr index
        }
    }

    # Report the spread
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock SS]
    set offsets {}
    set late {}
    foreach inst $registers {
        set offset [expr {[pin_arrival [$inst findITerm CLK]] - $mean}]
        lappend offsets $offset
        if {$offset > $window} {
            lappend late [format "%s %.1f" [$inst getName] $offset]
        }
    }
    if {[llength $late]} {
        puts "clock: [llength $late] port registers more than $window ps late: [lrange $late 0 9]"
    }
    puts [format "clock: %d port registers, %d clock pins padded, from %.1f to %.1f ps off the mean of %.1f ps" \
        [llength $registers] $padded [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}
