Revision 1 as ECO stages on the routed databases
================================================

Revision 1 is built as an engineering change on each level's routed base database (``6_final.odb`` of ``FLOW_VARIANT`` base), written as the ``FLOW_VARIANT`` of the revision in the same ORFS work folder. Floorplan, macros, power grid and clock tree stay as built. The base databases were copied from a clean build of commit ``04ab5c9``. Until the RTL patches of ``eco/`` were in, the stage was developed on a trial patch of the same shape, kept in the build folder: a four-bit ``LIMIT`` register at partition address ``10``, its write flag carried to P6, a copy of *k* loaded there and a registered saturation flag that selects L at P7 (14 flops), and at the top a two-bit slot counter and a gate on ``report_issue`` (3 flops). The partition figures below are from that trial, folder ``rev1``, unless a row says ``rev1real``.

The stage
---------

``make eco-tree`` copies the committed tree to ``build/rev1/tree`` with ``git archive`` and applies the patches of ``eco/series`` in order with ``patch -p1 --forward``. A reject, or a patch that was applied already, fails the target. It also writes the design files of the revision (``build/rev1/designs/*.json``), whose RTL and bench files are those of the tree.

``make pre_sketch-eco-synth`` synthesizes the tree with the partition's own settings and scan swap. ``make pre_sketch-eco`` then runs three steps:

1. ``eco_dump.tcl`` writes the cells and pins of the base database and of the revision's ``1_synth.odb``.
2. ``eco_patch.py`` cuts both netlists at every flop, macro, clock gate and port, matches registers by name (Yosys's type suffix dropped), simulates 4,096 random patterns and proves the rest with ABC's ``fraig`` on a miter of every endpoint pair. Each changed endpoint's cone is copied from the revision, and copying stops at base nets that simulate alike and are proved equal. Where a changed net keeps its RTL name in the base (``update_value``, ``read_data``), the new logic drives that net's base loads instead, once every endpoint in its fan-out is proved equal with the substitution, so the sized base logic downstream stays. Dead gates are swept. The result is ``patch/patch.tcl`` and ``patch/patch.rpt``.
3. ``eco_stage.tcl`` removes the fill, starts the incremental global router, applies the patch, places each new cell at the mean of its neighbours, hangs each new flop on the clock leaf and scan enable of the nearest flop of the same clock root and puts it in that flop's chain just ahead of it, writes ``scan_chains_rev1.txt``, legalizes with every other cell locked, takes up the wires of every net whose pins changed or moved, and routes. It then extracts the routed database in a session of its own, repairs limits, setup (10 ps margin) and hold at both corners, legalizes and routes again, and writes ``5_2_route.odb``.

``make pre_sketch-eco-repair`` runs one more repair and route from ``5_2_route.odb``. ``make pre_sketch-eco-final`` runs the stock fill, final report and GDS, and ``make pre_sketch-eco-views`` writes the LEF and the three Liberty views, one corner a session, into ``build/pre_sketch/views_rev1``. The top has the same targets (``wolffish_pre-eco-synth``, ``-eco``, ``-eco-repair``, ``-eco-final``), on the revised partition's views and GDS. ``make eco`` runs them all in order, ``make eco-signoff`` runs both levels' sign-off, and ``make eco-checks`` runs the own checks.

Causes and fixes
----------------

The first trial compared the sum with L after the P7 adder, as the plan says not to. Patched, the partition missed setup by 421 ps, and the trial was rewritten to the plan's registered flag.

The first form of the patch copied the whole fan-in cone of every changed register. All 64 ``history_value[0]`` registers of the rows change, so 922 cells were copied and 629 base cells swept, 1,205 nets were routed, and the copied compare logic, which repair had never sized, left setup at -177 ps. With the substitution at named nets, the rows keep their own compare logic and only the new update logic is copied:

.. code-block:: text

   eco_patch: endpoints: 5389 compared, 5387 proved equal, 2 not proved
   eco_patch: substitution: 20 nets take new drivers, 68 endpoints keep their base cones, 14 endpoints still copied
   eco_patch: 326 new gates, 14 new flops, 143 endpoints moved, 78 dead gates removed

The router stopped in every run with ``DRT-1231`` at ``gen_row[3].u_row/sweep_counters[27]$_DFF_P_/SI``, an untouched pin far from the new cells, after about 20 minutes. Pin access run before the router found an access point for every pin, and a free site beside each new cell did not help. The stage now takes up that net's wires and runs the router again, and it keeps the net in ``eco_no_access.txt``, so a later run takes it up at once.

Repair on the routed database stopped with ``RSZ-0074`` (no global-route tree for a changed net), because ``repair_timing`` takes a routed design's changed nets from the incremental router. The stage answers ``design_is_routed`` false while repair runs, so changed nets are estimated from placement. Those estimates read 14 ps better than the extracted wires (+3.7 ps against -10.7 ps in the first round), so a second round aimed 10 ps high, and that margin is now the default.

Results of the partition
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``runA``)
     - Revision, round 1
     - Revision, round 2
   * - Setup, SS (final report)
     - +18.1 ps
     - -10.7 ps (27 endpoints)
     - +7.9 ps
   * - Hold, FF (final report)
     - +2.6 ps
     - +0.5 ps
     - +1.3 ps
   * - Hold, SS (final report)
     - +24.9 ps
     - +10.9 ps
     - +11.6 ps
   * - Cells added, removed, resized
     -
     - 350, 78, 44
     - 352, 78, 46
   * - Cells moved (limit 555, 2% of 27,797)
     -
     - 36
     - 36

The second round's repair resized 3 cells and added 2 buffers, and routed 42 nets with no violation. ``signoff run signoff/pre_sketch_rev1.toml --only frozen,timing,routing`` on that database gave::

   PASS  slack        36 of 36 items passed, 190 s
   PASS  routing      6 of 6 items passed, 198 s
   figures: wire_length_um=1.9658e+05 period_ns=1 setup_slack_ns=0.007877 hold_slack_ns=0.001308
   FAIL  frozen       4 of 6 items passed, 76 s
           fail clock_tree: 14 changes: u_centre.limit_stage[1]$_SDFF_PP0_ (added), ...
           fail listed: 1 frozen.except names that match no change: u_regs/saturation*

with ``cells_added=352 cells_removed=78 cells_resized=46 cells_moved=36 nets_rerouted=978``. The two ``frozen`` failures are the configuration's, which then still named the first trial's flops. It now names the new flops of the patches in ``eco/`` (``u_regs.limit_exponent*``, ``u_centre.limit_stage*``, ``u_centre.update_exponent*``, ``u_centre.p6_saturate*``).

``make pre_sketch-eco-check`` passed on the same database::

   PASS grid: 33593 supply shapes, 0 of the base's 33593 missing, 0 added
   PASS clock_cells: 787 tree cells, 0 added , 0 removed
   PASS clock_leaves: 14 new sinks, 0 off the base's leaves , 0 base sinks lost
   PASS chain_count: 16 chains, the base has 16
   PASS chain_trace: 16 recorded chains, 4253 flops, 0 differ from the record
   scan shift: pre_sketch, 16 chains, 5411 bits compared, 0 failed

``make test-eco-check`` adds a clock buffer in front of a new flop, removes one VDD strap shape, cuts chain 3 and removes ``scan_out[15]``, and the check refused all of it::

   FAIL grid: 33592 supply shapes, 1 of the base's 33593 missing, 0 added
   FAIL clock_cells: 788 tree cells, 1 added eco_bad_clock_buffer, 0 removed
   FAIL clock_leaves: 14 new sinks, 1 off the base's leaves ...
   FAIL chain_count: 15 chains, the base has 16
   FAIL chain_trace: 16 recorded chains, 4253 flops, 2 differ from the record ...
   test-eco-check: pass, the bad revision was refused

Results of the top
------------------

The top's trial was built on the trial partition's views (``views_rev1``, whose LEF equals the base's) with ``make wolffish_pre-eco-synth wolffish_pre-eco wolffish_pre-eco-final``. Here no changed net keeps its RTL name, so every changed endpoint's cone was copied:

.. code-block:: text

   eco_patch: endpoints: 2794 compared, 2786 proved equal, 8 not proved
   eco_patch: 112 new gates, 3 new flops, 35 endpoints moved, 90 dead gates removed
   eco: u_issue.slot_phase\[0\]$_SDFF_PP0_ on leaf clknet_leaf_16_clk_core_regs, chain 66 ahead of u_config.counters\[67\]$_SDFFE_PP0P_, 0.9 um away

The router stopped once with ``DRT-1231``, at ``u_tenant.gen_write_stage[3].data_in[5]$_DFF_P_/SE`` on the scan enable net ``net4173``, and passed on the second run. The patched layout missed setup by 17.5 ps at ``u_fifo.u_read.read_pointer[6]``, and repair met it with one threshold swap, which needed no routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``runA``)
     - Revision
   * - Setup, SS (final report)
     - +2.1 ps
     - +2.3 ps
   * - Hold, FF (final report)
     - +6.4 ps
     - +7.7 ps
   * - Cells added, removed, resized, moved (limit 234, 2% of 11,703)
     -
     - 115, 90, 0, 0

``signoff run signoff/wolffish_pre_rev1.toml -D revision=rev1 --only frozen,timing,routing`` passed ``slack`` (setup +10.4 ps, hold +11.0 ps) and failed on three nets left open by the router's second run::

   FAIL  routing      5 of 6 items passed, 170 s
           fail opens: 3 of 12223 signal nets open: _00073_ (rev1_g100/A on M1 at 104.355 27.971 um does not reach _08931_/A), rev1_n101 (...), rev1_n103 (...)

The stopped run had left wires of the changed nets half written, and the second run took them as routed. The stage now takes up every changed net's wires again before it runs the router a second time, and ``ECO_REROUTE`` names nets to take up in a repair round. ``frozen`` failed on the configuration's flop names, which are those of the patches in ``eco/`` and not the trial's. ``make wolffish_pre-eco-check`` passed, with 3 new sinks on the base's leaves, 72 chains, and 24,555 bits shifted through every chain with no mismatch.

A repair round with ``ECO_REROUTE`` naming the three nets (``make wolffish_pre-eco-repair``, setup margin 10 ps) swapped the threshold of 2 cells, routed 4 nets with no router violation and gave setup +11.1 ps at SS and hold +7.1 ps at FF in the final report, with 115 cells added and 2 moved. The log shows no wire taken up for the three named nets, so whether they are now routed rests on the sign-off run of that database, which had not ended when this record was written.

The patches of ``eco/``
-----------------------

The patches of ``eco/series`` came in while the trial runs were under way. They were applied in folder ``rev1real`` (``make eco-tree pre_sketch-eco-synth pre_sketch-eco pre_sketch-eco-final ECO_REVISION=rev1real`` with ``ECO_PATCHES`` naming them) and taken through one round at the partition only:

.. code-block:: text

   eco_patch: substitution: 20 nets take new drivers, 68 endpoints keep their base cones, 14 endpoints still copied
   eco_patch: 272 new gates, 14 new flops, 143 endpoints moved, 65 dead gates removed
   eco: patched slow max worst slack -105.1 ps at gen_row[0].u_row/history_value[0][14]$_SDFF_PN0_/D
   eco: 291 cells added, 18 resized, 14 moved, of 71290 base cells with fill
   final: slow max worst slack -15.3 ps, total -207.9 ps over 31 endpoints
   final: fast min worst slack 2.7 ps, total 0.0 ps over 0 endpoints

``signoff run signoff/pre_sketch_rev1.toml -D revision=rev1real --only frozen,timing,routing`` gave::

   PASS  frozen       6 of 6 items passed, 54 s
   FAIL  slack        35 of 36 items passed, 138 s
           fail setup/func/SS: -0.01527 ns (at least 0), u_centre/p6_minimum[6]$_DFF_P_/QN to gen_row[3].u_row/history_value[0][11]$_SDFF_PN0_/D; 31 of 9650 endpoints miss, by 0.2079 ns in all
   PASS  routing      6 of 6 items passed, 141 s

with ``cells_added=291 cells_removed=65 cells_resized=18 cells_moved=14 nets_rerouted=838``, so 14 cells moved against the 555 allowed, and the configuration's new flops match the patches. The round ran with a setup margin of 0, from before the 10 ps default, and the stage stopped after writing ``5_2_route.odb`` because its script was edited while it ran. ``make pre_sketch-eco-check ECO_REVISION=rev1real`` passed (grid unchanged, 14 new sinks on the base's leaves, 16 chains, 5,411 bits shifted with no mismatch). The second repair round, which took the trial from -10.7 to +7.9 ps, was not run on it, nor was the top on its views.

Second repair round on the patches
----------------------------------

The setup miss came from the placement estimates of the first round, which the routed wires then missed by 15 to 34 ps. ``make pre_sketch-eco-repair ECO_REVISION=rev1real`` ran a second round on the extracted wires of the first (21 minutes, setup margin 10 ps)::

   eco: patched slow max worst slack -15.3 ps at gen_row[3].u_row/history_value[0][11]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 55 instances: 2 up, 0 up match, 0 down, 53 VT
   eco: 168 nets to route after repair
   eco: 296 cells added, 66 resized, 47 moved, of 71290 base cells with fill

``make pre_sketch-eco-final`` and ``signoff run signoff/pre_sketch_rev1.toml -D revision=rev1real --only frozen,timing,routing`` then gave::

   final: slow max worst slack 18.6 ps, total 0.0 ps over 0 endpoints
   final: fast min worst slack 2.7 ps, total 0.0 ps over 0 endpoints
   PASS  slack        36 of 36 items passed, 159 s
   PASS  routing      6 of 6 items passed, 163 s
   figures: ... setup_slack_ns=0.01859 hold_slack_ns=0.002654 ...

and ``frozen`` passed with ``cells_added=296 cells_removed=65 cells_resized=66 cells_moved=47 nets_rerouted=948``. The hold figure is the base's own (+2.6 ps in ``runA``, which had no hold repair after routing yet). Every ``eco`` run now has the second round at both levels, and the rounds repair to the level's own margins after routing (setup 10 ps at both, hold 7 ps at the partition and 5 ps at the top).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``rev1real``)
     - Round 1
     - Round 2
   * - Setup, SS
     - -15.3 ps (31 endpoints)
     - +18.6 ps
   * - Hold, FF
     - +2.7 ps
     - +2.7 ps
   * - Cells added, removed, resized, moved
     - 291, 65, 18, 14
     - 296, 65, 66, 47

On a fresh tree of the same commit (``rev1rtl``), ``signoff run signoff/pre_sketch_rev1.toml --only lock,design,bench,coverage,mutants`` and the same for ``wolffish_pre_rev1.toml`` passed at both levels (bench with the ``limit`` and ``slots`` runs, coverage of lines and branches 100%, mutants 93.3% at the partition and 100% at the top), with ``bench_mops=1000 bench_lookup_latency=15``. The first attempt failed to build the bench, because the bench includes ``tb/*.svh`` by paths from the repository root and so found the base's copies, or none for the new file. The revision's design files now put the tree first on the include path.

Not run or open
---------------

* The full sign-off of both revised levels was run later on the hold-repaired base (``signoff_revision_run.rst``): the partition's revision gives SIGNOFF PASS, the top's gives the verdict recorded there, and both miss flat setup at two chain inputs of ``u_sketch_l3`` as the base does.
* With the top's last repair aimed at 35 ps, the release run (``signoff_release_run.rst``) gives SIGNOFF PASS at the partition's revision and SIGNOFF OPEN on ``ir`` alone at the top's, and flat setup passes in both revisions.
* The router stops with ``DRT-1231`` on untouched pins in every first round (``gen_row[3].u_row/_0277_`` in the partition, ``net4290`` at the top on the hold-repaired base), and each stop costs a full run of the router. The cause was not found.
* The stage has no check of its own for opens after routing. Sign-off's ``routing`` is the only one.
* At the top no changed net keeps its RTL name, so the changed cones are copied whole there.
