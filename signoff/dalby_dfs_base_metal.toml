# Trial metal-only change on release 1.4's routed layout: one spare gate wired
# into a net, every other wire held (a scratch variant, not a release). Only
# its frozen check is run; a real fix would take release 1.4's sources, goals
# and GDS as well.
include = ["signoff/dalby_dfs.limits.toml", "signoff/dalby_dfs.crossings.toml"]
design = "build/base/src/design.json"

[vars]
layout = "build/base/metal_trial"

[files]
synth = "build/base/synth/dalby_dfs.v"
def = "$layout/final.def"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_7m.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/dalby_dfs_base_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalby_dfs_base_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# Port budgets in scan shift, and for the scan ports in functional mode. The
# functional ports keep their functional budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "mc_evt_*"
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "mc_cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dp_*"
modes = ["shift"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = "rr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 0.841]

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 0.841]

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[allow]]
what = "unread_input"
names = ["dp_vblank"]
reason = "the display pipe presents its blanking flags as one set; the block fetches by line number and the FRAME register, so only the horizontal flag is used"

# Only wires and vias may differ from release 1.4: every cell, fill included,
# keeps its master and place.
[frozen]
start = "build/base/layout/final.def"
keep = ["base_layers"]
reason = "a fix after masks may change metal and vias only"
