# wolffish_pre: one prefix reputation engine, top level
kind = "block"
kit = "asap7"

# twice the top level's own estimate of 13,500 cells
cells = 27000

[limits]
# half of the 3% static drop per rail; each partition takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 2.0

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rpt"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rpt"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# drivers and loads of the engine's neighbours on the chip
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# port budgets, functional mode
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# sustained workload: operations per microsecond at 1.0 GHz
[[goal]]
figure = "bench_mops"
min = 1000

# lookup latency in clk_core cycles, descriptor accepted to class out
[[goal]]
figure = "bench_lookup_latency"
max = 18

# outline at RTL freeze: two partitions wide with one channel under 12 um,
# 3:2 on whole rows (332.100 by 221.400 um)
[[goal]]
figure = "die_area_um2"
max = 73527
