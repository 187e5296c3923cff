Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it step by step. A second reading of the plan and the requirements added cases R-1 to R-3, the Murphi model of the report FIFO found M-1 to M-6 in the flush protocol of R-2 before its RTL was final, and the pipeline model gave M-7. Every case below held for the plan as it then stood, and the plan and the specification have been changed as the fix column says. The last column names the test or run that covers the case. Runs of the testbench are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Reports and sweep steps were both writers spaced four slots apart, reports first. A report source that keeps the FIFO non-empty takes every writer slot, so no counter is ever halved. With slots reserved for reports, the sweep would get none at all.
     - Sweep steps need no spacing. They take any slot that descriptors and reports leave idle and use the late forward like a lookup. A report applies a sweep step one to three slots ahead of it by its word.
     - ``dr1`` run, pipeline model
   * - DR-2
     - serious
     - Writing one 16-bit field of a tenant entry needs a read and a write of the single-port table. With a descriptor in every slot the write-back meets the next lookup's read in the same cycle.
     - A configuration write carries the whole 64-bit entry and takes one access. A read returns one field.
     - ``config`` run
   * - DR-3
     - serious
     - Each FIFO pointer was reset in its own domain while a separate synchronizer carried the reset flag. The core side could see the flag and the pointer in either order and issue stale entries.
     - The FIFO is flushed by a four-phase handshake that zeroes both pointers while both sides are stopped (see R-2).
     - FIFO model, ``rst_rpt`` and ``rst_core`` runs
   * - DR-4
     - serious
     - One bank of facing macro pairs is 26.72 um per row. At seven or eight rows the outline either exceeds 2:1 or drops below 47% utilization.
     - The floorplan script derives the outline from ``ROWS``: one bank for four to six rows, two banks on the north and south edges for seven and eight.
     - Floorplan runs at ``ROWS`` of 4, 6 and 8, floorplan holding script
   * - DR-5
     - minor
     - A sweep step and a lookup on one word exactly six slots apart meet at one edge, where the write lands while the read is latched. The lookup is right only if the read returns the old word.
     - A same-edge read returns the old word. The specification states it and the memory model asserts it. Entry 5 of the late forward and entry 2 of the early forward cover that edge.
     - ``collide`` run, pipeline model
   * - DR-6
     - minor
     - The pipeline kept one 16-bit lane per row, but a sweep step writes all eight lanes, so seven lanes of every swept word would be written with stale data.
     - A 128-bit word path runs from P3 to the write port of every row for sweep steps.
     - ``collide`` run
   * - DR-7
     - minor
     - A history entry could only replace one lane or halve, so a report four slots after a clear step of its word kept old counts in the other lanes.
     - A clear entry zeroes its whole word and applies by the word alone. A clear walk owns every slot until it ends.
     - ``clear`` run
   * - DR-8
     - minor
     - The first change's four-bit limit exponent k gives limits of at most 32,767, and k = 0 after reset would make every update saturate at zero.
     - k = 0, its reset value, means no limit below the 16-bit saturation. k = 1 to 15 limits the sum to 2^k - 1.
     - Testbench of the changed revision
   * - DR-9
     - minor
     - The partition was fed at all its M6 supply pins while the top saw it as a load at those pins, so the drop along M6 between two M7 straps counted at neither level.
     - The partition's drop is computed with its sources where the top's M7 straps cross its M6 pins, and the M7 pitch is chosen from that run.
     - IR runs of both levels, added against 3%
   * - R-1
     - serious
     - During a sweep a key's rows are partly halved. A report then takes the minimum over mixed scales and raises only the swept rows, and the sweep later halves the others, so the report's weight is lost (a key at 100 in every row, one row swept to 50, a report of 20 leaves 50 after the sweep).
     - The sweep takes effect at its first step for every operation. Each operation carries the sweep's progress, a row not yet swept is halved on reading, and a report writes the doubled update to it. The result equals an instant sweep (70 in the example).
     - ``collide`` run, pipeline model
   * - R-2
     - serious
     - After a report domain reset with an empty FIFO, the write side saw the pointers equal, raised ``rpt_ready`` and accepted a report, which the core side's later pointer copy dropped. Pointers without a reset were also unknown in a four-state simulation.
     - The flush is a request and acknowledge handshake, and both pointers are set to zero while both sides are stopped. ``rpt_ready`` rises only after the handshake has closed.
     - FIFO model, ``rst_rpt`` run, four-state simulation
   * - R-3
     - serious
     - When the core reset began, both ready outputs stayed high for up to three cycles of their clocks, so a descriptor or report could be accepted while the logic behind it was already in reset.
     - The synchronized core reset first lowers ``desc_ready`` and, through a synchronizer, ``rpt_ready``. The core logic is reset eight ``clk_core`` cycles later. The report side lowers ``rpt_ready`` two cycles before its own reset.
     - ``rst_core`` and ``rst_rpt`` runs, FIFO model
   * - M-1
     - serious
     - The write side cleared its pointer as it raised its request. The core side could take the new pointer bits one edge before the request and read stale entries against its old read pointer.
     - The write side keeps its pointer through the request and clears it when it sees the acknowledge, as it lowers the request. The core side lowers its acknowledge one edge after it sees the request fall, which covers a pointer bit that lands late.
     - FIFO model, ``flush`` cases of the testbench
   * - M-2
     - serious
     - A core reset pulse shorter than the eight-cycle delay left a gap between the synchronized reset and the delayed one, in which both ready outputs rose while the core logic was about to be reset. The four-state simulation showed ``desc_ready`` unknown for four cycles after a four-cycle reset.
     - Both ready outputs, and the core's quiesce flag to the write side, are low over the whole reset window, from the synchronized reset through every stage of the delay line.
     - FIFO model, four-state simulation, ``rst_core`` run
   * - M-3
     - serious
     - The quiesce flag fell with the delayed core reset, before the write side had seen the core's flush request, so ``rpt_ready`` rose for a cycle and a report accepted then was dropped by the flush that followed.
     - The quiesce flag stays high until the core side has seen the write side's request after its reset.
     - FIFO model, ``flush`` cases
   * - M-4
     - minor
     - With both resets asserted one edge apart, the core's flush request could arrive while the write side was ending its own flush, a message that the protocol did not expect.
     - A core flush request seen while a flush ends starts a new one.
     - FIFO model, ``flush`` cases
   * - M-5
     - serious
     - A request raised while the acknowledge of the previous flush was still high was ended by that stale acknowledge, and the new acknowledge then arrived in normal operation (a report reset pulsed twice).
     - The write side raises a request only once it sees the acknowledge low.
     - FIFO model, ``flush`` cases
   * - M-6
     - serious
     - Forcing the acknowledge low during a core reset broke a handshake under way, and the core side later acknowledged a request that the write side had already withdrawn.
     - The acknowledge follows the synchronized request in every cycle and has no reset. The read pointer and the core's flush request are still reset.
     - FIFO model, ``flush`` cases
   * - M-7
     - minor
     - In the pipeline model, a report during a sweep that raises a counter not yet swept stores min(2U, maximum), so a logical value above half the maximum cannot be held there.
     - Stated in the specification as an exception: such a counter reads at most 32,767 until it is swept. With the first change's limit below 32,768 the case cannot arise unless k is 0.
     - Pipeline model, ``collide`` run

Revision 1
----------

The specification and the plan of revision 1 were reviewed in the same way, against the requirements alone. Slots and edges are numbered as in the interface specification, section Revision 1, and C(*e*) is the count loaded at edge *e*. Every case below held for the documents as they then stood, and they have been changed as the fix column says. ``limit`` and ``report_slots`` are the testbench runs of revision 1 in the plan, section Revision 1, and the model check is ``make check-model-revision``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-1
     - serious
     - The plan loaded the copy of *k* when a ``LIMIT`` write reached P6 but named no source for it, and the only source it named was the register, which a write loads at its P1 edge. A write of *k* = 4, a report and a write of *k* = 12 in three consecutive slots then give the report *k* = 12, so on a counter at 10 a report of 20 writes 30 instead of 15.
     - The copy loads the write's own data from ``value_stage[5][3:0]``, which carries every operation's value, so no flop is added. The specification states the case of two writes around one report.
     - ``limit`` run, pipeline model with two writes and the mutation ``COPY_FROM_REGISTER``, model check
   * - RV-2
     - minor
     - With one report counted at every edge 4 *j* + 1 and no descriptor offered at edge 4 *j* + 2, slot 4 *j* + 3 took a report under the base rules, and report slot 4 *j* + 4 lowered ``desc_ready`` but was blocked by the spacing. This repeated in every group of four, and the specification said it could not.
     - The two slots before a governed report slot issue no report, and a report slot three slots after a report is left to the base rules with ``desc_ready`` up. Every report slot that lowers ``desc_ready`` now issues a report, and the case is worked through in the specification.
     - ``report_slots`` run, model check (no report slot in 100 lowers ``desc_ready`` without a report, against 98 with the earlier rule)
   * - RV-3
     - minor
     - When slot *w* + 1 after a ``CONTROL`` write held no descriptor and was not a governed report slot, the specification left open whether it took a waiting report or the walk's first step. A lookup after the walk and the rise of ``desc_ready`` differ between the two.
     - The walk starts in slot *w* + 1 unless a descriptor accepted at edge *w* takes that slot, and then in slot *w* + 2. Slot *w* + 1 never takes a report or a sweep step. This is what the base RTL does.
     - ``report_slots`` run, with and without a descriptor after the write
   * - RV-4
     - minor
     - In a report domain reset with more than 96 reports, the specification named the three slots after the edge *X* at which the core side empties its head register. That left out slot *X*, which can also be governed, and gave no outcome for a governed report slot there.
     - Slot *X* and the two slots after it can be governed. A held report slot *X* issues the head, slots *X* + 1 and *X* + 2 issue no report, and slot *X* + 3 follows the base rules.
     - ``report_slots`` run at several clock phases, model check
   * - RV-5
     - minor
     - The limit cases gave U = L when the earlier update stands above the new limit. For a key that shares only row 0 with a key at 1,000, a report of 5 under L = 15 gives U = 5, not 15.
     - The case gives U = min(*m* + *w*, L) with the earlier update in *m*, and U = L only when both reports are of one key.
     - ``limit`` run, model check
   * - RV-6
     - minor
     - Two moved cells per added cell give 260 to 320 in the partition, not up to 300. The top's count was 7,134 in the size table and 7,192 in the section on the number of rows.
     - Up to 320. Both 2% bounds are taken from ``synth_cells`` of the full sign-off run of the frozen RTL (24,564 and 7,134), the only count now given for the top.
     - Placement of the revision, moved instances against 491 and 142
   * - RV-7
     - minor
     - The saturation flag formed from ``p5_partial`` is the final minimum at four rows only. At six rows, partials of 100 and 10 with *w* = 5 and *k* = 5 give U = 31 instead of 15.
     - The plan states that the timing argument holds at four rows only, and the partition of revision 1 refuses any other ``ROWS`` at elaboration.
     - Elaboration of the revised partition in lint and synthesis
   * - RV-8
     - minor
     - The planned report slot run offered descriptors in every cycle, so no report was ever issued under the base rules and the case of RV-2 was never reached. Several stated outcomes and the two writes of RV-1 had no case.
     - The plan lists the cases of both runs, with one-cycle gaps in the three slots before a report slot and the sequences of RV-1, RV-3 and RV-4.
     - ``limit`` and ``report_slots`` runs
