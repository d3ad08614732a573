# Target figures of the final layouts

source flow/lib/setup.tcl

# Load the floorplan check's procedures and targets, without running its checks
set handle [open scripts/check_floorplan.tcl]
set command ""
foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^(proc|set targets) } $command]} {
        eval $command
    }
    set command ""
}
close $handle

# Keep the floorplan check's verdict text, whose figure is read back below
proc pass {what message} {
    set ::measured($what) $message
}

proc fail {what message} {
    set ::measured($what) $message
}

set level $::env(TARGET_LEVEL)
set database $::env(TARGET_DATABASE)
puts "target_figures: $level, $database"
block_settings $level
read_platform
read_db $database
set block [ord::get_db_block]
set figures [dict create $level.database $database]

# Count cells by flavour, apart from fill and decap (CORE SPACER) and taps (CORE WELLTAP)
set counts [dict create cells 0 slvt_cells 0 lvt_cells 0 rvt_cells 0 tap_cells 0 fill_cells 0 decap_cells 0]
set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        dict incr counts [expr {[string match DECAP* [$master getName]] ? "decap_cells" : "fill_cells"}]
        lappend spacers $inst
    } elseif {$type eq "CORE_WELLTAP"} {
        dict incr counts tap_cells
    } elseif {[string match CORE* $type]} {
        dict incr counts cells
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
            error "[$master getName] is of no known threshold flavour"
        }
        dict incr counts [dict get {SL slvt_cells L lvt_cells R rvt_cells} $flavor]
    }
}
dict for {key value} $counts {
    dict set figures $level.$key $value
}

# Measure utilization as the floorplan check does, without fill and decap
foreach inst $spacers {
    odb::dbInst_destroy $inst
}
check_utilization $level [dict get $targets $level]
if {![info exists measured(utilization)] || ![regexp {^([0-9.]+)%} $measured(utilization) -> percent]} {
    error "check_utilization gave no figure"
}
dict set figures $level.utilization_pct $percent

# Measure the channels between neighbouring slices
if {$level eq "gve_top"} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gve_slice"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box xMax]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set widest 0.0
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set widest [expr {max($widest, [um [expr {[lindex $right 0] - [lindex $left 1]}]])}]
    }
    dict set figures $level.slices [llength $boxes]
    dict set figures $level.channel_um [format %.3f $widest]
}

# Write the report
set handle [open $::env(FIGURES).partial w]
dict for {key value} $figures {
    puts $handle "$key=$value"
}
close $handle
file rename -force $::env(FIGURES).partial $::env(FIGURES)
puts "target_figures: wrote $::env(FIGURES)"
