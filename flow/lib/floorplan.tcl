# Floorplan procedures
#
#   snap VALUE GRID                     VALUE rounded down to a multiple of GRID (um)
#   snap_up VALUE GRID                  VALUE rounded up to a multiple of GRID (um)
#   insts_of MASTER_PATTERN [NAME_PATTERN]   placed or unplaced instances by master and name, sorted by name
#   track_positions LAYER FROM TO       the layer's track coordinates (um) between FROM and TO across its direction
#   place_pin_row PINS SIDE FROM TO LAYER   PINS in the given order along SIDE (north, south, east, west),
#                                       spread evenly over the tracks between FROM and TO
#   port_cells PORTS                    the flops that capture or drive PORTS, with the buffers and
#                                       inverters between (net_driver comes from scan.tcl)
#   mark_unplaced                       status UNPLACED on cells still without one, which check_placement
#                                       would otherwise take as placed at the origin
#   bus_bits NAME WIDTH                 NAME[0] to NAME[WIDTH-1]
#   make_fence NAME INSTS BOX           an exclusive region for INSTS (box in um)

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc insts_of {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc track_positions {layer_name from to} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set dbu [$block getDbUnitsPerMicron]
    if {[$layer getDirection] eq "VERTICAL"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set found {}
    foreach coordinate $coordinates {
        set um [expr {double($coordinate) / $dbu}]
        if {$um >= $from && $um <= $to} {
            lappend found $um
        }
    }
    return $found
}

proc place_pin_row {pins side from to layer} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tracks [track_positions $layer $from $to]
    set count [llength $pins]
    if {$count == 0} {
        return
    }
    set step [expr {[llength $tracks] / $count}]
    if {$step < 2} {
        error "place_pin_row: $count pins need [expr {2 * $count}] $layer tracks between $from and $to, found [llength $tracks]"
    }
    set first [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set depth [expr {4 * $width}]
    set index 0
    foreach pin $pins {
        set along [lindex $tracks [expr {$first + $index * $step}]]
        switch $side {
            north {set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]; set size [list $width $depth]}
            south {set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]]; set size [list $width $depth]}
            east {set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]; set size [list $depth $width]}
            west {set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along]; set size [list $depth $width]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc is_passthrough {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Inputs are followed forward to flop D pins, outputs back to the driving flop
proc port_cells {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set frontier [list $net]
            for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
                set next {}
                foreach net $frontier {
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        if {[$iterm isOutputSignal]} {
                            continue
                        }
                        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                            dict set found [$inst getName] $inst
                        } elseif {[is_passthrough $inst]} {
                            dict set found [$inst getName] $inst
                            lappend next [[$inst findITerm Y] getNet]
                        }
                    }
                }
                set frontier $next
            }
        } else {
            for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
                set driver [net_driver $net]
                if {$driver eq ""} {
                    break
                }
                set inst [$driver getInst]
                dict set found [$inst getName] $inst
                if {![is_passthrough $inst]} {
                    break
                }
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    return [dict values $found]
}

proc mark_unplaced {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            $inst setPlacementStatus UNPLACED
        }
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc make_fence {name insts box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $region
}

# Add the hold buffers between a fenced group's cells and its ports to the group
# Hold repair leaves its buffers in no group, so legalization put those of the slice's port band
# outside the fence, along its edge, where their wires overflowed the router. A chain of hold
# buffers joins the group when every other cell on its nets belongs to it.
proc join_fence_hold_buffers {} {
    set block [ord::get_db_block]
    set joined 0
    set seen [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match hold* [$inst getName]] || [dict exists $seen [$inst getName]]} {
            continue
        }
        set chain {}
        set groups [dict create]
        set open [list $inst]
        dict set seen [$inst getName] 1
        while {[llength $open]} {
            set cell [lindex $open 0]
            set open [lrange $open 1 end]
            lappend chain $cell
            foreach iterm [$cell getITerms] {
                if {(![$iterm isInputSignal] && ![$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach other [[$iterm getNet] getITerms] {
                    set neighbour [$other getInst]
                    if {[$neighbour getGroup] eq "NULL" && [string match hold* [$neighbour getName]]} {
                        if {![dict exists $seen [$neighbour getName]]} {
                            dict set seen [$neighbour getName] 1
                            lappend open $neighbour
                        }
                    } elseif {$neighbour ne $cell} {
                        dict set groups [$neighbour getGroup] 1
                    }
                }
            }
        }
        if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL"} {
            set group [lindex [dict keys $groups] 0]
            foreach cell $chain {
                $group addInst $cell
                incr joined
            }
        }
    }
    puts "floorplan: $joined hold buffers joined their fences"
}
