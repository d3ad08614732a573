# gve_slice clock tree

source flow/lib/clock.tcl
source flow/lib/trunks.tcl

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Prepare the sinks
merge_chained_gates
set detached [detach_macro_clocks $macros]

# Build the tree
# The tree builder takes each clock gate's subtree as an insertion delay and delays the ungated
# registers to match it. Its default wide-spacing rule on the root nets made the global router drop
# the rule net by net and restart its congestion rounds each time, so the tree goes without it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -apply_ndr none
attach_macro_clocks $detached

# Reorder the chains by clock leaf
# Neighbours on one leaf need no hold buffer between them. Stitched by location alone, the chains
# took about 7,600 hold buffers in the slice.
restitch_by_clock build/$block/scan/stitched.txt build/$block/scan/chains.txt
detailed_placement

# Pad the early port registers
# A margin of 30 ps against sign-off's 47 leaves room for routing.
set ::clock_tree_built 1
align_port_registers clk 30.0
split_slow_clock_nets 55.0
detailed_placement

# Read the port budgets again against the built tree
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree $report_file
report_timing $report_file 10

# Repair setup, then hold at both corners
allow_repair_flavors
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 5
join_fence_hold_buffers
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_stage $report_file
report_timing $report_file 10
