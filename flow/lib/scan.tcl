# Scan replacement
#
#   scan_replace ENABLE_PORT EXEMPT   swap every $plain_flop for $scan_flop except instances matching a pattern
#                                     in EXEMPT (reset synchronizer first stages); SE goes to ENABLE_PORT and SI
#                                     to the flop's own QN until chains are stitched
#   open_clock_gates ENABLE_PORT      connect every ICG test enable that synthesis tied low to ENABLE_PORT
#   scan_census EXEMPT                {scan plain exempt}: flop counts, for reports and checks

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $port"
    }
    return [$bterm getNet]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_replace {enable_port exempt} {
    global plain_flop scan_flop
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set master [[ord::get_db] findMaster $scan_flop]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain_flop} {
            continue
        }
        set name [$inst getName]
        if {[matches_any $name $exempt]} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach pin {D CLK QN} {
            if {[dict get $nets $pin] ne "NULL"} {
                [$scan findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
    puts "scan: $swapped flops replaced by $scan_flop, $kept exempt"
}

proc open_clock_gates {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test [$inst findITerm SE]
        set net [$test getNet]
        if {$net eq $enable} {
            continue
        }
        $test disconnect
        $test connect $enable
        incr opened
        # Remove the tie cell once nothing else uses it
        if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            set tie [[lindex [$net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
    }
    puts "scan: $opened clock gate test enables moved to $enable_port"
}

proc scan_census {exempt} {
    global plain_flop
    set scan 0
    set plain {}
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
            continue
        }
        if {[$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL"} {
            incr scan
        } elseif {[matches_any [$inst getName] $exempt]} {
            incr kept
        } else {
            lappend plain [$inst getName]
        }
    }
    return [list $scan $plain $kept]
}

# Chain stitching
#
#   stitch_chains CHAINS ORDER_FILE   stitch each chain of CHAINS, a list of dicts with keys name, in (scan_in
#                                     port), out (scan_out port), flops (instances in shift order) and, at a top,
#                                     block and block_chain (the hardened block's chain that follows the flops),
#                                     and write the order file that the ECO extends
#   scan_flops EXEMPT                 scan flops not matching EXEMPT, each with its clock port, as {inst port}
#   order_by_location INSTS           a serpentine over two columns: down the west one, up the east one
#   read_chain_lengths FILE           {chain length} from a hardened block's order file

proc scan_flops {exempt} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" || [$master isBlock]} {
            continue
        }
        if {[matches_any [$inst getName] $exempt]} {
            continue
        }
        lappend flops [list $inst [clock_port [$inst findITerm CLK]]]
    }
    return $flops
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_by_location {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[inst_center $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach column [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
        # Strip height that balances the passes across the column against the steps along a strip
        set xs [lsort -integer [lmap item $column {lindex $item 1}]]
        set ys [lsort -integer [lmap item $column {lindex $item 2}]]
        set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
        set strip [expr {max(1, int(sqrt(3.0 * $area / [llength $column])))}]
        set rows [dict create]
        foreach item $column {
            dict lappend rows [expr {[lindex $item 2] / $strip}] $item
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set east [expr {$direction eq "down"}]
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            foreach item $row {
                lappend order [lindex $item 0]
            }
            set east [expr {!$east}]
        }
    }
    return $order
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# The buffer input that a tied scan output port is driven from
proc tied_output_sink {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sink ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan: $port has no driver"
        }
        set master [[$driver getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            if {$sink eq ""} {
                error "scan: $port is tied with no buffer between"
            }
            return $sink
        }
        if {![string match BUF* [$master getName]]} {
            error "scan: $port is driven by [[$driver getInst] getName], not a tie"
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    error "scan: no tie found behind $port"
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    # Remove a tie cell once nothing else uses it
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}

# An input buffer on an unused scan input port
proc scan_input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {[llength [$net getITerms]]} {
        return $net
    }
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master input_$name]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm Y] connect $out
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $out
}

proc read_chain_lengths {file} {
    set lengths {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^chain (\S+) \S+ \S+ ([0-9]+)$} $line -> chain length]} {
            dict set lengths $chain $length
        }
    }
    close $stream
    if {![dict size $lengths]} {
        error "scan: no chain in $file"
    }
    return $lengths
}

proc stitch_chains {chains order_file} {
    set block [ord::get_db_block]
    file mkdir [file dirname $order_file]
    set stream [open $order_file w]
    puts $stream "# [$block getName] scan chains in shift order, written by the flow's stitching stage"
    puts $stream "# chain NAME IN OUT LENGTH, then one scan flop a line, or: block INSTANCE CHAIN LENGTH"
    foreach chain $chains {
        set flops [dict get $chain flops]
        set length [llength $flops]
        set lines {}

        # Find the chain's source
        set in [dict get $chain in]
        set sink ""
        if {[dict exists $chain block]} {
            set hard [$block findInst [dict get $chain block]]
            set sink [$hard findITerm "scan_in\[[dict get $chain block_chain]\]"]
            set net [$sink getNet]
            incr length [dict get $chain block_length]
        } else {
            set net [scan_input_net $in]
        }

        # Link the flops
        foreach inst $flops {
            reconnect [$inst findITerm SI] $net
            set net [output_net $inst QN]
            lappend lines [$inst getName]
        }

        # Close the chain at the block or at the output port
        if {$sink ne ""} {
            reconnect $sink $net
            lappend lines "block [dict get $chain block] [dict get $chain block_chain] [dict get $chain block_length]"
        } else {
            reconnect [tied_output_sink [dict get $chain out]] $net
        }
        puts $stream "chain [dict get $chain name] $in [dict get $chain out] $length"
        puts $stream [join $lines "\n"]
        puts "scan: chain [dict get $chain name] from $in to [dict get $chain out], $length flops"
    }
    close $stream
}
