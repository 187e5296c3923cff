# wolffish-PRE

wolffish-PRE is the prefix reputation engine of one 400GbE pipeline of a DDoS scrubbing chip. It scores the source of every packet descriptor by the decayed violation weight that earlier reports gave to its prefixes at four lengths (IPv4 /32, /24, /20 and /16, IPv6 /64, /56, /48 and /32), and returns a two-bit class on a result stream. Each prefix length is a count-min sketch of four rows in a hardened partition, `pre_sketch`, placed four times in the top level, `wolffish_pre`, with 35 memories in all. The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own floorplan, power grid, clock trunk, scan and repair scripts.

![wolffish_pre routed](runs/wolffish_pre_routed.png)

The engine is **not signed off**, and release 1.0 is not made. Both levels of the base and of revision 1 are routed to GDS with no router violation. In the sign-off run of both revisions (`runs/signoff_revision_run.rst`) the partition gives SIGNOFF PASS in the base and in revision 1, and the top gives SIGNOFF OPEN on `ir` alone, a fault of the command that the project's IR sum of both levels stands in for (`signoff/pending`). The top's revision gives SIGNOFF OPEN on the same `ir` alone, with setup at +1.7 ps. One own check fails in both revisions: flat timing across the hierarchy misses setup by 16.4 ps (16.8 ps in revision 1) at two chain inputs of `u_sketch_l3` in the functional mode, where sign-off, which times the partition by its view, gives +3.3 ps. The flow now aims the top's last repair 35 ps high, which met it in a trial, but neither revision has been built again with it. The run was also not one clean run of the whole target, because its top revision step was stopped and the top's revision comes from a second build of identical base databases. The layout pictures are of that run's base.

## Targets

The base's figures come from `make signoff` of commit `da99447` from a clean clone, moved to `1bf6795` (a new row of `runs/signoff.csv` alone) before the revision's sign-off. The partition's revision comes from the same run. The top's revision comes from a build of identical base databases (`runs/signoff_revision_run.rst`). Sign-off's figures are recorded in `runs/signoff.csv`. Timing through the memories rests on their typical view with 10% derate and is an estimate, and so is their power.

| Target | Limit | Partition | Partition, revision 1 | Top | Top, revision 1 | From |
|---|---|---|---|---|---|---|
| Core clock | 1.0 GHz | met | met | met | met | sign-off |
| Setup slack, SS with 5% OCV, both modes | at least 0 | +18.1 ps | +17.8 ps | +3.3 ps | +1.7 ps | sign-off |
| Hold slack, every mode and corner | at least 0 | +7.1 ps (FF) | +7.1 ps (FF) | +8.9 ps (FF) | +8.5 ps (FF) | sign-off |
| Flat setup and hold across the hierarchy | at least 0 | | | **setup -16.4 ps (SS)**, hold +7.1 ps (FF) | **setup -16.8 ps (SS)**, hold +7.1 ps (FF) | `make check-flat-timing`, `eco-check-flat-timing` |
| Throughput (`bench_mops`) | at least 1,000 Mops | 1,000 | 1,000 | 1,000 | 1,000 | sign-off |
| Lookup latency (`bench_lookup_latency`) | at most 18 cycles | 15 | 15 | 15 | 15 | sign-off |
| Insertion delay from `clk_core`, across the hierarchy | at most 595 ps | 233 ps inside | 234 ps inside | 469.4 to 532.5 ps (SS) | 469.9 to 534.4 ps (SS) | `make wolffish_pre-clock`, `wolffish_pre-eco-clock` |
| Skew across the hierarchy | at most 100 ps | 42.8 ps inside | 42.7 ps inside | 63.1 ps (SS) | 64.5 ps (SS) | same |
| SLVT share of cells | at most 28% | 0.4% | 0.5% | 4.9% | 5.1% | `flow/common/count_vt.tcl` on `6_final.odb` |
| Outline and starting utilization | partition 2:1 at 47%, top 3:2 | 159.516 by 81.000 um, 2.00:1, 46.9% | unchanged | 332.100 by 221.400 um, 1.5000:1 | unchanged | `doc/plan.rst`, `make wolffish_pre-check`, sign-off's `frozen` |
| Channels between partitions | at most 12 um | | | 11.904 and 11.880 um | unchanged | `make wolffish_pre-check` |
| Pin sides | inputs west, results east, clock at the southwest corner | pass | unchanged | pass | unchanged | `make wolffish_pre-check`, CI, `frozen` |
| Static IR drop, each rail, both levels added | 3% (1.5% each) | 1.26% (VDD and VSS), fed at the top's strap crossings | 1.26% | 1.99% (VDD), 2.17% (VSS), summed | 1.99% (VDD), 2.18% (VSS), summed | `make check-ir-sum`, `eco-check-ir-sum` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| Mutants caught, all and control | 85%, 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| Cells moved by the revision | at most 2% of the level's instances | | 26 of 555 allowed | | 2 of 234 allowed | sign-off's `frozen` and goals |
| New flops on existing clock leaves and chains, grid unchanged | required | | 14 flops, 16 chains, grid unchanged | | 4 flops, 72 chains, grid unchanged | `make pre_sketch-eco-check`, `wolffish_pre-eco-check` |
| Scan shift through every chain of the final netlists | no mismatch | 16 chains, 5,265 bits | 16 chains, 5,411 bits | 72 chains, 24,326 bits | 72 chains, 24,554 bits | `make check-scan-shift-*`, `eco-checks` |
| No control output unknown after reset, Icarus | none | | none, at both levels | none | | `make check-four-state`, `eco-check-four-state` |
| Cells | estimate 22,000 and 13,500 | 24,564 synthesized | 25,234 synthesized | 7,134 synthesized | 7,208 synthesized | sign-off |

The top's sign-off times each partition by its Liberty views. Flat timing reads both levels' netlists and parasitics in sta, one corner a session, and so does the flat insertion and skew. `make wolffish_pre-clock` adds the top's arrival at each partition pin to the partition's own arrivals.

## Using the repository

You need the installed tools: `signoff`, the project's sign-off command, which judges every level and whose verdict is the only sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform; Yosys with `read_slang`; OpenROAD; Verilator; Icarus Verilog; and KLayout. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It installs missing packages and runs `make ci`. |
| `make ci` | Testbench, design checks, coverage and mutants through `signoff` at both levels, the partition from synthesis through global placement with its floorplan and SLVT checks, `signoff run --early` on both levels, the four-state simulation, and the reference model's check of revision 1, each check with its bad input. About 16 minutes. |
| `make signoff` | Both levels from a clean checkout to GDS, revision 1 on their routed databases (`make eco`), the full `signoff run` of each level of both revisions, and the project's own checks of both (`signoff-checks`, `eco-checks`). The steps run as their inputs become ready, three at a time, each into its log in `build/signoff_steps/`, and the target fails at the end unless every step passed. It runs outside CI and takes about four hours on a shared 15-core machine (`runs/signoff_revision_run.rst`). |
| `make handoff` | The hand-off views of both levels of the base and of revision 1 from a routed build: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and the database, in `build/handoff/base/` and `build/handoff/rev1/` (`doc/integration.rst`). `make handoff-base` and `make handoff-rev1` write one revision. |
| `make bench` | Testbench and design checks through `signoff` at both levels |
| `make model` | Murphi models of the partition pipeline and of the report FIFO |
| `make pre_sketch-place`, `pre_sketch-cts`, `-grt`, `-route`, `-eco-route`, `-final`, `-views` | The partition's stages, each from the saved database of the one before. `-route` ends with the repair on the extracted wires, which `-eco-route` runs again from the router's database. |
| `make wolffish_pre-place`, `-cts`, `-grt`, `-route`, `-eco-route`, `-final` | The top's stages, on the partition's views. `-route` ends with the repair on the extracted wires to 35 ps of setup and 5 ps of hold, which `-eco-route` runs again from the router's database. |
| `make check-four-state`, `check-scan-shift-pre_sketch`, `check-scan-shift-wolffish_pre`, `check-flat-timing`, `check-ir-sum`, `wolffish_pre-clock` | The project's own checks of targets that `signoff` does not measure |
| `make eco-checks` | The own checks of revision 1 (`ECO_REVISION`, default `rev1`): four-state simulation of the patched RTL, the ECO check of grid, clock leaves and chains with scan shift, flat timing at SS and FF, the IR sum of both revised levels from their sign-off folders, the SLVT share and the clock across the hierarchy, with the bad inputs of the ECO check, the IR feeds and the clock report |
| `make check-model-revision` | The reference model in its revision 1 setting against the cases of the interface specification, section Revision 1 |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit `32074cb`, and both levels are built from it. An RTL change now needs a reason from a report, a review or a failing test. `doc/plan.rst` gives the outlines as built and how they follow from the 47% starting utilization.

## Closed and open

Closed: the specification, the plan and the review table; the Murphi models of the pipeline and the report FIFO; the RTL and the testbench, whose twelve runs pass at both levels with coverage and mutants in CI; both levels of the base routed to GDS with no router violation, DRC and LVS clean, the partition signed off (SIGNOFF PASS) and the top on every check but `ir`; the clock trunk within the insertion and skew targets across the hierarchy; the IR drops of both levels added, within 3%; scan shift through every chain of both final netlists; the repair stage on the routed wires at both levels; `make signoff` with its steps in parallel and revision 1 in it.

Revision 1: the two functional changes are specified, reviewed (eight findings, each fixed, `doc/design_review.rst`), modelled, and kept as patches in `eco/` that `make eco-tree` applies to a copy of the tree. Each level's change is a scripted stage on the routed base database (`flow/eco.mk`, `runs/eco_revision.rst`). It copies only the changed registers' cones, proved by simulation and SAT, hangs the new flops on existing clock leaves and in existing chains, and repairs and routes in two rounds. The partition's revision gives SIGNOFF PASS with 26 cells moved. The top's revision gives SIGNOFF OPEN on `ir` alone, with 2 cells moved, its 4 new flops on existing leaves and 72 chains as in the base. The revision's hand-off views are built by `make handoff`.

Open:

- Flat setup at two chain inputs of `u_sketch_l3`, -16.4 ps at SS in the base and -16.8 ps in revision 1. The partition's own hold repair put two hold buffers on those inputs, and the partition's view times them about 17 ps earlier than the flat path. A trial with the top's last repair aimed at 35 ps in place of 10 gave +8.1 ps flat and +27.7 ps at sign-off (`runs/signoff_revision_run.rst`). That margin is now in the top's flow, so the current flow differs from the run above at the top's last repair, and both revisions must be built and signed off again with it.
- The top's `ir` check, a fault of the command (`signoff/pending`, `runs/ir_drop.rst`).
- Thin setup at the top in sign-off, +3.3 ps in the base and +1.7 ps in revision 1, where the flow's own final report reads about 10 ps more. The gap was not traced, and the 35 ps margin above also widens this figure (+27.7 ps in the trial).
- One clean `make signoff` run of the whole target to its end, which release 1.0 needs. The run of `da99447` had its top revision step stopped, because it could not have ended in the time left for the run.
- The memories of the partition lead their rows by less than the plan's 60 ps, so the partition's hold is met by repair rather than by the tree.
- The uncovered branch of the FIFO's write side is covered only through a chosen Verilator seed (`doc/verification.rst`).

## Documents

- `doc/interface.rst`, the specification of the ports, formats, registers, ordering and resets
- `doc/plan.rst`, the pipeline, floorplan, clocking, budgets, sizes and the RTL freeze
- `doc/design_review.rst`, the review of the plan and the fix of each case
- `doc/integration.rst`, the notes for the chip team that places the engine
- `doc/verification.rst`, the testbench, the reference model, their runs and coverage
- `runs/runs.rst`, the table of runs, and a record of each run that decided something
