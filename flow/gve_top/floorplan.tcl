# gve_top floorplan

# Swap in scan flops and open the inferred clock gates in shift
scan_replace scan_en $scan_exempt
open_clock_gates scan_en

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Find the slices in channel order
set slices [insts_of gve_slice u_slice*]
if {[llength $slices] != 4} {
    error "expected four gve_slice instances, found [llength $slices]"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height

# Find the SRAMs
set vector_buffers [insts_of fakeram_256x128 u_vecbuf/*]
set result_buffers [insts_of fakeram_256x128 u_resbuf/*]
if {[llength $vector_buffers] != 2 || [llength $result_buffers] != 2} {
    error "expected two vector and two result buffer SRAMs"
}
lassign [master_size [lindex $vector_buffers 0]] sram_width sram_height

# Count the top's own area
set cell_area 0.0
set tree_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    lassign [master_size $inst] width height
    if {[[$inst getMaster] getName] eq "gve_slice"} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        continue
    }
    set cell_area [expr {$cell_area + $width * $height}]
    if {[string match u_tree/* [$inst getName]]} {
        set tree_area [expr {$tree_area + $width * $height}]
    }
}

# Size the west leg
# The top's logic and its SRAMs fill the west leg's core to 54%, with 10% allowed for repair
# buffers and the taps:
#   leg core area = (cells x 1.10 + SRAMs) / 0.54, at the plan's width of 175 um
# The core is inset by 2.16 um from the die's west and north edges (see the outline). The leg is
# never lower than 90 um, which leaves the upright SRAMs (84 um) their halos.
set pin_inset 2.16
set growth 1.10
set leg_area [expr {($cell_area * $growth + $macro_area) / 0.54}]
set leg_height [expr {max(90.0, ceil($leg_area / ($leg_width - $pin_inset) / 0.27) * 0.27 + $pin_inset)}]
puts [format "floorplan: cells %.1f um2 (tree %.1f), SRAMs %.1f um2, west leg %.1f x %.2f um" \
    $cell_area $tree_area $macro_area $leg_width $leg_height]

# Outline
# Slices lie on a grid of 0.432 um, the common multiple of the site width (0.054) and the M5 pitch
# (0.048), so their pins stay on the top's tracks. The bus channel under the notch is 26 um high, and
# the notch takes the rest of the die's height east of the leg.
set slice_grid 0.432
set slice_gap 10.0
set edge_gap 4.0
set slice_pitch [expr {ceil(($slice_width + $slice_gap) / $slice_grid) * $slice_grid}]
set slice_x0 [expr {ceil($edge_gap / $slice_grid) * $slice_grid}]
set die_width [expr {ceil(($slice_x0 + 3 * $slice_pitch + $slice_width + $edge_gap) / 0.054) * 0.054}]

# Leave a band of rows under the slices
# Each channel port meets a buffer of the top's in the band, which also takes the hold delay of the
# port paths, since the slice's registers and the top's are never clocked exactly together. The
# slices then sit a halo and two rows above the band, on a multiple of 0.576 um, the common multiple
# of the M2, M4 and M6 pitches, so that their pins and obstructions keep the top's tracks. The grid's
# M5 straps stop short of the halo and skipped a rail that lay within one row of it, so rows keep
# two rows away from the slices' halos on both sides.
set band_rows 12
set band_height [expr {($band_rows + 1) * 0.27}]
set slice_y [expr {ceil(($band_height + 0.54 + $macro_halo) / 0.576) * 0.576}]
set slice_top [expr {$slice_y + $slice_height}]
set die_height [expr {$slice_top + $leg_height}]
# The notch's edges lie on the global router's grid of 0.57 um cells. On top-route-07 the west edge
# fell 10 nm inside a cell, which the router counted free, and detailed routing left an M2 spacing
# marker against the edge there.
set gcell_size 0.57
set notch_x [expr {floor($leg_width / $gcell_size) * $gcell_size}]
set notch_y [expr {ceil(($slice_top + $bus_height) / $gcell_size) * $gcell_size}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f)" $die_width $die_height \
    [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]

# Inset the core from the west, north and south edges
# The east edge has no pins. To the west and north, the inset keeps the power straps, which end at
# the core's edge, clear of the pins on the die's edge. To the south, one row keeps the band's first
# rail inside the die.
initialize_floorplan -site $flow_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $pin_inset 0.27 $die_width [expr {$die_height - $pin_inset}]]
source $flow_platform/openRoad/make_tracks.tcl

# Place the slices along the south edge, channel 0 to the west
set channel 0
foreach inst $slices {
    set x [expr {$slice_x0 + $channel * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
    puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $slice_y]
    incr channel
}

# Place the SRAMs upright in the west leg
# An SRAM's pins lie on its west edge in R0, so MY turns them east. The vector buffers stand at the
# west edge, both facing east. The result buffers face each other across a channel, just west of
# the tree, which takes the leg's east end at the notch's inner corner. They stand at least 12 rows
# and a halo below the core's north edge. Centred in the leg on top-route-07, they left 12.7 um above slice 0,
# where its north pins' wires turn east, and 38 gcells of that strip overflowed at global route.
set sram_channel 12.0
set tree_width [expr {ceil($tree_area * $growth / 0.54 / $leg_height)}]
# Their south edges lie on a multiple of 4.56 um, which is on both the M4 pin pitch (0.048) and the
# global router's cells (0.57): at 174.432 um, 12 nm into a cell, that cell kept 6 horizontal tracks and
# overflowed in top-trial-08.
set sram_y [expr {floor(($die_height - $pin_inset - 12 * 0.27 - $macro_halo - $sram_height) / 4.56) * 4.56}]
set result_x [expr {$leg_width - $tree_width - 2 * $sram_width - $sram_channel}]
set sram_columns [list \
    [lindex $vector_buffers 0] [expr {$pin_inset + $macro_halo}] MY \
    [lindex $vector_buffers 1] [expr {$pin_inset + $macro_halo + $sram_width + $sram_channel}] MY \
    [lindex $result_buffers 0] $result_x MY \
    [lindex $result_buffers 1] [expr {$result_x + $sram_width + $sram_channel}] R0]
foreach {inst x orient} $sram_columns {
    set x [snap $x 0.054]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
    puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $sram_y $orient]
}

# Set halos and fix the macros
foreach inst [concat $slices $vector_buffers $result_buffers] {
    odb::dbBox_create $inst [um $macro_halo] [um $macro_halo] [um $macro_halo] [um $macro_halo]
    $inst setPlacementStatus FIRM
}

# Cut rows out of the rectangles given in um
proc cut_rows_in {rects} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach rect $rects {
            lassign [lmap value $rect {um $value}] rx0 ry0 rx1 ry1
            if {$ry1 <= $y0 || $ry0 >= $y1} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$rx1 <= $sx0 || $rx0 >= $sx1} {
                    lappend kept $span
                    continue
                }
                if {$rx0 > $sx0} {
                    lappend kept [list $sx0 $rx0]
                }
                if {$rx1 < $sx1} {
                    lappend kept [list $rx1 $sx1]
                }
            }
            set spans $kept
        }
        if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set site_width [$site getWidth]
        odb::dbRow_destroy $row
        set index 0
        foreach span $spans {
            lassign $span sx0 sx1
            set first [expr {int(ceil(double($sx0) / $site_width)) * $site_width}]
            set count [expr {($sx1 - $first) / $site_width}]
            if {$count < 1} {
                continue
            }
            odb::dbRow_create $block ${name}_$index $site $first $y0 $orient HORIZONTAL $count $site_width
            incr index
        }
    }
}

# Keep rows off the slices, the channels between them, the notch and the SRAMs
# The buses of slices 2 and 3 turn from the bus channel into the west leg at the notch's inner
# corner. On top-route-06, with rows up to the notch's obstruction, the detailed router left all of
# its 52 markers within 2 um of that corner (173.7-175.1, 177.7-185.0 um), between the cells' pins,
# the rails and the obstruction's edge, and its last 15 rounds (90 of its 136 minutes) were spent
# there. Rows keep 5.4 um clear of the corner on both sides, from 5.4 um below the notch to 8.1 um
# above it, and 1.08 um clear of the notch's west edge above that, so that the turning wires have
# free tracks and no cell pin stands against the obstruction. The notch's south edge lies on a row
# boundary, where the rail of the row below would run along the obstruction's edge, so that row goes
# too.
set corner_clear 5.4
set edge_clear 1.08
set row_cuts [list \
    [list 0 $band_height $die_width [expr {$slice_top + $macro_halo + 0.54}]] \
    [list $notch_x [expr {$notch_y - 0.27}] $die_width $die_height] \
    [list [expr {$notch_x - $corner_clear}] [expr {$notch_y - $corner_clear}] \
        [expr {$notch_x + $corner_clear}] [expr {$notch_y + 8.1}]] \
    [list [expr {$notch_x - $edge_clear}] $notch_y $notch_x $die_height]]
foreach inst [concat $vector_buffers $result_buffers] {
    set box [$inst getBBox]
    lappend row_cuts [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
cut_rows_in $row_cuts

# Block the notch on every layer
# OpenROAD's die is a rectangle, so the notch for the sideband and thermal controller is a hard
# placement blockage and a routing obstruction on M1 to M9.
odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
}

# Keep logic out of the bus channel
# The channel under the notch carries the buses of slices 2 and 3. A soft blockage keeps logic out
# and still admits the repeaters that repair inserts.
set bus_channel [odb::dbBlockage_create $block [um $notch_x] [um $slice_top] [um $die_width] [um $notch_y]]
$bus_channel setSoft

# Keep the top's wires off the slices below M7
# The slice abstract covers its occupied layers. These obstructions cover M1 to M6 whatever it
# holds, short of the slice's pin bands on its north and south edges.
foreach inst $slices {
    set box [$inst getBBox]
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [$box xMin] [expr {[$box yMin] + [um 0.5]}] [$box xMax] [expr {[$box yMax] - [um 0.5]}]
    }
}

# Insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
mark_unplaced

# Place the channel ports under the slice pins
# Each channel port is drawn on the die's south edge straight below the slice pin that it serves,
# on the same M5 track, so its wire to the band's buffer and on to the pin runs straight up.
set channel_ports 0
foreach inst $slices {
    set slice_bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box yMin] != $slice_bottom} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set width [expr {[$box dx] / double($dbu)}]
        set depth [expr {[$box dy] / double($dbu)}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer [$layer getName] \
            -location [list $x [expr {$depth / 2.0}]] -pin_size [list $width $depth] -placed_status
        incr channel_ports
    }
}
puts "floorplan: $channel_ports channel ports on the slice pins"
if {$channel_ports != 8 * 543} {
    error "expected [expr {8 * 543}] channel ports on the slices' south edges, placed $channel_ports"
}

# Place the vector unit pins on the west edge of the west leg
# They are on M6, the lowest layer that crosses the vector buffers. Result pins take the south half
# and vector pins the north half, each bus in bit order from south to north.
set result_pins [concat vu_res_valid vu_res_ready [bus_bits vu_res_lane_valid 8] [bus_bits vu_res_data 256]]
set vector_pins [concat vu_vec_valid vu_vec_ready [bus_bits vu_vec_data 128]]
set west_from [expr {$slice_top + 2.0}]
set west_to [expr {$die_height - 2.0}]
set west_split [expr {$west_from + ($west_to - $west_from) * [llength $result_pins] / ([llength $result_pins] + [llength $vector_pins])}]
place_pin_row $result_pins west $west_from $west_split M6
place_pin_row $vector_pins west $west_split $west_to M6

# Place the AXI4-Lite, clock, reset and test pins on the north edge of the west leg
# axi_clk sits among the AXI pins, so the master and the engine see one clock edge. The core clock,
# the resets and the test pins follow to the east, short of the notch.
set axi_pins [concat [bus_bits axi_awaddr 12] axi_awvalid axi_awready [bus_bits axi_wdata 32] [bus_bits axi_wstrb 4] \
    axi_wvalid axi_wready axi_clk axi_bvalid axi_bready [bus_bits axi_bresp 2] axi_arvalid axi_arready \
    [bus_bits axi_araddr 12] axi_rvalid axi_rready [bus_bits axi_rdata 32] [bus_bits axi_rresp 2]]
set test_pins [concat clk rst_n rst_axi_n scan_en test_mode [bus_bits scan_in 9] [bus_bits scan_out 9]]
place_pin_row $axi_pins north 10.0 100.0 M5
place_pin_row $test_pins north 105.0 [expr {$leg_width - 5.0}] M5

# Buffer the ports
# Every port meets a buffer of the top's own. The other ports' buffers are left to global placement.
set unbuffered [dict create]
foreach inst [$block getInsts] {
    dict set unbuffered [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach inst [$block getInsts] {
    if {![dict exists $unbuffered [$inst getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}

# Place the channel ports' buffers in the band under their pins
# The slice's channel budget counts one buffer and the band's wire (section Port budgets), so each
# buffer stands in the band straight above its pin, fixed, and the power stage keeps it from repair.
# Buffers are taken in pin order, each into the band row where it lands nearest its pin, past the taps.
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $band_height]} {
        lappend band_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSite] [$row getOrient]]
    }
}
set band_rows [lsort -integer -index 0 $band_rows]
set taps_in_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend taps_in_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set channel_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match pc* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set buffers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $buffers] != 1 || [dict exists $unbuffered [[lindex $buffers 0] getName]]} {
        error "channel port [$bterm getName] has no buffer of its own"
    }
    set box [$bterm getBBox]
    lappend channel_buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $buffers 0]]
}
set frontier [lmap row $band_rows {lindex $row 1}]
set largest_move 0
foreach pair [lsort -integer -index 0 $channel_buffers] {
    lassign $pair target inst
    set width [[$inst getMaster] getWidth]
    set best ""
    set index 0
    foreach row $band_rows {
        lassign $row y x0 x1 site
        set step [$site getWidth]
        set x [expr {max([lindex $frontier $index], $target - $width / 2)}]
        set x [expr {$x0 + (($x - $x0 + $step - 1) / $step) * $step}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach tap [expr {[dict exists $taps_in_row $y] ? [dict get $taps_in_row $y] : {}}] {
                lassign $tap tx0 tx1
                if {$x < $tx1 && $x + $width > $tx0} {
                    set x [expr {$x0 + (($tx1 - $x0 + $step - 1) / $step) * $step}]
                    set moved 1
                }
            }
        }
        if {$x + $width <= $x1} {
            set move [expr {abs($x + $width / 2 - $target)}]
            if {$best eq "" || $move < [lindex $best 0]} {
                set best [list $move $index $x $y [lindex $row 4]]
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "no room in the band for [$inst getName]"
    }
    lassign $best move index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset frontier $index [expr {$x + $width}]
    set largest_move [expr {max($largest_move, $move)}]
}
puts [format "floorplan: %d channel port buffers in the band, at most %.2f um across from their pins" \
    [llength $channel_buffers] [expr {$largest_move / double($dbu)}]]

# Check
require_legal_macros
require_row_taps 30

# The slices' scan outputs stay constants until the chains are stitched
require_constrained [lmap chain {0 1 2 3 4 5 6 7} {string cat "scan_out\[$chain\]"}]
report_stage $report_file
