include = ["signoff/gve_top.limits.toml", "signoff/gve_top.coverage.toml", "flow/gve_top/power_sources.toml"]
design = "$slice/top_design.json"

# The constraint audit behind the sdc, exceptions, constrained and clocks checks read the top's 4,855
# ports for over 60 minutes on revision A's top (signoff-07) and was stopped by the default time-out.
patience = 6

# Revision B's top is revision A's layout with revision B's slice views; the slice is built under its
# own block name.
[vars]
slice = "build/gve_slice_revb"
top = "build/gve_top_revb"
revision_a = "build/gve_top"

[files]
synth = "build/gve_top/netlist.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

# Frozen since revision A
# Nothing of the top's own changes: every cell, connection and place, the clock tree, the pins and the
# outline are kept, so no exception is listed. The start is revision A's DEF, since a top database that
# only carries the layout forward may equal revision A's byte for byte, which the check refuses as a start.
[frozen]
start = "$revision_a/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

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
# The top's sign-off reads revision B's slice views and GDS, and the levels check reads the slice's own
# revision B run.
[[macro]]
name = "gve_slice"
lef = "$slice/abstract/gve_slice.lef"
gds = "$slice/final.gds"
lib = { SS = "$slice/abstract/gve_slice_SS.lib", TT = "$slice/abstract/gve_slice_TT.lib", FF = "$slice/abstract/gve_slice_FF.lib" }
report = "build/signoff/gve_slice_eco/report.json"

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/gve_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gve_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL carries the scan ports with outputs tied low. The slices' scan inputs are joined into the top's chains after synthesis and read only while scan_en is 1, so they are held in the functional comparison"

# Unread inputs and constant outputs of the register interface
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and the interface ignores bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[14]", "axi_wdata[15]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field lies in these bits"

[[allow]]
what = "constant_output"
names = ["axi_rdata[29]", "axi_rdata[31]"]
reason = "no register field lies in these bits, and the ID value has 0 in both, so they always read 0"

# Reset synchronizers
# In func the raw resets reach only the synchronizers' first stages. In shift, test_mode bypasses the
# synchronizers, so the raw resets reach every register that they clear.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_core_reset.stage1_n"]
modes = ["func"]
reason = "core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_clkrst.u_axi_reset.stage1_n"]
modes = ["func"]
reason = "register interface reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_axi_n", "rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test; the tester holds both resets inactive while the chains shift"
