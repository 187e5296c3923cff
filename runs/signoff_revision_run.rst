Sign-off run of both revisions
==============================

``make signoff`` was run from a clean clone of commit ``da99447`` in ``/var/cache`` (folder ``rel1``), with ``build/`` empty, on the 15-core machine while two other builds shared it. This is the first run of the target with its steps in parallel and with revision 1. It started at 03:51:27. The configurations of revision 1 had no row in ``runs/signoff.csv`` yet, so their ``record`` check could not pass. At 06:08, before the first revision sign-off step began, the clone was moved to commit ``1bf6795``, which adds the partition revision's row and changes nothing else. No build step reads that file.

Steps and verdicts
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - ``base-partition``, synthesis to views
     - 03:51
     - 67
     - pass
   * - ``base-top``, synthesis to GDS
     - 04:59
     - 47
     - pass
   * - ``signoff-partition``
     - 04:59
     - 13
     - SIGNOFF PASS
   * - ``signoff-top``
     - 05:46
     - 43
     - SIGNOFF OPEN on ``ir`` alone
   * - ``checks``, the base's own checks
     - 06:29
     - 14
     - fail, flat setup at SS
   * - ``eco-partition``, revision 1 of the partition to views
     - 04:59
     - 100
     - pass
   * - ``eco-signoff-partition``
     - 06:39
     - 16
     - SIGNOFF PASS
   * - ``eco-top``
     - 06:39
     - 6
     - stopped
   * - ``eco-signoff-top``, ``eco-checks``
     - 06:45
     -
     - not judged, see below

The base's verdicts::

   SIGNOFF PASS pre_sketch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone without the locked limits beside it, as in the earlier end-to-end run. The top's ``ir`` stays a ``tool:`` row. It was run again on this version of the command and gives the same model and figures (3.17% on VDD at ``u_sketch_l3``, 2.67% on VSS at ``u_sketch_l2``), so the project's IR sum stands in (1.989% and 2.173%, pass).

The ``eco-top`` step was stopped 6 minutes in. The top's stage took 93 minutes in the other build, and with its sign-off (43 minutes at the base) it could not have ended in the time left for the run. Its figures come from that build, below.

The base's own checks
---------------------

Every own check of the base passed but one::

   check-four-state: PASS
   scan shift: pre_sketch, 16 chains, 5265 bits compared, 0 failed
   scan shift: wolffish_pre, 72 chains, 24326 bits compared, 0 failed
   ir_sum: VDD pre_sketch 1.251 % + wolffish_pre 0.738 % = 1.989 % (at most 3.0 %)
   ir_sum: VSS pre_sketch 1.256 % + wolffish_pre 0.918 % = 2.173 % (at most 3.0 %)
   count_vt: 27812 cells, LVT 12518, RVT 15180, SLVT 114 (0.4%, limit 28%)
   count_vt: 11772 cells, LVT 4273, RVT 6918, SLVT 581 (4.9%, limit 28%)
   clock: slow hierarchy insertion min 469.4 max 532.5 ps (limit 595), skew 63.1 ps (limit 100), ... pass
   clock: fast hierarchy insertion min 284.0 max 343.5 ps (limit 595), skew 59.5 ps (limit 100), ... pass
   flat: SS setup WNS -16.4 ps, TNS -28.7 ps, 2 failing endpoints
   flat: SS hold WNS +22.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +7.1 ps, TNS 0.0 ps, 0 failing endpoints

The floorplan, placement and SDC checks of ``wolffish_pre-check`` passed.

Flat setup at the chain inputs
------------------------------

Both failing endpoints are chain inputs of ``u_sketch_l3`` in the functional mode, where a chain input takes the descriptor's 400 ps budget. Sign-off times the same path against the partition's view and gives +3.3 ps::

   sign-off  scan_in[50] to u_sketch_l3/scan_in[2]   arrival 1293.2 ps, view's setup arc -76.8 ps   slack  +3.3 ps
   flat      scan_in[50] to .../p5_index[3]/SI       arrival 1407.9 ps, capture clock 1436.0 ps     slack -16.4 ps

Inside the partition the path runs through two hold buffers (``hold5612``, ``hold3924``, 75 ps) and an input buffer before the flop. The partition's own repair after routing put them there, because the partition's port budget lets a chain input arrive at 0 ps and the repair aims at 7 ps of hold. At the top the same input arrives through five buffers, so flat hold into ``u_sketch_l3`` is +201.8 ps and the buffers are not needed there. The view's setup arc is scalar and comes out about 17 ps earlier than the flat path. In the end-to-end run of ``04ab5c9``, whose partition had no hold repair after routing, flat setup was +1.7 ps.

The miss stands in ``signoff/pending`` under ``check-flat-timing``. One trial was made on a copy of this run's base (folder ``trialF``): the top's repair after routing (``make wolffish_pre-eco-route wolffish_pre-final``) with a setup margin of 35 ps in place of 10, to cover the view's 17 ps. It resized 23 cells (20 of them to a faster threshold) and added 4 buffers, and routed 43 nets::

   final: slow max worst slack 36.0 ps, total 0.0 ps over 0 endpoints
   final: fast min worst slack 6.0 ps, total 0.0 ps over 0 endpoints
   PASS  slack        36 of 36 items passed, 67 s
   figures: period_ns=1 setup_slack_ns=0.027704 hold_slack_ns=0.008946 ...
   flat: SS setup WNS +8.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS hold WNS +22.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +7.1 ps, TNS 0.0 ps, 0 failing endpoints
   check-flat-timing: pass

.. list-table::
   :header-rows: 1

   * - Figure (top, base)
     - Repair margin 10 ps (this run)
     - Repair margin 35 ps (trial)
   * - Setup, SS, sign-off
     - +3.3 ps
     - +27.7 ps
   * - Hold, FF, sign-off
     - +8.9 ps
     - +8.9 ps
   * - Flat setup, SS
     - -16.4 ps
     - +8.1 ps
   * - Flat hold, FF
     - +7.1 ps
     - +7.1 ps

The trial's database was not carried into this run's revision, because the top's revision is built on the base top and would have to be built again (93 minutes) with its sign-off. The margin of 35 ps is committed after this run, in ``80e9f30``, so the next run of both revisions has it. Only ``timing`` of sign-off was run on the trial.

Revision 1
----------

The partition's stage gave the same cells in this build as in the other one: 294 added, 65 removed, 38 resized and 26 moved, against the 555 that 2% of 27,797 allows. Its final netlist, DEF and slow view are identical in both builds, and so are the base top's netlist and DEF.

Its sign-off in this run::

   PASS  frozen       6 of 6 items passed, 84 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.017797 hold_slack_ns=0.007136 ...
   SIGNOFF PASS pre_sketch-rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``cells_added=294 cells_removed=65 cells_resized=38 cells_moved=26``, coverage of lines and branches 100% (196 lines, 72 branches, with the revision's ``limit`` and ``slots`` runs) and 28 of 30 mutants caught. The partition's part of ``eco-checks`` passed in the same run (four-state simulation of the patched RTL, grid, clock leaves, chains, and scan shift of 5,411 bits through 16 chains), and ``test-eco-check`` refused its bad revision. The rest of ``eco-checks`` failed on the missing top revision.

The top's revision comes from the other build (``runD``): a clean clone of ``faa02cf`` whose ``make signoff`` built both base levels and was stopped after the top's GDS, with revision 1 then built by ``make eco-tree eco-partition eco-top`` of ``986f888``. Between these commits and ``da99447`` the flow files of both base levels and the ECO stage's scripts are unchanged, and the base databases of both builds are identical (DEF, netlists and views compared).

The top's stage copied whole cones, because no changed net keeps its RTL name there, and the router stopped once on an untouched scan enable net, as it did on the trial base::

   eco_patch: endpoints: 2786 compared, 2785 proved equal, 1 not proved
   eco_patch: 155 new gates, 4 new flops, 36 endpoints moved, 92 dead gates removed
   eco: u_issue.slot_phase\[0\]$_SDFF_PP0_ on leaf clknet_leaf_16_clk_core_regs, chain 66 ahead of u_config.counters\[131\]$_SDFFE_PP0P_, 0.7 um away
   eco: patch attempt 1 stopped at u_tenant.gen_write_stage\[4\].data_in\[9\]$_DFF_P_/SE, wires of net4290 taken up
   eco: patched slow max worst slack -0.5 ps at u_fifo.u_read.read_pointer[6]$_SDFF_PP0_/D
   eco: patched slow max worst slack 11.5 ps at scan_out[59]
   eco: 161 cells added, 3 resized, 2 moved, of 74441 base cells with fill
   final: slow max worst slack 11.6 ps, total 0.0 ps over 0 endpoints
   final: fast min worst slack 6.2 ps, total 0.0 ps over 0 endpoints

The stage took 93 minutes, most of it in full passes of the router. Its first sign-off run, with ``--record``, failed on ``ir`` alone, because the rows of ``signoff/pending`` named ``wolffish_pre`` and not the revision. Commit ``b119b78`` adds the top revision's record row and keys the two IR rows ``wolffish_pre*``. Sign-off then ran again on the same database::

   OPEN  ir           0 of 2 items passed, 557 s
           fail drop/VDD: 3.2101 % (at most 1.5), 22.5 mV at u_sketch_l3 (251.754, 179.907) [open: tool: ...]
   PASS  frozen       6 of 6 items passed, 39 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  mutants      2 of 2 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.001666 hold_slack_ns=0.008481 ...
   SIGNOFF OPEN wolffish_pre-rev1 (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

with ``cells_added=161 cells_removed=92 cells_resized=3 cells_moved=2`` against the 234 that 2% of 11,703 allows, coverage of lines and branches 100% (536 lines, 201 branches) and 30 of 30 mutants caught. Setup at sign-off is +1.7 ps, where the flow's final report reads +11.6 ps. The base shows the same gap (+12.8 ps against +3.3 ps), which was not traced.

The own checks of the top's revision, run on this build::

   PASS grid: 59012 supply shapes, 0 of the base's 59012 missing, 0 added
   PASS clock_cells: 303 tree cells, 0 added , 0 removed
   PASS clock_leaves: 4 new sinks, 0 off the base's leaves , 0 base sinks lost
   PASS chain_count: 72 chains, the base has 72
   scan shift: wolffish_pre, 72 chains, 24554 bits compared, 0 failed
   check-four-state: PASS
   count_vt: 11841 cells, LVT 4274, RVT 6969, SLVT 598 (5.1%, limit 28%)
   clock: slow hierarchy insertion min 469.9 max 534.4 ps (limit 595), skew 64.5 ps (limit 100), ... pass
   clock: fast hierarchy insertion min 284.3 max 344.9 ps (limit 595), skew 60.6 ps (limit 100), ... pass
   flat: SS setup WNS -16.8 ps, TNS -29.5 ps, 2 failing endpoints
   flat: SS hold WNS +23.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +7.1 ps, TNS 0.0 ps, 0 failing endpoints
   ir_sum: VDD pre_sketch 1.251 % + wolffish_pre 0.739 % = 1.991 % (at most 3.0 %)
   ir_sum: VSS pre_sketch 1.256 % + wolffish_pre 0.918 % = 2.175 % (at most 3.0 %)
   ir_sum: pass

``test-eco-check``, ``test-eco-clock-bad`` and ``test-eco-ir-sources-bad`` refused their bad inputs on this build. ``make handoff`` wrote the views of both revisions from it in 77 seconds. Flat setup misses on the same two chain inputs as in the base, by 16.8 ps.

Not run
-------

* One clean run of the whole target to its end. This run's top revision and the steps after it were not judged in it.
* The top margin of 35 ps on either revision's full sign-off, beyond the base trial above.
