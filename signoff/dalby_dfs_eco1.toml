# Release 1.1: the underrun ECO on release 1.0's routed database
include = ["signoff/dalby_dfs.limits.toml", "signoff/dalby_dfs.crossings.toml"]
design = "build/eco1/src/design.json"

[vars]
layout = "build/eco1/layout"

[files]
synth = "build/eco1/synth/dalby_dfs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_7m.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/dalby_dfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalby_dfs_shift.sdc"]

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

# Release 1.0's routed database is the start. Only the new cells may take a
# place; every cell of the release keeps its own.
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates of the old data cones of reg_rdata[3:0] and reg_error, which drive
  # nothing once those registers take the new cones (the sweep of the ECO,
  # listed by the ECO stage in eco_removed.txt)
  "_054660_", "_064297_", "_064632_", "_064633_", "_064634_", "_064635_",
  "_064636_", "_064637_", "_064638_", "_064639_", "_064640_", "_064641_",
  "_064642_", "_064643_", "_064644_", "_064645_", "_064646_", "_064647_",
  "_064648_", "_064649_", "_064650_", "_064651_", "_064652_", "_064653_",
  "_064654_", "_064655_", "_064656_", "_064657_", "_064658_", "_064659_",
  "_064660_", "_064661_", "_064738_", "_064739_", "_064742_", "_064758_",
  "_064803_", "_064804_", "_064805_", "_064806_", "_064807_", "_064808_",
  "_064809_", "_064810_", "_064811_", "_064812_", "_064813_", "_064814_",
  "_064815_", "_064816_", "_064817_", "_064818_", "_064844_", "_072674_",
  "_072675_", "_073049_", "_073050_", "_073051_", "_073052_", "_073053_",
  "_073054_", "_073055_", "_075768_", "_075769_", "_075770_", "_075771_",
  "_075772_", "_075773_", "_075774_", "_075775_", "_075776_", "_075777_",
  "_077626_",
  # The new registers, on the core clock tree as new sinks
  "u_regs.missed_event_plane[0]$_DFF_P_",
  "u_regs.missed_event_plane[1]$_DFF_P_",
  "u_regs.underrun[0]$_DFF_P_",
  "u_regs.underrun[1]$_DFF_P_",
  "u_regs.underrun[2]$_DFF_P_",
  "u_regs.underrun[3]$_DFF_P_",
  "u_sequencer.missed_plane[0]$_DFF_P_",
  "u_sequencer.missed_plane[1]$_DFF_P_",
  "u_sequencer.u_cmd_port.offered_plane[0]$_DFF_P_",
  "u_sequencer.u_cmd_port.offered_plane[1]$_DFF_P_",
]
reason = "removed cells of the old cones and new clock sinks, as the comments in the list say"

# Targets of the ECO
# No cell of release 1.0 moves. The cones of the patched netlist give 151
# copied gates and 10 new registers, and repair may add two buffers for each
# of the 15 changed or new registers: at most 191 cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 191

# Setup and hold within 10 ps of release 1.0's (+56.2 and +11.1 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.0462
max = 0.0662

[[goal]]
figure = "hold_slack_ns"
min = 0.0011
max = 0.0211
