# Slice pin order

proc say {text} {
    puts "pin_order: $text"
}

proc stop {text} {
    say "FAIL $text"
    exit 1
}

proc um {value} {
    return [format "%.3f" [expr {double($value) / $::dbu}]]
}

# Check the inputs
foreach name {PIN_DB PIN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set database $::env(PIN_DB)
if {![file isfile $database]} {
    stop "$database is missing"
}

# Read the database
say "reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Sort each signal pin to its edge
# A pin belongs to the die edge that its shape touches; a pin on no edge, or on two, stops the run.
set rows {N {} E {} S {} W {}}
set straps {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend straps [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        stop "$name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box yMax] == [$die yMax]} { lappend edges N }
    if {[$box xMax] == [$die xMax]} { lappend edges E }
    if {[$box yMin] == [$die yMin]} { lappend edges S }
    if {[$box xMin] == [$die xMin]} { lappend edges W }
    if {[llength $edges] != 1} {
        stop "$name touches [expr {[llength $edges] ? [join $edges {, }] : {no edge}}]"
    }
    set edge [lindex $edges 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$edge in {N S}} {
        set along $x
        set width [expr {[$box xMax] - [$box xMin]}]
        set depth [expr {[$box yMax] - [$box yMin]}]
    } else {
        set along $y
        set width [expr {[$box yMax] - [$box yMin]}]
        set depth [expr {[$box xMax] - [$box xMin]}]
    }
    dict lappend rows $edge [list $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y $width $depth]
    incr pins
}
if {!$pins} {
    stop "$database has no signal pins"
}

# Write the table
set stream [open $::env(PIN_OUT) w]
puts $stream "# gve_slice pin order, written by scripts/pin_order.tcl from the slice's final database. Regenerate it with make pin-order-update, and check it with make pin-order."
puts $stream "# Pin centres in um from the slice's southwest corner, width along the edge and depth into the slice."
puts $stream "# N and S run from west to east, E and W from south to north."
puts $stream [format "# %-4s %5s  %-24s %-9s %-5s %9s %9s %7s %7s" edge order pin direction layer x y width depth]
foreach edge {N E S W} {
    set order 0
    foreach row [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $rows $edge]]] {
        lassign $row along name direction layer x y width depth
        incr order
        puts $stream [format "%-6s %5d  %-24s %-9s %-5s %9s %9s %7s %7s" $edge $order $name $direction $layer [um $x] [um $y] [um $width] [um $depth]]
    }
    say "$edge edge: $order pins"
}

# List the supply straps
puts $stream "# Supply pins, one row a strap: net, layer, lower left and upper right corner in um."
foreach strap [lsort -index 0 [lsort -real -index 3 [lsort -real -index 2 $straps]]] {
    lassign $strap name layer x0 y0 x1 y1
    puts $stream [format "supply %-5s %-5s %9s %9s %9s %9s" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $stream
say "wrote $::env(PIN_OUT): $pins signal pins, [llength $straps] supply straps"
