# Cell counts by kind

set kinds {logic "scan flops" "clock tree" "taps and endcaps" ties "port buffers" "hold buffers" "other repair"}
set apart {macros fillers}
set repair_prefixes {place wire load_slew rebuffer clone max_length}

proc say {text} {
    puts "cell_kinds: $text"
}

proc stop {text} {
    say "FAIL $text"
    exit 1
}

# Check the inputs
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {gve_slice gve_top}} {
    stop "LEVEL must be gve_slice or gve_top, not \"$level\""
}
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    stop "ODB is not set"
}
set odb $::env(ODB)
if {![file isfile $odb]} {
    stop "$odb is missing"
}

# Read the database
say "reading $odb"
if {[catch {read_db $odb} message]} {
    stop "$odb could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$odb holds no block"
}
if {[$block getName] ne $level} {
    stop "$odb holds [$block getName], not $level"
}
set insts [$block getInsts]
say "[llength $insts] instances in $level"

# Take the name below the hierarchy
# Clock tree cells carry their net's name, in which an escaped slash is not a separator.
proc leaf_name {name} {
    if {[regexp {^.*[^\\]/(.*)$} $name -> leaf]} {
        return $leaf
    }
    return $name
}

# Shorten a name to its prefix
proc name_prefix {leaf} {
    if {[regexp {^_[0-9]+_} $leaf]} {
        return _N_
    }
    # Name trunk pads apart from the trunks that they pad
    if {[string match trunk_* $leaf]} {
        if {[regexp {_((?:[a-z]+_)?pad)_[0-9]+$} $leaf -> pad]} {
            return trunk_*_$pad
        }
        return trunk
    }
    regexp {^[^0-9\\]*} $leaf prefix
    return [string trimright $prefix _]
}

# Find cells on the clock network
proc on_clock_net {inst} {
    set master [[$inst getMaster] getName]
    set buffer [regexp {^(BUF|HB|INV|CKINV)} $master]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal] || ($buffer && [$iterm isInputSignal])} {
            return 1
        }
    }
    return 0
}

# Sort one instance
# The order matters: a flop's clock pin and a macro's are on clock nets too, and the name rules
# apply only to cells off the clock network.
proc cell_kind {inst} {
    global repair_prefixes
    set master [$inst getMaster]
    set master_name [$master getName]
    set leaf [leaf_name [$inst getName]]
    if {[$master isBlock]} {
        return macros
    }
    if {[$master getType] eq "CORE_SPACER"} {
        return fillers
    }
    if {[string match TAPCELL* $master_name]} {
        return "taps and endcaps"
    }
    if {[regexp {^TIE(HI|LO)} $master_name]} {
        return ties
    }
    if {[string match ICG* $master_name]} {
        return "clock tree"
    }
    if {[regexp {^(SDF|DFF)} $master_name]} {
        return "scan flops"
    }
    if {[on_clock_net $inst]} {
        return "clock tree"
    }
    if {$leaf eq [$inst getName] && [regexp {^(input|output)([0-9]+$|_)} $leaf]} {
        return "port buffers"
    }
    # Route repair's hold buffers, and the hold ECO stage's (hold_eco_bufN)
    if {[regexp {^hold[0-9]+$} $leaf] || [regexp {^hold_eco_buf[0-9]+$} $leaf]} {
        return "hold buffers"
    }
    if {[regexp "^([join $repair_prefixes |])\[0-9\]+\$" $leaf]} {
        return "other repair"
    }
    # Match synthesized cells
    # The clock stage names the enable gate of two merged clock gates after the inner gate.
    if {[regexp {^_[0-9]+_(?:_near[0-9]+)?$} $leaf] || [string match *_merged_enable $leaf]} {
        return logic
    }
    return ""
}

# Classify every instance
say "classifying"
foreach kind [concat $kinds $apart] {
    dict set counts $kind 0
}
set unclassified {}
set unplaced {}
set plain_flops {}
set prefixes {}
set macro_masters {}
foreach inst $insts {
    set kind [cell_kind $inst]
    if {$kind eq ""} {
        lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    dict incr counts $kind
    if {![$inst isPlaced] && $kind ne "fillers"} {
        lappend unplaced [$inst getName]
    }
    switch -- $kind {
        macros {
            dict incr macro_masters [[$inst getMaster] getName]
        }
        "scan flops" {
            if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
                lappend plain_flops [$inst getName]
            }
        }
        "clock tree" - "port buffers" - "hold buffers" - "other repair" {
            set prefix [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG" : [name_prefix [leaf_name [$inst getName]]]}]
            dict incr prefixes [list $kind $prefix]
        }
    }
}

# Report the name prefixes per kind
foreach kind {"clock tree" "port buffers" "hold buffers" "other repair"} {
    set parts {}
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $prefixes] {
        if {[lindex $key 0] eq $kind} {
            lappend parts "[lindex $key 1] $count"
        }
    }
    if {[llength $parts]} {
        say "$kind by prefix: [join $parts {, }]"
    }
}
say "macros by master: [join [lmap {name count} $macro_masters {string cat $name " " $count}] {, }]"
say [string trimright "flops without scan pins: [llength $plain_flops] [lrange $plain_flops 0 9]"]

# Add up the kinds
set sum 0
foreach kind $kinds {
    incr sum [dict get $counts $kind]
}
set total 0
foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        incr total
    }
}

# Print the table
puts ""
puts [format "%-22s %8s %7s" "$level" cells share]
foreach kind $kinds {
    set count [dict get $counts $kind]
    puts [format "%-22s %8d %6.1f%%" $kind $count [expr {100.0 * $count / max($total, 1)}]]
}
puts [format "%-22s %8d %6.1f%%" "standard cells" $total 100.0]
foreach kind $apart {
    puts [format "%-22s %8d" "$kind (apart)" [dict get $counts $kind]]
}
puts ""

# Judge the counts
if {[llength $unclassified]} {
    say "unclassified, first 10: [join [lrange $unclassified 0 9] {; }]"
    stop "instances fitting no kind: [llength $unclassified]"
}
if {$sum != $total} {
    stop "the kinds add up to $sum, not to the $total standard cells"
}
if {[llength $unplaced]} {
    say "not placed, first 10: [join [lrange $unplaced 0 9] {; }]"
    stop "[llength $unplaced] instances are not placed"
}
say "PASS $level: $total standard cells in [llength $kinds] kinds, [dict get $counts macros] macros apart"
