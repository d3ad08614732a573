include = "signoff/gve_slice.limits.toml"
design = "designs/gve_slice.json"

[files]
synth = "build/synth/gve_slice/netlist.v"
odb = "build/gve_slice/final.odb"
gds = "build/gve_slice/final.gds"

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
# The channel ports meet the top's pc ports through the top's port band. Outputs take the top's 377 ps
# and 45 ps for the band, 422 ps, and inputs 18 ps more, 440 ps, for the command-ready inputs' clock
# gates. The north ports face top registers across the bus channel. The specification's section Port
# budgets derives both.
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
reason = "scan flops are swapped in and stitched after synthesis; the RTL carries the scan ports with outputs tied low"

# Unread interface inputs
# The slice keeps the full port list of the channel interface, so that all four placements share one
# abstract and the revision B change needs no new pins.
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
reason = "revision A stores only the row count's low three bits with each descriptor, for the last-group lane mask of revision B; the group count carries the rest"
