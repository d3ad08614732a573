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
# The channel ports are the top's pc ports and carry their 377 ps. The north ports face top registers
# across the bus channel; the specification's section on port budgets derives their 300 ps.
[[timing.port]]
name = "pc*"
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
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
