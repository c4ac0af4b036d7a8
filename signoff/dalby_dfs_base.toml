# Release 1.4: the tape-out base of the 900 MHz block, a new layout of release
# 1.3's function with its grid fed at the feed points, decoupling and spare cells
include = ["signoff/dalby_dfs.limits.toml", "signoff/dalby_dfs.crossings.toml", "signoff/dalby_dfs_base.sources.toml"]
design = "build/base/src/design.json"

[vars]
layout = "build/base/layout"

[files]
synth = "build/base/synth/dalby_dfs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# Release 1.3's slot: the same outline, signal pins and pin order. The supply
# pins change by design (their shapes are now the strap ends at the outline),
# but the frozen check's pin items report no change for VDD and VSS, and an
# exception that matches no change fails the check, so none is listed.
[frozen]
start = "build/eco2/layout/final.def"
keep = ["pins", "pin_order", "outline"]

# Targets of the base
# The block takes at most 2% of the supply from its feed points to the cells
# (the specification's split of the 3%), and the grid, decoupling and spare
# cells may cost at most 10 ps of release 1.3's setup slack (+56.2 ps).
[[goal]]
figure = "ir_drop_pct"
max = 2.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0462

[[goal]]
figure = "hold_slack_ns"
min = 0.0001

# Faults of the release's patches: the RTL without the race fix fails the
# restart_sweep run, without the mends each of the mends' runs fails, without
# the line and count sync each of its runs fails, the PRE rule without its
# tRCD term fails short_tras, and release 1.3's ID fails the runs that read ID
[[fault]]
name = "restart_fix_reversed"
patch = "tests/cases/restart_fix_reversed_bad.patch"
build = "make base-src"
fails = "bench:run/test=pixel_reset_double_restart_restart_sweep"

[[fault]]
name = "mends_reversed_line_period"
patch = "tests/cases/mend_reversed_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=jump_frame_wrap_line_period_change_far_behind"

[[fault]]
name = "mends_reversed_far_ahead"
patch = "tests/cases/mend_reversed_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=registers_underrun_far_ahead_period_tick"

[[fault]]
name = "mends_reversed_long_stall"
patch = "tests/cases/mend_reversed_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=backpressure_long_stall_held_first,seed=2"

[[fault]]
name = "mends_reversed_short_tras"
patch = "tests/cases/mend_reversed_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=conflict_late_events_refresh_reopen_short_tras,seed=3"

[[fault]]
name = "line_sync_reversed_far_behind"
patch = "tests/cases/line_sync_reversed_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=jump_frame_wrap_line_period_change_far_behind"

[[fault]]
name = "line_sync_reversed_mode_jump"
patch = "tests/cases/line_sync_reversed_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=disable_reenable_rebalance_behind_mode_jump"

[[fault]]
name = "line_sync_reversed_period_tick"
patch = "tests/cases/line_sync_reversed_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=registers_underrun_far_ahead_period_tick"

[[fault]]
name = "mend_pre_rule_without_trcd"
patch = "tests/cases/mend_pre_rule_bad.patch"
build = "make base-src"
fails = "bench:run/test=conflict_late_events_refresh_reopen_short_tras,seed=3"

[[fault]]
name = "mend_release_1_3_id"
patch = "tests/cases/mend_id_base_bad.patch"
build = "make base-src"
fails = "bench:run/test=registers_underrun_far_ahead_period_tick"
