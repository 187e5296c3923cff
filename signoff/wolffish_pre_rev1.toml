# wolffish_pre revision 1 sign-off configuration
name = "wolffish_pre-$revision"
include = "signoff/wolffish_pre.limits.toml"
design = "build/$revision/designs/wolffish_pre.json"

# The revision's folder name, as ECO_REVISION gives it to make
[vars]
revision = "rev1"

[files]
synth = "build/wolffish_pre/results/asap7/wolffish_pre/$revision/1_2_yosys.v"
odb = "build/wolffish_pre/results/asap7/wolffish_pre/$revision/6_final.odb"
gds = "build/wolffish_pre/results/asap7/wolffish_pre/$revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/$revision/tree/constraints/wolffish_pre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$revision/tree/constraints/wolffish_pre.shift.sdc"]

# Chain ends in functional mode take the budgets of their neighbours on the west and east edges
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Shift at 100 MHz gives half of each period to the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

# The kit's model of this memory has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["build/$revision/tree/sim/fakeregfile_128x64.sv"]

# The kit's model of this memory ORs writes into the old word
[[macro]]
name = "fakeram_256x64"
model = ["build/$revision/tree/sim/fakeram_256x64.sv"]

# Hardened partition, four instances
[[macro]]
name = "pre_sketch"
lef = "build/pre_sketch/results/asap7/pre_sketch/$revision/pre_sketch.lef"
gds = "build/pre_sketch/results/asap7/pre_sketch/$revision/6_final.gds"
lib = { slow = "build/pre_sketch/views_$revision/pre_sketch_slow.lib", fast = "build/pre_sketch/views_$revision/pre_sketch_fast.lib", typical = "build/pre_sketch/views_$revision/pre_sketch_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rpt_n"]
reason = "outside pins, each synchronized in its own domain; scan_mode holds them inactive only after the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_read.acknowledge", "u_fifo.u_read.core_flush", "u_fifo.u_read.read_pointer", "u_fifo.u_write.write_pointer", "u_fifo.u_write.write_count[7]", "u_fifo.u_write.write_request", "u_reset.core_quiesce"]
reason = "Gray pointers that move one bit a step, and the levels of the flush handshake and the core quiesce flag, whose protocol the FIFO's Murphi model checks with every bit free to land one edge late. The write pointer's top bit equals the binary count's top bit, so synthesis keeps the register write_count[7] for both"

[[allow]]
what = "unread_input"
names = ["desc_data[84]"]
reason = "a reserved bit of every descriptor kind, which the interface specification says is ignored"

# Directed runs of the revision, beside the twelve runs of the bench itself
[[extra_bench]]
top = "wolffish_pre_tb"
files = ["build/$revision/tree/model/pre_model_pkg.sv", "build/$revision/tree/tb/wolffish_pre_tb.sv"]
defines = ["REVISION_1"]
inc = ["build/$revision/tree"]
plusargs = ["+test=limit", "+test=slots +seed=1", "+test=slots +seed=2"]

# The revision is an ECO on the routed base
# The new flops join existing clock leaves, so the tree gains sinks.
[frozen]
start = "build/wolffish_pre/results/asap7/wolffish_pre/base/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "clock_tree"]
except = ["u_issue.slot_phase*", "u_issue.next_governed*", "u_issue.report_open*"]
reason = "the slot phase counter, the governed flag and the report gate are new in this revision and hang on existing leaves of the tree"

# At most 2% of the base's 11,703 cells, macros and partitions may move
[[goal]]
figure = "cells_moved"
max = 234
