End-to-end sign-off of commit 04ab5c9
=====================================

``make signoff`` was run from a clean clone of commit ``04ab5c9``, with ``build/`` empty, on the 15-core machine while other work shared it. It started at 18:02:37 and ended at 20:11:40 with exit status 0, so it took 2 h 09 min. The run rebuilt both levels to GDS, ran the full ``signoff run`` of each level and then every own check of ``signoff-checks``.

Verdicts
--------

::

   19:37:38 SIGNOFF PASS pre_sketch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   19:59:44 SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` reads the locked limits beside the checkout, which a clone in a scratch folder does not have, so it was not applicable in this run. CI and ``make bench`` run it on the checkout, where it passes at both levels with the outline goals on ``die_area_um2``. The only open item is the top's ``ir``, whose two rows in ``signoff/pending`` are faults of the command (``ir_drop.rst``, section on the top's load of a partition).

Every own check passed::

   19:59:56 check-four-state: PASS
   20:00:24 scan shift: pre_sketch: PASS
   20:03:00 scan shift: wolffish_pre: PASS
   20:06:47 check-flat-timing: pass
   20:10:45 ir_sum: pass
   20:10:46 count_vt: pass           (pre_sketch, SLVT 114 of 27,789 cells, 0.4%)
   20:10:47 count_vt: pass           (wolffish_pre, SLVT 575 of 11,696 cells, 4.9%)
   20:11:39 clock: slow hierarchy insertion min 471.9 max 530.3 ps (limit 595), skew 58.3 ps (limit 100), pass
   20:11:39 clock: fast hierarchy insertion min 284.7 max 328.8 ps (limit 595), skew 44.2 ps (limit 100), pass

The floorplan, placement and SDC checks of ``wolffish_pre-check`` passed too. Sign-off's figures equal those recorded in ``signoff.csv`` for the layout with buffers at the foot of the vertical channel, to the last digit: setup +18.072 ps and hold +2.647 ps in the partition, setup +8.069 ps and hold +11.183 ps at the top, 170,430 um of wire at the top.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Minutes
   * - ``pre_sketch`` synthesis, floorplan, placement
     - 18:02:37
     - 7.0
   * - ``pre_sketch`` tree
     - 18:09:34
     - 2.0
   * - ``pre_sketch`` global route
     - 18:11:30
     - 4.2
   * - ``pre_sketch`` detailed route
     - 18:15:39
     - 33.4
   * - ``pre_sketch`` fill, final report, GDS, views
     - 18:49:02
     - 4.9
   * - ``wolffish_pre`` synthesis, floorplan, placement, checks
     - 18:53:56
     - 8.7
   * - ``wolffish_pre`` tree with the trunk
     - 19:02:40
     - 3.0
   * - ``wolffish_pre`` global route
     - 19:05:40
     - 3.9
   * - ``wolffish_pre`` detailed route
     - 19:09:34
     - 12.4
   * - ``wolffish_pre`` repair stage, fill, final report, GDS
     - 19:21:57
     - 2.7
   * - ``signoff run`` of ``pre_sketch``
     - 19:24:36
     - 13.0
   * - ``signoff run`` of ``wolffish_pre``
     - 19:37:42
     - 22.0
   * - Own checks
     - 19:59:47
     - 11.9

The repair stage found no slack below zero and no limit violation on the routed top (``eco: before slow max worst slack 2.1 ps at scan_out[51]``), so it kept the router's database.

Worst paths, overall and functional
-----------------------------------

The table gives the worst endpoint of each level, mode and corner from sign-off's own ``timing/MODE/CORNER/sta.tsv`` of this run, and beside it the worst one whose path neither starts at ``scan_in`` or ``scan_en`` nor ends at ``scan_out`` or a scan flop's ``SI`` or ``SE`` pin. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Worst
     - Path
     - Worst functional
     - Path
   * - ``pre_sketch`` func, setup SS
     - +18.1
     - row 2 ``p6_index[4]`` to ``sweep_counters[11]``
     - +18.1
     - the same
   * - ``pre_sketch`` func, hold FF
     - +2.6
     - row 3 ``sweep_counters[85]`` to memory B ``wdata_in[21]``
     - +2.6
     - the same
   * - ``pre_sketch`` shift, setup SS
     - +8,444.6
     - ``scan_en`` to a flop's ``SE``
     - +9,018.1
     - as in func
   * - ``pre_sketch`` shift, hold FF
     - +2.6
     - as in func
     - +2.6
     - as in func
   * - ``wolffish_pre`` func, setup SS
     - +8.1
     - ``u_sketch_l3`` chain 3 to ``scan_out[51]``
     - +67.5
     - ``u_tenant.entry[7]`` to ``u_score.e1_score[34]``
   * - ``wolffish_pre`` func, hold SS
     - +11.2
     - a synchronizer's first stage to ``u_tenant.stage_write_high[409]/SI``
     - +35.5
     - ``u_ingress.held_data[62]`` to ``u_issue.slot_write_high[46]``
   * - ``wolffish_pre`` func, hold FF
     - +11.2
     - ``u_tenant.stage_payload[55]`` to ``late_payload[23]/SI``
     - +13.6
     - ``rpt_data[80]`` to the FIFO memory's ``wdata_in[16]``
   * - ``wolffish_pre`` shift, setup SS
     - +337.3
     - ``rst_core_n`` to its synchronizer
     - +337.3
     - the same

So the scan ends cost the top 59 ps of setup at SS, and the flat check shows the same picture: its worst setup is +1.7 ps from ``scan_in[57]`` into ``u_sketch_l3``, while its worst functional paths are +21.2 ps inside a partition, +300.6 ps on the op bus into ``u_sketch_l2`` and +413.8 ps on the estimate bus out of it.

Margins at their cause
----------------------

The project's plan margin at the start of the functional changes is +10 ps of setup and +5 ps of hold in flat timing.

**Scan ends of the partitions.** Both thin setup margins end at a partition chain. ``scan_in[57]`` is chain 9 of ``u_sketch_l3``, whose first flop (row 0 ``p7_counter[7]``) stood 58.5 um from its pin inside the partition, and ``scan_out[51]`` is chain 3, whose last flop (row 0 ``p5_write_kind[0]``) stood 67.3 um from its pin. The partition's 16 chains ran in strips across its whole width, and its pins sit in one cluster at the east end of its south edge, so the western strips' ends were up to 101.6 um from their pins. That wire lay on the path from the top's west edge to the partition, and on the path from the partition to the top's east edge.

A trial changed the chain order in ``flow/common/scan_stitch.tcl`` and ran from a clean clone as far as the top's routing: the partition's chains were stitched after global placement, once the pins were placed, each chain beginning and ending at the free flop nearest its own two ports, with the rest of it in a sector of flops around the pin cluster. The 32 chain ends then lay 1.7 to 5.6 um from their pins, against 3.7 to 101.6 um, and the scan nets' half-perimeter length at ``3_place`` fell from 43,639 to 32,636 um. The timing did not follow:

.. list-table::
   :header-rows: 1

   * - Figure (flow, ps)
     - Strips (``04ab5c9``)
     - Ends at the ports
   * - Partition setup, SS, final report
     - +18.1
     - +13.9
   * - Partition hold, FF, final report
     - +2.6
     - +3.0
   * - Top setup, SS, routed, before repair
     - +2.1 (``scan_out[51]``)
     - +3.3 (``u_sketch_l3/scan_in[4]``)
   * - Top hold, FF, routed, before repair
     - +6.4
     - +1.1

The top's repair runs with a setup margin of 0, so it stops at whichever scan end is worst as soon as that end is met, and the top's scan ends stay a few ps above zero however the partition's share of the wire changes. The cause of the thin margin is that repair setting, not the chain order, and the trial was stopped after the top's routing and not kept. The top now repairs to a setup margin of 10 ps (``SETUP_SLACK_MARGIN``), which a run from the routed partition of this record tests (``runs/wolffish_pre_margin.rst``).

**Hold at the partition's memories.** The partition's worst hold at FF, +2.6 ps, is a path from a row register to a row memory's write data, and every one of the partition's hold-critical paths ends at a memory input, which needs 50 ps of hold. The plan clocks each memory 60 ps ahead of its row's registers so that the tree meets that hold. Read from the routed partition at SS, the memories lead their rows by 5.5 to 44.6 ps, and memory B of row 3 lags by 18.8 ps. The tree script predicts a memory's arrival as its tap's arrival plus 25 ps and 1 ps/um, but the free tree has no tap within 30 um of the memories, and the buffer placed at the memory loads its tap with 40 to 93 um of wire, so the prediction was 5 to 80 ps early. A trial that timed the built buffers and moved each memory to another tap, with the buffer beside the tap, brought the predicted arrivals within 10 ps of target, but the arrivals at the memories' pins were still up to 65 ps late, and hold repair after the tree then needed 2,972 buffers instead of 2,301 (worst hold before repair -63.3 ps against -34.8 ps). It was not kept. A memory clock that meets the plan needs its own early branch from the root towards the memory bank, which is left open; the hold margin is meanwhile taken to the plan margin by repair on the extracted wires after routing (``eco_repair.rst``).

**Hold at the top.** The top's worst hold, +11.2 ps, meets the plan margin.
