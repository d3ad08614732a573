# Setup repair in the functional mode
# The flow SDC leaves scan_en and test_mode free and times their paths at the core clock, so that hold
# repair sees the shift paths. Sign-off holds both at 0 in its functional mode and times shift at its
# own period. Left free, the scan_en paths into the slices, which end on the slices' own scan_en
# trees, read -215.4 ps on the routed top of run top-route-04 and led every round of that run's route
# repair, whose 2,600 iterations ended with the worst slack on u_slice3/scan_en unchanged. Each setup
# repair of the top therefore runs with both ports held at 0; hold repair still sees them free.
if {[info commands ::flow_repair_timing] eq ""} {
    rename ::repair_timing ::flow_repair_timing
    proc ::repair_timing {args} {
        set setup [expr {"-setup" in $args}]
        if {$setup} {
            set_case_analysis 0 [get_ports {scan_en test_mode}]
        }
        set status [catch {::flow_repair_timing {*}$args} result options]
        if {$setup} {
            unset_case_analysis [get_ports {scan_en test_mode}]
        }
        return -options $options $result
    }
}
