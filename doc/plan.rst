wolffish-PRE plan
=================

wolffish-PRE is the prefix reputation engine of one 400GbE pipeline of the scrubbing chip. It is built in ASAP7 at 1.0 GHz as one top level, ``wolffish_pre``, which holds four instances of one hardened partition, ``pre_sketch``. Each partition instance is the count-min sketch of one prefix length. What the engine does at its ports is specified in the interface document. This document gives the pipeline, the floorplan, the clocking and power, and the sizes and margins that follow from them.

Throughput and latency
----------------------

The core issues one operation per ``clk_core`` cycle, which gives 1,000 Mops against the 595 Mpps of minimum-size packets at 400GbE. Descriptors take priority, reports take at most one slot in four, and sweep steps take what is left. At 595 Mpps of lookups and the full report rate, about 15% of slots stay idle, so a sweep of 128 words ends in about 850 cycles.

A lookup takes 15 cycles from acceptance to its result, against the limit of 18. The three spare cycles are kept for wire stages that layout may call for.

Pipeline
--------

Edges are counted from the edge that accepts the descriptor.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where
     - Work
   * - 0
     - accept
     - top ingress
     - ``desc_data`` registered
   * - 1
     - issue
     - top
     - Decode, slot arbitration, per-level key mask, op bus registered
   * - 2
     - P0
     - partition
     - Input register
   * - 3
     - P1
     - partition
     - Six CRC indices
   * - 4
     - P2
     - memories
     - Read address latched by all twelve memories
   * - 5
     - P3
     - row slices
     - One 16-bit lane selected in each row, or the whole 128-bit word for a sweep step
   * - 6
     - P4
     - row slices
     - Reports apply the early forward
   * - 7, 8
     - P5, P6
     - centre
     - Reports form the minimum over rows. Lookups and sweep steps hold their row values.
   * - 9
     - P7
     - centre, row slices
     - Reports compute U and the new row values into the write register. Sweep steps apply the late forward and halve every lane. Lookups apply the late forward.
   * - 10
     - P8
     - memories
     - Reports and sweep steps latch the masked write. Lookups form the first half of the estimate tree.
   * - 11
     - P9
     - partition
     - Estimate register, the partition's output
   * - 12
     - E0
     - top
     - Four estimates captured
   * - 13
     - E1
     - top
     - Each estimate times its tenant level weight
   * - 14
     - E2
     - top
     - Weighted maximum and class
   * - 15
     - E3
     - top
     - Result register

A write issued in slot 0 lands at edge 10, so a read latched at edge 11 or later finds it in the memory. A reader in slot *d* latches its read at edge 4 + *d*, so every reader within six slots needs the write forwarded. The write register and the five entries of history behind it hold, for each row, the word, the lane, the 16-bit value and the kind of write. A reader applies the entries that match it, from the oldest to the newest. A report entry replaces its lane, a sweep entry halves every lane of its word and a clear entry zeroes the word.

Lookups and sweep steps forward at P7 from all six entries. A report needs its row values at P4 to feed the update tree, so it forwards there from entries 0 to 2, which hold the writers four to six slots ahead. The writers one to three slots ahead can only be sweep or clear steps, because reports are spaced four slots apart, and these are applied by their word from the stages in front of the report. The spacing of four slots is the shortest loop from the early forward through the update tree to the write register.

A read latched at the edge at which its word is written returns the old word. Entry 2 of the early forward and entry 5 of the late forward cover exactly that edge.

Lookups have their own estimate tree after the late forward, because a lookup one slot after a report must see it. Both trees sit at the centre of the partition and take the same six row values, and the six new values fan back to the twelve masked write ports.

While a sweep is under way, every operation carries the number of words already swept. A row value whose word is not yet swept is halved on its way into either tree, and a report writes the doubled update to such a row. Every operation then sees the counters as if the sweep had happened at its first step. Without this, a report during a sweep takes its minimum over rows of mixed scale, and the later halving of the unswept rows loses its weight.

Ordering across the top
-----------------------

All four partitions execute the same slot sequence. The tenant table is accessed at one fixed offset from issue by every operation, so a table write orders with the lookups around it. Configuration accesses to a partition travel in slots on the op bus and their read data returns on the estimate bus, so answers keep the result order.

Clocks and resets
-----------------

``clk_core`` enters at the southwest corner of the top from the chip spine and clocks everything but the write side of the report FIFO. ``clk_rpt`` enters on the west edge beside the report pins and clocks only the FIFO's write side and the synchronizers that feed it. The two clocks are asynchronous. The FIFO's Gray pointers and the flush handshake flags cross through two-flop synchronizers, bounded by a maximum delay of one period of the receiving clock.

Each reset is synchronized in its own domain. Every control register has a synchronous reset, because ASAP7's scan flops have no asynchronous reset. Data registers that are always written before they are read have none, and neither have the synchronizers. The synchronized core reset lowers ``desc_ready`` at once and, through a synchronizer, ``rpt_ready``, and resets the core logic eight cycles later. Four ``clk_rpt`` cycles at 1.25 ns plus a ``clk_core`` register stage take at most 6 ns, so both ready outputs are low before the core logic is reset. The ready outputs stay low from the synchronized reset until the delayed reset has passed, also when the pin reset is shorter than the delay. The core reset reaches the partitions through one register stage.

In the ``shift`` mode both clocks run at 100 MHz, ``scan_mode`` holds the resets inactive and the clock gates' test enables active. Flops become ``SDFH`` scan flops after synthesis, and chains are stitched by placement, one clock domain per chain and at most 512 flops a chain.

Timing budgets
--------------

The requirements fix the top's port budgets: 400 ps for descriptors, 625 ps for reports and 450 ps for results, outside the engine, counted from the mean clock arrival at the port registers. Setup uncertainty is 30 ps on ``clk_core`` and 35 ps on ``clk_rpt``, hold uncertainty 8 ps. Timing is signed off at SS with 5% OCV, hold also at FF, and the memories, which have only a typical view, carry 10%.

Every partition port is registered on the partition side, so each boundary path is one register-to-register hop that the top owns. The partition's constraints give 650 ps of each period to the outside of every port, which leaves 320 ps inside the partition after the 30 ps of uncertainty for a register's clock-to-output or an input's setup.

Hand-off view accuracy
----------------------

The top is built and signed off on the partition's Liberty view, so wherever the flat layout is not timed the view must not show slack that the layout does not have. Every view is written with its checks timed again under the SDC's 5% derate, as tables over the data slew at the pin (0 to 320 ps) and the clock slew at ``clk_core`` (0 to 40 ps), and with its clock-to-output arcs as tables over the clock slew and the load. ``make check-views`` compares, for every pin with an arc at each of the four instances, the slack at the pin in the top timed with the view against the worst slack through the same pin in the flat top, setup at SS and hold at FF. Both sessions read the same netlists, parasitics and SDC, and count the port budgets from the same reference registers.

A view that is exact up to the approximations of its tables would differ from the flat design by the following amounts:

.. list-table::
   :header-rows: 1

   * - Source
     - Bound
   * - Linear interpolation between slew points, whose margins bend by at most about 0.5 ps between neighbours
     - 0.5 ps
   * - The pin as a lumped capacitance for the top's driver, which the flat design sees through the partition's wire
     - 1 ps
   * - Early and late slews of one edge, which a table reads as one
     - 0.3 ps
   * - Rounding of both figures to 0.1 ps
     - 0.1 ps

Added up, that is about 2 ps, so a view may be optimistic by at most 2.0 ps at any pin. Pessimism costs only margin. It is held to 5.0 ps, so that a view whose slews or derates are wrong in the other direction is refused as well.

A Liberty arc has one table, which the top reads for setup and for hold alike, while the early and late arrivals at an output differ by about 5% of the arc in one corner. The difference comes from the capacitance ranges of the cells' pins, whose low end the early side takes (10 ps at FF at ``scan_out[7]``). The fast view therefore carries the early clock-to-output arcs, because hold binds at FF, and the slow and typical views carry the late ones. Hold at SS and setup at FF through a partition's outputs read the other side and may be optimistic by that 5%, which flat timing covers, since it judges hold at both corners. Each pin of a view also carries the capacitance range of the partition's own net, so that the top's driver sees the low end on the early side as it does in the flat design.

The top's load on an output reaches the partition's driver through the partition's wire from the driver to the pin. ``write_timing_model`` adds only the driver's own change with load, so the writer adds that wire's resistance, read from the SPEF, times the load. The output buffers are placed at their pins before the clock tree is built, so that this wire is short.

The top's own view (``wolffish_pre_ss.lib`` and ``wolffish_pre_ff.lib`` of the hand-off) is held to the same bounds against the flat engine. There each check's margin and each clock-to-output delay of the view, taken at the slews that the SDC's driving cell gives and at the SDC's load of 4 fF, is compared with the same figure timed through the flat engine. The view counts from its pins and leaves the driver's delay to the chip's timer, so the engine is timed from ideal edges at its ports, of the slews that the driving cells give there, with the driving cells left out.

Repair margins after routing
----------------------------

The last repair of each level runs on the extracted wires, with the source constraints read again on them, and aims each corner's worst slack at a margin. Sign-off must then see at least +10 ps of setup at SS and +5 ps of hold at FF at every level and revision, and flat timing across the hierarchy must meet both. The margin covers what the repair cannot see:

.. list-table::
   :header-rows: 1

   * - Gap
     - Partition
     - Top
   * - The repair's session loads SS and FF together, so the port budgets count from the register nearest the mean at both corners, where sign-off takes the one nearest the SS mean
     - none seen
     - 2.5 ps either way
   * - The nets that the repair changes are routed after it, and their routed wires differ from its estimates
     - 2 ps
     - 2 ps
   * - The top times each partition by its view, which may be optimistic by 2.0 ps at a pin (see Hand-off view accuracy)
     - none
     - flat timing only

The partition has no port budget that binds, and its own repair read sign-off's setup within 0.1 ps, so it keeps 10 ps of setup and 7 ps of hold. The top aims 10 + 2.5 + 2 ps, rounded to 15 ps of setup, and 5 ps of hold, since its hold paths end at its own registers and sign-off has read them within 0.1 ps. Flat setup may then lie up to 2 ps under sign-off's, which leaves at least +8 ps. The partition's views passed the view check's bounds only once its output buffers stood at its pins, after this margin was chosen, and the margin was tried on the release base with the views of that time: sign-off's reading of the repaired top gave +13.8 ps of setup, flat setup +11.2 ps and flat hold at FF +7.1 ps (run record *Top repair margin*). Before the views were written with derated, slew-indexed checks and the constraints were read again after routing, the top aimed 35 ps high to cover a view that was 17 ps optimistic at the chain inputs of ``u_sketch_l3`` and a reference register that the flow kept from the tree.

Size and number of rows
-----------------------

The number of rows per sketch is the partition's parameter ``ROWS``, which the requirements accept from four to eight. It moves the size more than anything else, so it was set from the first synthesis of the partition, with the flow's settings and the scan flops counted (``make pre_sketch-dr4``, recorded in the run record of the floorplans at four, six and eight rows):

.. list-table::
   :header-rows: 1

   * - ``ROWS``
     - Cells
     - Cell area (um2)
     - Memories per partition
   * - 4
     - 23,981
     - 3,513
     - 8
   * - 6
     - 36,101
     - 5,235
     - 12
   * - 8
     - 47,252
     - 6,852
     - 16

Four rows come nearest to the estimate of 22,000 cells per partition, so ``ROWS`` is 4. The engine then holds 35 memories: eight in each partition, two for the report FIFO and one for the tenant table. A row slice costs about 6,000 cells, most of them in the 128-bit word path that carries a sweep step from the read to the write port (DR-6), so six rows would have been 64% over the estimate.

The top's own logic of the frozen RTL synthesizes to 7,134 cells in the full sign-off run, against an estimate of 13,500. It was kept as it is, since no cell is added to reach a size.

Partition floorplan
-------------------

The partition is a landscape rectangle whose core is derived from the synthesized area at 47% starting utilization (standard cells and memories over the core, before the clock tree) and an aspect of 2:1. At four rows the cells take 3,513 um2 and the eight memories 2,247 um2 (8.36 by 33.6 um each), so the core is 12,262 um2, or 156.6 by 78.3 um. The die adds 1.08 um on each side.

The memories stand in one bank along the north edge as facing pairs, one pair for each row. Memory A of a row is mirrored so that its pins, all on one edge in M4, face east, and memory B faces west across a pin channel of 10 um, which is covered by a soft blockage so that only the row's own logic is placed there. Neighbouring pairs stand back to back. A pair is 26.72 um wide, so the bank takes 106.9 um of the 156.6 um and leaves room east of it for the centre's trees and adder. The row slices are placed below their own pairs. All signal pins lie in one cluster at the east end of the south edge, where the top's buses arrive, and the clock pin is at the middle of the south edge, which keeps the partition's own tree short. Seven or eight rows would use two banks, along the north and south edges, with the pins on the east edge.

The partition's grid uses M1 and M2 rails, M5 straps that cross the memories' M4 supply pins, and M6 straps, which are its supply pins. Signals route on M1 to M6.

Top floorplan
-------------

The top's outline is derived from the partition's abstract. Two partitions of 159.516 um and a vertical channel of just under 12 um, with a margin of ten sites at the west and east edges so that no rail or strap below M7 reaches the die edge, give a width of 332.1 um. A 3:2 landscape rectangle on whole rows is then 221.4 um high, which leaves a strip of about 47 um along the south edge under two partition rows and a horizontal channel of 11.9 um.

The four partitions form a 2 by 2 block in the north, level 0 and 1 in the south row and level 2 and 3 in the north row. The western pair stands as placed and the eastern pair is mirrored about the vertical axis, so that every partition's pin cluster faces the vertical channel. The northern pair's clusters meet at the centre cross, and their buses run down the vertical channel to the strip. The southern pair is not mirrored about the horizontal axis, because its op and estimate buses begin and end in the strip, so its clusters lie on the strip's north edge at the foot of the channel. A trial with the southern pair mirrored used 5% more wire and nearly twice the M7, and shortened no path.

The strip holds the top's logic from west to east: the ingress, with the descriptor and report pins on the west edge, the two FIFO memories beside the report pins with the tenant table back to back with them, the configuration registers, the issue stage under the vertical channel, and the score unit at the east end, with the result pins on the east edge. The clock pin ``clk_core`` is at the southwest corner and ``clk_rpt`` on the west edge beside the report pins. The issue and score units are steered to their places by placement regions during global placement.

The top adds M7 straps across the whole die, at a pitch of 10.752 um per net, which land on the partitions' M6 supply pins, and its own M1 and M2 rails and M5 and M6 straps in the strip. Signals route on M1 to M7.

Clock insertion budget
----------------------

The core clock must reach every register of the hierarchy within 595 ps of the southwest pin, with 100 ps of skew. The routed partition's own tree has a mean insertion delay of 242 ps at SS (223 to 262 ps), so the top's trunk has about 330 ps to reach the farthest partition clock pin, about 380 um of Manhattan distance from the corner, and its own registers are balanced to the partitions' internal registers.

RTL freeze and outlines
-----------------------

The RTL is frozen at commit ``32074cb``, the last change to ``rtl/``, which made the report FIFO follow the flush protocol that the Murphi model verified. Both levels are built from it. From here on an RTL change needs a reason from a report, a review or a failing test, and the two functional changes are applied as patches in ``eco/`` to a copy, so that ``make`` still rebuilds the frozen database.

The outlines as built are given below, with ``die_area_um2`` as sign-off reports it for the partition and as the top's floorplan sets it.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - die_area_um2
     - Core (um)
     - Ratio
   * - ``pre_sketch``
     - 159.516 by 81.000
     - 12,920.8
     - 157.356 by 78.840
     - 2.00:1
   * - ``wolffish_pre``
     - 332.100 by 221.400
     - 73,526.9
     - 331.020 by 220.860
     - 1.5000:1

The partition's core follows from its synthesized netlist at the 47% starting utilization. The cells of the frozen RTL take 3,569.0 um2 and the eight memories 2,247.2 um2, so the core must hold 12,374 um2. At 2:1 that is 157.3 by 78.7 um, which whole sites and rows round to 157.356 by 78.840 um, or 46.9%. The die adds 1.08 um on each side. The top is not sized by utilization. Its width is two partitions, the vertical channel of 11.988 um and margins of ten sites, and its height is set by the 3:2 ratio on whole rows. That leaves a strip of 46.98 um along the south edge and a horizontal channel of 11.880 um, and the top's own cells and memories take 17.2% of the strip.

Revision 1
----------

Revision 1 adds the update limit and the report slots of the interface specification (section Revision 1) to the frozen database as an engineering change. The floorplan, macros, power grid and clock tree stay as built. New cells are placed in the existing rows, every new flop joins the nearest existing ``clk_core`` leaf and the scan chain of its strip, and each level may move at most 2% of its instances. Both changes are patches in ``eco/``, so ``make`` still rebuilds the base.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New flops
   * - ``pre_sketch_regs``
     - ``LIMIT`` register at partition address ``10`` and its read data
     - 4
   * - ``pre_sketch``, ``pre_sketch_centre``
     - A copy of *k* for the update, loaded at the P6 edge of a ``LIMIT`` write from the write's own data in ``value_stage[5][3:0]``, with the write's flag carried from P1 to P5. The saturation flag is formed in the P6 cycle and registered, and selects between the sum and L at P7 in place of ``SUM_LIMIT``.
     - 4 + 5 + 1
   * - ``pre_issue``
     - Two-bit slot phase, reset with the core logic, the rule's flag (count of 96 or more) delayed by one edge, and the report gate registered one edge early. The ``desc_ready`` term at phase 2 and the gate of the slot two before a report slot read the occupancy register directly.
     - 4
   * - ``pre_ingress``, ``wolffish_pre``
     - The new ``desc_ready`` term, and the occupancy wired to ``pre_issue``
     - 0

``pre_report_read`` and ``pre_config`` do not change, because the rule reads the occupancy register that ``STATUS`` already returns. Each partition instance gains 14 flops, 56 over the four levels, and the top 4, all on ``clk_core``.

The copy of *k* is needed because a report takes its limit at P6 and P7. Taken from the register that reads return, which a write loads at its P1 edge, the limit would also include a write issued up to four slots after the report. The copy is loaded at the write's own P6 edge and from the write's own data, which ``value_stage`` carries for every operation, so carrying the value to P6 costs no flop. It then reaches every later report and no earlier one. Loaded from the register instead, it would take any write issued up to four slots after its own, so a write of *k* = 4, a report and a write of *k* = 12 in three consecutive slots would give the report L = 4,095 instead of 15. The pipeline model checks both (see Murphi models).

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Instances (synthesized)
     - 2%
     - Added cells, estimate
     - Moved cells, estimate
   * - ``pre_sketch``
     - 24,564
     - 491
     - 130 to 160
     - up to 320
   * - ``wolffish_pre``
     - 7,134
     - 142
     - 20 to 30
     - up to 60

The partition's added cells are the 14 flops, a second 17-bit adder and its compare against L in the P6 cycle, the decode of L and the read multiplexer. The top adds the phase counter, the compare with 96, the report gate and a few gates. Moved cells are estimated at two per added cell for legalization. The 2% bound is taken from ``synth_cells`` of the full sign-off run of the frozen RTL at each level, the counts in the table. Instance counts after layout are larger (about 27,700 in the partition and 11,600 at the top), so 2% of the synthesized count is the tighter bound. None of the estimates comes from a run yet.

Timing
~~~~~~

The partition's worst path runs from ``p6_minimum`` and ``value_stage`` through the P7 adder and the raise compare to a row's ``history_value`` (+18.1 ps at sign-off, SS). A limit compared after that adder would add two or three gate levels, more than that margin. At four rows the P6 cycle holds no logic, since the second minimum level reduces a single partial, so the flag is formed there from ``p5_partial`` and ``value_stage[5]``. The P7 multiplexer then takes a registered select instead of the adder's carry-out, and the worst path does not get longer.

This argument holds at four rows only. With more rows P5 holds more than one partial, and a flag formed from one of them can select L where the true minimum gives a smaller sum (at six rows, partials of 100 and 10 with *w* = 5 and *k* = 5 would give U = 31 instead of 15). The partition of revision 1 must therefore refuse any ``ROWS`` other than 4 at elaboration, and the revision is built and signed off at four rows only.

At the top, the new ``desc_ready`` term starts at the occupancy register, the phase register and the spacing count. The report gate is registered one edge early together with the spacing count, so that ``report_issue`` keeps its depth into the op bus, except for the term of the slot two before a report slot, which needs the count loaded at the edge before its own slot. That term is the phase decode ANDed with the compare on the occupancy register (bits 7, 6 and 5), and it joins ``report_issue`` at its last gate. The top's worst paths are port and partition pin paths (+8.1 ps at sign-off), and the issue stage's hops into the partitions keep at least 360 ps in flat timing. None of the new paths has been timed.

Verification
~~~~~~~~~~~~

The reference model covers both revisions and keeps the base by default. Built with ``+define+REVISION_1``, it applies the limit of each level and the register, and gives the slot phase, the occupancy count and the rule for the bench's report arbiter. ``make check-model-revision`` runs it against the cases of the specification and of its review. The testbench of revision 1 needs two new runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``limit``
     - ``LIMIT`` of every level and its alias. Writes of *k* one to seven slots before and after a report on one isolated row. A write of *k* = 4, a report of 20 on a counter at 10 and a write of *k* = 12 in three consecutive slots, which must give 15. A report on a key that shares one counter with another key above the new limit. Counters above L, and the doubled write during a sweep at *k* = 14 and 15.
   * - ``report_slots``
     - Descriptors offered in every cycle with reports held at counts of 95, 96 and 97. Descriptor streams with a one-cycle gap in each of the three slots before a report slot while the count crosses 96, among them one report counted every four edges with a gap two edges before each report slot. A report issued three slots before a report slot at 96, which leaves ``desc_ready`` up and the slot to the base rules, once with a descriptor and once with a sweep step in it. A ``CONTROL`` write in each of the three slots before a held report slot, a ``CONTROL`` write with no descriptor offered after it, and a clear walk whose slot after next is a held report slot. A configuration access and a ``STATUS`` read in the slots before and after a held report slot. A report domain reset with more than 96 reports at several clock phases, so that the flush edge falls on a held report slot and on each of the two slots before one, and a core reset in the same state. Every run checks ``desc_ready`` low in exactly the held report slots, a report in each of them, and every result 15 cycles after acceptance.

The base runs must pass unchanged on the base RTL. The revised netlists are then checked for equivalence with the revised RTL and signed off at both levels.

Murphi models
~~~~~~~~~~~~~

The pipeline model lets any slot hold a descriptor, a report, a sweep step or a clear step, with reports at least four slots apart. The report slots only narrow which of those sequences occur and keep reports four slots apart, so the model's assumptions still hold for them. The update limit breaks one assumption. The model computes a report from P2 to its write register at issue, because nothing issued later can reach it, but the limit is a register that a later write can change while the report is on its way to P7. The model therefore carries every write of *k* down the pipeline with its value, keeps the ``LIMIT`` register and the copy of *k*, and checks in the cycles before a report's P6 and P7 edges that the copy holds *k* of the report's own slot. A run writes *k* twice: to its largest value between the two reports, at half the counter maximum like 32,767 at *k* = 15, and to 1 after the last report while that report and the first write are at most four slots old, which includes a write, a report and a write in three consecutive slots. Two writes before one report, and a second write that governs a later report, are left out to keep the run within five minutes (7,238,302 states in 253 s on four threads in ``make model``). The mutation ``COPY_FROM_REGISTER`` loads the copy from the register, as in RV-1 of the design review, and ``LIMIT_FROM_REGISTER`` lets reports read the register itself. The model refuses both. The limit is at most half the maximum, so the model also confirms that the 32,767 exception does not arise with a limit written.

The FIFO model's core side may issue the head report at any ``clk_core`` edge, which includes every pattern the rule allows. The rule adds no signal across the clock domains and only lowers ``desc_ready``, and the saturation lies inside the partitions, so the FIFO model's assumptions still hold and it needs no change.
