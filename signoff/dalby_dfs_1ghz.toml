# Release 1.5: the 1 GHz grade, release 1.1's function with the grade's and the
# mends' patches, a new implementation on release 1.1's outline, pins and macros
include = ["signoff/dalby_dfs.limits.toml", "signoff/dalby_dfs.crossings.toml"]
design = "build/1ghz/src/design.json"

[vars]
layout = "build/1ghz/layout"

[files]
synth = "build/1ghz/synth/dalby_dfs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_7m.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/dalby_dfs_1ghz_func.sdc"]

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
workload = "test=workload,period_ns=1.0"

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
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[allow]]
what = "unread_input"
names = ["dp_vblank"]
reason = "the display pipe presents its blanking flags as one set; the block fetches by line number and the FRAME register, so only the horizontal flag is used"

# The grade's own targets
[[goal]]
figure = "period_ns"
max = 1.000

# Release 1.1's final layout holds the pins, their order and the outline.
# Macro placement, orientation and the power grid are held to release 1.1's
# by the project's layout check.
[frozen]
start = "build/eco1/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade takes release 1.1's slot at the top level, where only the views are swapped"

# Faults of the grade's bench patch: each expectation that it changes fails
# on the grade's RTL with the value that release 1.1 had, or with a fault
# that the changed case was written for
[[fault]]
name = "grade_sched_reset"
patch = "tests/cases/grade_sched_reset_bad.patch"
build = "make grade-src"
fails = "bench:run/test=core_reset_short_core_reset_long_core_reset,period_ns=1.0"

[[fault]]
name = "grade_id"
patch = "tests/cases/mend_id_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=ring_reset_ring_reset_sweep,period_ns=1.0"

[[fault]]
name = "grade_pixel"
patch = "tests/cases/grade_pixel_bad.patch"
build = "make grade-src"
fails = "bench:run/test=workload,period_ns=1.0"

[[fault]]
name = "grade_timing0"
patch = "tests/cases/grade_timing0_bad.patch"
build = "make grade-src"
fails = "bench:run/test=registers_underrun_far_ahead_period_tick,period_ns=1.0"

[[fault]]
name = "grade_trfcab_eight_bits"
patch = "tests/cases/grade_trfcab_bad.patch"
build = "make grade-src"
fails = "bench:run/test=registers_underrun_far_ahead_period_tick,period_ns=1.0"

[[fault]]
name = "grade_quiet_time"
patch = "tests/cases/grade_quiet_bad.patch"
build = "make grade-src"
fails = "bench:run/test=ring_reset_ring_reset_sweep,period_ns=1.0"

[[fault]]
name = "grade_row_change"
patch = "tests/cases/rd_ready_trc_bad.patch"
build = "make grade-src"
command = "make grade-bench-run GRADE_RUNS=+test=second_row_change"
says = "second_row_change: plane 0 line 704: deadline passed"

[[fault]]
name = "grade_timing_written"
patch = "tests/cases/grade_timing_written_bad.patch"
build = "make grade-src"
fails = "bench:run/test=backpressure_long_stall_held_first,seed=2,period_ns=1.0"

[[fault]]
name = "grade_credit_gain_lost"
patch = "tests/cases/credit_gain_lost_bad.patch"
build = "make grade-src"
command = "make grade-bench-run GRADE_RUNS=+test=rebalance_behind"
says = "gained a line of credit at the blanking of line"

[[fault]]
name = "grade_credit_move_swapped"
patch = "tests/cases/credit_move_swapped_bad.patch"
build = "make grade-src"
command = "make grade-bench-run GRADE_RUNS=+test=rebalance_behind"
says = "lines ahead that the plane's credit allowed"

[[fault]]
name = "grade_pop_order"
patch = "tests/cases/grade_pop_order_bad.patch"
build = "make grade-src"
fails = "bench:run/test=startup_tail_bank_credit_cut_second_row_change,period_ns=1.0"

# Faults of the mends: without them each of the mends' runs fails, without
# the line and count sync each of its runs fails, and the PRE rule without its
# tRCD term fails short_tras
[[fault]]
name = "mends_reversed_line_period"
patch = "tests/cases/mend_reversed_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=jump_frame_wrap_line_period_change_far_behind,period_ns=1.0"

[[fault]]
name = "mends_reversed_far_ahead"
patch = "tests/cases/mend_reversed_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=registers_underrun_far_ahead_period_tick,period_ns=1.0"

[[fault]]
name = "mends_reversed_long_stall"
patch = "tests/cases/mend_reversed_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=backpressure_long_stall_held_first,seed=2,period_ns=1.0"

[[fault]]
name = "mends_reversed_short_tras"
patch = "tests/cases/mend_reversed_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=conflict_late_events_refresh_reopen_short_tras,seed=3,period_ns=1.0"

[[fault]]
name = "line_sync_reversed_far_behind"
patch = "tests/cases/line_sync_reversed_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=jump_frame_wrap_line_period_change_far_behind,period_ns=1.0"

[[fault]]
name = "line_sync_reversed_mode_jump"
patch = "tests/cases/line_sync_reversed_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=disable_reenable_rebalance_behind_mode_jump,period_ns=1.0"

[[fault]]
name = "line_sync_reversed_period_tick"
patch = "tests/cases/line_sync_reversed_grade_bad.patch"
build = "make grade-src"
fails = "bench:run/test=registers_underrun_far_ahead_period_tick,period_ns=1.0"

[[fault]]
name = "mend_pre_rule_without_trcd"
patch = "tests/cases/mend_pre_rule_bad.patch"
build = "make grade-src"
fails = "bench:run/test=conflict_late_events_refresh_reopen_short_tras,seed=3,period_ns=1.0"
