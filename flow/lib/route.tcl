# Routing and final stages

switch $stage {
    global_route {
        # Route globally
        # The slice's south band, where the channel ports' registers and their hold buffers sit, keeps
        # some overflow after the router's rounds. It is routed on, with the overflow reported, and the
        # detailed router resolves what it can.
        global_route -congestion_iterations 10 -allow_congestion \
            -congestion_report_file build/$block/reports/congestion.rpt -verbose
        estimate_parasitics -global_routing
        report_stage $report_file
        report_timing $report_file 10

        # Repair after global routing is left out: with the slice's overflow its first round took over
        # ten minutes without a step, from -253 ps. The routed layout's misses go to sign-off.
    }
    detail_route {
        # Route on M2 and up
        # Extraction drops the router's patches, so the routed layout is timed by sign-off and by the views.
        detailed_route -output_drc build/$block/reports/route_drc.rpt -bottom_routing_layer M2 \
            -top_routing_layer $max_routing_layer -droute_end_iter 30 -save_guide_updates -verbose 1
        report_stage $report_file
    }
    final {
        # Fill the rows
        # Each flavour's implant needs its own fillers beside LVT and SLVT cells.
        filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
        global_connect
        check_placement

        # Check antennas
        # The kit's technology LEF has no antenna rules, so this only confirms that nothing is found.
        check_antennas -report_file build/$block/reports/antenna.rpt

        # Write the netlist and the DEF for the GDS
        write_verilog build/$block/final.v
        write_def build/$block/final.def
        report_stage $report_file
    }
}
