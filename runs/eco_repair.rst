Repair on the routed wires
==========================

``flow/common/eco_repair.tcl`` runs between detailed routing and fill at both levels (``make pre_sketch-eco-route`` and ``make wolffish_pre-eco-route``). It starts from the router's own database, ``5_2_route_drt.odb``, extracts it in a session of its own and reads the SPEF into each corner. Where a limit or a target fails, it repairs on those wires, legalizes the new cells, routes the changed nets and times the result again. The repaired database goes on to fill as ``5_2_route.odb`` only when it is better, else the router's database does.

The targets are set in each level's ``config.mk``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Partition
     - Top
     - Meaning
   * - ``ECO_SETUP_SLACK_MARGIN``
     - 10 ps
     - not set (0)
     - setup that the repair aims for, and that hold repair must leave
   * - ``ECO_HOLD_SLACK_MARGIN``
     - 7 ps
     - not set (0)
     - hold that the repair aims for

The partition's figures are for sign-off's +5 ps of hold at FF and +10 ps of setup. The stage timed the extracted router database within 0.1 ps of sign-off (2.65 and 18.07 ps against 2.647 and 18.072 ps), and the 2 ps above the hold figure are kept for the wires that the stage routes anew.

A repaired database is kept only when all of the following hold:

* the router leaves no violation in ``5_2_route_eco_drc.rpt``, and every net is routed,
* there are no more slew and capacitance violations than before,
* no slack is below both its target and the routed figure,
* a limit violation or a slack that was short of its target has improved.

The first run on the partition, below, was refused by the first rule, so the rule is seen to work on a bad result.

How the first form failed
-------------------------

The first form of the stage also repaired hold to the top's flow margin of 16 ps, and made the layout worse (the record "Rebuild of wolffish_pre on the frozen RTL", section "Repair on the routed wires"). That layout is no longer at hand. The failure was reproduced on the router's database of a clean rebuild of the top, with the committed stage forced to run and its ``repair_timing`` given ``-setup -hold -setup_margin 0 -hold_margin 16``. The run traced each new cell before and after legalization, the parasitics that the session gave each new net, and the routed layers and extracted capacitance of the same nets. It reproduced the first form closely (1,031 nets routed again, against 1,033):

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 138 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 141 hold buffers.
   eco: 1031 nets to route again
   [ERROR DRT-1231] Pin u_tenant.gen_write_stage\[3\].data_in\[5\]$_DFF_P_/SE does not have access point

The repair timed every new net as if it had no wire. ``repair_timing`` uses the routed parasitics source only while every net in the design is routed. ``repair_design`` had just added two buffers on unrouted nets, so the source stayed empty (the second ``EST-0027``), and each of the 143 new nets read ``Wire capacitance: 0.00`` in the session. The resizer also had no dont-use list, because a script run through the flow's ``run`` target gets no ``set_dont_use``. It took ``HB4xp67`` for all 141 hold buffers and ``HB1xp67`` for both slew buffers, weak cells that every earlier stage refused.

The two slew buffers are where the limits broke. Each stood at one end of a long wire that the session timed at zero:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Load, distance
     - In the session
     - Routed
     - Extracted
   * - ``wire7464`` (``HB1xp67``) at (45.95, 21.33)
     - ``u_ingress.held_data[45]$_DFF_P_/D``, 91 um
     - 0.00 fF
     - 94.4 um, 90.1 um of it on M6
     - 17.26 fF
   * - ``wire7463`` (``HB1xp67``) at (182.09, 22.68)
     - ``place3897/A``, 79 um
     - 0.00 fF
     - 80.4 um, 76.4 um of it on M2
     - 12.91 fF

Timed on the extracted wires, both pins of the first went over the 320 ps limit::

   u_ingress.held_data[45]$_DFF_P_/D     320.00  414.61  -94.61 (VIOLATED)
   wire7464/Y                            320.00  412.47  -92.47 (VIOLATED)

The hold buffers were not the problem in their placement. Only three of the 141 have a wire over 10 um on either side (the longest 22.8 um), so none stands at the far end of a long net. The session believed every repaired endpoint at 16.0 ps or more, but the routed worst was 7.4 ps at ``u_ingress.held_data[5]``, whose path cells ``place4254`` and ``hold7372`` had been moved by legalization. Legalization moved 476 routed cells (up to 1.62 um) to make room for the 143 new ones, and every net of those cells was routed again. The router then stopped with ``DRT-1231`` on the scan enable of a flop whose scan input and output nets had changed, with the new ``hold7580`` one row above it. With that cell's nets taken up it ran on, and ended with 95 violations.

Fixes
-----

The stage was changed at each of these points:

* It sets the flow's dont-use list, so repair takes no ``*xp*`` cell.
* It runs ``repair_design`` only when the extracted wires break a limit, and sets the routed parasitics source itself before ``repair_timing``. Each changed net is then estimated from its incremental global route while every other net keeps its extracted parasitics. Setting that source ahead of ``repair_design`` does not work: on the partition that stopped it with ``RSZ-0074`` (no tree from the global routes of a routed net), and without ``global_route -start_incremental`` before it, the session crashed.
* ``repair_timing`` runs through the flow's helper, with the stage's targets, so it keeps ``SKIP_BUFFER_REMOVAL`` and the other repair settings of the level.
* Every cell that repair left in place and unchanged is ``LOCKED`` around ``detailed_placement``, and each new cell keeps a free site on each side.
* A net is routed again when any of its pins was added, removed, moved or given another cell, since a resized cell has pins of another shape.
* The tree's non-default rule (``CTS_NDR_0``, on 56 nets of the partition) is cleared while the router runs and set back after it. In the first run on the partition the router took 48 of those nets, none of which repair had changed, for too close to the rails, routed them again, and was left with 132 spacing violations on M1 and M2 that it could not clear. Sign-off holds these nets to the LEF's spacing.
* When the router stops with ``DRT-1231``, the stage takes up every net of that pin's cell and routes again, up to three times in all.
* The router's violation count is part of the rule for keeping the repair.

Hold buffers are still placed where ``repair_timing`` puts them, halfway between the driver and the next load on the path, and the stage sets no limit on how far repair may buffer. Neither was needed on these layouts.

The partition
-------------

The partition's router database from the same clean rebuild has +2.6 ps of hold at FF, below the plan's +5 ps. ``make pre_sketch-eco-route`` (6 threads) then ran ``pre_sketch-final``, and sign-off judged both databases with ``signoff run signoff/pre_sketch.toml --only timing,routing,antenna``, the router's copy to ``build/signoff-base`` and the repaired one to ``build/signoff-eco``::

   eco: before fast min worst slack 2.6 ps at gen_row[3].u_row/u_mem_b/u_macro/wdata_in[21]
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco: 23 cells added, 0 resized or moved
   eco: 46 nets to route again
   eco: the router left 0 violations, every net routed: 1
   eco: after fast min worst slack 7.1 ps at p0_key[10]$_DFF_P_/D
   eco: the repaired database is kept as 5_2_route.odb

.. list-table::
   :header-rows: 1

   * - Figure, from sign-off
     - Router's database
     - After the repair
   * - Setup, SS (ps)
     - +18.07
     - +18.06
   * - Hold, FF (ps)
     - +2.65
     - +7.10 (``u_mem_b`` of row 3, ``wdata_in[37]``)
   * - Worst slew, SS
     - 248.9 ps (limit 320)
     - 248.9 ps
   * - Router violations
     - 0
     - 0
   * - Nets routed again
     -
     - 46, of them 23 new
   * - Cells added
     -
     - 23 ``BUFx2_ASAP7_75t_R``
   * - Wire (um) / vias
     - 193,462 / 315,055
     - 193,486 / 315,231
   * - Design area (um2)
     - 6,223
     - 6,225

Both runs passed every check of the three groups. Besides the 46 changed nets, the router rerouted 7 others and no clock net. The stage took 17 minutes, 12.7 of them in detailed routing on 6 threads with the machine otherwise loaded. Hold now ends on the memory data pins of row 3, whose 50 ps hold rests on the memories' typical view.

The first run on the partition had the same repair, but neither the free site beside new cells nor the cleared non-default rule. The router stopped with ``DRT-1231`` on ``gen_row[3].u_row/sweep_counters[27]$_DFF_P_/SI``, went on after the stage took up that cell's nets, and ended with 132 violations. The stage then kept the router's database::

   eco: the router left 132 violations, every net routed: 1
   eco: the repair did not help, the router's database is kept as 5_2_route.odb

The top
-------

The fixed stage was run on the top's router database with the first form's targets (``ECO_HOLD_SLACK_MARGIN=16`` and ``ECO_SETUP_SLACK_MARGIN=0`` from the environment), to check the fix where it had failed. Figures are the stage's own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's database
     - First form
     - Fixed stage
   * - Setup, SS (ps)
     - +2.1 (``scan_out[51]``)
     - +2.4
     - +2.6
   * - Hold, FF (ps)
     - +6.4
     - +7.4
     - +15.9
   * - Slew violations
     - 0
     - 2, worst 414.6 ps
     - 0
   * - Cells added
     -
     - 141 ``HB4xp67``, 2 ``HB1xp67``
     - 137 ``BUFx2_ASAP7_75t_R``
   * - Routed cells moved
     -
     - 476
     - 0
   * - Nets routed again
     -
     - 1,031
     - 271
   * - Router violations
     - 0
     - 95, after ``DRT-1231``
     - 0

The top's own targets are left at 0, and there its router database passes them: setup +2.1 ps and hold +6.4 ps at FF in the stage's timing, above the plan's +5 ps of hold. The stage therefore does nothing on the top's base layout, as before, and it can be taken out of the top's base flow. Raising the top's hold target to 16 ps works, as above, but does not touch the thin flat hold margin, which lies inside the partition.

Not run
-------

* Sign-off of the top's repaired database, and any full ``signoff run`` of either level. The partition was judged on ``timing``, ``routing`` and ``antenna`` only.
* The partition's views were not written again from the repaired database, so the top and flat timing have not seen it. ``make signoff`` from a clean checkout was not run with the new stage.
* The top's fixed stage with its own targets of 0. The decision above rests on its router database's figures, which the first run of the clean rebuild printed with the former stage.
* The free site beside new cells and the cleared non-default rule went in together, between the two runs on the partition, so their separate effects are not known. The ``DRT-1231`` retry was exercised only in that first run.
* No setup target failed and no limit was broken, so the stage's setup repair and ``repair_design`` on routed wires were not exercised. The top's setup of +2.1 ps at SS is below the plan's +10 ps in flat timing, and a setup target there was not tried.
