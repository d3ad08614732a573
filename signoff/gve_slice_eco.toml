include = "signoff/gve_slice.limits.toml"
design = "$revb/design.json"

# Revision B is built under its own block name from revision A's final layout.
[vars]
revb = "build/gve_slice_revb"
revision_a = "build/gve_slice"

[files]
synth = "$revb/synth/netlist.v"
odb = "$revb/final.odb"
gds = "$revb/final.gds"

# Frozen since revision A
# Ports, pins, outline, the clock tree and every cell's place are kept. The write-mask tie cells and
# the seven gates of the descriptor port's ready are removed, and five registers join the clock tree.
[frozen]
start = "$revision_a/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    # the tie cell of each accumulator write-mask pin, dead once the pins take the mask logic
    "u_accum*.g_macro*.u_rf.u_macro_*",
    # the gates of tile_ready's input in revision A's control, which the new cone replaces, since the
    # slot is now held until its last group has been sent (names of revision A's synthesis)
    "u_ctrl._803_",
    "u_ctrl._804_",
    "u_ctrl._805_",
    "u_ctrl._806_",
    "u_ctrl._807_",
    "u_ctrl._808_",
    "u_ctrl._809_",
    # the tile slot pointers of both accumulators and of the drain, and the control's two slot holds,
    # new sinks on existing clock leaves
    "u_accum*.tile_slot*",
    "u_drain.tile_sent_slot*",
    "u_ctrl.held*",
]
reason = "the revision B logic removes the dead tie cells and the replaced ready gates, and adds five clocked registers"

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 250

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# simulated only, inside the top around the slice
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Port budgets
# The same as revision A's: the channel ports meet the top's pc ports through the top's port band, with
# the top's 377 ps and 45 ps for the band on the outputs, 422 ps, and 18 ps more on the inputs, 440 ps.
# The specification's section Port budgets derives both.
[[timing.port]]
name = "pc*"
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.422]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/gve_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gve_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the ECO's new registers are inserted into those chains; the RTL carries the scan ports with outputs tied low"

# Unread interface inputs
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or test logic of its own: its reset arrives synchronized from the top, whose synchronizers take test_mode"

[[allow]]
what = "unread_input"
names = ["tile_mode"]
reason = "K and V tiles use one bank layout in the slice, so the mode only matters to the top's split and tree"

[[allow]]
what = "unread_input"
names = ["tile_rows[3]", "tile_rows[4]", "tile_rows[5]", "tile_rows[6]", "tile_rows[7]", "tile_rows[8]", "tile_rows[9]", "tile_rows[10]"]
reason = "revision B reads only the row count's low three bits, for the lane mask of the tile's last group; the group count carries the rest"
