# pre_sketch sign-off configuration
include = ["signoff/pre_sketch.limits.toml", "signoff/pre_sketch.sources.toml"]
design = "designs/pre_sketch.json"

[files]
synth = "build/pre_sketch/results/asap7/pre_sketch/base/1_2_yosys.v"
odb = "build/pre_sketch/results/asap7/pre_sketch/base/6_final.odb"
gds = "build/pre_sketch/results/asap7/pre_sketch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pre_sketch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pre_sketch.shift.sdc"]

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
model = ["sim/fakeregfile_128x64.sv"]

# The tenant table of the top, which the partition's bench instantiates
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The partition driven at its own ports, with operation orders that the top never issues
[[extra_bench]]
top = "pre_sketch_tb"
files = ["model/pre_model_pkg.sv", "tb/pre_sketch_tb.sv"]
plusargs = ["+test=sweep_repeat", "+test=short_reset"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after placement"
