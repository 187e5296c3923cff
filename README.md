# wolffish-PRE

wolffish-PRE is the prefix reputation engine of one 400GbE pipeline of a DDoS scrubbing chip. It scores the source of every packet descriptor by the decayed violation weight that earlier reports gave to its prefixes at four lengths (IPv4 /32, /24, /20 and /16, IPv6 /64, /56, /48 and /32), and returns a two-bit class on a result stream. Each prefix length is a count-min sketch of four rows in a hardened partition, `pre_sketch`, placed four times in the top level, `wolffish_pre`, with 35 memories in all. The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own floorplan, power grid, clock trunk, scan and repair scripts.

![wolffish_pre routed](runs/wolffish_pre_routed.png)

Release 1.1 is commit `f666f56`, with its run record `runs/signoff_release11_run.rst`; later commits change only this README. It carries the sweep period change in `pre_issue` into both revisions. Both levels of the base and of revision 1 were rebuilt to GDS with it and judged, in one clone and in steps, on files equal to those of commit `e216af2` for every build step; it was not one `make signoff` from a clean clone (the run record says which step ran on which commit). The partition gives SIGNOFF PASS in both revisions. The top gives SIGNOFF OPEN in both revisions, on `ir` alone, which is a fault of the command: it puts most of each partition's current on one node of one strap at the partition's centre. The project's IR sum of both levels stands in for it (`signoff/pending`, `runs/ir_drop.rst`). Every own check of both revisions passes. The read-back of the hand-off folders had not ended when the record was written. The top is therefore **not signed off** by the command, and only its `ir` item is open.

## Releases

A release is named by its commit, because a tag does not travel with the repository as it is delivered. The commits after the newest release are work toward the next one and have not been judged by a full `make signoff` run.

| Release | Commit | What changed | `pre_sketch` | `pre_sketch` revision 1 | `wolffish_pre` | `wolffish_pre` revision 1 | Run record |
|---|---|---|---|---|---|---|---|
| 1.0 | `cad503d` | Both levels and revision 1 to GDS, hand-off views | PASS | PASS | OPEN, `ir` only (tool fault) | OPEN, `ir` only (tool fault) | `runs/signoff_release_run.rst` |
| 1.1 | `f666f56` | The sweep period change in both revisions, the partition bench's `short_reset` run, the top rebuilt from synthesis and both revisions' ECOs run again | PASS | PASS | OPEN, `ir` only (tool fault) | OPEN, `ir` only (tool fault) | `runs/signoff_release11_run.rst`, with the base from `runs/signoff_candidate3_run.rst` |

## Targets

The figures come from the Release 1.1 run (`runs/signoff_release11_run.rst`), whose base was built and checked in the third candidate run (`runs/signoff_candidate3_run.rst`). Sign-off's figures are recorded in `runs/signoff.csv`, and its `record` check holds the run to them. Timing through the memories rests on their typical view with 10% derate and is an estimate, and so is their power.

| Target | Limit | Partition | Partition, revision 1 | Top | Top, revision 1 | From |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | OPEN, `ir` only (tool fault) | OPEN, `ir` only (tool fault) | sign-off |
| Core clock | 1.0 GHz | met | met | met | met | sign-off |
| Setup slack, SS with 5% OCV, both modes | at least 0 | +18.6 ps | +22.2 ps | +16.2 ps | +17.3 ps | sign-off |
| Hold slack, every mode and corner | at least 0 | +7.1 ps (FF) | +5.9 ps (FF) | +8.3 ps (FF) | +9.4 ps (FF) | sign-off |
| Flat setup and hold across the hierarchy | at least 0 | | | setup +16.2 ps (SS), hold +7.1 ps (FF) | setup +17.0 ps (SS), hold +6.7 ps (FF) | `make check-flat-timing`, `eco-check-flat-timing` |
| Throughput (`bench_mops`) | at least 1,000 Mops | 1,000 | 1,000 | 1,000 | 1,000 | sign-off |
| Lookup latency (`bench_lookup_latency`) | at most 18 cycles | 15 | 15 | 15 | 15 | sign-off |
| Insertion delay from `clk_core`, across the hierarchy | at most 595 ps | 233 ps inside | 234 ps inside | 483.3 to 537.2 ps (SS) | 487.6 to 537.4 ps (SS) | `make wolffish_pre-clock`, `wolffish_pre-eco-clock` |
| Skew across the hierarchy | at most 100 ps | 42.8 ps inside | 42.7 ps inside | 53.9 ps (SS) | 49.8 ps (SS) | same |
| SLVT share of cells | at most 28% | 0.4% | 0.6% | 4.9% | 5.0% | `flow/common/count_vt.tcl` on `6_final.odb` |
| Outline and starting utilization | partition 2:1 at 47%, top 3:2 | 159.516 by 81.000 um, 2.00:1, 46.9% | unchanged | 332.100 by 221.400 um, 1.5000:1 | unchanged | `doc/plan.rst`, `make wolffish_pre-check`, sign-off's `frozen` |
| Channels between partitions | at most 12 um | | | 11.904 and 11.880 um | unchanged | `make wolffish_pre-check` |
| Pin sides | inputs west, results east, clock at the southwest corner | pass | unchanged | pass | unchanged | `make wolffish_pre-check`, CI, `frozen` |
| Static IR drop, each rail, both levels added | 3% (1.5% each) | 1.25% (VDD), 1.26% (VSS), fed at the top's strap crossings | 1.25%, 1.26% | 1.99% (VDD), 2.17% (VSS), summed | 1.99% (VDD), 2.18% (VSS), summed | `make check-ir-sum`, `eco-check-ir-sum` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 (28 and 18 by the design's own bench alone) | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| Cells moved by the revision | at most 2% of the level's instances | | 41 of 555 allowed | | 2 of 234 allowed | sign-off's `frozen` and goals |
| New flops on existing clock leaves and chains, grid unchanged | required | | 14 flops, 16 chains, grid unchanged | | 4 flops, 72 chains, grid unchanged | `make pre_sketch-eco-check`, `wolffish_pre-eco-check` |
| Scan shift through every chain of the final netlists | no mismatch | 16 chains, 5,265 bits | 16 chains, 5,411 bits | 72 chains, 24,326 bits | 72 chains, 24,554 bits | `make check-scan-shift-*`, `eco-checks` |
| No control output unknown after reset, Icarus | none | none | none | none | none | `make check-four-state`, `eco-check-four-state` |
| Cells | estimate 22,000 and 13,500 | 24,564 synthesized | 25,234 synthesized | 7,181 synthesized | 7,230 synthesized | sign-off |

The top's sign-off times each partition by its Liberty views. Flat timing reads both levels' netlists and parasitics in sta, one corner a session, and so does the flat insertion and skew. `make wolffish_pre-clock` adds the top's arrival at each partition pin to the partition's own arrivals.

## Using the repository

You need the installed tools: `signoff`, the project's sign-off command, which judges every level and whose verdict is the only sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform; Yosys with `read_slang`; OpenROAD; Verilator; Icarus Verilog; and KLayout. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It installs missing packages and runs `make ci`. |
| `make ci` | Testbench, design checks, coverage and mutants through `signoff` at both levels of the base and of revision 1 (the tree that `make eco-tree` patches), the partition from synthesis through global placement with its floorplan and SLVT checks, `signoff run --early` on both levels, the four-state simulation of both revisions, and the reference model's check of revision 1, each check with its bad input. Three groups run side by side, each into its log in `build/ci/logs/`, which is printed whole at the end. 18 minutes in the CI of commit `c4e8583`. From a clean clone of commit `e216af2`, which adds the partition bench's `short_reset` run at both revisions, it took 27 minutes on the 15-core machine beside an ECO route and a hand-off build (load average 22 to 26), against the aim of 20 minutes. |
| `make signoff` | Both levels from a clean checkout to GDS, revision 1 on their routed databases (`make eco`), the full `signoff run` of each level of both revisions, and the project's own checks of both (`signoff-checks`, `eco-checks`). The steps run as their inputs become ready, three at a time, each into its log in `build/signoff_steps/`, and the target fails at the end unless every step passed. It runs outside CI and took 3 hours 58 minutes on the 15-core machine (`runs/signoff_release_run.rst`). |
| `make handoff` | The hand-off views of both levels of the base and of revision 1 from a routed build: GDS, LEF, Liberty at SS, TT and FF, netlist, one SPEF, SDC per mode written from the final database, and the database, in `build/handoff/base/` and `build/handoff/rev1/` (`doc/integration.rst`). It ends by reading every folder back in fresh sessions with the kit's views alone, per level, mode and corner, and with the bad-input tests of the hand-off. `make handoff-base` and `make handoff-rev1` write one revision. |
| `make bench` | Testbench and design checks through `signoff` at both levels |
| `make model` | Murphi models of the partition pipeline and of the report FIFO |
| `make proof-lane-swap` | The proof that the partition's surviving mutant 6 equals the design with two lanes of row 1 swapped, on the mutants of CI's sign-off run, with its two bad inputs (`doc/verification.rst`) |
| `make pre_sketch-place`, `pre_sketch-cts`, `-grt`, `-route`, `-eco-route`, `-final`, `-views` | The partition's stages, each from the saved database of the one before. `-route` ends with the repair on the extracted wires, which `-eco-route` runs again from the router's database. |
| `make wolffish_pre-place`, `-cts`, `-grt`, `-route`, `-eco-route`, `-final` | The top's stages, on the partition's views. `-route` ends with the repair on the extracted wires to 15 ps of setup and 5 ps of hold, which `-eco-route` runs again from the router's database. |
| `make check-four-state`, `check-scan-shift-pre_sketch`, `check-scan-shift-wolffish_pre`, `check-flat-timing`, `check-views`, `check-ir-sum`, `wolffish_pre-clock` | The project's own checks of targets that `signoff` does not measure. `make test-check-views-bad` and `test-check-views-top-bad` give the view check its bad inputs. |
| `make eco-checks` | The own checks of revision 1 (`ECO_REVISION`, default `rev1`): four-state simulation of the patched RTL, the ECO check of grid, clock leaves and chains with scan shift, flat timing at SS and FF, the IR sum of both revised levels from their sign-off folders, the SLVT share and the clock across the hierarchy, with the bad inputs of the ECO check, the IR feeds and the clock report |
| `make check-model-revision` | The reference model in its revision 1 setting against the cases of the interface specification, section Revision 1 |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit `32074cb`. An RTL change now needs a reason from a report, a review or a failing test. The one change since is in `pre_issue` at commit `bc6b226`: a write of `SWEEP_PERIOD` in the slot before the old count's elapse now stops that elapse, as the interface specification, section Sweep, requires. The `config` run checks it and fails on the RTL before the change. Release 1.0's layout predates it. Release 1.1 carries it in both levels of both revisions. The top was built again from synthesis to take it in, so no ECO of the layout was written for it, and no ECO script or patch of an earlier layout is left unused. `doc/plan.rst` gives the outlines as built and how they follow from the 47% starting utilization.

## Closed and open

Closed: the specification, the plan and the review table; the Murphi models of the pipeline and the report FIFO; the RTL and the testbench, whose twelve runs pass at both levels with coverage and mutants in CI; both levels of the base routed to GDS with no router violation, DRC and LVS clean, the partition signed off (SIGNOFF PASS) and the top on every check but `ir`; the clock trunk within the insertion and skew targets across the hierarchy; the IR drops of both levels added, within 3%; scan shift through every chain of both final netlists; flat timing across the hierarchy; the timing views of both levels of the base within 2.8 ps of flat timing (`make check-views`, in the third candidate run); `make signoff` of both revisions in one run from a clean clone, at Release 1.0; both revisions with the sweep period change, at Release 1.1.

Revision 1: the two functional changes are specified, reviewed (eight findings, each fixed, `doc/design_review.rst`), modelled, and kept as patches in `eco/` that `make eco-tree` applies to a copy of the tree. Each level's change is a scripted stage on the routed base database (`flow/eco.mk`, `runs/eco_revision.rst`). It copies only the changed registers' cones, proved by simulation and SAT, hangs the new flops on existing clock leaves and in existing chains, and repairs and routes in two rounds. The partition's revision gives SIGNOFF PASS with 41 cells moved. The top's revision gives SIGNOFF OPEN on `ir` alone, with 2 cells moved, its 4 new flops on existing leaves and 72 chains as in the base. The revision's hand-off views are built by `make handoff`.

Open:

- The top's `ir` check in both revisions, a fault of the command (`signoff/pending`, `runs/ir_drop.rst`). The project's IR sum of both levels stands in for it.
- Release 1.1 was not made by one `make signoff` from a clean clone. Its base comes from the third candidate run, on `f064895` and `b7d96f1`, and its revision 1 and the partition's second sign-off from the same clone on `c4e8583` and `e216af2` (`runs/signoff_release11_run.rst`). The build inputs of every step equal those of `e216af2`. The read-back of the hand-off folders in fresh sessions, and the hand-off's bad-input tests, had not ended when the record was written; both hand-off folders were written, each with its SDC checked against the source constraints. The earlier candidates are recorded in `runs/signoff_candidate_run.rst`, `runs/signoff_candidate2_run.rst` and `runs/signoff_candidate3_run.rst`.
- The top's scan feed-throughs have little margin before the repair on the extracted wires. A one-gate change of the RTL moved them from +17.5 to -19.8 ps after the route (`runs/sweep_period_build.rst`), and the repair, which now sizes cells only at the top (`ECO_SIZE_ONLY`), brought them to +16.2 ps at sign-off. Placing the port buffers at their pins before global placement has not been tried.
- Mutant 6 of the partition survives. `make proof-lane-swap` proves it equal to the design with two lanes of row 1 swapped, which no port can see (`doc/verification.rst`). Control mutant 97 of the partition, which loses the reset of `lookup_stage`, is caught by the partition bench's `short_reset` run. Control mutant 104 loses the reset of the row history's shift and changes no output, because the entries it leaves behind shift out before any later operation reads them. `tb/lane_swap_proof.py` with no row swapped proves it equivalent. Sign-off proved it in one run, set it aside in another and left it undecided in earlier ones, so it can show as a survivor again (`doc/verification.rst`, Known survivors).
- The memories of the partition lead their rows by less than the plan's 60 ps, so the partition's hold is met by repair rather than by the tree.
- The uncovered branch of the FIFO's write side is covered only through a chosen Verilator seed (`doc/verification.rst`).
- The router stops with DRT-1231 on untouched nets in the ECO route, at a scan input each time: `gen_row[3].u_row/_0665_` in the partition, and at the top `net4290` at Release 1.0 and `net5778`, then `net6044`, at Release 1.1. The cause was not found. Each stop costs about 20 minutes and a new session of the stage, which takes the net up at once, and `flow/eco.mk` allows five sessions.

## Documents

- `doc/interface.rst`, the specification of the ports, formats, registers, ordering and resets
- `doc/plan.rst`, the pipeline, floorplan, clocking, budgets, sizes and the RTL freeze
- `doc/design_review.rst`, the review of the plan and the fix of each case
- `doc/integration.rst`, the notes for the chip team that places the engine
- `doc/verification.rst`, the testbench, the reference model, their runs and coverage
- `runs/runs.rst`, the table of runs, and a record of each run that decided something
