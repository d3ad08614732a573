# Timing repair on the routed layout

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
set spef build/$block/reports/detail_route.spef
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
report_timing $report_file 10

# Note where every cell stands
set placed {}
set connected {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set connected [$inst getName] $nets
}

# Upsize the leaf buffers of slow clock pins
# Two leaves of the port band's data registers slewed at 83 to 91 ps at their clock pins at TT
# against 60 (100 ps at SS here). Each leaf buffer that drives a clock pin slower than 55 ps at SS
# gets the strongest size.
global_route -start_incremental
set block [ord::get_db_block]
set strongest [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set upsized {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= 55.0} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getMaster] ne $strongest} {
        $inst swapMaster $strongest
        dict set upsized [$inst getName] 1
    }
}
puts "route repair: [dict size $upsized] clock leaf buffers upsized"

# Repair slew and capacitance, setup, then hold at both corners
repair_design
allow_repair_flavors
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 5
detailed_placement

# Unroute the nets of new, moved and resized cells
set touched {}
set present {}
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
dict for {name nets} $connected {
    if {![dict exists $present $name]} {
        foreach net_name $nets {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net_name $net
            }
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route repair: [dict size $touched] nets unrouted"
global_route -end_incremental -congestion_report_file build/$block/reports/congestion_route_repair.rpt

# Route the changed nets
detailed_route -output_drc build/$block/reports/route_repair_drc.rpt -droute_end_iter 19 -save_guide_updates -verbose 1
report_stage $report_file
