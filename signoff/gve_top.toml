include = ["signoff/gve_top.limits.toml", "signoff/gve_top.coverage.toml"]
design = "designs/gve_top.json"

[files]
synth = "build/gve_top/netlist.v"
odb = "build/gve_top/final.odb"
gds = "build/gve_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Port budgets beyond the specification's functional ones
# Scan shift keeps the functional budgets, since the same pins and registers shift at 5 ns. Scan
# chains carry 300 ps each way in both modes; clocks, resets, scan_en and test_mode only need their
# driver and load.
[[timing.port]]
name = "pc*"
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vu_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The specification gives scan_en no budget. It settles long before a capture edge, so it takes
# 100 ps outside and leaves the rest of the cycle to its distribution over the die.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.300]
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Hardened slice
# The top's sign-off reads the slice's abstract, timing views and GDS from the slice flow.
[[macro]]
name = "gve_slice"
lef = "build/gve_slice/abstract/gve_slice.lef"
gds = "build/gve_slice/final.gds"
lib = { SS = "build/gve_slice/abstract/gve_slice_SS.lib", TT = "build/gve_slice/abstract/gve_slice_TT.lib", FF = "build/gve_slice/abstract/gve_slice_FF.lib" }

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/gve_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gve_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL carries the scan ports with outputs tied low"
