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
        # Repair slew, capacitance and fanout in RVT
        # The slice pins carry no slew limit, so wires across the bus channel to slices 2 and 3
        # are buffered by length, at most 150 um a segment.
        estimate_parasitics -placement
        repair_design -max_wire_length 150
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
