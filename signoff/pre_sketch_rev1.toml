# pre_sketch revision 1 sign-off configuration
name = "pre_sketch-rev1"
include = ["signoff/pre_sketch.limits.toml", "signoff/pre_sketch.sources.toml"]
design = "build/rev1/designs/pre_sketch.json"

[files]
synth = "build/pre_sketch/results/asap7/pre_sketch/rev1/1_2_yosys.v"
odb = "build/pre_sketch/results/asap7/pre_sketch/rev1/6_final.odb"
gds = "build/pre_sketch/results/asap7/pre_sketch/rev1/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/rev1/tree/constraints/pre_sketch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev1/tree/constraints/pre_sketch.shift.sdc"]

# The partition's own port budgets: 650 ps of each period is outside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The kit's model of this memory has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev1/tree/sim/fakeregfile_128x64.sv"]

# The tenant table of the top, which the partition's bench instantiates
[[macro]]
name = "fakeram_256x64"
model = ["build/rev1/tree/sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after placement"

# The revision is an ECO on the routed base
# The new saturation flops join existing clock leaves, so the tree gains sinks.
[frozen]
start = "build/pre_sketch/results/asap7/pre_sketch/base/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "clock_tree"]
except = ["u_regs/saturation*"]
reason = "the saturation exponent register is new in this revision and hangs on existing leaves of the tree"

# At most 2% of the base's 27,797 cells and macros may move
[[goal]]
figure = "cells_moved"
max = 555
