# gve_top final steps

# Draw the channel ports' joins
# Each channel port lies exactly over the slice pin that it feeds, so the router draws no wire and
# extraction finds no parasitics on the 4,344 channel nets. A wire inside both pin shapes, as long as
# the pin, gives each net its join.
set joined 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![string match pc* [$bterm getName]] || [$net getWire] ne "NULL"} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set half [expr {[$layer getWidth] / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {[$box yMin] + $half}]
    $encoder addPoint $x [expr {[$box yMax] - $half}]
    $encoder end
    incr joined
}
puts "final: $joined channel nets joined"
