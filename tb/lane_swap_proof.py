#!/usr/bin/env python3
# Lane swap proof of a partition mutant

import argparse
import re
import subprocess
import sys
from pathlib import Path

PINS = {"raddr_in": 7, "ren_in": 1, "waddr_in": 7, "wen_in": 1, "wdata_in": 64, "wmask_in": 64}
ROWS = 4
GATES = 24

parser = argparse.ArgumentParser(description="Prove pre_sketch with one mutant on equal to pre_sketch with none, "
                                 "up to lanes 0, 1 and 2, 3 swapped in both macros of one row")
parser.add_argument("mutants", help="sign-off's mutants folder, which holds mutated.v")
parser.add_argument("--mutant", type=int, required=True, help="number of the mutant to switch on")
parser.add_argument("--row", default="1", help="row whose macros are seen with swapped lanes, or none")
parser.add_argument("--out", required=True, help="folder for the miter and the solver's files")
parser.add_argument("--minutes", type=int, default=30)
args = parser.parse_args()
swapped_row = None if args.row == "none" else int(args.row)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def say(text):
    print(f"lane_swap_proof: {text}", flush=True)


def fail(text):
    say(text)
    print("PROOF FAIL")
    sys.exit(1)


netlist = Path(args.mutants) / "mutated.v"
if not netlist.is_file():
    fail(f"{netlist} is missing")
mutated = netlist.read_text()
width = int(re.search(r"module signoff_select\(output \[(\d+):0\] on\)", mutated)[1]) + 1
body = mutated.split("\nmodule signoff_select")[0]
select = re.search(r"signoff_select signoff_select \(\s*\.on\((\w+)\)\s*\);", body)
say(f"{netlist}: mutant {args.mutant} of {width}, row {args.row} swapped")

# Turn clock gates into enables of the flops they clock
# A gate whose clock passes through a mutant's XOR is kept only with that mutant off.
gates = {}
seeds = {}
for match in re.finditer(r"ICGx1_ASAP7_75t_R \\(\S+)\s+\(\s*\.CLK\((\w+)\),\s*\.ENA\(([^)]+)\),"
                         r"\s*\.GCLK\((\w+)\),\s*\.SE\(scan_mode\)\s*\);", body):
    if match[2] != "clk_core":
        number = int(re.search(rf"assign {match[2]} = clk_core \^ {select[1]}\[(\d+)\];", body)[1])
        if number == args.mutant:
            fail(f"mutant {number} is on the clock of {match[1]}, which this proof replaces")
    gates[match[4]] = match[3]
    seed = re.fullmatch(r"u_regs\.gen_seed\[(\d)\]\.u_gate\.u_cell", match[1])
    if seed:
        seeds[int(seed[1])] = re.search(rf"always @\(posedge {match[4]}\)\n    (\w+) <= ", body)[1]
if len(gates) != GATES or len(seeds) != ROWS:
    fail(f"found {len(gates)} clock gates and {len(seeds)} seeds, not {GATES} and {ROWS}")
body = re.sub(r"  ICGx1_ASAP7_75t_R \\\S+\s+\([^;]*\);\n", "", body)
for gated, enable in gates.items():
    body = body.replace(f"always @(posedge {gated})\n", f"always @(posedge clk_core) if ({enable} | scan_mode)\n")
if "ICGx1" in body or any(f"posedge {gated})" in body for gated in gates):
    fail("a gated flop was left on its gate")

# Start every named flop at zero
flops = set(re.findall(r"^    (\w+)(?:\[[^]]*\])? <= ", body, re.M))
body = re.sub(r"^(  reg (?:\[[^]]*\] )?)(\w+);",
              lambda match: f"{match[1]}{match[2]} = 0;" if match[2] in flops else match[0], body, flags=re.M)

# Bring the macro pins and the seeds out to ports
ports = []
declarations = []
assigns = []
for match in re.finditer(r"  fakeregfile_128x64 \\gen_row\[(\d)\]\.u_row\.u_mem_([ab])\.u_macro\s+\(([^;]*)\);\n", body):
    name = f"mem_{match[1]}_{match[2]}"
    pins = dict(re.findall(r"\.(\w+)\(([^()]*(?:\[[^]]*\])?)\)", match[3]))
    for pin, bits in PINS.items():
        ports.append(f"{name}_{pin}")
        declarations.append(f"  output [{bits - 1}:0] {name}_{pin};")
        assigns.append(f"  assign {name}_{pin} = {pins[pin]};")
    ports.append(f"{name}_rdata")
    declarations.append(f"  input [63:0] {name}_rdata;")
    assigns.append(f"  assign {pins['rdata_out']} = {name}_rdata;")
body = re.sub(r"  fakeregfile_128x64 \\\S+\s+\([^;]*\);\n", "", body)
if len(ports) != 2 * ROWS * (len(PINS) + 1):
    fail(f"found {len(ports) // (len(PINS) + 1)} macros, not {2 * ROWS}")

for row, register in seeds.items():
    ports.append(f"seed_{row}")
    declarations.append(f"  output [15:0] seed_{row};")
    assigns.append(f"  assign seed_{row} = {register};")


def module(name, number):
    text = body.replace("module pre_sketch(", f"module {name}(" + ", ".join(ports) + ", ", 1)
    text = text.replace(select[0], f"assign {select[1]} = {width}'d1 << {number};")
    head, rest = text.split(";\n", 1)
    return head + ";\n" + "\n".join(declarations) + "\n" + "\n".join(assigns) + "\n" + rest + "\n"


def swap(value):
    return f"{{{value}[31:0], {value}[63:32]}}"


# Build the miter
# Both copies read the same free word from each macro, so the proof holds for
# any memory contents as long as every write pin agrees.
lines = ["module lane_miter(input clk_core, input rst_core_n, input op_valid, input [2:0] op_kind, input op_ipv6,",
         "  input [63:0] op_key, input [15:0] op_value, input [6:0] op_index, input op_sweep_active,",
         "  input [6:0] op_sweep_next, " + ", ".join(f"input [63:0] read_{row}_{half}" for row in range(ROWS) for half in "ab") + ");"]
common = (".clk_core(clk_core), .rst_core_n(rst_core_n), .op_valid(op_valid), .op_kind(op_kind), .op_ipv6(op_ipv6), "
          ".op_key(op_key), .op_value(op_value), .op_index(op_index), .op_sweep_active(op_sweep_active), "
          ".op_sweep_next(op_sweep_next), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0)")
for copy in "xy":
    lines.append(f"  wire [15:0] {copy}_est;")
    lines += [f"  wire [15:0] {copy}_seed_{row};" for row in range(ROWS)]
    lines += [f"  wire [{bits - 1}:0] {copy}_{row}_{half}_{pin};" for row in range(ROWS) for half in "ab" for pin, bits in PINS.items()]
for copy, name in (("x", "copy_plain"), ("y", "copy_mutant")):
    pins = []
    for row in range(ROWS):
        for half in "ab":
            pins += [f".mem_{row}_{half}_{pin}({copy}_{row}_{half}_{pin})" for pin in PINS]
            read = f"read_{row}_{half}"
            pins.append(f".mem_{row}_{half}_rdata({swap(read) if copy == 'y' and row == swapped_row else read})")
    pins += [f".seed_{row}({copy}_seed_{row})" for row in range(ROWS)]
    lines.append(f"  {name} {copy}_dut ({common}, .est_data({copy}_est), .scan_out(), {', '.join(pins)});")

lines += ["  always @* begin", "    assert (x_est == y_est);"]
lines += [f"    assert (x_seed_{row} == y_seed_{row});" for row in range(ROWS)]
for row in range(ROWS):
    for half in "ab":
        x, y = f"x_{row}_{half}", f"y_{row}_{half}"
        mask = swap(f"{y}_wmask_in") if row == swapped_row else f"{y}_wmask_in"
        data = swap(f"{y}_wdata_in") if row == swapped_row else f"{y}_wdata_in"
        lines += [f"    assert ({x}_ren_in == {y}_ren_in);",
                  f"    if ({x}_ren_in) assert ({x}_raddr_in == {y}_raddr_in);",
                  f"    assert ({x}_wen_in == {y}_wen_in);",
                  f"    if ({x}_wen_in) assert ({x}_waddr_in == {y}_waddr_in);",
                  f"    if ({x}_wen_in) assert ({x}_wmask_in == {mask});",
                  f"    if ({x}_wen_in) assert (({x}_wdata_in & {x}_wmask_in) == ({data} & {x}_wmask_in));"]
lines += ["  end", "endmodule"]
(out / "miter.sv").write_text(module("copy_plain", width) + module("copy_mutant", args.mutant) + "\n".join(lines) + "\n")
say(f"miter written to {out / 'miter.sv'}")

# Prove with PDR
# Flattening lets opt_merge join the logic that both copies share, which leaves
# little more than row 1's pipeline twice.
(out / "lane.sby").write_text("""[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv -formal miter.sv
prep -top lane_miter
memory_map
setundef -zero -init
flatten
opt -full
opt_merge -share_all
opt -full

[files]
miter.sv
""")
say("running sby with abc pdr")
try:
    result = subprocess.run(["sby", "-f", "lane.sby"], cwd=out, capture_output=True, text=True, timeout=60 * args.minutes)
except FileNotFoundError:
    fail("sby is not installed")
except subprocess.TimeoutExpired:
    fail(f"sby did not finish in {args.minutes} minutes")
(out / "sby.log").write_text(result.stdout + result.stderr)
for line in result.stdout.splitlines():
    if re.search(r"summary|Property proved|failed assertion|DONE", line):
        say(line.strip())
if result.returncode == 0 and re.search(r"DONE \(PASS", result.stdout):
    print("PROOF PASS")
else:
    fail(f"sby returned {result.returncode}")
