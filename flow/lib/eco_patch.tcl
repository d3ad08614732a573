# Functional ECO helpers

# Join aliases of one net
# Each net of the new netlist goes by one root name, so that the aliases from flattening meet.
proc eco_root {net} {
    while {[info exists ::eco_parent($net)]} {
        set net $::eco_parent($net)
    }
    return $net
}

proc eco_join {a b} {
    set a [eco_root $a]
    set b [eco_root $b]
    if {$a ne $b} {
        set ::eco_parent($b) $a
    }
}

# Find a pin's direction
proc pin_direction {master pin} {
    set key $master/$pin
    if {![info exists ::eco_direction($key)]} {
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "eco: cell $master of the new netlist is not in the libraries"
        }
        set mterm [$db_master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "eco: cell $master has no pin $pin"
        }
        set ::eco_direction($key) [$mterm getIoType]
    }
    return $::eco_direction($key)
}

# Read the flattened new netlist
# BLIF from write_blif -cname -conn has one cell a line, which Tcl reads far faster than Verilog.
proc read_flat_netlist {file} {
    foreach name {eco_parent eco_cell eco_driver eco_loads} {
        array unset ::$name
    }
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream

    # Join the aliases first
    foreach line $lines {
        if {[string match ".conn *" $line]} {
            eco_join [lindex [split $line " "] 1] [lindex [split $line " "] 2]
        }
    }

    # Record cells, drivers and loads
    # A cell's line gives its pins and the next line its name.
    foreach line $lines {
        set words [split [string trim $line] " "]
        switch -- [lindex $words 0] {
            .inputs {
                foreach port [lrange $words 1 end] {
                    set ::eco_driver([eco_root $port]) [list port $port]
                }
            }
            .outputs {
                foreach port [lrange $words 1 end] {
                    lappend ::eco_loads([eco_root $port]) [list port $port]
                }
            }
            .cname {
                set name [lindex $words 1]
                set master [lindex $previous 1]
                set pins {}
                foreach pair [lrange $previous 2 end] {
                    set at [string first = $pair]
                    set pin [string range $pair 0 [expr {$at - 1}]]
                    set net [eco_root [string range $pair [expr {$at + 1}] end]]
                    lappend pins $pin $net
                    if {[pin_direction $master $pin] eq "OUTPUT"} {
                        set ::eco_driver($net) [list $name $pin]
                    } else {
                        lappend ::eco_loads($net) [list $name $pin]
                    }
                }
                set ::eco_cell($name) [list $master $pins]
            }
        }
        set previous $words
    }
    foreach constant {{$false 0} {$true 1}} {
        lassign $constant net value
        set ::eco_driver([eco_root $net]) [list constant $value]
    }
    puts "eco: read [array size ::eco_cell] cells of the new netlist"
}

# Spell a name as the database does
# The database keeps the escapes that the Verilog reader gave bus brackets in instance names.
proc db_name {name} {
    return [string map {[ {\[} ] {\]}} $name]
}

# Find a new pin's net
proc eco_pin_net {cell pin} {
    foreach {name net} [lindex $::eco_cell($cell) 1] {
        if {$name eq $pin} {
            return $net
        }
    }
    return ""
}

# Find a new register's old twin
proc old_register {cell} {
    if {[info exists ::eco_register($cell)]} {
        return $::eco_register($cell)
    }
    set inst [[ord::get_db_block] findInst [db_name $cell]]
    return [expr {$inst eq "NULL" ? "" : $inst}]
}

# Trace a new net's source
# Buffers and inverters are passed, and the inversions counted.
proc new_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign $::eco_driver([eco_root $net]) cell pin
        if {$cell eq "port" || $cell eq "constant"} {
            return [list $cell $pin $inverted]
        }
        set master [lindex $::eco_cell($cell) 0]
        if {[is_register $master]} {
            return [list register [db_name $cell] $inverted]
        }
        if {![regexp {^(BUF|INV)} $master kind]} {
            return [list gate $cell $inverted]
        }
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        set net [eco_pin_net $cell A]
    }
    return {}
}

# Trace an old net's source
proc old_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $inst]} {
            return [list register [$inst getName] $inverted]
        }
        if {![regexp {^(BUF|INV|HB)} $master kind]} {
            return [list gate [$inst getName] $inverted]
        }
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Find a new register's clock root
# A clock gate of the new netlist is found through a register that it clocks and that the database
# holds under the same name.
proc new_clock_root {cell} {
    set block [ord::get_db_block]
    set clock [eco_root [eco_pin_net $cell CLK]]
    lassign $::eco_driver($clock) driver pin
    if {$driver eq "port"} {
        return [[$block findBTerm $pin] getNet]
    }
    foreach load $::eco_loads($clock) {
        set sibling [$block findInst [db_name [lindex $load 0]]]
        if {$sibling ne "NULL" && [is_flop $sibling]} {
            return [clock_root [[$sibling findITerm CLK] getNet]]
        }
    }
    return ""
}

# Pair the renamed registers
# A register is named after the output port that it drives, so a renamed port renames it, and the
# two revisions numbered the bits of the row-count array in opposite slot order. A new register that
# the database lacks by name is paired with the one unmatched old register of the same name but for
# its cell type, or else of the same data source and clock root; the rest are new.
proc match_registers {} {
    set block [ord::get_db_block]
    array unset ::eco_register
    set named {}
    set unnamed {}
    foreach cell [lsort [array names ::eco_cell]] {
        if {![is_register [lindex $::eco_cell($cell) 0]]} {
            continue
        }
        set inst [$block findInst [db_name $cell]]
        if {$inst eq "NULL"} {
            lappend unnamed $cell
        } else {
            dict set named $inst 1
        }
    }
    set lost {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst] && ![[$inst getMaster] isBlock] && ![dict exists $named $inst]} {
            lappend lost $inst
        }
    }
    set still {}
    foreach cell $unnamed {
        set stem [register_stem [db_name $cell]]
        set found [lmap inst $lost {expr {[register_stem [$inst getName]] eq $stem ? $inst : [continue]}}]
        if {[llength $found] == 1} {
            set lost [pair_register $cell [lindex $found 0] $lost]
        } else {
            lappend still $cell
        }
    }
    set added {}
    foreach cell $still {
        set key [list [new_source [eco_pin_net $cell D]] [new_clock_root $cell]]
        set found {}
        foreach inst $lost {
            if {[list [old_source [[$inst findITerm D] getNet]] [clock_root [[$inst findITerm CLK] getNet]]] eq $key} {
                lappend found $inst
            }
        }
        if {[llength $found] > 1} {
            error "eco: register $cell of the new netlist matches [llength $found] registers of the database"
        }
        if {[llength $found]} {
            set lost [pair_register $cell [lindex $found 0] $lost]
        } else {
            lappend added $cell
        }
    }
    if {[llength $lost]} {
        error "eco: [llength $lost] registers of the database are not in the new netlist: [lmap inst [lrange $lost 0 9] {$inst getName}]"
    }
    return $added
}

# Pair a new register with a database register; returns the unpaired rest
proc pair_register {cell inst lost} {
    set ::eco_register($cell) $inst
    puts "eco: register $cell is [$inst getName] of the database"
    return [lsearch -all -inline -not -exact $lost $inst]
}

# Strip the cell type from a register's name
# Yosys names a register after its cell type, which an added enable or reset changes ($_DFF_P_ to
# $_DFFE_PP_), so two registers of one name but for that suffix are one register.
proc register_stem {name} {
    regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} stem
    return $stem
}

proc is_register {master} {
    set db_master [[ord::get_db] findMaster $master]
    return [expr {[$db_master isSequential] && ![string match ICG* $master] && ![$db_master isBlock]}]
}

# Make a free name in a unit
proc eco_unique {kind name} {
    set block [ord::get_db_block]
    set unit [file dirname $name]
    set base [expr {$unit eq "." ? "" : "$unit/"}]revb_$kind
    for {set index [incr ::eco_serial]} {1} {incr index} {
        set candidate $base$index
        if {[$block findInst $candidate] eq "NULL" && [$block findNet $candidate] eq "NULL"} {
            set ::eco_serial $index
            return $candidate
        }
    }
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [eco_unique net $name]]
    lappend ::eco_nets $net
    return $net
}

# Get or make an output's net
proc output_pin_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [eco_new_net $name]
    }
    return [$iterm getNet]
}

# Move a pin
# The net it leaves is kept for the sweep.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco_left $old
    }
    $iterm connect $net
}

# Copy a net's fan-in cone
# The cone is copied gate by gate back to the registers, macros and ports that the database holds.
# Buffers are left out. A new register is made as its scan twin, with its clock, scan enable and scan
# input joined later.
proc eco_net {net} {
    set net [eco_root $net]
    if {[info exists ::eco_map($net)]} {
        return $::eco_map($net)
    }
    if {![info exists ::eco_driver($net)]} {
        error "eco: net $net of the new netlist has no driver"
    }
    set block [ord::get_db_block]
    lassign $::eco_driver($net) cell pin

    # Ports
    # An input is taken after its port buffer and any hold buffers ahead of it, as revision A's own
    # loads take it.
    if {$cell eq "port"} {
        set db_net [[$block findBTerm $pin] getNet]
        while 1 {
            set loads [lmap iterm [$db_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            set db_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        set ::eco_map($net) $db_net
        return $db_net
    }
    if {$cell eq "constant"} {
        error "eco: net $net of the new netlist is a constant without a tie cell"
    }

    # Registers and macros the database holds
    lassign $::eco_cell($cell) master pins
    set db_master [[ord::get_db] findMaster $master]
    if {[$db_master isBlock]} {
        set inst [$block findInst [db_name $cell]]
        if {$inst eq "NULL"} {
            error "eco: macro $cell is not in the database"
        }
        set ::eco_map($net) [output_pin_net $inst $pin $cell]
        return $::eco_map($net)
    }
    if {[is_register $master]} {
        set inst [old_register $cell]
        if {$inst ne ""} {
            set ::eco_map($net) [output_pin_net $inst $pin $cell]
            return $::eco_map($net)
        }

        # New register
        if {$master ne $::plain_flop} {
            error "eco: new register $cell is a $master, which has no scan twin here"
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_flop] [db_name $cell]]
        lappend ::eco_insts $inst
        lappend ::eco_registers [list $inst [eco_pin_net $cell CLK]]
        set ::eco_map($net) [output_pin_net $inst $pin $cell]
        foreach {name input} $pins {
            if {$name ne $pin && $name ne "CLK"} {
                move_pin [$inst findITerm $name] [eco_net $input]
            }
        }
        puts "eco: new register [$inst getName]"
        return $::eco_map($net)
    }

    # Buffers
    if {[string match BUF* $master]} {
        set ::eco_map($net) [eco_net [eco_pin_net $cell A]]
        return $::eco_map($net)
    }

    # Gates
    set inst [odb::dbInst_create $block $db_master [eco_unique cell $cell]]
    lappend ::eco_insts $inst
    set ::eco_map($net) [output_pin_net $inst $pin $cell]
    foreach {name input} $pins {
        if {$name ne $pin} {
            move_pin [$inst findITerm $name] [eco_net $input]
        }
    }
    return $::eco_map($net)
}

# Find a port's output buffer
proc port_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "eco: port $port has no output buffer"
}

# Move the changed loads
# LOADS are patterns of INSTANCE/PIN or of output ports, whose buffer's input is then the load.
proc patch_loads {loads} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [array names ::eco_loads] {
        foreach load $::eco_loads($net) {
            lassign $load cell pin
            if {$cell eq "port"} {
                if {![matches_any $pin $loads]} {
                    continue
                }
                set iterm [[port_buffer $pin] findITerm A]
            } else {
                if {![matches_any $cell/$pin $loads]} {
                    continue
                }
                set inst [old_register $cell]
                if {$inst eq ""} {
                    set inst [$block findInst [db_name $cell]]
                }
                if {$inst eq "NULL"} {
                    error "eco: load $cell/$pin is not in the database"
                }
                set iterm [$inst findITerm $pin]
            }
            set db_net [eco_net $net]
            if {[$iterm getNet] ne $db_net} {
                move_pin $iterm $db_net
                incr moved
            }
        }
    }
    return $moved
}

# Sweep the dead gates
# Registers and macros that drive nothing any more stay, and are listed.
proc sweep_dead_gates {} {
    set removed {}
    set queue $::eco_left
    set ::eco_left {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[catch {$net getName}] || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set loaded 1
            }
        }
        if {$loaded} {
            lappend ::eco_left $net
            continue
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            puts "eco: [$inst getName] drives nothing now and stays"
            lappend ::eco_left $net
            continue
        }
        set inputs {}
        set live 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                foreach load [$other getITerms] {
                    if {![$load isOutputSignal]} {
                        set live 1
                    }
                }
                if {[llength [$other getBTerms]]} {
                    set live 1
                }
            } else {
                lappend inputs $other
            }
        }
        if {$live} {
            continue
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend queue {*}$inputs
    }
    return $removed
}

# Locate a pin
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[info exists ::eco_planned($inst)]} {
        return $::eco_planned($inst)
    }
    if {![$inst isPlaced]} {
        return ""
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Plan a place for each new cell
# Cells are first planned at the centre of their loads, from the loads back: a cell waits until every
# new cell that it drives has a place. In a loop, as through a register that toggles, the cells go by
# the loads that have places already.
proc plan_places {insts} {
    array unset ::eco_planned
    set waiting $insts
    set partial 0
    while {[llength $waiting]} {
        set still {}
        foreach inst $waiting {
            set points {}
            set ready 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal] || [$load getInst] eq $inst} {
                        continue
                    }
                    set point [pin_point $load]
                    if {$point eq ""} {
                        set ready 0
                    } else {
                        lappend points $point
                    }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            if {!$ready && !($partial && [llength $points])} {
                lappend still $inst
                continue
            }
            if {![llength $points]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && [net_driver $net] ne ""} {
                        set point [pin_point [net_driver $net]]
                        if {$point ne ""} {
                            lappend points $point
                        }
                    }
                }
            }
            if {![llength $points]} {
                error "eco: no place found for [$inst getName]"
            }
            set ::eco_planned($inst) [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
                [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
        }
        if {[llength $still] == [llength $waiting]} {
            if {$partial} {
                error "eco: the new cells [lmap inst [lrange $still 0 4] {$inst getName}] wait on each other for a place"
            }
            set partial 1
        } else {
            set partial 0
        }
        set waiting $still
    }

    # Settle the cells between their neighbours
    # Each round moves a cell to the mean of the other pins of its new nets and, on a net that the
    # database had, of the pin nearest to it, where the new branch will join that net.
    set fresh {}
    foreach net $::eco_nets {
        dict set fresh $net 1
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $insts {
            lassign $::eco_planned($inst) x y
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                set others {}
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        set point [pin_point $other]
                        if {$point ne ""} {
                            lappend others $point
                        }
                    }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                if {[dict exists $fresh $net]} {
                    lappend points {*}$others
                } elseif {[llength $others]} {
                    set nearest [lindex [lsort -integer -index 0 [lmap point $others {
                        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
                    }]] 0]
                    lappend points [lrange $nearest 1 2]
                }
            }
            if {[llength $points]} {
                set ::eco_planned($inst) [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
                    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
            }
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $insts {
        lassign $::eco_planned($inst) x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Lock the old cells
proc lock_old_cells {new} {
    set ::eco_status {}
    set fresh [lmap inst $new {$inst getId}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact -integer $fresh [$inst getId]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            lappend ::eco_status $inst
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_old_cells {} {
    foreach inst $::eco_status {
        $inst setPlacementStatus PLACED
    }
    set ::eco_status {}
}

# Find a clock net's root
# The root is the clock gate output or the port net that the tree starts from.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Find the nearest clock leaf
# Leaves that clock no register, as the SRAMs' own buffers, are passed over.
proc nearest_clock_leaf {inst clock} {
    set block [ord::get_db_block]
    lassign $::eco_driver([eco_root $clock]) cell pin
    if {$cell eq "port"} {
        set root [[$block findBTerm $pin] getNet]
    } else {
        set root ""
        foreach load $::eco_loads([eco_root $clock]) {
            set sibling [old_register [lindex $load 0]]
            if {$sibling ne ""} {
                set root [clock_root [[$sibling findITerm CLK] getNet]]
                break
            }
        }
        if {$root eq ""} {
            error "eco: no register of the database shares the clock of [$inst getName]"
        }
    }
    lassign [inst_center $inst] x y
    set best ""
    set nearest inf
    foreach leaf [tree_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set clocks_registers 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [is_flop [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
                set clocks_registers 1
            }
        }
        if {!$clocks_registers} {
            continue
        }
        lassign [inst_center [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf below [$root getName] for [$inst getName]"
    }
    return [list $best $nearest]
}

# Find the nearest cell
proc nearest_inst {insts x y} {
    set best ""
    set nearest inf
    foreach inst $insts {
        lassign [inst_center $inst] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $inst
        }
    }
    return $best
}

# Trace a scan input's source
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# List the new cells
proc new_cells {start} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# List the changed nets
proc changed_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    foreach net $::eco_left {
        if {![catch {$net getName}]} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

# Hold the old cells and nets
# Macros stay free, since the repair can't buffer a net in front of a dont_touch pin and has no other
# size of a macro to choose.
proc hold_unchanged {insts nets} {
    set fresh {}
    foreach object [concat $insts $nets] {
        dict set fresh $object 1
    }
    set ::eco_held {}
    set design [ord::get_db_block]
    foreach inst [$design getInsts] {
        if {![dict exists $fresh $inst] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch 1
            lappend ::eco_held $inst
        }
    }
    foreach net [$design getNets] {
        if {![dict exists $fresh $net] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::eco_held $net
        }
    }
}

proc release_unchanged {} {
    foreach object $::eco_held {
        $object setDoNotTouch 0
    }
    set ::eco_held {}
}

# Buffer the macro loads
proc buffer_macro_pins {master} {
    set buffers {}
    set db_master [[ord::get_db] findMaster $master]
    foreach net $::eco_nets {
        if {[catch {$net getName}]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
            }
        }
        if {[llength $pins] < 2} {
            continue
        }
        set buffer [odb::dbInst_create [ord::get_db_block] $db_master [eco_unique buffer [$net getName]]]
        lappend ::eco_insts $buffer
        [$buffer findITerm A] connect $net
        set out [eco_new_net [$net getName]]
        [$buffer findITerm Y] connect $out
        foreach iterm $pins {
            move_pin $iterm $out
        }
        lappend buffers $buffer
    }
    return $buffers
}

# Give new loads on old nets a buffer of their own
# Returns the buffers and, for each, the driver it is to stand beside.
proc shield_old_nets {master} {
    set db_master [[ord::get_db] findMaster $master]
    set new_cells [dict create]
    foreach inst $::eco_insts {
        dict set new_cells $inst 1
    }
    set nets [dict create]
    foreach inst $::eco_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "" || [dict exists $new_cells [$driver getInst]]} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $new_cells [$load getInst]]} {
                    dict set nets $net $driver
                }
            }
        }
    }
    set shields {}
    dict for {net driver} $nets {
        set buffer [odb::dbInst_create [ord::get_db_block] $db_master [eco_unique shield [$net getName]]]
        lappend ::eco_insts $buffer
        [$buffer findITerm A] connect $net
        set out [eco_new_net [$net getName]]
        [$buffer findITerm Y] connect $out
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [dict exists $new_cells [$load getInst]]} {
                move_pin $load $out
            }
        }
        lappend shields [list $buffer $driver]
    }
    return $shields
}

# Count the change
# The stage stops when more than LIMIT cells are added or moved.
proc count_change {start limit} {
    set design [ord::get_db_block]
    set added [llength [new_cells $start]]
    set moved 0
    set removed 0
    dict for {name place} $start {
        set inst [$design findInst $name]
        if {$inst eq "NULL"} {
            incr removed
        } elseif {"[$inst getLocation] [$inst getOrient]" ne $place} {
            incr moved
        }
    }
    if {$added + $moved > $limit} {
        error "eco: $added cells added and $moved moved, over the limit of $limit"
    }
    return [list $added $moved $removed]
}

# Count the route markers
proc drc_markers {file} {
    return [regexp -all -line {^\s*violation type} [read_text $file]]
}

# Report the changed paths
# Setup is judged in the functional mode, with scan_en and test_mode held low as sign-off holds them:
# free, scan_en reaches the new flops' SE pins at the full core clock. Hold is judged with both free,
# so that the new shift paths count too.
proc report_changed_timing {cells label} {
    set pins [new_cell_pins $cells]
    set report [open $::report_file a]
    foreach corner {SS FF} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        set setup [worst_slack [find_timing_paths -through $pins -path_delay max -corner $corner -group_path_count 1]]
        unset_case_analysis [get_ports {scan_en test_mode}]
        set hold [worst_slack [find_timing_paths -through $pins -path_delay min -corner $corner -group_path_count 1]]
        set line [format "eco: %s, paths through new cells at %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
        puts $line
        puts $report $line
    }
    close $report
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    report_checks -through $pins -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $::report_file
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_checks -through $pins -path_delay min -corner FF -digits 1 >> $::report_file
}

# Report the whole layout's worst slack, judged as the changed paths are
proc report_design_timing {} {
    set report [open $::report_file a]
    foreach corner {SS FF} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        set setup [worst_slack [find_timing_paths -path_delay max -corner $corner -group_path_count 1]]
        unset_case_analysis [get_ports {scan_en test_mode}]
        set hold [worst_slack [find_timing_paths -path_delay min -corner $corner -group_path_count 1]]
        set line [format "eco: every path at %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
        puts $line
        puts $report $line
    }
    close $report
}

proc new_cell_pins {cells} {
    set pins {}
    foreach inst $cells {
        lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
    return $pins
}

proc worst_slack {ends} {
    set worst inf
    foreach end $ends {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
    return $worst
}

# Speed up the new cells on failing paths
# Each new gate on a functional path under MARGIN of setup slack moves one flavour faster, in rounds.
# Registers keep RVT. The swap goes through the timer, so that its graph follows.
proc speed_up_new_cells {cells margin} {
    set fresh {}
    foreach inst $cells {
        dict set fresh [$inst getName] 1
    }
    set pins [new_cell_pins $cells]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set swapped 0
    for {set round 0} {$round < 8} {incr round} {
        set chosen {}
        foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $margin] {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst ne "NULL" && [dict exists $fresh [$inst getName]] && ![[$inst getMaster] isSequential]} {
                    dict set chosen [$inst getName] [$pin instance]
                }
            }
        }
        set changed 0
        dict for {name sta_inst} $chosen {
            set master [[sta::sta_to_db_inst $sta_inst] getMaster]
            set twin [$master getName]
            foreach {from to} {_R _L _L _SL} {
                if {[regsub "ASAP7_75t$from\$" [$master getName] "ASAP7_75t$to" twin]} {
                    break
                }
            }
            set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
            if {$twin ne [$master getName] && $lib_cell ne "" && [replace_cell $sta_inst $lib_cell]} {
                incr changed
            }
        }
        incr swapped $changed
        if {!$changed} {
            break
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return $swapped
}

# List the nets at markers
# The report names nets as the database does, brackets escaped.
proc marker_nets {file} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read_text $file]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

# Find a cell that the router's log names
proc find_log_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name, which the router's log names"
    }
    return $inst
}

proc read_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}
