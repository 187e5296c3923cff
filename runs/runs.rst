Runs
====

Each row is a run that decided something. Slack is the worst over the slow and fast corners, with 5% OCV and 10% on the row macros. Hold before the tree is with ideal clocks, and from the tree on it is after repair, which aimed at a margin of 10 ps in the partition and 16 ps at the top. Area is standard cells and macros, taps included, as the flow reports it. At the top the macros include the four partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - pre_sketch placement, after the ``scan_en`` fix (``pre_sketch_place.rst``)
     - 3_place
     - +7.3
     - 0
     - -6.1
     - 0 (estimate)
     - not run
     - 5,812
   * - pre_sketch first tree, memories on far taps (``pre_sketch_route.rst``)
     - 4_cts
     - +0.5
     - 0
     - +8.5 (5,357 hold buffers)
     - not run
     - not run
     - about 6,370
   * - pre_sketch second tree, trimmed free branch (``pre_sketch_route.rst``)
     - 4_cts
     - +1.8
     - 0
     - +9.5 (2,532 hold buffers)
     - not run
     - not run
     - 6,166
   * - pre_sketch routed, from the second tree (``pre_sketch_route.rst``)
     - 6_final
     - +21.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,202
   * - wolffish_pre first trunk, whole delay buffers (``wolffish_pre_route.rst``)
     - 4_cts
     - +24.8 before repair
     - 0
     - -81.8 before repair (2,029 hold buffers)
     - not run
     - not run
     - not measured
   * - wolffish_pre second trunk, leaf cut at its median (``wolffish_pre_route.rst``)
     - 4_cts
     - +24.8 before repair
     - 0
     - -42.5 before repair (1,749 hold buffers)
     - not run
     - not run
     - not measured
   * - wolffish_pre third trunk, at global routing (``wolffish_pre_route.rst``)
     - 5_1_grt
     - +0.1
     - 0
     - +15.5 (1,536 and 123 hold buffers)
     - 0
     - not run
     - 53,934
   * - wolffish_pre routed from the third trunk (``wolffish_pre_route.rst``)
     - 6_final
     - +19.5
     - 0
     - +6.0
     - 0
     - 0
     - 53,934
   * - wolffish_pre second partition build, every wide leaf cut (``wolffish_pre_route.rst``)
     - 4_cts
     - +65.5 before repair
     - 0
     - -64.8 before repair (1,566 hold buffers)
     - not run
     - not run
     - not measured
   * - wolffish_pre second partition build, routed with slew margin (``wolffish_pre_route.rst``)
     - 6_final
     - +51.5
     - 0
     - +6.6
     - 0
     - 0
     - 53,842
   * - pre_sketch second build, ``history_kind`` mapped alone (``pre_sketch_rtl_check.rst``)
     - 6_final
     - +23.5
     - 0
     - +1.6
     - 0
     - 0
     - 6,141
   * - pre_sketch third build, every array mapped to registers (``pre_sketch_rtl_check.rst``)
     - 6_final
     - +18.1
     - 0
     - +2.6
     - 0
     - 0
     - 6,223
   * - wolffish_pre rebuilt on the frozen RTL, placed (``wolffish_pre_rebuild.rst``)
     - 3_place
     - +43.0
     - 0
     - -32.9 (ideal clocks)
     - 0 (estimate)
     - not run
     - 54,458
   * - wolffish_pre rebuilt, routed with a slew margin of 30% (``wolffish_pre_rebuild.rst``)
     - 6_final
     - +16.1 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0
     - 54,685
   * - wolffish_pre first repair on the routed wires, set aside (``wolffish_pre_rebuild.rst``)
     - 5_2_route
     - -129.5
     - not measured
     - +15.3
     - 0
     - 0
     - not measured
   * - wolffish_pre routed with a slew margin of 45% after global routing (``wolffish_pre_rebuild.rst``)
     - 6_final
     - +12.9 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 54,734
   * - wolffish_pre with far clock sinks moved, routed (``wolffish_pre_rebuild.rst``)
     - 6_final
     - +15.7
     - 0
     - +8.0
     - 0
     - 0
     - 54,735
   * - wolffish_pre with cross buffers and every buffer kept, from a clean checkout by ``make signoff`` (``wolffish_pre_rebuild.rst``)
     - 6_final
     - +13.3 (sign-off), flat -1.9
     - 0 (sign-off), flat -1.9
     - +9.1 (sign-off)
     - 0
     - 0
     - 54,712
   * - wolffish_pre with buffers at the foot of the vertical channel (``wolffish_pre_rebuild.rst``)
     - 6_final
     - +8.1 (sign-off), flat +1.7
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 54,696
   * - ``make signoff`` of commit ``04ab5c9`` from a clean clone, both levels (``signoff_end_to_end.rst``)
     - 6_final, full sign-off and own checks
     - +18.1 (partition), +8.1 (top), flat +1.7
     - 0
     - +2.6 (partition, FF), +11.2 (top)
     - 0
     - 0
     - 54,696
   * - wolffish_pre repair stage's first form with hold repair to 16 ps, reproduced (``eco_repair.rst``)
     - 5_2_route
     - +2.4
     - not measured
     - +7.4 (141 hold buffers)
     - not measured
     - 95
     - not measured
   * - pre_sketch first repair on the routed wires, set aside (``eco_repair.rst``)
     - 5_2_route
     - +18.1
     - not measured
     - +7.1 (23 hold buffers)
     - not measured
     - 132
     - not measured
   * - pre_sketch repair on the routed wires to 7 ps of hold, kept (``eco_repair.rst``)
     - 6_final
     - +18.1 (sign-off)
     - 0
     - +7.1 (sign-off, 23 hold buffers)
     - not measured
     - 0
     - 6,225
   * - wolffish_pre fixed repair stage with hold repair to 16 ps (``eco_repair.rst``)
     - 5_2_route
     - +2.6
     - not measured
     - +15.9 (137 hold buffers)
     - not measured
     - 0
     - not measured
   * - wolffish_pre repaired to 10 ps of setup at each stage and on its extracted wires, on the partition of ``04ab5c9`` (``wolffish_pre_margin.rst``)
     - 6_final
     - +24.0 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - not measured
   * - ``make signoff`` of ``da99447`` (then ``1bf6795``) from a clean clone, base levels (``signoff_revision_run.rst``)
     - 6_final, full sign-off and own checks
     - +18.1 (partition), +3.3 (top), flat -16.4
     - 0 (sign-off), -28.7 (flat)
     - +7.1 (partition, FF), +8.9 (top, FF)
     - 0
     - 0
     - not measured
   * - same run, revision 1 of the partition (``signoff_revision_run.rst``)
     - 6_final, full sign-off and own checks
     - +17.8
     - 0
     - +7.1 (FF)
     - not measured
     - 0
     - not measured
   * - revision 1 of the top on identical base databases, build ``runD`` (``signoff_revision_run.rst``)
     - 6_final, full sign-off and own checks
     - +1.7 (sign-off), flat -16.8
     - 0 (sign-off), -29.5 (flat)
     - +8.5 (FF)
     - not measured
     - 0
     - not measured
   * - ``make signoff`` of ``d992785`` (then ``cad503d``) from a clean clone, base levels, top repaired to 35 ps (``signoff_release_run.rst``)
     - 6_final, full sign-off and own checks
     - +18.1 (partition), +27.7 (top), flat +8.1
     - 0
     - +7.1 (partition, FF), +8.9 (top, FF)
     - 0
     - 0
     - not measured
   * - same run, revision 1 of both levels (``signoff_release_run.rst``)
     - 6_final, full sign-off and own checks
     - +17.8 (partition), +24.5 (top), flat +10.0
     - 0
     - +7.1 (partition, FF), +8.8 (top, FF)
     - not measured
     - 0
     - not measured
   * - final report read again on copies of the release databases of all four configurations (``constraints_after_routing.rst``)
     - 6_final, final report only
     - +18.1, +17.8, +27.7, +24.5 (equal to sign-off)
     - 0
     - +7.1, +7.1, +8.9, +8.8 (FF)
     - not measured
     - not run
     - not measured
   * - top repaired again on the release base with the rewritten partition views, 12 ps of setup (``top_repair_margin.rst``)
     - 6_final, sign-off timing and flat timing
     - +10.9 (sign-off), flat +8.1
     - 0
     - +8.9 (FF), flat +7.1
     - not measured
     - 0 (router)
     - not measured
   * - same, 15 ps of setup (``top_repair_margin.rst``)
     - 6_final, final report and flat timing
     - +13.8 (final report), flat +11.2
     - 0
     - +8.9 (FF), flat +7.1
     - not measured
     - 0 (router)
     - not measured
   * - ``make signoff`` of ``73b45fa`` from a clean clone, Release 1.1 candidate, not a release (``signoff_candidate_run.rst``)
     - 6_final, full sign-off and own checks; ``eco-checks`` without a result
     - +21.7 (top), +23.4 (top revision 1)
     - 0
     - +5.06 (top, FF), +4.9 (top revision 1, FF); flat -6.8 (SS) and -1.7 (FF), a fault of the check
     - not measured
     - 216 router violations and 4 opens in the top's revision 1
     - not measured
   * - ``make signoff`` of ``88e4042`` from a clean clone, second Release 1.1 candidate, stopped in revision 1 (``signoff_candidate2_run.rst``)
     - 6_final and sign-off of both base levels, own checks up to ``check-views``
     - +18.6 (partition), +14.8 (top), flat +14.5
     - 0
     - +7.1 (partition, FF), +6.4 (top, FF), flat +13.2 (SS) and +6.4 (FF)
     - not measured
     - 0 in the base; 385 left by the partition's ECO route
     - not measured
   * - top rebuilt from that run's placement with its port buffers and ``clk_rpt`` entry at the pins (``view_timing.rst``)
     - 6_final, flow's final repair and view check
     - +17.5 (flow)
     - 0
     - +5.6 (flow, FF)
     - 0
     - 0 (router)
     - not measured
   * - Partition and top built step by step with the sweep period change, not a ``make signoff`` run (``sweep_period_build.rst``)
     - 6_final and sign-off of both base levels, the partition's revision 1 through its ECO route
     - +18.6 (partition); top -19.8 after its route, +16.3 after the sizing repair
     - -38.6 (top, before the sizing repair)
     - +7.1 (partition, FF), +8.4 (top, FF, after the sizing repair)
     - not measured
     - 0 in both levels; 0 in the partition's ECO patch route, which had stopped at 385
     - not measured
   * - ``make signoff`` of ``b7d96f1`` from a clean clone, third Release 1.1 candidate, stopped in the partition's revision 1 (``signoff_candidate3_run.rst``)
     - 6_final, sign-off and own checks of both base levels
     - +18.6 (partition), +16.2 (top), flat +16.2
     - 0
     - +7.1 (partition, FF), +8.3 (top, FF), flat +7.1 (FF)
     - not measured
     - 0 in the base; 385 left by the partition's ECO route in a second session route after DRT-1231
     - not measured
   * - Release 1.1: revision 1 of both levels and the partition's sign-off again, on the base of the third candidate run, in its clone (``signoff_release11_run.rst``)
     - 6_final and sign-off of both revisions of both levels, the own checks
     - +18.6 (partition), +22.2 (partition, revision 1), +16.2 (top), +17.3 (top, revision 1), flat +17.0 (revision 1)
     - 0
     - +7.1, +5.9 (partitions, FF), +8.3, +9.4 (tops, FF), flat +6.7 (revision 1, FF)
     - not measured
     - 0 in both revisions; the top's ECO route stopped twice with DRT-1231 before its third session routed to 0
     - not measured
