Rebuild of wolffish_pre on the frozen RTL
=========================================

The top was synthesized again from the frozen RTL, with the report FIFO's flush fix, and placed on the views of the partition's third build (``pre_sketch.lef``, ``pre_sketch_{slow,fast,typical}.lib`` and ``6_final.gds``, each corner written in a session of its own). Three fixes that the second layout's sign-off and the flat timing run called for went in before placement:

* ``partition_pins.tcl`` (after the placer's repair) puts a ``BUFx4`` 1.5 um outside the partition's edge at every partition pin whose net reaches more than 50 um. The partition's views give their pins no slew limit, so the flow had left a 639 ps edge at ``u_sketch_l3/scan_in[59]``, which flat timing read as a -50.7 ps setup miss.
* ``clock_trunk.tcl`` cuts a wide leaf at the widest gap that leaves three sinks or more on each side. The old rule left a leaf of 21 sinks over 91 um whole, and its far sinks had 76.6 ps of clock slew at TT against 60 ps.
* The shift SDC times ``scan_en`` against the core clock alone, with no exception. The two false paths that it had across the clocks left those paths unbounded (``constrained``), and a bound by ``set_max_delay`` matched no path on the synthesized netlist that CI judges early.

Placement to detailed routing
-----------------------------

Placement gave +43.0 ps of setup at SS, and ``check_floorplan.tcl`` and ``check_place.tcl`` passed in both modes. The die is 332.100 by 221.400 um (1.5000:1), with channels of 11.904 and 11.880 um between the partitions as placed::

   partition pins: 374 input and 41 output buffers within 50 um reach
   check_floorplan: pass channels_clear: 0 logic cells in the channels outside the bus corridor (113.1 to 219.0 um) and the southern vertical channel

The trunk split four wide leaves (3 and 17, 15 and 6, 3 and 18, 9 and 12 sinks) and met insertion and skew with margin at the tree stage (533.4 ps, 45.5 ps at SS). Global routing had no overflow (9.29% of the resources) with the flow's slew margin of 30%, and detailed routing ended with no violation after 11 minutes on 8 threads.

The first routed layout
-----------------------

A full ``signoff run`` of that layout took 23 minutes on 6 jobs. Setup was +16.1 ps and hold +12.5 ps, and ``clocks``, ``constrained``, ``rtl`` and ``levels`` passed, with the first three fixed by the rebuild. Three checks failed on the design::

   OPEN  electrical   slew/func/SS: 7 pins over; worst partition_input_2844768/A 0.355 ns (at most 0.32)
   OPEN  ir           drop/VDD: 3.1736 % (at most 1.5), 22.2 mV at u_sketch_l3 (251.754, 179.907)
   FAIL  crossings    1 crossings with no [[crossing]] entry: u_fifo.u_write.write_count[7] (clk_rpt) to u_fifo.u_read.u_write_pointer_sync.first_stage[7] (clk_core)

The slew misses are the input wires of the new pin buffers at the northern partitions. Each runs from a repair buffer in the strip up the vertical channel and back along the horizontal channel, about 180 um and 40 fF, and routed it came out up to 1.6 times as slow as the global-route estimate that had met the 30% margin. The repair after global routing now aims 45% under the slew limit (``GRT_SLEW_MARGIN``, set by ``global_route_pre.tcl``), and the layout was routed again from the saved tree.

The crossing is the Gray write pointer's top bit. It equals the binary count's top bit, so synthesis keeps the one register ``write_count[7]`` for both. It is a plain register into the synchronizer, and it was added to the configuration's ``[[crossing]]`` entry with that reason.

The IR figure is sign-off's model of a hardened block: the whole partition is one node at its centre on one M6 pin strap, and the drop is that of the 3.46 um of strap between the node and the nearest M7 strap, which carries 4.6 mA. It is listed as a ``tool:`` row, and ``make check-ir-sum`` stands in (see below).

Repair on the routed wires
--------------------------

``flow/common/eco_repair.tcl`` is the stage between detailed routing and fill. It extracts the router's database in a session of its own, times it at both corners, and repairs what fails with incremental global and detailed routing. Its first form also repaired hold to the flow's 16 ps margin, and extracted in the same session. Extraction in the session broke the wires of the router's patches, and the router then stopped on every net (``checkConnectivity break``). With extraction moved out, the repair ran, but it made the layout worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the first repair
   * - Setup, SS (ps)
     - +28.0
     - -129.5 (``scan_out[60]``)
   * - Hold, FF (ps)
     - +9.5
     - +15.3
   * - Slew and capacitance violations
     - 7 and 0
     - 10 and 2, worst 745.9 ps
   * - Nets routed again
     -
     - 1,033

The 156 hold buffers and 9 slew buffers changed about a thousand nets, and the worst slews after it were at ``place3984/A`` and ``place3988/A`` (746 and 705 ps) and at the outputs of two of its new buffers, ``wire7194`` and ``wire7193`` (662 and 623 ps). Why their wires came out so slow was not traced. The stage now repairs slew, capacitance and setup only, keeps the router's database when nothing fails, and keeps the repaired one only when it has fewer limit violations and no slack below both zero and the routed figure. On this layout the first repair's database was set aside, and the router's database went on to fill, GDS and the sign-off run above.

The second routed layout
------------------------

With the 45% margin, global-route repair mended 228 slew violations with 293 buffers in 202 nets, and detailed routing again ended with no violation. The repair stage found nothing failing and kept the router's database::

   eco: before slow max worst slack 24.1 ps at u_sketch_l3/scan_in[14]
   eco: before fast min worst slack 9.7 ps at u_ingress.held_data[3]$_DFF_P_/D
   eco: before slew violations 0
   eco: no limit violation and no negative slack, the router's database is kept as 5_2_route.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout of the old RTL
     - First routed layout
     - Second routed layout
   * - Setup, SS, flow (ps)
     - +51.5
     - +28.0
     - +24.1
   * - Hold, FF, flow (ps)
     - +6.6
     - +9.5
     - +9.7
   * - Pins over the slew limit, sign-off SS
     - 3 (355 ps)
     - 7 (355 ps)
     - 0
   * - Clock slew at TT, sign-off
     - 76.6 ps on 6 pins
     - passed
     - passed
   * - Insertion across the hierarchy, SS and FF (ps)
     - 532.8 and 329.0
     - 533.8 and 328.0
     - 534.0 and 340.6
   * - Skew across the hierarchy, SS and FF (ps)
     - 72.5 and 47.1
     - 68.4 and 39.7
     - 61.7 and 47.8
   * - Standard cells without taps and fill (SLVT)
     - 10,311 (4.8%)
     - 11,424 (4.9%)
     - 11,640 (5.0%)
   * - Wire (um) / vias
     - 162,267 / 98,948
     - 169,604 / 106,918
     - 169,823 / 107,811
   * - Design area (um2, partitions included)
     - 53,842
     - 54,685
     - 54,734

The insertion and skew rows come from ``make wolffish_pre-clock`` on each ``6_final.odb``: the top's arrival at each partition pin plus the partition's own arrivals from its final report.

The full sign-off of the second routed layout passed every check but two::

   FAIL  clocks       slew/func/TT: 60.625 ps (at most 60), u_issue.op_key[25]$_DFF_P_/CLK; 1 of 1918 pins over
   OPEN  ir           drop/VDD: 3.1736 % (at most 1.5), 22.2 mV at u_sketch_l3 (251.754, 179.907)

The register stood 83 um from its leaf buffer, as the lone western sink of a leaf that the cut had parted, while the leaf's other eight sinks stood within 20 um of it. ``clock_trunk.tcl`` now moves any sink more than 60 um from its leaf buffer to the nearest leaf buffer of the same tree. Rebuilt from the tree, it moved that register to a leaf 3.0 um away.

Chain inputs of the northern partitions
---------------------------------------

That rebuild had three slew misses again, all at pin buffers of the northern partitions (369.6, 327.4 and 324.4 ps), although the tree was the only change. The repair stage tried them and was refused by its own rule::

   eco: after slow max worst slack -201.7 ps at u_sketch_l3/scan_in[14]
   eco: after slew violations 7
   eco: the repair did not help, the router's database is kept as 5_2_route.odb

Two causes were found in the layouts:

* Each such wire climbs the vertical channel from the strip and turns into the horizontal channel at the centre cross, while repair buffers it along its straight estimate, which crosses a southern partition. ``partition_pins.tcl`` now also puts a buffer at the cross on every wire between the strip and a northern partition's pin buffer, 187 in all.
* Timing repair takes a buffer out where that gains a few ps (``UnbufferMove``), and the views time a partition pin without regard to its slew. In the rebuild it took out the pin buffer of ``u_sketch_l3/scan_in[15]``, and in a first trial with the cross buffers that of ``scan_in[12]``, which then saw 694 ps. ``SKIP_BUFFER_REMOVAL = 1`` now keeps every buffer. Marking the pin buffers ``dont_touch`` instead stopped placement, since repair then cannot buffer before them (``RSZ-3006``), and ``global_connect`` skips their supplies.

The layout with both fixes
--------------------------

Rebuilt from the saved global placement with the cross buffers and ``SKIP_BUFFER_REMOVAL``, the layout routed with no violation, and the repair stage again found nothing failing. Its full ``signoff run`` (recorded with ``--record``) gave SIGNOFF OPEN, with every check passed but ``ir``::

   OPEN  ir           drop/VDD: 3.1736 % (at most 1.5), 22.2 mV at u_sketch_l3 (251.754, 179.907)
   SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir

Setup was +13.3 ps and hold +9.1 ps (FF). Flat timing then missed at one endpoint::

   flat: SS setup into u_sketch_l3 -1.9 ps, scan_in[54] to u_sketch_l3/gen_row[1].u_row/history_index[5][6]$_DFF_P_/SI
   flat: FAIL, SS setup slack -1.9 ps

The views read that path with about 15 ps more slack than flat timing, which sees the partition's own input and hold buffers on the far side of the pin. The top's part of the path had one stage of 147 ps: ``wire7142`` stood in the strip at (129.5, 44.8) and drove ``wire5080`` at (115.3, 130.7), in the horizontal channel west of the cross. Repair had placed the pair along a straight line through ``u_sketch_l0``, so the routed wire went east to the vertical channel, up it and back west, and ``wire5080`` then drove the cross buffer 52 um back east. ``scan_in[33]`` into ``u_sketch_l2`` showed the same pattern at +1.8 ps.

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit ``0ffdbb9`` on an empty build folder, in 1 h 40 min with the flow's stages on 4 and 8 threads. Both levels were built to GDS, the partition's rebuild gave the same figures as before and SIGNOFF PASS, and the top's layout came out as above. The target failed on two faults of the project's own make files:

* ``check-flat-timing`` stopped at SS because its abstract check wrote into ``build/flat`` before any step had made that folder. The FF corner, run after it, passed. ``flat-abstract`` now makes the folder.
* The top's sign-off failed ``record``, because ``runs/signoff.csv`` held no figures of the top at that commit.

``make signoff`` also did not count threshold flavours on the final databases. ``check-vt-final`` now does so for both levels.

Buffers at the foot of the vertical channel
-------------------------------------------

``partition_pins.tcl`` now puts a second buffer on every wire that it buffers at the cross, at the foot of the vertical channel 1.5 um below the southern partitions' edge, 187 in all. The strip's part of each wire then ends where the wire turns north, and the part between the foot and the cross runs straight up the channel, as routed. The top was placed again from the saved global placement and built to GDS::

   partition pins: 187 buffers at the centre cross (166.04, 134.19) and as many at the channel's foot (166.04, 45.75)
   eco: no limit violation and no negative slack, the router's database is kept as 5_2_route.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Cross buffers only
     - Cross and foot buffers
   * - Setup at global route, flow (ps)
     - -4.1
     - +3.9
   * - Setup, SS, sign-off (ps)
     - +13.3
     - +8.1 (``u_sketch_l3`` to ``scan_out[51]``)
   * - Hold, FF, sign-off (ps)
     - +9.1
     - +11.2
   * - Flat setup, SS (ps)
     - -1.9 (``scan_in[54]``)
     - +1.7 (``scan_in[57]``)
   * - Flat hold, SS and FF (ps)
     - +19.8 and +2.6
     - +11.2 and +2.6
   * - Insertion across the hierarchy, SS (ps), ``make wolffish_pre-clock``
     - 468.6 to 529.4
     - 471.9 to 530.3
   * - Skew across the hierarchy, SS and FF (ps)
     - 60.8 and 40.5
     - 58.3 and 44.2
   * - Standard cells without taps and fill (SLVT)
     - 11,631 (5.3%)
     - 11,696 (4.9%)
   * - Wire (um)
     - 165,002
     - 170,426

The full ``signoff run`` of this layout again passed every check but ``ir`` (3.17% and 2.67%, the one-node load). Scan shift through all 72 chains, the floorplan and placement checks, the clock check and the IR sum (1.99% and 2.17%) passed on it. The top's setup margin fell by 5.2 ps, on ``scan_out[51]``, whose wire from the south edge of ``u_sketch_l3`` runs west along the horizontal channel, down the vertical one and east along the strip. That wire has no buffer at the pin, because a placement buffer stands within 50 um of it, so the foot buffers did not touch it, and the change is the placer's. The flat setup margin of +1.7 ps is on a chain input whose foot and cross buffers (``BUFx4``) each drive about 90 um of channel wire for about 95 ps, and repair left them alone because nothing failed.

Not checked
-----------

The repair stage has not yet run on a layout where it keeps its own result. The partition pin buffers were placed by rule at 50 um of reach, and no other reach was tried. A wire from a partition pin with a placement buffer within that reach gets no cross or foot buffer, and none of those wires was traced.
