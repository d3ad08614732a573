# Timing repair on the routed layout

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
set spef build/$block/reports/detail_route.spef
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
report_timing $report_file 10

# Upsize the leaf buffers of slow clock pins
# Two leaves of the port band's data registers slewed at 83 to 91 ps at their clock pins at TT
# against 60 (100 ps at SS here). Each leaf buffer that drives a clock pin slower than 55 ps at SS
# gets the strongest size.
set design [ord::get_db_block]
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
# The fresh route that follows moves wires, so the margins cover what it changes. With 5 ps and no
# slew margin, the slice's first route repair left 9 setup endpoints at -5.9 ps, one hold endpoint
# at -0.1 ps and 20 pins up to 0.43 ns of slew at sign-off.
repair_design -slew_margin 20 -cap_margin 20
allow_repair_flavors
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 12 -setup_margin 10
# Sizing up a net's loads slows its edges, so slew and capacitance are repaired once more: on
# slice-route-07 the QN net of u_accum1/data_q[104], an SDFHx1, went from 218 ps at the start of this
# stage to 326 ps after it, against the Liberty limit of 320.
repair_design -slew_margin 20 -cap_margin 20
join_fence_hold_buffers
detailed_placement

# Route again
# Detailed routing of only the changed nets on the routed layout crashed after a first round with
# 1.5 million markers, so every signal wire is removed and the repaired netlist routed afresh.
foreach net [$design getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The route that detailed routing follows must end without overflow, so the router gets more rounds
# than the global-route stage's estimate.
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file build/$block/reports/congestion_route_repair.rpt
detailed_route -output_drc build/$block/reports/route_repair_drc.rpt -droute_end_iter 19 -save_guide_updates -verbose 1
report_stage $report_file
