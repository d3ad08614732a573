# gve_slice floorplan

# Swap in scan flops and open the inferred clock gates in shift
scan_replace scan_en $scan_exempt
open_clock_gates scan_en

# Size the core
# The core is sized for 52% utilization, cells and macros over the core, from the synthesized netlist
# (LOOKAHEAD_DEPTH 16) and the growth that its first placement measured:
#   standard cells at synthesis, 31,589 cells and 7,393 flops     4,582 um2
#   scan flops, 7,393 x (0.3645 - 0.2916)                          539 um2
#   port buffers and taps                                          313 um2
#   placement repair                                               384 um2
#   placed standard cells                                        5,818 um2
#   macros, 8 x 8.36 x 28 + 33.25 x 46.8                         3,429 um2
#   core at 52%, (5,818 + 3,429) / 0.52                         17,782 um2
# The plan's aspect of 110 x 132 gives 121.7 x 146.1 um, rounded to 2,254 sites and 541 rows. The
# LOOKAHEAD_DEPTH 8 netlist (31,044 cells, 7,932 flops) places at 51.5%.
set core_width 121.716
set core_height 146.07
set margin 1.08
initialize_floorplan -site $flow_site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $flow_platform/openRoad/make_tracks.tcl
apply_routing_layers

# Buffer the ports, so the top sees one cell behind each pin
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Name the core edges
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_width + $margin}]
set core_y1 [expr {$core_height + $margin}]
set middle [expr {($core_x0 + $core_x1) / 2}]

# Find the macros
set accumulators {}
foreach pc {0 1} {
    dict set accumulators $pc [insts_of fakeregfile_64x64 [dict get $accumulator_macros $pc]]
    if {[llength [dict get $accumulators $pc]] != 4} {
        error "expected four accumulator macros for PC$pc, found [llength [dict get $accumulators $pc]]"
    }
}
set staging [insts_of fakeram7_64x256]
if {[llength $staging] != 1} {
    error "expected one staging SRAM, found [llength $staging]"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set accumulator_master [[lindex [dict get $accumulators 0] 0] getMaster]
set accumulator_width [expr {[$accumulator_master getWidth] / double($dbu)}]
set accumulator_height [expr {[$accumulator_master getHeight] / double($dbu)}]

# Size the port register band
# The channel port registers and port buffers sit in a band along the south edge. Filled to 60%, the
# band and the macro rows above it left 8,334 global-route overflows on M3 and M5, so it is filled to 40%.
set channel_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match pc* [$bterm getName]]} {
        lappend channel_ports [$bterm getName]
    }
}
set band_cells [port_cells $channel_ports]
set band_area 0.0
foreach inst $band_cells {
    set master [$inst getMaster]
    set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_height 0.27
set band_height [expr {ceil($band_area / $band_fill / $core_width / $row_height) * $row_height}]
puts "floorplan: [llength $band_cells] port cells, [format %.1f $band_area] um2, band [format %.2f $band_height] um"

# Place the accumulator stacks
# Each PC's four macros stand in one stack against its own side of the core, lanes 0 and 1 at the
# bottom, with their pin edges facing the middle. The accumulate logic of each macro then lies in open
# rows beside its pins, and the band's read data rises beside the stack rather than under it.
set stack_y [snap_up [expr {$core_y0 + $band_height + $macro_halo + $accumulator_gap}] 2.16]
foreach pc {0 1} {
    if {$pc == 0} {
        set x $core_x0
        set orientation MY
    } else {
        set x [snap [expr {$core_x1 - $accumulator_width}] 0.054]
        set orientation R0
    }
    set y $stack_y
    foreach macro [dict get $accumulators $pc] {
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
        set y [snap_up [expr {$y + $accumulator_height + 2 * $macro_halo}] 2.16]
    }
}
puts "floorplan: accumulator stacks from y [format %.2f $stack_y] to [format %.2f [expr {$y - 2 * $macro_halo}]]"

# Place the staging SRAM against the core's north edge, just east of the north pins, pins facing west
set staging_master [[lindex $staging 0] getMaster]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]
set north_pins_end [expr {$core_x0 + $north_pin_span}]
set staging_x [snap [expr {$north_pins_end + $macro_halo + 1.0}] 0.054]
set staging_y [snap [expr {$core_y1 - $staging_height}] 0.048]
place_macro -macro_name [[lindex $staging 0] getName] -location [list $staging_x $staging_y] -orientation R0

# Set halos and fix the macros
# A halo box holds the keep-out distances on the left, bottom, right and top.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [insts_of fake*] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}

# Fence the port register band
make_fence port_band $band_cells [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $band_height}]]

# Place the channel pins
# PC0 takes the west half of the south edge and PC1 the east half. Read data lies at the outer end,
# below its accumulator stack, and write data and the command towards the middle, under the path from
# the staging SRAM.
foreach pc {0 1} {
    set pins [concat [bus_bits pc${pc}_rdata 256] pc${pc}_rdata_valid [bus_bits pc${pc}_wdata 256] \
        [bus_bits pc${pc}_cmd 28] pc${pc}_cmd_valid pc${pc}_cmd_ready]
    if {$pc == 0} {
        place_pin_row $pins south $core_x0 [expr {$middle - 0.5}] M5
    } else {
        place_pin_row [lreverse $pins] south [expr {$middle + 0.5}] $core_x1 M5
    }
}

# Place the north pins
# All north pins lie in the west of the edge, so slice 1's stay west of the top's bus channel. The segment
# bus comes last, beside the staging SRAM's pin edge.
set control_pins [concat tile_valid tile_ready tile_mode [bus_bits tile_rows 11] [bus_bits tile_groups 7] \
    [bus_bits tile_chunks 5] [bus_bits tile_row_base 14] [bus_bits cfg_tfaw 6] [bus_bits cfg_trrd 4] \
    [bus_bits cfg_tccds 3] [bus_bits cfg_tccdl 4] [bus_bits cfg_tmac 5] rst_n clk scan_en test_mode \
    [bus_bits scan_in 2] [bus_bits scan_out 2]]
set result_pins [concat res_valid res_credit [bus_bits res_lane_valid 8] [bus_bits res_group 6] [bus_bits res_data 256]]
set segment_pins [concat seg_valid seg_ready [bus_bits seg_data 128]]
place_pin_row [concat $control_pins $result_pins $segment_pins] north $core_x0 $north_pins_end M5

# Insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
mark_unplaced

# Check
require_legal_macros
require_row_taps 30
require_constrained
report_stage $report_file
