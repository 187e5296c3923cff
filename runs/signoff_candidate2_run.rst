Release 1.1 second candidate run
================================

``make signoff`` followed by ``make handoff`` was started from a clean clone of commit ``88e4042`` in ``/var/cache`` (folder ``rel12``), with ``build/`` empty, on the 15-core machine, at 03:45:47. It is not a release. The figures below were read from its step logs while it ran. The run shared the machine with the clean-clone CI run of the same commit for its first 34 minutes and, from 07:35, with the trial build of the top in *Partition view against flat timing*, section "Port buffers and the report clock at the top's pins", and the steps took up to twice as long as in the runs before.

Against the first candidate (run record *Release 1.1 candidate run*), this commit adds the flat check's choice of reference registers among the top's own registers, the partition's output buffers at its pins, the fast view's early clock-to-output arcs with the pins' capacitance ranges and the output wire term, the corrected engine comparison of the top's view, the top's output buffers at its pins, and the ECO stage's rounds of rerouting where a route leaves violations.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - ``base-partition``, synthesis to views
     - 03:45
     - 120
     - pass
   * - ``signoff-partition``
     - 05:46
     - 23
     - SIGNOFF PASS
   * - ``base-top``, synthesis to GDS
     - 05:46
     - 76
     - pass
   * - ``signoff-top``
     - 07:02
     - 72
     - SIGNOFF OPEN on ``ir`` alone
   * - ``checks``, the base's own checks
     - 08:14
     - stopped at 09:18
     - FAIL on ``check-views`` (top); the checks after it were stopped
   * - ``eco-partition``, revision 1 of the partition
     - 05:46
     - stopped at 09:18
     - the patch route left 385 violations (below)
   * - ``eco-top``, ``eco-signoff-partition``, ``eco-signoff-top``, ``eco-checks``, ``make handoff``
     - 
     - 
     - not reached when the record was written

Sign-off of the base
--------------------

::

   SIGNOFF PASS pre_sketch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=3917.2 ... power_mw=71.624 period_ns=1 setup_slack_ns=0.018612 hold_slack_ns=0.007076 timed_endpoints=23547 ...
   SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=1661.1 ... power_mw=311.35 period_ns=1 setup_slack_ns=0.014757 hold_slack_ns=0.006372 timed_endpoints=11033 ...
   fail drop/VDD: 3.1741 % (at most 1.5), 22.2 mV at u_sketch_l3 (251.754, 179.907) [open: tool: ...]
   fail drop/VSS: 2.666 % (at most 1.5), 18.7 mV at u_sketch_l2 (80.334, 179.523) [open: tool: ...]

The top's ``ir`` was run again and gave the same model and nearly the same figures, so its two ``tool:`` rows stand. The top's setup of +14.8 ps meets the plan's +10 ps, from the repair's aim of 15 ps (``doc/plan.rst``, Repair margins after routing).

The base's own checks
---------------------

::

   check-four-state: PASS
   scan shift: pre_sketch, 16 chains, 5265 bits compared, 0 failed
   scan shift: wolffish_pre, 72 chains, 24326 bits compared, 0 failed
   flat: clk_core budgets count from u_score.e1_score[57]$_DFF_P_/CLK
   flat: SS setup WNS +14.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS hold WNS +13.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS clock hierarchy, 18829 registers, insertion min 474.4 max 533.9 ps (at most 595), skew 59.6 ps (at most 100)
   flat: FF hold WNS +6.4 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF clock hierarchy, 18829 registers, insertion min 291.2 max 338.5 ps (at most 595), skew 47.3 ps (at most 100)
   check-flat-timing: pass

``check-flat-timing`` now passes, with the same reference registers as sign-off's (``u_score.e1_score[57]`` at SS in both). In the first candidate it failed at -6.8 ps of hold at SS and -1.7 ps at FF.

The partition's views pass the view check at both corners, on the views of this run:

.. list-table::
   :header-rows: 1

   * - Partition view against flat, ps
     - First candidate
     - This run
   * - SS setup, most optimistic (bound 2.0)
     - +5.1 (``u_sketch_l2/scan_out[1]``)
     - +1.3 (``u_sketch_l1/op_key[60]``)
   * - SS setup, most pessimistic (bound 5.0)
     - 
     - -2.6 (``u_sketch_l1/scan_out[2]``)
   * - FF hold, most optimistic
     - +9.0 (``u_sketch_l1/est_data[14]``)
     - +1.1 (``u_sketch_l1/scan_out[8]``)
   * - FF hold, most pessimistic
     - 
     - -1.9 (``u_sketch_l1/op_valid``)
   * - Verdict
     - FAIL
     - pass

The top's view, written by the step from the run's top, failed at both corners: SS 27.4 ps optimistic at ``scan_in[17]`` and 20.8 ps pessimistic at ``scan_en``, FF 8.5 ps optimistic at ``scan_en`` and 8.4 ps pessimistic at ``scan_in[17]``. The long wires before the top's input buffers and before the first buffer of ``clk_rpt`` were found to be the cause, and the change that followed and its figures are in run record *Partition view against flat timing*, section "Port buffers and the report clock at the top's pins".

Revision 1 of the partition
---------------------------

The ECO stage's first route of the patch stopped once with DRT-1231 on an untouched net (``gen_row[3].u_row/_0665_``), as in every earlier build, and routed again. That route went from 1,587 violations to 385 in six iterations and stayed at 385 for the rest of its iterations. Each of the three rounds that followed took up the wires of 276 of the 278 nets named at the violations and routed again, and each ended at the same 385. The report of the route (``5_2_route_patch_drc.rpt``) holds 160 metal spacing violations, 124 shorts, 78 end-of-line keep-outs, 18 end-of-line spacings and a few others; 89 of them name ``VDD`` or ``VSS``, and most lie between x 110 and 140 um and y 0 and 30 um. Nearly every pin of the partition is on its south edge between x 100 and 160 um, and this run's partition is the first whose output buffers stand at those pins, in the rows where the revision's new registers of ``u_regs`` and ``u_centre`` are also placed. The cause is taken to be the crowding of that corner; it was not traced further. With three rounds the stage takes about four routes longer than before, so the flow now asks for one round (``ECO_RIPUP_ROUNDS``), and the stage stops with an error if the last route still has violations.

After the third round the stage went on to its repair, which changed 250 nets, and routed again. The run was stopped at 09:18, before that route ended. With no partition revision, ``eco-top``, both sign-off steps of revision 1, ``eco-checks`` and ``make handoff`` were not reached.

Not run
-------

* Revision 1 of both levels, its sign-off and its own checks, and ``make handoff``.
* The own checks of the base after ``check-views``: the IR sum, the clock figures, the floorplan checks and the Vt count, which were running when the run was stopped.
* A full run with the top's input buffers and ``clk_rpt`` entry at its pins (commit ``f39fc89``), which was tried on a rebuild of the top only.
