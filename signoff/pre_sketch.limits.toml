# pre_sketch: the count-min sketch partition, placed four times in wolffish_pre
kind = "block"
kit = "asap7"

# twice the partition's estimate of 22,000 cells
cells = 44000

[limits]
# half of the 3% static drop per rail; the top takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 47% starting utilization at 2:1 gives a core of
# 157.356 by 78.840 um, and the die adds 1.08 um on each side (159.516 by 81.000 um)
[[goal]]
figure = "die_area_um2"
max = 12921
