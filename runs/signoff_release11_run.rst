Release 1.1 run
===============

This run signs off both revisions with the sweep period change in ``pre_issue``. It continues the build of the third candidate run (run record *Release 1.1 third candidate run*) in the same clone (``/var/cache``, folder ``rel``) on the 15-core machine. That build made the base of both levels from a clean clone of ``f064895`` and ``b7d96f1``, signed off both, and passed every own check of the base. Its revision 1 stopped in the partition's ECO route. Since then, the commits up to ``e216af2`` change only the ECO stage's rerun after DRT-1231 (``flow/common/eco_stage.tcl``, ``flow/eco.mk``), the partition bench's ``short_reset`` run and the documents, so no build step of the base has other inputs at ``e216af2``.

The clone was moved to ``c4e8583`` at 06:05 and to ``e216af2`` at 06:54. At 06:05 the revision's steps were started on the base of the earlier build. Because the bench changed at 06:54, the base partition was signed off again on ``e216af2``, and the revision's tree (``build/rev1/tree``) was brought to ``e216af2`` by copying the five files that differ from the tree that ``make eco-tree`` builds there (the bench, the two partition configurations, ``README.md`` and ``doc/verification.rst``). A tree built afresh from ``e216af2`` with the patches applied was then compared with it by ``diff -r`` and was the same. The revision's RTL and flow files are the same at both commits, so the partition's ECO stage, which was running by then, was not restarted. The steps ran from a script outside the repository with the same targets and step logs as ``make signoff``, and ``make handoff`` ran as its parts, the base's beside the revision's steps. The machine also ran a CI dry run of ``e216af2`` from 07:15 to 07:43.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start
     - Minutes
     - Result
   * - ``base-partition``, ``base-top``, ``signoff-top``, ``checks``
     - ``f064895``, ``b7d96f1``
     - 23:39
     - (third candidate run)
     - pass, SIGNOFF OPEN on ``ir`` alone at the top, every own check passed
   * - ``signoff-partition``
     - ``e216af2``
     - 06:55
     - 27
     - SIGNOFF PASS
   * - ``eco-partition``, revision 1 of the partition to views
     - ``c4e8583``, then ``e216af2``
     - 06:05
     - 165
     - pass
   * - ``handoff-base``
     - ``e216af2``
     - 07:26
     - 34
     - pass
   * - ``eco-signoff-partition``
     - ``e216af2``
     - 08:50
     - 26
     - SIGNOFF PASS
   * - ``eco-checks``, the checks that read no sign-off of the top (four-state, the partition's ECO check and scan shift)
     - ``e216af2``
     - 09:45
     - 1
     - pass
   * - ``eco-top``
     - ``e216af2``
     - 08:50
     - 133
     - pass
   * - ``handoff-rev1``
     - ``e216af2``
     - 11:03
     - 30
     - pass
   * - ``eco-checks`` of the top that read no sign-off (ECO check, scan shift, SLVT, clock, bad inputs)
     - ``e216af2``
     - 11:03
     - 10
     - pass
   * - ``eco-signoff-top``, ``signoff run signoff/wolffish_pre_rev1.toml -D revision=rev1 -j 8``
     - ``e216af2``
     - 11:03
     - 42
     - SIGNOFF OPEN on ``ir`` alone
   * - ``eco-checks`` that read the sign-off (flat timing, views, IR sum, bad feeds)
     - ``e216af2``
     - 11:45
     - 40
     - pass
   * - hand-off read-back and bad inputs
     - ``e216af2``
     - 12:26
     - not ended
     - not ended when this record was written

The verdicts::

   SIGNOFF PASS pre_sketch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS pre_sketch-rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN wolffish_pre-rev1 (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

The partition
-------------

The partition's sign-off on ``e216af2`` gave the same layout figures as on ``b7d96f1`` (setup +18.6 ps, hold +7.1 ps, power 71.624 mW). The bench's ``short_reset`` run caught control mutant 97, and control mutant 104 survived, as its proof was undecided while the machine was loaded (*wolffish-PRE verification*, section Known survivors)::

   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   97,control,caught,pre_sketch_tb.test=short_reset,...
   104,control,survived,,"rtl/pre_sketch_row.sv:312: ... history_kind[entry] <= history_kind[entry - 1] ..."

Revision 1 of the partition
---------------------------

The stage patched the partition as in every earlier build (272 new gates, 14 new flops, 286 cells added). ``eco_no_access.txt`` of this clone already named ``gen_row[3].u_row/_0665_``, where the router had stopped in the third candidate run, so the first session took that net up before it routed and never stopped::

   eco: patch: wires of gen_row\[3\].u_row/_0665_ taken up before routing
   eco: patch round 1 starts with 0 routing violations
   eco: patched slow max worst slack -103.7 ps at gen_row[1].u_row/history_value[0][3]$_SDFF_PN0_/D
   eco: repair to setup margin 10 ps, hold margin 7 ps
   eco: repair left 0 routing violations
   eco: 296 cells added, 60 resized, 41 moved, of 71332 base cells with fill
   final: slow max worst slack 22.2 ps
   final: fast min worst slack 5.9 ps

Its sign-off::

   PASS  frozen       6 of 6 items passed, 144 s
   PASS  ir           2 of 2 items passed, 1100 s       (VDD 1.2514 %, VSS 1.256 %)
   PASS  mutants      2 of 2 items passed, 1560 s       (29 of 30, and 20 of 20 in control logic)
   PASS  goals        2 of 2 items passed, 0 s          (cells_moved 41, at most 555)
   SIGNOFF PASS pre_sketch-rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=3946.6 ... power_mw=72.451 ... setup_slack_ns=0.022188 hold_slack_ns=0.005862 ...

Coverage was 196 of 196 lines and 72 of 72 branches. The revision's configuration now runs the partition bench, so ``sweep_repeat`` caught mutant 30 and ``short_reset`` mutant 97, and only mutant 6 survived.

Revision 1 of the top
---------------------

The stage patched the top as in earlier builds (157 new gates, 4 new flops, 161 cells added). Its router stopped twice with DRT-1231, each time at the scan input of a register of the tenant table's write stage that the patch had not touched, and the third session, which took up both nets at once, routed the patch to 0 violations::

   eco_patch: endpoints: 2786 compared, 2785 proved equal, 1 not proved
   eco: patch stopped at u_tenant.stage_payload\[144\]$_DFF_P_/SI, net5778 kept in eco_no_access.txt
   eco: the stage stopped with DRT-1231 and runs again (1)
   eco: patch stopped at u_tenant.stage_payload\[89\]$_DFF_P_/SI, net6044 kept in eco_no_access.txt
   eco: the stage stopped with DRT-1231 and runs again (2)
   eco: patch left 0 routing violations
   eco: patched slow max worst slack 12.3 ps at u_sketch_l2/scan_in[8]
   eco: repair to setup margin 15 ps, hold margin 5 ps
   eco: 161 cells added, 3 resized, 2 moved, of 73908 base cells with fill
   final: slow max worst slack 17.3 ps
   final: fast min worst slack 9.4 ps

In the Release 1.0 run the top's revision stopped once, on ``net4290``. Each stop here came about three minutes into the first router pass and cost a new session of about 20 minutes. The stage ran three times, the most that ``flow/eco.mk`` allowed at ``e216af2``, so a third stop would have failed the step. The stage may now run five times (commit ``4625fd7``). Why these pins lose their access points was not found.

Its sign-off::

   OPEN  ir           0 of 2 items passed, 874 s
           fail drop/VDD: 3.2109 % (at most 1.5), 22.5 mV at u_sketch_l3 (251.754, 179.907) [open: tool: ...]
           fail drop/VSS: 2.6969 % (at most 1.5), 18.9 mV at u_sketch_l2 (80.334, 179.523) [open: tool: ...]
   PASS  frozen       6 of 6 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 2489 s
   PASS  goals        4 of 4 items passed, 0 s          (cells_moved 2, at most 234)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=7230 ... cell_area_um2=1674.7 ... power_mw=314.82 period_ns=1 setup_slack_ns=0.017269 hold_slack_ns=0.009426 ...

Coverage was 536 of 536 lines and 201 of 201 branches, and 30 of 30 mutants and 20 of 20 in control logic were caught. The ``ir`` model and figures are those of the Release 1.0 run, so the two ``tool:`` rows stand. The run took 42 minutes at ``-j 8``, of which ``drc`` took 41, in place of the ``-j 4`` of ``make wolffish_pre-eco-signoff``; the thread count changes no check.

Own checks of revision 1
------------------------

::

   check-four-state: PASS
   PASS grid: 33593 supply shapes, 0 of the base's 33593 missing, 0 added
   PASS clock_leaves: 14 new sinks, 0 off the base's leaves , 0 base sinks lost
   PASS chain_count: 16 chains, the base has 16
   scan shift: pre_sketch, 16 chains, 5411 bits compared, 0 failed
   PASS grid: 59012 supply shapes, 0 of the base's 59012 missing, 0 added
   PASS clock_cells: 299 tree cells, 0 added , 0 removed
   PASS clock_leaves: 4 new sinks, 0 off the base's leaves , 0 base sinks lost
   PASS chain_count: 72 chains, the base has 72
   scan shift: wolffish_pre, 72 chains, 24554 bits compared, 0 failed
   count_vt: 28099 cells, LVT 12556, RVT 15378, SLVT 165 (0.6%, limit 28%)
   count_vt: 11595 cells, LVT 4185, RVT 6834, SLVT 576 (5.0%, limit 28%)
   clock: slow hierarchy insertion min 487.6 max 537.4 ps (limit 595), skew 49.8 ps (limit 100), ... pass
   clock: fast hierarchy insertion min 295.3 max 327.0 ps (limit 595), skew 31.7 ps (limit 100), ... pass
   test-eco-check: pass, the bad revision was refused
   test-eco-clock-bad: pass, the late partitions were refused
   flat: SS setup WNS +17.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS hold WNS +15.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +6.7 ps, TNS 0.0 ps, 0 failing endpoints
   check-flat-timing: pass
   views: pre_sketch SS pass, most pessimistic -2.7 ps at u_sketch_l1/scan_out[2]
   views: pre_sketch FF pass, most pessimistic -1.7 ps at u_sketch_l1/op_kind[2]
   views: wolffish_pre SS pass, most pessimistic -2.8 ps at scan_out[18]
   views: wolffish_pre FF pass, most pessimistic -1.1 ps at scan_in[31]
   check-views: pass
   ir_sum: VDD pre_sketch 1.251 % + wolffish_pre 0.739 % = 1.991 % (at most 3.0 %)
   ir_sum: VSS pre_sketch 1.256 % + wolffish_pre 0.919 % = 2.175 % (at most 3.0 %)
   test-eco-ir-sources-bad: pass, the moved feed was refused

Every own check of revision 1 passed. The steps of ``eco-checks`` ran in two groups, those that read no sign-off of the top beside that sign-off and the rest after it, with the same targets as ``make eco-checks``.

Hand-off
--------

``make handoff-base`` wrote the base's views into ``build/handoff/base/`` from 07:26 to 08:00, and ``make handoff-rev1`` the revision's into ``build/handoff/rev1/`` from 11:03 to 11:33, each with its SDC per mode written and read back against the source constraints::

   handoff_sdc: func pre_sketch_func.sdc times 19308 endpoint entries as the source, largest difference 0.000 ps
   handoff: base views in /var/cache/wolffish/rel/repo/build/handoff/base

The read-back of both hand-off folders in fresh sessions and the hand-off's bad-input tests had not started when this record was written.

Not run
-------

* One ``make signoff`` from a clean clone at a single commit. The base of this release was built in the third candidate run on ``f064895`` and ``b7d96f1``, and its revision 1 here on ``c4e8583`` and ``e216af2``, in the same clone, with the inputs of every build step equal to those of ``e216af2``.
* The top's base sign-off and the base's own checks on ``e216af2``. They ran on ``b7d96f1``, whose top inputs are the same, and only the partition's bench changed since.
* The TT corner of the clock figures of revision 1.
