# gve_top settings

# Synthesis
set synth_units {gve_clkrst gve_axil gve_ctrl gve_vecbuf gve_split gve_tree gve_resbuf}
set synth_blackboxes {gve_slice}
set synth_abc speed
set synth_adder_map 0
set macros {fakeram_256x128}
set clock_period 943

# Slice abstract
# The hardened slice enters as its abstract LEF and one Liberty view a corner, from the slice flow.
set slice_views [expr {[info exists ::env(GVE_SLICE_VIEWS)] ? $::env(GVE_SLICE_VIEWS) : "build/gve_slice/abstract"}]
set block_lefs [list $slice_views/gve_slice.lef]
set block_libs [dict create]
foreach view_corner {SS TT FF} {
    dict set block_libs $view_corner [list $slice_views/gve_slice_$view_corner.lib]
}

# Floorplan
set leg_width 175.0
set bus_height 26.0
set macro_halo 1.08
set scan_exempt {*u_core_reset*stage1_n* *u_axi_reset*stage1_n*}

# Placement
set place_density 0.62

# Routing
set max_routing_layer M7
