# Dalby-DFS sign-off limits: the specification's targets, clocks and modes
kind = "block"
kit = "asap7"
cells = 50000                       # planned standard cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 are not in the product's metal stack
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5       # one read per cycle
macro_mw.fakeram7_64x28 = 0.6

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 1.683
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets: functional mode
[[timing.port]]
name = "mc_evt_*"                   # bank events in
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "mc_cmd_*"                   # command port, valid/ready and 64 data bits
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dp_*"                       # scanout position and fill levels, pixel clock
modes = ["func"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = "rr_*"                       # register ring in and out
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Boundary drive and load, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_missed_deadlines"   # four 4K60 planes over six lines
max = 0

[[goal]]
figure = "bench_cycles_per_read"    # 64-byte reads, sustained
max = 5.0

[[goal]]
figure = "bench_commands_per_cycle" # ACT, RD or PRE, sustained
min = 1.0

# Outline frozen at the RTL freeze: 198.18 x 123.66 um, 1.6:1, 56% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 24507
