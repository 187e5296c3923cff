# pre_sketch revision 1 sign-off configuration
name = "pre_sketch-$revision"
include = ["signoff/pre_sketch.limits.toml", "signoff/pre_sketch.sources.toml"]
design = "build/$revision/designs/pre_sketch.json"

# The revision's folder name, as ECO_REVISION gives it to make
[vars]
revision = "rev1"

[files]
synth = "build/pre_sketch/results/asap7/pre_sketch/$revision/1_2_yosys.v"
odb = "build/pre_sketch/results/asap7/pre_sketch/$revision/6_final.odb"
gds = "build/pre_sketch/results/asap7/pre_sketch/$revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/$revision/tree/constraints/pre_sketch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$revision/tree/constraints/pre_sketch.shift.sdc"]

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
model = ["build/$revision/tree/sim/fakeregfile_128x64.sv"]

# The tenant table of the top, which the partition's bench instantiates
[[macro]]
name = "fakeram_256x64"
model = ["build/$revision/tree/sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after placement"

# Directed runs of the revision, beside the twelve runs of the bench itself
[[extra_bench]]
top = "wolffish_pre_tb"
files = [
  "build/$revision/tree/rtl/pre_sync_cell.sv",
  "build/$revision/tree/rtl/pre_ram256x64.sv",
  "build/$revision/tree/rtl/pre_reset_ctrl.sv",
  "build/$revision/tree/rtl/pre_ingress.sv",
  "build/$revision/tree/rtl/pre_report_write.sv",
  "build/$revision/tree/rtl/pre_report_read.sv",
  "build/$revision/tree/rtl/pre_report_fifo.sv",
  "build/$revision/tree/rtl/pre_issue.sv",
  "build/$revision/tree/rtl/pre_config.sv",
  "build/$revision/tree/rtl/pre_tenant.sv",
  "build/$revision/tree/rtl/pre_score.sv",
  "build/$revision/tree/rtl/wolffish_pre.sv",
  "build/$revision/tree/model/pre_model_pkg.sv",
  "build/$revision/tree/tb/wolffish_pre_tb.sv",
]
defines = ["REVISION_1"]
inc = ["build/$revision/tree"]
plusargs = ["+test=limit", "+test=slots +seed=1", "+test=slots +seed=2"]

# The partition driven at its own ports, as in the base
[[extra_bench]]
top = "pre_sketch_tb"
files = ["build/$revision/tree/model/pre_model_pkg.sv", "build/$revision/tree/tb/pre_sketch_tb.sv"]
plusargs = ["+test=sweep_repeat", "+test=short_reset"]

# The revision is an ECO on the routed base
# The new flops join existing clock leaves, so the tree gains sinks.
[frozen]
start = "build/pre_sketch/results/asap7/pre_sketch/base/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "clock_tree"]
except = ["u_regs.limit_exponent*", "u_centre.limit_stage*", "u_centre.update_exponent*", "u_centre.p6_saturate*"]
reason = "the limit register, its write flag along P1 to P5, the update's copy of the exponent and the saturation flag are new in this revision and hang on existing leaves of the tree"

# At most 2% of the base's 27,797 cells and macros may move
[[goal]]
figure = "cells_moved"
max = 555
