# Clock tree report across levels

set level $::env(CLOCK_LEVEL)
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/reports/clock"}]
set corners {SS FF}
set skew_share 0.05
file mkdir $out_dir

proc stop {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

proc figure {value} {
    return [format %.1f $value]
}

# Report files
# A level's file holds a few settings lines, then one row for each clock and group of sinks, and at
# the top one row for each slice.
set sink_pattern {^(\S+)\s+(registers|srams|slices)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$}
set cross_pattern {^(u_\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$}
set setting_pattern {^(level|corner|database|constraints|clock driver|parasitics|period \S+|insertion delay|top registers|slice registers)\s{2,}(.+)$}
set heading_pattern {^(clock\s+sinks\s+count\s+min\s+mean\s+max\s+skew|slice\s+clock\s+pin\s+slice registers\s+sum\s+cross-level skew|)$}

proc read_report {file} {
    global sink_pattern cross_pattern setting_pattern heading_pattern
    if {![file exists $file]} {
        error "$file is missing"
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set report [dict create sinks {} slices {}]
    set number 0
    foreach line $lines {
        incr number
        if {[regexp $setting_pattern $line -> key value]} {
            dict set report settings $key $value
        } elseif {[regexp $sink_pattern $line -> clock sinks count min mean max skew]} {
            dict set report sinks $clock $sinks [dict create count $count min $min mean $mean max $max skew $skew]
        } elseif {[regexp $cross_pattern $line -> slice clock pin inside sum skew]} {
            dict set report slices $slice [dict create clock $clock pin $pin inside $inside sum $sum skew $skew]
        } elseif {![regexp $heading_pattern $line]} {
            error "$file line $number not understood: [string range $line 0 79]"
        }
    }
    foreach key {level corner database parasitics} {
        if {![dict exists $report settings $key]} {
            error "$file has no $key line"
        }
    }
    return $report
}

# Summary of both levels
if {$level eq "summary"} {
    set summary $out_dir/summary.rpt
    set handle [open $summary.partial w]
    puts $handle "Clock tree summary, insertion delay and skew in ps\n"
    puts $handle [format "%-10s %-7s %-9s %-10s %6s %8s %8s %8s %6s" level corner clock sinks count min mean max skew]
    set reports {}
    foreach name {gve_slice gve_top} {
        foreach corner $corners {
            if {[catch {read_report $out_dir/${name}_$corner.rpt} report]} {
                close $handle
                stop $report
            }
            dict set reports $name $corner $report
            dict for {clock groups} [dict get $report sinks] {
                dict for {sinks row} $groups {
                    puts $handle [format "%-10s %-7s %-9s %-10s %6d %8s %8s %8s %6s" $name $corner $clock $sinks \
                        [dict get $row count] [dict get $row min] [dict get $row mean] [dict get $row max] [dict get $row skew]]
                }
            }
        }
    }
    puts $handle "\nCross-level skew: a slice's clock pin arrival plus the slice's mean register insertion delay,\nless the mean at the top's registers\n"
    puts $handle [format "%-9s %-7s %8s %8s %8s %8s" slice corner pin slice sum skew]
    set widest 0.0
    foreach corner $corners {
        set top [dict get $reports gve_top $corner]
        dict for {slice row} [dict get $top slices] {
            puts $handle [format "%-9s %-7s %8s %8s %8s %8s" $slice $corner [dict get $row pin] [dict get $row inside] \
                [dict get $row sum] [dict get $row skew]]
            set widest [expr {max($widest, abs([dict get $row skew]))}]
        }
    }
    set period [lindex [dict get $reports gve_top SS settings {period clk}] 0]
    set limit [expr {$skew_share * $period}]
    set verdict [expr {$widest > $limit ? "above" : "within"}]
    puts $handle "\nNote: the largest cross-level skew, [figure $widest] ps, is $verdict 5% of the $period ps period ([figure $limit] ps)."
    foreach name {gve_slice gve_top} {
        foreach corner $corners {
            set settings [dict get $reports $name $corner settings]
            puts $handle "$name $corner: [dict get $settings database], parasitics [dict get $settings parasitics]"
        }
    }
    close $handle
    file rename -force $summary.partial $summary
    set handle [open $summary]
    puts -nonewline [read $handle]
    close $handle
    puts "clock_report: wrote $summary"
    exit 0
}

# One level at one corner
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/${level}_func.sdc"}]
set report_file $out_dir/${level}_$corner.rpt
file delete -force $report_file
puts "clock_report: $level $corner, $database, $sdc"

# Check the inputs
if {$level ni {gve_slice gve_top}} {
    stop "level $level is neither gve_slice nor gve_top"
}
if {$corner ni $corners} {
    stop "corner $corner is neither SS nor FF"
}
if {$database eq ""} {
    stop "$level $corner: no database given"
}
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        stop "$level $corner: $file is missing"
    }
}
source flow/lib/setup.tcl
block_settings $level
if {[info exists block_lefs]} {
    foreach file [concat $block_lefs [dict get $block_libs $corner]] {
        if {![file exists $file]} {
            stop "$level $corner: slice view $file is missing"
        }
    }
    set slice_report [expr {[info exists ::env(CLOCK_SLICE_REPORT)] ? $::env(CLOCK_SLICE_REPORT) : "$out_dir/gve_slice_$corner.rpt"}]
    if {[catch {read_report $slice_report} slice]} {
        stop "$level $corner: $slice"
    }
}

# Load the design at one corner
# A session holds one corner, so that a pin's arrival properties belong to that corner alone.
set_thread_count $flow_threads
read_libraries $corner
read_db $database
apply_cut_resistances
set block [ord::get_db_block]
set ::clock_tree_built 1
# The slice is measured as the top sees it, through its timing views: from its clock pin, with no
# driver at the port. With the SDC's BUFx4 driver and its slew, the slice's mean register insertion
# read 401.7 ps at SS on signoff-06's layout, against the 356.7 ps of the view session.
if {$level eq "gve_slice"} {
    set ::timing_view 1
    set clock_driver "none, as in the timing views"
} else {
    set clock_driver "the constraints' port drivers"
}
read_constraints $sdc

# Extract a routed database, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
    set spef $out_dir/${level}_$corner.spef
    write_spef $spef
    read_spef $spef
    report_parasitic_annotation
    set parasitics "extracted with rcx_patterns.rules"
} else {
    source $flow_platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on M5"
}
set_propagated_clock [all_clocks]
puts "clock_report: parasitics $parasitics"

# Sort the clock sinks
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set macro_masters [dict keys $macro_masters]

# Take a sink's delay midway between its early and late arrival, as the port budgets measure it
proc insertion_delay {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

set delays [dict create]
set pin_delays [dict create]
set unclocked 0
set shared 0
set macro_cells [dict create]
set macro_objects [dict create]
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        dict set macro_cells [get_full_name $cell] $master
        dict set macro_objects [get_full_name $cell] $cell
    }
}

proc add_sink {pin group} {
    upvar #0 delays delays unclocked unclocked shared shared pin_delays pin_delays
    set names [clock_names $pin]
    if {[llength $names] == 0} {
        incr unclocked
        return
    }
    if {[llength $names] > 1} {
        incr shared
        return
    }
    set delay [insertion_delay $pin]
    if {$delay eq ""} {
        incr unclocked
        return
    }
    dict lappend delays [list [lindex $names 0] $group] $delay
    dict set pin_delays [get_full_name $pin] $delay
}

foreach pin [all_registers -clock_pins] {
    if {![dict exists $macro_cells [get_full_name [$pin instance]]]} {
        add_sink $pin registers
    }
}
dict for {name master} $macro_cells {
    set group [expr {$master eq "gve_slice" ? "slices" : "srams"}]
    foreach pin [get_pins -of_objects [dict get $macro_objects $name]] {
        if {[get_property $pin direction] eq "input" && [llength [clock_names $pin]]} {
            add_sink $pin $group
        }
    }
}
puts "clock_report: [llength [dict keys $macro_cells]] macros; $unclocked sinks without a clock arrival, $shared reached by several clocks"

# Write the level's report
set handle [open $report_file.partial w]
puts $handle [format "%-20s%s" level $level]
puts $handle [format "%-20s%s" corner $corner]
puts $handle [format "%-20s%s" database $database]
puts $handle [format "%-20s%s" constraints $sdc]
puts $handle [format "%-20s%s" "clock driver" $clock_driver]
puts $handle [format "%-20s%s" parasitics $parasitics]
puts $handle [format "%-20s%s" "insertion delay" "ps, midway between the early and late rising-edge arrivals"]
foreach clock [all_clocks] {
    puts $handle [format "%-20s%s" "period [get_name $clock]" [figure [get_property $clock period]]]
}
puts $handle ""
puts $handle [format "%-9s %-10s %6s %8s %8s %8s %6s" clock sinks count min mean max skew]
set means [dict create]
foreach key [lsort [dict keys $delays]] {
    lassign $key clock group
    set values [dict get $delays $key]
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $group $mean
    puts $handle [format "%-9s %-10s %6d %8s %8s %8s %6s" $clock $group [llength $values] [figure $min] [figure $mean] \
        [figure $max] [figure [expr {$max - $min}]]]
}
if {![dict exists $means clk registers]} {
    close $handle
    stop "$level $corner: clock clk reaches no register"
}

# Compare each slice's registers with the top's
if {$level eq "gve_top"} {
    if {![dict exists $slice sinks clk registers]} {
        close $handle
        stop "$level $corner: the slice report has no clk registers row"
    }
    set inside [dict get $slice sinks clk registers mean]
    set top_mean [dict get $means clk registers]
    set period [get_property [get_clocks clk] period]
    set limit [expr {$skew_share * $period}]
    puts $handle ""
    puts $handle [format "%-20s%s" "top registers" "mean [figure $top_mean]"]
    puts $handle [format "%-20s%s" "slice registers" "mean [figure $inside], from $slice_report"]
    puts $handle ""
    puts $handle [format "%-9s %-7s %8s %16s %8s %16s" slice clock pin "slice registers" sum "cross-level skew"]
    set slices 0
    foreach inst [lsort [dict keys $macro_cells]] {
        if {[dict get $macro_cells $inst] ne "gve_slice"} {
            continue
        }
        if {![dict exists $pin_delays $inst/clk]} {
            close $handle
            stop "$level $corner: $inst/clk has no clk arrival"
        }
        set pin [dict get $pin_delays $inst/clk]
        set sum [expr {$pin + $inside}]
        set skew [expr {$sum - $top_mean}]
        puts $handle [format "%-9s %-7s %8s %16s %8s %16s" $inst clk [figure $pin] [figure $inside] [figure $sum] [figure $skew]]
        set note [expr {abs($skew) > $limit ? "above" : "within"}]
        puts "clock_report: note: $inst cross-level skew [figure $skew] ps at $corner, $note 5% of the period ([figure $limit] ps)"
        incr slices
    }
    if {!$slices} {
        close $handle
        stop "$level $corner: no gve_slice instance"
    }
}
close $handle

# Read the report back, so that a line the reader does not understand fails here
if {[catch {read_report $report_file.partial} message]} {
    stop "$level $corner: $message"
}
file rename -force $report_file.partial $report_file
set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
puts "clock_report: wrote $report_file"
