# gve_top global routing on low-resistance layers for critical nets
# In top-route-05 the worst path, u_split's seg_data register at x = 17 um into slice 3's pin at x = 460
# um, took 580 ps of wire: one 135 um stretch ran on M2 (46 ohm/um in the kit's RC table against 12 on
# M6). The top's global routes are resistance-aware: the router's critical nets (10% of nets, by
# slack) are steered to the upper layers. The slice keeps the plain router, so its signed-off layout
# is unchanged; every global_route of a top stage that sources this file takes the two options.
if {![llength [info commands ::gve_plain_global_route]]} {
    rename ::global_route ::gve_plain_global_route
    proc ::global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            return [::gve_plain_global_route {*}$args]
        }
        # Fifty rounds of the router's overflow removal, not the flow's ten: on top-route-11 the
        # repaired route ended its ten with 4 gcells one track over in the strip between u_slice0 and
        # u_vecbuf/u_half1; with fifty, a trial from the same tree stage ended both routes with none.
        set at [lsearch -exact $args -congestion_iterations]
        if {$at >= 0} {
            lset args [expr {$at + 1}] 50
        }
        puts "route: global_route $args -resistance_aware -critical_nets_percentage 10"
        return [::gve_plain_global_route {*}$args -resistance_aware -critical_nets_percentage 10]
    }
}
