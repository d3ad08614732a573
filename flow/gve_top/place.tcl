# gve_top placement

source flow/gve_top/func_setup.tcl

# Report the west leg's utilization
# The top's logic and SRAMs are counted over the leg's core, from the die's west edge to the notch
# and from the slices' north edge to the core's north edge. Repeaters in the bus channel and the
# band under the slices are counted apart.
proc report_leg {file} {
    global leg_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set slice_top 0
    foreach inst [insts_of gve_slice] {
        set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
    set leg_x1 [expr {round($leg_width * $dbu)}]
    set leg_area [expr {double($leg_x1 - [$core xMin]) * ([$core yMax] - $slice_top) / $dbu / $dbu}]
    set leg_cells 0.0
    set channel_cells 0
    set channel_area 0.0
    set band_cells 0
    set band_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "gve_slice"} {
            continue
        }
        set box [$inst getBBox]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$box yMax] <= $slice_top} {
            incr band_cells
            set band_area [expr {$band_area + $area}]
        } elseif {([$box xMin] + [$box xMax]) / 2 < $leg_x1} {
            set leg_cells [expr {$leg_cells + $area}]
        } else {
            incr channel_cells
            set channel_area [expr {$channel_area + $area}]
        }
    }
    set report [open $file a]
    puts $report [format "west leg %.1f um2, cells, taps and SRAMs %.1f um2, utilization %.1f%%" \
        $leg_area $leg_cells [expr {100 * $leg_cells / $leg_area}]]
    puts $report [format "bus channel and east: %d cells, %.1f um2" $channel_cells $channel_area]
    puts $report [format "band under the slices: %d cells, %.1f um2" $band_cells $band_area]
    close $report
}

# Copy each gate that a port's buffer drives for every square of SIZE um that holds its loads
# Buffers between the gate and its loads are removed first; repair buffers the copies' nets again.
proc split_port_fanout {port size} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]

    # Move the port's buffer beside the pin
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set row_height [expr {round(0.27 * $dbu)}]
    set y [expr {[$core yMin] + (([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height * $row_height}]
    $buffer setLocation [$core xMin] $y
    $buffer setPlacementStatus PLACED

    set copies 0
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
        set gate [$load getInst]
        if {$gate eq $buffer || ![$load isInputSignal] || [is_flop $gate]} {
            continue
        }

        # Gather the gate's loads through its buffer tree
        set leaves {}
        set tree {}
        set nets {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend tree $inst
                    lappend nets [[$inst findITerm Y] getNet]
                } else {
                    lappend leaves $iterm
                }
            }
        }
        if {[llength $leaves] <= 16} {
            continue
        }

        # Group the loads by square
        set groups [dict create]
        foreach iterm $leaves {
            lassign [[$iterm getInst] getLocation] x y
            dict lappend groups [list [expr {$x / round($size * $dbu)}] [expr {$y / round($size * $dbu)}]] $iterm
        }

        # Copy the gate into each square
        set index 0
        dict for {square members} $groups {
            set name [$gate getName]_near$index
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            set net [odb::dbNet_create $block ${name}_out]
            set sum_x 0
            set sum_y 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $net
            }
            foreach iterm [$gate getITerms] {
                set twin [$copy findITerm [[$iterm getMTerm] getName]]
                if {[$iterm isOutputSignal]} {
                    $twin connect $net
                } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    $twin connect [$iterm getNet]
                }
            }
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $copy setPlacementStatus PLACED
            incr index
        }
        puts "place: [$gate getName] copied into $index squares for [llength $leaves] loads, [llength $tree] buffers removed"
        incr copies $index

        # Remove the old gate and its buffer tree
        foreach inst [concat $tree [list $gate]] {
            set nets_of_inst [lmap iterm [$inst getITerms] {$iterm getNet}]
            odb::dbInst_destroy $inst
            foreach net $nets_of_inst {
                if {$net ne "NULL" && $net ne $output && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    if {!$copies} {
        error "place: no gate of $port's buffer was copied"
    }
}

switch $stage {
    global_place {
        # Place for timing and routability
        global_placement -timing_driven -routability_driven -density $place_density
        estimate_parasitics -placement
        report_stage $report_file
        report_leg $report_file
        report_timing $report_file 10
    }
    repair {
        # Split the result ready's select by place
        # vu_res_ready selects all 256 vu_res_data registers within its cycle, and they spread up to
        # 57 um from the west edge. On top-route-07 the port's buffer and the ready gates sat 55 um east
        # of the pin beside the result buffer's other ready logic, and the select ran out and back
        # (-98.6 ps at sign-off). The buffer now stands at the pin and each gate has a copy among its
        # loads in every 16 um square.
        split_port_fanout vu_res_ready 16.0

        # Repair slew, capacitance and fanout in RVT
        # The slice pins carry no slew limit, so wires across the bus channel to slices 2 and 3
        # are buffered by length, at most 100 um a segment. At 150 um, a BUFx16f at the far end of
        # a 145 um segment of the seg_data bus slewed 0.464 ns at SS (top-route-08).
        estimate_parasitics -placement
        repair_design -max_wire_length 100
        repair_tie_fanout $tie_lo_cell/L
        repair_tie_fanout $tie_hi_cell/H

        # Repair setup with LVT and SLVT allowed
        # Buffer removal is skipped: it took out the repeaters of the scan_en branch to slice 3 and
        # left 330 um of that wire undriven.
        allow_repair_flavors
        repair_timing -setup -repair_tns 100 -skip_buffer_removal
        report_stage $report_file
        report_leg $report_file
        report_timing $report_file 10
    }
    detail_place {
        # Legalize
        # Timing repair may leave a few cells in the notch, which is 84 um high, so a cell may move
        # up to 100 um to reach a row.
        detailed_placement -max_displacement {100 100}
        optimize_mirroring
        check_placement
        estimate_parasitics -placement
        report_stage $report_file
        report_leg $report_file
        report_timing $report_file 10
    }
}
