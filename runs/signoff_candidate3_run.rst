Release 1.1 third candidate run
===============================

``make signoff`` followed by ``make handoff`` was started from a clean clone of commit ``f064895`` in ``/var/cache`` (folder ``rel``), with ``build/`` empty, on the 15-core machine, at 23:39:14. At 00:45, while the partition was in its detailed route, the clone was moved to commit ``b7d96f1``. That commit changes only the view check (``flow/common/check_views.tcl``, ``flow/checks_views.mk``) and adds its bad-input case, so every step that had started by then ran on the same inputs, and every step that started later ran on ``b7d96f1``. The run is not a release: its revision 1 did not finish (below). It shared the machine with the trials of the view check and, from 03:47, with the ECO trial of this record's last section.

Against the second candidate (run record *Release 1.1 second candidate run*), this commit adds the sweep period change in ``pre_issue`` and its test, the top's repair on the extracted wires by sizing alone, the ECO stage's clearing of the clock tree's non-default rules while it routes, the three groups of ``make ci``, and the view check's ideal edges at the ports (run record *Partition view against flat timing*, section "The drivers' delay in the engine").

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - ``base-partition``, synthesis to views
     - 23:39
     - 124
     - pass
   * - ``signoff-partition``
     - 01:43
     - 26
     - SIGNOFF PASS
   * - ``base-top``, synthesis to GDS
     - 01:43
     - 68
     - pass
   * - ``signoff-top``
     - 02:52
     - 60
     - SIGNOFF OPEN on ``ir`` alone
   * - ``checks``, the base's own checks
     - 03:52
     - 76
     - pass, every check
   * - ``eco-partition``, revision 1 of the partition
     - 01:43
     - stopped at 03:45
     - its route was held at 385 violations (below)
   * - ``eco-top``, ``eco-signoff-partition``, ``eco-signoff-top``, ``eco-checks``
     - 03:46
     - 0 to 1
     - fail, on the missing revision 1 of the partition; the two sign-off runs were stopped after their first items
   * - ``make handoff``
     - 05:10
     - not ended
     - not ended when this record was written; the base's views were being written

Sign-off of the base
--------------------

::

   SIGNOFF PASS pre_sketch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=3917.2 ... power_mw=71.624 period_ns=1 setup_slack_ns=0.018612 hold_slack_ns=0.007076 timed_endpoints=23547 ...
   SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... synth_cells=7181 ... cell_area_um2=1665.3 ... power_mw=311.38 period_ns=1 setup_slack_ns=0.016213 hold_slack_ns=0.008301 timed_endpoints=11033 ...
   fail drop/VDD: 3.1741 % (at most 1.5), 22.2 mV at u_sketch_l3 (251.754, 179.907) [open: tool: ...]
   fail drop/VSS: 2.666 % (at most 1.5), 18.7 mV at u_sketch_l2 (80.334, 179.523) [open: tool: ...]

The partition's figures equal those of its build at ``b26eeb3`` (run record *Sweep period change: bench, partition and top*), and the top's route and repair gave the same figures as that record's sized top: -19.8 ps of setup before the repair on the extracted wires, at ``u_sketch_l3/scan_in[15]``, and +16.2 ps and +8.3 ps at sign-off. The top's ``ir`` was run again and gave the same model and figures, so its two ``tool:`` rows stand. Coverage (100% of lines and branches) and mutants (30 of 30, 20 of 20 control) passed at the top, and 28 of 30 and 19 of 20 at the partition.

The layout picture ``runs/wolffish_pre_routed.png`` was drawn from this run's top by ``make wolffish_pre-routed-picture``, and ``runs/wolffish_pre_placed.png`` is the flow's picture of its placement.

Own checks of the base
----------------------

Every own check of the base passed (``signoff-checks``, step log ``checks.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``check-four-state``
     - PASS
   * - ``check-scan-shift-pre_sketch``, ``-wolffish_pre``
     - 16 chains, 5,265 bits, 0 failed; 72 chains, 24,326 bits, 0 failed
   * - ``check-flat-timing``
     - SS setup +16.2 ps, SS hold +17.7 ps, FF hold +7.1 ps, 0 failing endpoints; insertion 468.6 to 524.6 ps and skew 56.0 ps at SS, 289.0 to 322.4 ps and 33.4 ps at FF
   * - ``check-views``, partition's view
     - SS +1.4 ps (``u_sketch_l1/op_valid``) to -2.6 ps (``u_sketch_l1/scan_out[2]``); FF +1.2 ps to -1.7 ps
   * - ``check-views``, top's own view
     - SS +1.0 ps (``scan_in[29]``) to -2.8 ps (``scan_out[18]``); FF +1.1 ps (``scan_out[18]``) to -1.0 ps (``scan_in[25]``)
   * - ``check-ir-sum``
     - VDD 1.251% + 0.738% = 1.989%, VSS 1.256% + 0.918% = 2.173% (at most 3.0%)
   * - ``check-vt-final``
     - SLVT 106 of 27,868 cells (0.4%) in the partition, 561 of 11,530 (4.9%) at the top
   * - ``wolffish_pre-check``
     - pass, 72 chains, partitions' chains joined to ports 0 to 63
   * - ``wolffish_pre-clock``
     - insertion 483.3 to 537.2 ps, skew 53.9 ps (SS); 294.2 to 327.2 ps, 33.1 ps (FF); 363.6 to 401.6 ps, 38.0 ps (TT)

This is the first run in which the top's own view passed ``check-views``; the figures equal those of the trial on the sized top (run record *Partition view against flat timing*, section "The drivers' delay in the engine").

Revision 1 of the partition
---------------------------

The ECO stage patched the partition as in every earlier build (272 new gates, 14 new flops, 286 cells added and legalized, 455 nets to route). Its first detailed route went from 1,024 violations to 403 and then stopped with DRT-1231 at ``gen_row[3].u_row/p4_counters[103]$_DFF_P_/SI``, on the untouched net ``gen_row[3].u_row/_0665_``, as in every build before. The stage took up that net's wires and the changed nets' wires and ran the router again in the same session, which went from 1,409 violations to 385 in six iterations and stayed at 385 for its remaining 58. The one round of rerouting that followed took up the wires of 276 of the 278 nets named at the violations and ended at the same 385 (``5_2_route_patch_drc.rpt``). The stage then went on to its repair, whose route would have started from the same state, and the step was stopped at 03:45.

The clearing of the non-default rules (commit ``4e95989``) had therefore not cured the 385 by itself. In the build where it was tried, the stage ran in a session that took up ``_0665_`` before its first route, since ``eco_no_access.txt`` of an earlier run named it, so the router never stopped, and that single route went from 1,587 violations to 0. Both builds where the router ran a second time in the session after a DRT-1231 stop ended at 385. The stage now stops with FLW-0977 where the router stops with DRT-1231, after it has kept the net in ``eco_no_access.txt``, and ``flow/eco.mk`` runs it again from its start in a new session, which takes that net up before it routes (``ECO_RUN_STAGE``). The stopped session's log is kept beside the new one.

Trial of the rerun
------------------

The stage and ``flow/eco.mk`` were changed (commit ``6b562b0``) and tried on the partition base of the build in *Sweep period change: bench, partition and top*, whose partition inputs are those of this run, with its ``eco_no_access.txt`` removed, by ``make eco-tree eco-partition`` from 03:47. The first session's route went from 1,202 violations to 405 and stopped with DRT-1231 at the same pin; the stage kept ``_0665_`` and stopped::

   [ERROR FLW-0977] eco: patch stopped with DRT-1231, the stage runs again and takes up gen_row\[3\].u_row/_0665_ before it routes
   eco: the stage stopped with DRT-1231 and runs again (1)
   eco: patch: wires of gen_row\[3\].u_row/_0665_ taken up before routing

The second session's route went from 1,202 violations through 396, 396 and 83 to 0 by 05:26, and the stage went on to its repair. The rest of the trial (the repair's route, fill, GDS and views) had not ended when this record was written, and no revision 1 of this run's clone was built with the change.

Not run
-------

* Revision 1 of both levels, their sign-off and their own checks, from this clone.
* ``make handoff`` of revision 1, which needs both revised levels.
