# gve_top global routing

source flow/lib/trunks.tcl
source flow/gve_top/trunk_balance.tcl
source flow/gve_top/func_setup.tcl
source flow/gve_top/route_layers.tcl

# Read the SDC on placement estimates
# The port delays' reference register is chosen when the SDC is read (see the tree stage). Read before
# any wire was estimated, it was u_tree/res_credit[3] on top-route-17, 170 ps after the mean on the
# estimates, and the channel inputs read up to -164 ps there.
estimate_parasitics -placement
read_deferred_constraints

# Balance the slices' trunks on a first global route
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
set slice_pins [lmap inst [insts_of gve_slice u_slice*] {$inst findITerm clk}]
set slice_latency [dict create \
    SS [view_clock_latency $slice_views/gve_slice_SS.latency] \
    FF [view_clock_latency $slice_views/gve_slice_FF.latency]]
rebalance_block_trunks $slice_pins $slice_latency

# Drop the first route's congestion markers
# The router keeps its last congestion markers in the database and does not clear them when a later
# route ends without overflow, and the route report reads them: in a trial, the six gcells that this
# first route left over stood in the database after the final route had ended with none.
foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
        puts "route: [$category getMarkerCount] congestion markers of the first route dropped"
        odb::dbMarkerCategory_destroy $category
    }
}

# Legalize the pad buffers and estimate afresh
# Repair after the second route stopped with EST-0104 (inconsistent parasitics state) when the
# trunks were edited on the first route's parasitics and not estimated again before it.
detailed_placement
estimate_parasitics -placement

# Route and repair
source flow/lib/route.tcl
