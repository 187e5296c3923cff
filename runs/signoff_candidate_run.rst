Release 1.1 candidate run
=========================

``make signoff`` was run from a clean clone of commit ``73b45fa`` in ``/var/cache`` (folder ``rel11``), with ``build/`` empty, on the 15-core machine. It started at 23:39:39. It is not a release: two sign-off verdicts and two own checks failed, and the machine was replaced while the last step, ``eco-checks``, was running, so that step has no result and the build no longer exists. The figures below are those read from its logs and reports while it ran.

This was the first full run with the changes made since release 1.0: the constraints read again on the extracted wires before the last repair and in the final report, the rewritten timing views and their check against flat timing, the top's last repair aimed at 15 ps, the hand-off SDCs written from the final databases, and the partition bench that kills mutant 30.

Steps and verdicts
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - ``base-partition``, synthesis to views
     - 62
     - pass
   * - ``signoff-partition``
     - 13
     - SIGNOFF PASS
   * - ``base-top``, synthesis to GDS
     - 38
     - pass
   * - ``signoff-top``
     - not read
     - SIGNOFF OPEN on ``ir`` alone
   * - ``checks``, the base's own checks
     - not read
     - FAIL, ``check-flat-timing`` and ``check-views``
   * - ``eco-partition``, revision 1 of the partition to views
     - 78
     - pass
   * - ``eco-signoff-partition``
     - not read
     - SIGNOFF PASS
   * - ``eco-top``
     - 36
     - pass, with routing violations left (below)
   * - ``eco-signoff-top``
     - not read
     - SIGNOFF FAIL on ``routing``, ``lvs`` and ``parasitics``
   * - ``eco-checks``, the revision's own checks
     - 
     - no result, the machine was replaced during the step

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Verdict
   * - ``pre_sketch``
     - see the base section
     - 
     - SIGNOFF PASS
   * - ``wolffish_pre``
     - +21.7
     - +5.06
     - SIGNOFF OPEN on ``ir`` alone
   * - ``wolffish_pre`` revision 1
     - +23.4
     - +4.9
     - SIGNOFF FAIL

The top's ``ir`` was run again in this run and gave the same model and figures as before, 3.1736% on VDD and 2.6656% on VSS, so its two ``tool:`` rows stand.

The base's own checks
---------------------

Every own check of the base passed but two:

* Four-state simulation, scan shift through every chain (16 chains and 5,265 bits in the partition, 72 chains and 24,326 bits at the top), the IR sum of both levels (1.990% on VDD, 2.173% on VSS, against 3.0%), the floorplan checks, and the clock figures across the hierarchy: SS insertion 472.2 to 524.7 ps, skew 52.5 ps; FF 289.6 to 326.5 ps; TT 357.7 to 395.4 ps, skew 37.7 ps.
* ``check-flat-timing`` failed on hold: -6.8 ps at SS at ``scan_in[66]`` to ``u_tenant.gen_write_stage[4].data_in[8]``'s ``SI``, and -1.7 ps at FF at ``desc_data[66]`` to ``u_ingress.held_data[66]``. The cause was in the check: its session chose the port budgets' reference register among every register of the five netlists, and took one inside ``u_sketch_l2``, while sign-off chooses among the top's own registers. The fix and its figures are in run record *Flat timing across the hierarchy*, section "Reference registers as sign-off chooses them".
* ``check-views`` failed at the partition (SS 5.1 ps optimistic at ``u_sketch_l2/scan_out[1]``, FF 9.0 ps at ``u_sketch_l1/est_data[14]``) and at the top at both corners. The causes traced on this build, the changes and their figures are in run record *Partition view against flat timing*.

Revision 1 of the top
---------------------

The top's ECO stage routed its patch once. That route left 216 violations, in a cluster at about x 100 to 150 um and y 20 to 40 um (98 of metal spacing, 48 shorts, 48 end-of-line keep-outs and others, from ``5_2_route_patch_drc.rpt``). The repair round after it changed no net, so the stage routed nothing more and wrote the database with the violations in it. Sign-off then found four opens, on the new nets ``rev1_n3``, ``rev1_n41``, ``rev1_n42`` and ``rev1_n43`` near (128.5, 32.5) um, and failed ``routing``, ``lvs`` and ``parasitics``. Its timing was setup +23.4 ps and hold +4.9 ps.

The stage now counts the violations that each route leaves. Where any remain, it takes up the wires of every net that the router's report names at a violation and routes again, up to three rounds, and it stops with an error if the last route still has violations (``flow/common/eco_stage.tcl``). This change had not been run when this record was written.

The partition's revision gave SIGNOFF PASS.

Not read or not run
-------------------

* The minutes and figures of the steps marked "not read" above, and the partition's sign-off figures, were not copied before the build was lost.
* ``eco-checks`` has no result.
* ``make handoff`` was not run.
