Release run of both revisions
=============================

``make signoff`` was run from a clean clone of commit ``d992785`` in ``/var/cache`` (folder ``rel2``), with ``build/`` empty, on the 15-core machine. It started at 09:09:49 and ended at 13:07 with ``signoff: every step passed``, after 3 hours 58 minutes. Another build (``trialF``, below) shared the machine for the first 80 minutes. At 10:32, before the first sign-off step of a top began, the clone was moved to commit ``cad503d``, which changes two rows of ``runs/signoff.csv`` and nothing else. No build step reads that file. Every sign-off step and every own check therefore ran on ``cad503d``, and every build step ran on files identical to it.

This run differs from the run of ``runs/signoff_revision_run.rst`` in one setting of the flow: the top's last repair on the extracted wires aims at 35 ps of setup in place of 10 (``flow/wolffish_pre/config.mk``).

Record rows ahead of the run
----------------------------

The ``record`` check holds each level's main figures within 2% of ``runs/signoff.csv``, and a slack within 20 ps. The new margin moves the top's setup by more than that, so the rows of both top configurations were renewed first, each by ``signoff run --only timing --record`` on a build of the same flow:

* ``wolffish_pre``: the base top of the trial in ``runs/signoff_revision_run.rst`` (``trialF``), repaired with the 35 ps margin. Setup +27.7 ps, hold +8.9 ps (commit ``d992785``).
* ``wolffish_pre-rev1``: ``make eco-tree eco-top`` of ``a1b40cb`` on that base and on the partition revision of the earlier run, whose databases this run rebuilt identically. Setup +24.5 ps, hold +8.8 ps (commit ``cad503d``).

The base top of this run has the same DEF as the trial's, byte for byte, and its sign-off gives the same figures.

Steps and verdicts
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - ``base-partition``, synthesis to views
     - 09:09
     - 55
     - pass
   * - ``base-top``, synthesis to GDS
     - 10:05
     - 37
     - pass
   * - ``signoff-partition``
     - 10:05
     - 12
     - SIGNOFF PASS
   * - ``signoff-top``
     - 10:42
     - 33
     - SIGNOFF OPEN on ``ir`` alone
   * - ``checks``, the base's own checks
     - 11:16
     - 10
     - pass
   * - ``eco-partition``, revision 1 of the partition to views
     - 10:05
     - 79
     - pass
   * - ``eco-signoff-partition``
     - 11:24
     - 11
     - SIGNOFF PASS
   * - ``eco-top``
     - 11:24
     - 64
     - pass
   * - ``eco-signoff-top``
     - 12:28
     - 31
     - SIGNOFF OPEN on ``ir`` alone
   * - ``eco-checks``, the revision's own checks
     - 13:00
     - 7
     - pass

The verdicts::

   SIGNOFF PASS pre_sketch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS pre_sketch-rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wolffish_pre-rev1 (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone without the locked limits beside it. The top's ``ir`` stays a ``tool:`` row: this run of the command gives the same model and figures as the earlier ones (3.17% on VDD at ``u_sketch_l3``, 2.67% on VSS at ``u_sketch_l2``). The project's IR sum of both levels stands in for it.

The base
--------

The top's last repair added 4 buffers and resized or moved 20 cells (``eco: 4 cells added, 20 resized or moved``). Sign-off's figures::

   pre_sketch    setup_slack_ns=0.018059 hold_slack_ns=0.007104 synth_cells=24564 cell_area_um2=3914.4 power_mw=71.611
   wolffish_pre  setup_slack_ns=0.027704 hold_slack_ns=0.008946 synth_cells=7134 cell_area_um2=1659.9 power_mw=311.35

Every own check of the base passed::

   check-four-state: PASS
   scan shift: pre_sketch, 16 chains, 5265 bits compared, 0 failed
   scan shift: wolffish_pre, 72 chains, 24326 bits compared, 0 failed
   ir_sum: VDD pre_sketch 1.251 % + wolffish_pre 0.738 % = 1.989 % (at most 3.0 %)
   ir_sum: VSS pre_sketch 1.256 % + wolffish_pre 0.918 % = 2.173 % (at most 3.0 %)
   count_vt: 27812 cells, LVT 12518, RVT 15180, SLVT 114 (0.4%, limit 28%)
   count_vt: 11772 cells, LVT 4266, RVT 6912, SLVT 594 (5.0%, limit 28%)
   clock: slow hierarchy insertion min 469.4 max 532.5 ps (limit 595), skew 63.1 ps (limit 100), ... pass
   clock: fast hierarchy insertion min 284.0 max 343.5 ps (limit 595), skew 59.5 ps (limit 100), ... pass
   flat: SS setup WNS +8.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS hold WNS +22.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +7.1 ps, TNS 0.0 ps, 0 failing endpoints
   check-flat-timing: pass

Flat setup at the chain inputs of ``u_sketch_l3`` went from -16.4 ps in the earlier run to +8.1 ps, as in the trial. The floorplan, placement and SDC checks of ``wolffish_pre-check`` passed. The flat run's own clock figures at SS (461.7 to 532.5 ps, skew 70.8 ps) differ from ``wolffish_pre-clock``'s, because the flat run times the registers of all five netlists in one session and ``wolffish_pre-clock`` adds the top's arrival at each partition pin to the partition's own arrivals. Both are within the limits.

Revision 1
----------

The partition's stage gave the same cells as in the earlier run: 294 added, 65 removed, 38 resized and 26 moved, against the 555 that 2% of 27,797 allows. Sign-off gives SIGNOFF PASS with setup +17.8 ps and hold +7.1 ps, coverage of lines and branches 100%, and 28 of 30 mutants caught.

The top's stage gave the same cells as the build of the record rows. The router stopped once in the first round on the untouched scan enable net ``net4290``, as in every earlier build, and the stage took up its wires and routed again::

   eco_patch: endpoints: 2786 compared, 2785 proved equal, 1 not proved
   eco_patch: copied 155 cells, reused 38 base nets
   eco: patch attempt 1 stopped at u_tenant.gen_write_stage\[4\].data_in\[9\]$_DFF_P_/SE, wires of net4290 taken up
   eco: patched slow max worst slack -0.3 ps at u_fifo.u_read.read_pointer[6]$_SDFF_PP0_/D
   eco: repair to setup margin 35 ps, hold margin 5 ps
   eco: patched slow max worst slack 37.0 ps at scan_out[39]
   eco: 161 cells added, 3 resized, 3 moved, of 74442 base cells with fill
   final: slow max worst slack 37.1 ps, total 0.0 ps over 0 endpoints

Its sign-off::

   OPEN  ir           0 of 2 items passed, 334 s
           fail drop/VDD: 3.2101 % (at most 1.5), 22.5 mV at u_sketch_l3 (251.754, 179.907) [open: tool: ...]
           fail drop/VSS: 2.6963 % (at most 1.5), 18.9 mV at u_sketch_l2 (80.334, 179.523) [open: tool: ...]
   PASS  frozen       6 of 6 items passed, 33 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 1888 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.024541 hold_slack_ns=0.008805 ... cells_moved=3 ...

with 3 cells moved against the 234 that the goal allows, coverage of lines and branches 100% and 30 of 30 mutants caught.

Every own check of revision 1 passed (``eco-checks``)::

   check-four-state: PASS
   PASS grid: 33593 supply shapes, 0 of the base's 33593 missing, 0 added
   PASS clock_leaves: 14 new sinks, 0 off the base's leaves , 0 base sinks lost
   PASS chain_count: 16 chains, the base has 16
   scan shift: pre_sketch, 16 chains, 5411 bits compared, 0 failed
   PASS grid: 59012 supply shapes, 0 of the base's 59012 missing, 0 added
   PASS clock_cells: 303 tree cells, 0 added , 0 removed
   PASS clock_leaves: 4 new sinks, 0 off the base's leaves , 0 base sinks lost
   PASS chain_count: 72 chains, the base has 72
   scan shift: wolffish_pre, 72 chains, 24554 bits compared, 0 failed
   flat: SS setup WNS +10.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS hold WNS +22.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +7.1 ps, TNS 0.0 ps, 0 failing endpoints
   ir_sum: VDD pre_sketch 1.251 % + wolffish_pre 0.739 % = 1.991 % (at most 3.0 %)
   ir_sum: VSS pre_sketch 1.256 % + wolffish_pre 0.918 % = 2.175 % (at most 3.0 %)
   count_vt: 28041 cells, LVT 12575, RVT 15320, SLVT 146 (0.5%, limit 28%)
   count_vt: 11841 cells, LVT 4267, RVT 6964, SLVT 610 (5.2%, limit 28%)
   clock: slow hierarchy insertion min 469.9 max 534.2 ps (limit 595), skew 64.3 ps (limit 100), ... pass
   clock: fast hierarchy insertion min 284.3 max 344.6 ps (limit 595), skew 60.3 ps (limit 100), ... pass
   test-eco-check: pass, the bad revision was refused
   test-eco-ir-sources-bad: pass, the moved feed was refused
   test-eco-clock-bad: pass, the late partitions were refused
   eco-checks: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run, margin 10 ps
     - This run, margin 35 ps
   * - Top setup at sign-off, base and revision 1
     - +3.3 and +1.7 ps
     - +27.7 and +24.5 ps
   * - Top hold at sign-off, FF
     - +8.9 and +8.5 ps
     - +8.9 and +8.8 ps
   * - Flat setup, SS, base and revision 1
     - -16.4 and -16.8 ps
     - +8.1 and +10.0 ps
   * - Cells moved by the top's revision
     - 2
     - 3

After the run, ``make handoff`` wrote the views of both levels of both revisions from this build into ``build/handoff/base/`` and ``build/handoff/rev1/``.

Flow and sign-off at the top's ports
------------------------------------

The flow's final report reads the top's setup about 10 ps better than sign-off (+36.0 ps against +27.7 ps in this run). The cause is the reference register of the port budgets. The constraints count each port's budget from the register whose clock arrival is nearest the mean (``at_mean_arrival`` of the command's SDC helper). The flow chose that register when it read the constraints after the tree, and ``write_sdc`` keeps it in every later stage's SDC. Sign-off reads the constraints again on the extracted wires and chooses another register. Two sessions on this base database at SS, one with the flow's ``6_final.sdc`` and one with the source constraints, give on sign-off's worst path::

   flow SDC     u_tenant.entry[41]$_DFF_P_/CLK          arrival 507.1 ps   scan_in[60] to u_sketch_l3   slack +40.8 ps
   source SDC   u_tenant.stage_payload[157]$_DFF_P_/CLK arrival 520.2 ps   scan_in[60] to u_sketch_l3   slack +27.7 ps

The 13.1 ps later reference makes every input path 13.1 ps tighter and every output path 13.1 ps looser at sign-off than in the flow. The flow's repairs after routing therefore aim input paths too high by that much. Reading the source constraints again after the parasitics in the flow's repair and final report would remove the gap. That change was not made, because it changes the build, and this run's margin of 35 ps covers it.

Not run
-------

* The TT corner of the clock figures.
* A second run of the target, to show that it repeats. The base top was compared with the trial's build instead.
