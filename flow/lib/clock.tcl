# Clock tree helpers
#
#   detach_macro_clocks MACROS      take the clock pins of the named SRAMs off their nets before the tree is
#                                   built, so that the tree builder does not give them a macro tree of their
#                                   own; returns {iterm net-name} pairs
#   attach_macro_clocks DETACHED    give each SRAM a clock buffer of its own, driven one level above the
#                                   nearest leaf buffer with flip-flops below its old net
#   merge_chained_gates             fold a clock gate that drives nothing but another clock gate into it
#   report_clock_tree FILE          insertion delay and skew at the registers, per corner, into FILE
#   split_slow_clock_nets LIMIT     give the far half of a slow tree net's sinks a buffer of their own

set macro_clock_buffer BUFx12f_ASAP7_75t_R

proc detach_macro_clocks {macros} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macros} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![string match -nocase *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
                continue
            }
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] clock pins of [join $macros {, }] detached"
    return $detached
}

proc tree_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                continue
            }
            if {[string match BUF* [$master getName]] && ![$master isSequential]} {
                set out [[$iterm getInst] findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                    incr buffers
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_clock_buffer]
    set pins {}
    foreach item $detached {
        lassign $item iterm name
        dict lappend pins [list [$iterm getInst] $name] $iterm
    }
    dict for {key iterms} $pins {
        lassign $key inst name
        set root [$block findNet $name]
        if {$root eq "NULL"} {
            error "clock: net $name of [$inst getName] is gone after the tree"
        }

        # Find the leaf buffer nearest the SRAM
        lassign [inst_center $inst] x y
        set parent $root
        set nearest inf
        foreach leaf [tree_leaves $root] {
            set driver [net_driver $leaf]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [inst_center [$driver getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set parent [[[$driver getInst] findITerm A] getNet]
            }
        }

        # Take the clock one level further up
        # An SRAM's read data starts the slice's longest paths, so its clock should come a little
        # before its registers'. From the leaf's own parent it came about 70 ps after them.
        set upper [net_driver $parent]
        if {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
            set parent [[[$upper getInst] findITerm A] getNet]
        }

        # Drive the SRAM's clock pins from a buffer of its own, at the leaf buffers' level
        set buffer [odb::dbInst_create $block $master "clkbuf_sram_[llength [$block getInsts]]"]
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block "clknet_sram_[$buffer getName]"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        set box [[lindex $iterms 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "clock: [$inst getName] on [$buffer getName], driven from [$parent getName]"
    }
}

# The tree builder hangs some registers on an upper net of the tree beside its leaf buffers, and the
# port alignment lifts late port registers onto such nets. On slice-route-07, 42 registers and 7 leaf
# buffers shared one BUFx12f net 27 um across, and the furthest clock pins slewed 61.9 ps at TT
# against sign-off's 60; after the alignment of the next run the same net read 83 ps at SS on placement
# estimates. A tree net whose slowest clock pin is slower than LIMIT ps at SS gets the strongest
# buffer as its driver. If it has that already, the sinks more than half its reach from the driver
# get a copy of that driver, fed from the same net and placed at their centre, so that their clock
# comes about as late as before. Call it with the tree built and clocks propagated; the placement is
# legalized afterwards.
proc split_slow_clock_nets {limit} {
    set block [ord::get_db_block]
    set strongest BUFx12f_ASAP7_75t_R
    set master [[ord::get_db] findMaster $strongest]
    estimate_parasitics -placement
    set slow {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $limit} {
            dict set slow [[[sta::sta_to_db_pin $pin] getNet] getName] 1
        }
    }
    set split 0
    foreach name [dict keys $slow] {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[[$driver getInst] getMaster] ne $master} {
            [$driver getInst] swapMaster $master
            puts "clock: $name's driver [[$driver getInst] getName] upsized"
            continue
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        if {$feed eq "NULL"} {
            continue
        }
        lassign [inst_center [$driver getInst]] dx dy
        set reach 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            lassign [inst_center [$iterm getInst]] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            lappend sinks [list $iterm $distance $x $y]
            set reach [expr {max($reach, $distance)}]
        }
        set far {}
        set sx 0.0
        set sy 0.0
        foreach sink $sinks {
            lassign $sink iterm distance x y
            if {$distance > $reach / 2.0} {
                lappend far $iterm
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {[llength $far] < 2} {
            continue
        }
        set copy [odb::dbInst_create $block $master "clkbuf_split_$split"]
        [$copy findITerm A] connect $feed
        set branch [odb::dbNet_create $block "clknet_split_$split"]
        $branch setSigType CLOCK
        [$copy findITerm Y] connect $branch
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $branch
        }
        $copy setLocation [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]
        $copy setPlacementStatus PLACED
        puts [format "clock: %s split, %d of %d sinks beyond %.1f um on %s" $name [llength $far] [llength $sinks] \
            [expr {$reach / 2.0 / [$block getDbUnitsPerMicron]}] [$copy getName]]
        incr split
    }
    puts "clock: $split slow tree nets split"
}

proc report_clock_tree {file} {
    foreach mode {setup hold} {
        report_clock_skew -$mode -digits 1 >> $file
    }
    report_clock_latency -digits 1 >> $file
}

# Yosys gives an enabled register behind a clock gate a second gate of its own. The pair stays
# unbuffered between them, since the tree builder skips a net with one sink, which put about 200 ps
# more latency on those registers than on the rest. The outer gate's enable is ANDed into the inner
# one, which then takes the clock directly: both enables are sampled while the clock is low, so the
# gated clock is the same.
proc merge_chained_gates {} {
    set block [ord::get_db_block]
    set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set driver [net_driver $clock]
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[llength [$clock getITerms]] == 2} {
            lappend pairs [list $inst [$driver getInst] $clock]
        }
    }
    set inners [lmap pair $pairs {lindex $pair 0}]
    foreach pair $pairs {
        lassign $pair inst outer clock
        if {$outer in $inners} {
            error "clock: [$outer getName] is both behind and ahead of another clock gate"
        }

        # Gate the inner enable with the outer one
        set gate [odb::dbInst_create $block $and_master "[$inst getName]_merged_enable"]
        set enable [odb::dbNet_create $block "[$inst getName]_merged_enable"]
        [$gate findITerm A] connect [[$outer findITerm ENA] getNet]
        [$gate findITerm B] connect [[$inst findITerm ENA] getNet]
        [$gate findITerm Y] connect $enable
        [$inst findITerm ENA] disconnect
        [$inst findITerm ENA] connect $enable
        lassign [inst_center $inst] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        # Take the clock before the outer gate
        set root [[$outer findITerm CLK] getNet]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $root
        odb::dbInst_destroy $outer
        odb::dbNet_destroy $clock
    }
    puts "clock: [llength $pairs] chained clock gates merged"
}

# Clock-aware reordering
#
#   restitch_by_clock STITCHED ORDER_FILE
#                                  once the clock tree is built, reorder each chain of the STITCHED order
#                                  file so that flops on one leaf of the tree follow each other, leaves in
#                                  a serpentine, and write ORDER_FILE; the chain's ends stay where they are

proc read_chains {file} {
    set chains {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^chain (\S+) (\S+) (\S+) ([0-9]+)$} $line -> name in out length]} {
            set chain [dict create name $name in $in out $out length $length flops {}]
            lappend chains $chain
            continue
        }
        set chain [lindex $chains end]
        if {[regexp {^block (\S+) (\S+) ([0-9]+)$} $line -> inst block_chain block_length]} {
            dict set chain block $inst
            dict set chain block_chain $block_chain
            dict set chain block_length $block_length
        } else {
            dict lappend chain flops $line
        }
        lset chains end $chain
    }
    close $stream
    return $chains
}

proc chain_sink {chain last} {
    set block [ord::get_db_block]
    if {[dict exists $chain block]} {
        return [[$block findInst [dict get $chain block]] findITerm "scan_in\[[dict get $chain block_chain]\]"]
    }
    set net [[$block findBTerm [dict get $chain out]] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[$driver getInst] eq $last} {
            return $sink
        }
        set sink [[$driver getInst] findITerm A]
        if {$sink eq "NULL"} {
            break
        }
        set net [$sink getNet]
    }
    error "scan: chain [dict get $chain name] does not end at [$last getName]"
}

proc restitch_by_clock {stitched order_file} {
    set block [ord::get_db_block]
    set chains {}
    foreach chain [read_chains $stitched] {
        set flops [lmap name [dict get $chain flops] {$block findInst $name}]
        if {"NULL" in $flops} {
            error "scan: chain [dict get $chain name] names a flop that is gone"
        }
        set source [[[lindex $flops 0] findITerm SI] getNet]
        set sink [chain_sink $chain [lindex $flops end]]

        # Group the flops by leaf net, and order the leaves by their drivers
        set leaves {}
        foreach inst $flops {
            dict lappend leaves [[$inst findITerm CLK] getNet] $inst
        }
        set drivers {}
        foreach net [dict keys $leaves] {
            set driver [net_driver $net]
            lappend drivers [expr {$driver eq "" ? [lindex [dict get $leaves $net] 0] : [$driver getInst]}]
        }
        set order {}
        foreach driver [order_by_location $drivers] {
            set index [lsearch -exact $drivers $driver]
            lappend order {*}[order_by_location [dict get $leaves [lindex [dict keys $leaves] $index]]]
        }

        # Link the flops again
        set net $source
        foreach inst $order {
            reconnect [$inst findITerm SI] $net
            set net [output_net $inst QN]
        }
        reconnect $sink $net
        dict set chain flops $order
        lappend chains $chain
        puts "scan: chain [dict get $chain name] reordered over [dict size $leaves] clock leaves"
    }

    # Rewrite the order file
    set stream [open $order_file w]
    puts $stream "# [$block getName] scan chains in shift order, written by the flow's stitching stage"
    puts $stream "# and reordered by clock leaf after the tree was built"
    puts $stream "# chain NAME IN OUT LENGTH, then one scan flop a line, or: block INSTANCE CHAIN LENGTH"
    foreach chain $chains {
        puts $stream "chain [dict get $chain name] [dict get $chain in] [dict get $chain out] [dict get $chain length]"
        foreach inst [dict get $chain flops] {
            puts $stream [$inst getName]
        }
        if {[dict exists $chain block]} {
            puts $stream "block [dict get $chain block] [dict get $chain block_chain] [dict get $chain block_length]"
        }
    }
    close $stream
}

