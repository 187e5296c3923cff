# wolffish-PRE

wolffish-PRE is the prefix reputation engine of one 400GbE pipeline of a DDoS scrubbing chip. It scores the source of every packet descriptor by the decayed violation weight that earlier reports gave to its prefixes at four lengths (IPv4 /32, /24, /20 and /16, IPv6 /64, /56, /48 and /32), and returns a two-bit class on a result stream. Each prefix length is a count-min sketch of four rows in a hardened partition, `pre_sketch`, placed four times in the top level, `wolffish_pre`, with 35 memories in all. The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own floorplan, power grid, clock trunk, scan and repair scripts.

![wolffish_pre routed](runs/wolffish_pre_routed.png)

The engine is **not signed off**. Both levels are routed to GDS from the frozen RTL with no router violation. The partition gives SIGNOFF PASS. The top's full run passes every check but `ir`, which stays open as a fault of the command: it draws a fifteenth of each partition's current at one point of one M6 strap, and the project's IR sum of both levels stands in. `signoff/pending` lists it with its figures.

## Targets

Every figure comes from one `make signoff` of commit `04ab5c9` from a clean clone, run to its end in 2 h 09 min (`runs/signoff_end_to_end.rst`): the full `signoff run` of each level, recorded in `runs/signoff.csv`, and the project's own checks named in the last column. Timing through the memories rests on their typical view with 10% derate and is an estimate, and so is their power.

The flow has changed since that commit in two places, each with a run of its own but not yet with an end-to-end run. The partition is repaired to 7 ps of hold on its extracted wires after routing, which took its hold at FF from +2.6 to +7.1 ps with 23 buffers and left setup at +18.1 ps (`runs/eco_repair.rst`). The top is repaired to 10 ps of setup at each stage and on its extracted wires, which took its setup at sign-off from +8.1 to +24.0 ps on the partition of `04ab5c9` (`runs/wolffish_pre_margin.rst`).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Core clock | 1.0 GHz | met | met | full sign-off |
| Setup slack, SS with 5% OCV, both modes | at least 0 | +18.1 ps | +8.1 ps | full sign-off |
| Hold slack, every mode and corner | at least 0 | +2.6 ps (FF) | +11.2 ps (FF) | full sign-off |
| Flat setup and hold across the hierarchy | at least 0 | | setup +1.7 ps (SS), hold +2.6 ps (FF, inside a partition) | `make check-flat-timing` |
| Throughput (`bench_mops`) | at least 1,000 Mops | 1,000 | 1,000 | full sign-off |
| Lookup latency (`bench_lookup_latency`) | at most 18 cycles | 15 | 15 | full sign-off |
| Insertion delay from `clk_core`, across the hierarchy | at most 595 ps | 233 ps inside | 471.9 to 530.3 ps (SS) | `make wolffish_pre-clock`, `make check-flat-timing` |
| Skew across the hierarchy | at most 100 ps | 42.9 ps inside | 58.3 ps (SS) | same |
| SLVT share of cells | at most 28% | 0.4% | 4.9% | `flow/common/count_vt.tcl` on `6_final.odb` |
| Outline and starting utilization | partition 2:1 at 47%, top 3:2 | 159.516 by 81.000 um, 2.00:1, 46.9% | 332.100 by 221.400 um, 1.5000:1 | `doc/plan.rst`, `make wolffish_pre-check` |
| Channels between partitions | at most 12 um | | 11.904 and 11.880 um | `make wolffish_pre-check` |
| Pin sides | inputs west, results east, clock at the southwest corner | pass | pass | `make wolffish_pre-check`, CI |
| Static IR drop, each rail, both levels added | 3% (1.5% each) | 1.25% (VDD), 1.26% (VSS), fed at the top's strap crossings | 1.99% (VDD), 2.17% (VSS), summed | `make check-ir-sum`, `runs/ir_drop.rst` |
| DRC and LVS | clean | clean | clean | full sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.5% | full sign-off, and CI |
| Mutants caught, all and control | 85%, 70% | 28 of 30, 19 of 20 | 29 of 30, 20 of 20 | full sign-off, and CI |
| Scan shift through every chain of the final netlists | no mismatch | 16 chains, 5,265 bits | 72 chains, 24,326 bits | `make check-scan-shift-pre_sketch`, `check-scan-shift-wolffish_pre` |
| No control output unknown after reset, Icarus | none | | none | `make check-four-state` |
| Cells | estimate 22,000 and 13,500 | 24,564 synthesized | 7,134 synthesized | full sign-off |

The top's sign-off times each partition by its Liberty views. Flat timing reads both levels' netlists and parasitics in sta, one corner a session, and so does the flat insertion and skew. `make wolffish_pre-clock` adds the top's arrival at each partition pin to the partition's own arrivals.

## Using the repository

You need the installed tools: `signoff`, the project's sign-off command, which judges every level and whose verdict is the only sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform; Yosys with `read_slang`; OpenROAD; Verilator; Icarus Verilog; and KLayout. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It installs missing packages and runs `make ci`. |
| `make ci` | Testbench, design checks, coverage and mutants through `signoff` at both levels, the partition from synthesis through global placement with its floorplan and SLVT checks, `signoff run --early` on both levels, the four-state simulation, and the reference model's check of revision 1, each check with its bad input. About 16 minutes. |
| `make signoff` | Both levels from a clean checkout to GDS, then revision 1 on their routed databases (`make eco`), the full `signoff run` of each level of both, and the project's own checks of both (`signoff-checks`, `eco-checks`). Every step runs when an earlier one fails, and the target fails at the end. It runs outside CI. Its run of commit `04ab5c9` from a clean clone took 2 h 09 min and passed every step but the top's `ir` (`runs/signoff_end_to_end.rst`). That run had no revision steps, and they have not yet run end to end. |
| `make handoff` | The hand-off views of both levels of the base and of revision 1 from a routed build: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and the database, in `build/handoff/base/` and `build/handoff/rev1/` (`doc/integration.rst`). `make handoff-base` and `make handoff-rev1` write one revision. |
| `make bench` | Testbench and design checks through `signoff` at both levels |
| `make model` | Murphi models of the partition pipeline and of the report FIFO |
| `make pre_sketch-place`, `pre_sketch-cts`, `-grt`, `-route`, `-eco-route`, `-final`, `-views` | The partition's stages, each from the saved database of the one before. `-route` ends with the repair on the extracted wires, which `-eco-route` runs again from the router's database. |
| `make wolffish_pre-place`, `-cts`, `-grt`, `-route`, `-eco-route`, `-final` | The top's stages, on the partition's views. `-route` ends with the repair on the extracted wires to 10 ps of setup and 5 ps of hold, which `-eco-route` runs again from the router's database. |
| `make check-four-state`, `check-scan-shift-pre_sketch`, `check-scan-shift-wolffish_pre`, `check-flat-timing`, `check-ir-sum`, `wolffish_pre-clock` | The project's own checks of targets that `signoff` does not measure |
| `make eco-checks` | The own checks of revision 1 (`ECO_REVISION`, default `rev1`): four-state simulation of the patched RTL, the ECO check of grid, clock leaves and chains with scan shift, flat timing at SS and FF, the IR sum of both revised levels from their sign-off folders, the SLVT share and the clock across the hierarchy, with the bad inputs of the ECO check, the IR feeds and the clock report |
| `make check-model-revision` | The reference model in its revision 1 setting against the cases of the interface specification, section Revision 1 |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit `32074cb`, and both levels are built from it. An RTL change now needs a reason from a report, a review or a failing test. `doc/plan.rst` gives the outlines as built and how they follow from the 47% starting utilization.

## Closed and open

Closed: the partition's sign-off (SIGNOFF PASS); one `make signoff` from a clean clone run to its end, with every own check passing; the specification, the plan and the review table; the Murphi models of the pipeline and the report FIFO, the FIFO's model now with the write side's `FLUSH_WAIT` state and a power-up start; the RTL and the testbench, whose twelve runs pass at both levels with coverage and mutants in CI (the top now catches 30 of 30 mutants and covers every line and branch); both levels routed to GDS with no router violation, and DRC and LVS clean; the top's full sign-off on every check but `ir`; flat timing across the partition boundary at SS and FF; the clock trunk within the insertion and skew targets across the hierarchy; the IR drops of both levels added, within 3%; scan shift through every chain of both final netlists (16 in the partition, 72 at the top); the repair stage on the routed wires, which now acts at both levels; the hand-off views (`make handoff`) and the integration notes.

Revision 1: the two functional changes are specified, reviewed (eight findings, each fixed in the specification, `doc/design_review.rst`), modelled in the reference model and the pipeline model, and written as patches in `eco/`: RTL for both levels (14 new flops in the partition, 4 at the top) and the testbench's `limit` and `slots` runs, which pass with the bench, coverage and the model at both levels on a patched copy. The scripted stages on the routed databases, the revision's sign-off configurations, its own checks and its hand-off views are in the flow, and `make signoff` runs them after the base, but no full sign-off run of the revision has been made. No mutant run was made on the revision.

Open: the `ir` check of the top, a fault of the command, as above. The memories of the partition lead their rows by less than the plan's 60 ps (one lags by 18.8 ps), so the partition's hold is met by repair rather than by the tree; a trial that moved the memories between taps made it worse and was not kept (`runs/signoff_end_to_end.rst`). Flat setup at the scan ends was +1.7 ps in the end-to-end run and +7.1 ps with the top repaired to 10 ps (`runs/wolffish_pre_margin.rst`), under the plan's aim of 10 ps at one scan input of `u_sketch_l2`. No end-to-end run has yet been made of the flow with both repairs. The uncovered branch of the FIFO's write side is covered only through a chosen Verilator seed (`doc/verification.rst`).

## Documents

- `doc/interface.rst`, the specification of the ports, formats, registers, ordering and resets
- `doc/plan.rst`, the pipeline, floorplan, clocking, budgets, sizes and the RTL freeze
- `doc/design_review.rst`, the review of the plan and the fix of each case
- `doc/integration.rst`, the notes for the chip team that places the engine
- `doc/verification.rst`, the testbench, the reference model, their runs and coverage
- `runs/runs.rst`, the table of runs, and a record of each run that decided something
