wolffish-PRE verification
=========================

The engine is verified at its top level by one self-checking testbench, ``wolffish_pre_tb``, which drives the ports of ``wolffish_pre`` and checks every result word against a reference model. The four ``pre_sketch`` partitions are tested where they stand, through the top, and a second bench, ``pre_sketch_tb``, drives one partition at its own ports with operation orders that the top never issues (see Partition bench). Expected values come from the interface specification and the plan, never from the RTL. The memories are simulated by the project's own models in ``sim/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/pre_model_pkg.sv``
     - Reference model, a class ``pre_model`` in the package ``pre_model_pkg``
   * - ``tb/wolffish_pre_tb.sv``
     - Interface, bench class and top module with the clocks, the watchdog and the design as ``dut``
   * - ``tb/pre_tb_engine.svh``
     - Drivers, slot prediction, result checks, key placement
   * - ``tb/pre_tb_runs.svh``
     - The runs, selected by ``+test``
   * - ``tb/pre_sketch_tb.sv``
     - Partition bench, run by sign-off as an extra bench of ``pre_sketch``
   * - ``tb/lane_swap_proof.py``
     - Proof that the partition's surviving mutant 6 equals the design with two lanes of row 1 swapped (``make proof-lane-swap``), and with ``--row none`` that mutant 104 equals the design

Running the testbench
---------------------

The bench is run by sign-off from the project's root:

.. code-block:: sh

   signoff run signoff/wolffish_pre.toml --only design,bench

Sign-off builds it with Verilator (``--binary --timing``) together with all RTL and memory models, and appends ``+period_ns=1.0`` to every run. You can also build it yourself with the same sources and a model of the kit's clock gate cell, and run it with these plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table in section Runs
   * - ``+seed=N``
     - Seed of the bench's own random numbers and of the ``clk_rpt`` phase (default 1)
   * - ``+period_ns=T``
     - ``clk_core`` period in ns. ``clk_rpt`` always runs at 1.25 ns.
   * - ``+errors=N``
     - Number of errors printed in full (default 30). Every error is counted.
   * - ``+trace``
     - One line per slot with its content and the report arbiter's state

Every run prints a line per phase, ends with ``BENCH PASS`` or ``BENCH FAIL``, and stops with ``BENCH FAIL`` if its watchdog expires. The bench writes no files, uses no DPI, sets no parameter of the design and reads only its ports.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` runs at ``+period_ns``. ``clk_rpt`` runs at 1.25 ns with a phase between 13 ps and 910 ps, taken from the test name and seed, so every run has its own phase. The phase is never a multiple of 125 ps, so at the 1.0 ns period no ``clk_rpt`` edge meets a ``clk_core`` edge and the bench never races the design. Inputs change at falling edges, and a transfer is decided there from valid and ready, which are both stable until the next rising edge.

Both resets are held low for 20 ``clk_core`` cycles at the start of every run. The bench judges no output until the reset has acted. It first requires both ready outputs low, then waits for ``desc_ready`` to rise (at most 300 cycles) and for ``rpt_ready`` to rise, and only then starts checking ``res_valid``.

Power-up start
~~~~~~~~~~~~~~

Verilator gives every variable the value 0 at the start of a run unless told otherwise, so most runs start from a clean state. The ``rst_rpt`` run of the top is given ``+verilator+rand+reset+2 +verilator+seed+33``, which gives every flop and memory word a random value at the start, as at power-up. The initial reset must then bring the engine up from that state, with the same checks as in every other run.

Only this start reaches one move of the report write side, from ``RUN`` to ``FLUSH_WAIT`` (``rtl/pre_report_write.sv``, line 76). The move needs the synchronized acknowledge high in ``RUN``, which no reset sequence can give. The acknowledge is a delayed copy of the request, the request is low in ``RUN`` and ``FLUSH_DONE``, and ``RUN`` is entered only when the synchronized acknowledge is low, so each request makes exactly one acknowledge pulse and that pulse has passed before ``RUN``. A power-up value in the request or acknowledge flops or their synchronizers can still leave a pulse on its way.

Seed 33 takes the move in the build that sign-off makes for coverage. Of seeds 1 to 40 on that build, 7 take it. A build without coverage gives the flops other values for the same seed, and seed 33 also takes the move there, which was checked with a monitor module above the bench in a build of your own. Any change to the RTL or the bench can move the values, so read ``coverage/uncovered.txt`` after such a change. The branch then shows there again, while the coverage check still passes.

Sign-off puts its own ``+verilator+seed+`` and ``+verilator+rand+reset+`` ahead of a run's plusargs in the mutant runs, and the later options win, so the mutant runs of ``rst_rpt`` also start from the seed-33 values. The gate-level runs of ``rst_rpt`` are expected to do the same and therefore lose their three random starts and the all-ones start. This was not run. The partition's list in ``designs/pre_sketch.json`` keeps the plain ``+test=rst_rpt``, because the write side is not in the partition.

The reference model
-------------------

``pre_model`` is a transaction model in slot order. It has no clocks. The bench calls it once for every slot in the order that the engine issues them.

.. list-table::
   :header-rows: 1

   * - Method
     - Effect
   * - ``descriptor(data)``
     - One descriptor in its slot. It returns the result word and applies any configuration write.
   * - ``report(data)``
     - One report: conservative update at all four levels with one saturation at 65,535
   * - ``sweep_step()``
     - One sweep step. The first step of a sweep halves every counter at once.
   * - ``clear_step(word)``
     - Zeroes one word in every row of every level
   * - ``period_elapse()``
     - The sweep period has ended: the sweep waits, or an overrun is counted
   * - ``estimate``, ``index``, ``lookup_class``
     - Queries that change nothing

The model holds four levels of ``ROWS`` = 4 rows of 1,024 counters, the seeds (reset ``FFFF``), the 256 tenant entries, the sweep period and state, the five 32-bit statistics counters and the holding register. The hash is the CRC-16 of the 65-bit value ``{ipv6, masked key}``, shifted in most significant bit first from the row's seed. The same shift register gives the published check values of CRC-16/BUYPASS (``FEE8``) and CRC-16/CCITT-FALSE (``29B1``) for the string ``123456789``. The FIFO occupancy in ``STATUS`` is left to the bench, which sees the report port.

The sweep is modelled as the specification states its effect (the interface specification, section Sweep): at the first step every counter is halved, and the remaining steps only count words. A report during a sweep whose counter lies in a word not yet swept writes at most 32,767, which is the specification's exception for U above 32,767. Register reads follow the register map, including the low and high rule of the statistics counters, and every read answers with the count of events in earlier slots.

The model also holds revision 1 (the interface specification, section Revision 1). It is off by default, so the bench of the base is unchanged, and ``+define+REVISION_1`` or ``new(1)`` switches it on. The model then limits the update of each level to 2^k - 1, takes half of the doubled value for a word not yet swept, and answers ``LIMIT``. For the report slots it gives the bench's arbiter what the slot order needs:

.. list-table::
   :header-rows: 1

   * - Method
     - Effect
   * - ``walk_begin(slot)``, ``report_slot(slot)``
     - Number the slots from the init walk's first step, and tell a report slot
   * - ``fifo_accept(edge)``, ``fifo_issue(slot)``, ``fifo_flush()``
     - Log a report by the last ``clk_core`` edge before its acceptance, log its issue slot, or forget both logs after a core reset
   * - ``fifo_flush_at(edge)``
     - Forget both logs from the edge at which the core side empties its head register in a report domain flush. Counts loaded before that edge stand.
   * - ``occupancy(edge, late)``
     - The count loaded at a ``clk_core`` edge, with the synchronizer early or one edge late
   * - ``rule_governs(slot, late)``, ``desc_ready_open(slot, late)``, ``report_allowed(slot, last, late)``
     - Whether the rule governs a slot, whether ``desc_ready`` may accept its descriptor (which needs the issue of slot - 3 logged), and whether a slot without a descriptor may take a report
   * - ``report_issued(slot)``
     - Whether a report was logged for that slot

``make check-model-revision`` runs these methods and the limit through 69 cases taken from the specification and its review, with the base model beside them, and ``make test-model-revision-bad`` shows that a model without the limit fails them. The bench uses them in its revised form (see Revision 1).

How the bench feeds the model
-----------------------------

The slot order is the engine's order, so the bench must know what each slot holds. It drives the descriptor port in every ``clk_core`` cycle through one task, and a descriptor accepted at edge *n* is given to the model as the slot of edge *n* + 1. A cycle without an accepted descriptor gives an idle slot, and the bench decides what the engine puts there:

1. A slot inside a clear walk holds a clear step. The walk starts two slots after the ``CONTROL`` write, because the bench always offers a descriptor in the cycle after that write, and takes 128 slots.
2. Otherwise the slot takes a report if the report arbiter would issue one. The bench runs two bounds of that arbiter. The early bound lets a report issue from the third ``clk_core`` edge after its acceptance, the late bound from the eighth, as the interface specification allows (section Issue and ordering). Both keep four slots between reports and issue reports in the order of acceptance.
3. Otherwise, if a sweep is waiting or under way, the slot takes a sweep step.

Where the two bounds agree, the slot's content is known and the model is exact. A directed run holds ``desc_valid`` high with harmless descriptors (lookups of fixed keys with tenant 1 and reads of the ``ROWS`` register) until a pushed report is certainly at the head, then leaves exactly the slots idle that a report or a sweep step must take. If a directed run leaves a slot idle while the bounds disagree, the bench reports its own error.

A sweep starts when its period elapses, and the specification does not say at which cycle after the write of ``SWEEP_PERIOD`` that happens. The bench therefore programs a period, reads ``STATUS`` in every slot until bit 1 (sweep waiting) is set, tells the model, and then leaves the slot idle that takes the first step. It writes a period of 0 right after the first step, so that no second period elapses during the run.

Checking modes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Used where
     - Lookups are checked
   * - Exact
     - The slot order is known (directed runs)
     - Against the model, bit for bit
   * - Window
     - Reports flow with random traffic and no sweep is under way, or a sweep started at a known slot and every weight stays small
     - Against the classes that the model gives for every report count between the late and the early bound. Taken in order, each result must be explained by a count no smaller than the one before, and every ``STAT_REPORTS`` read fixes the count exactly.
   * - Format
     - Reports and sweep steps both flow at random (workload and ``dr1``)
     - Kind, tenant and tag only. The classes of the ``dr1`` key are checked against the set that the sweep's timing allows.

Configuration reads are exact in every mode, except the fields that the order does not fix: the occupancy in ``STATUS`` while a report is between its third and eighth edge, bit 1 of ``STATUS`` while the bench polls it, ``SWEEP_WORD`` after a sweep has ended, and statistics other than ``STAT_REPORTS`` in the format mode.

Exact estimates through the class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup returns only a two-bit class. To check one level's estimate *v* exactly, the bench writes a tenant entry with weight 4 at that level, 0 at the others, and thresholds *v* - 1, *v* and *v* + 1, and looks the key up with that tenant. Class 1 then means exactly *v*. A probe after a case does this for each level in turn. A lookup inside a case, at an exact distance from a write, cannot wait for a tenant write, so the bench first runs the case on a copy of the model without driving the ports, writes one tenant per lookup from the values found, and then runs the case on the design.

Keys placed on chosen counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CRC is linear, so the bench finds an IPv6 key whose counters at one level sit at chosen indices by solving ten equations per chosen row over the key bits that the level keeps. At levels 0 to 2 all four rows can be chosen at once, because 40 equations over the 64, 56 or 48 kept bits have full rank with the four generators. Level 3 keeps 32 bits, and there one row is chosen. Collision cases use this to put keys on one counter, on one word with eight different lanes, or on words that a sweep or clear walk reaches at a chosen slot.

An estimate is the minimum over four rows, so a fault that raises one row's value stays hidden behind the other rows. Most collision cases therefore read one row alone, in one of two ways:

* Raised rows. Before the case, the bench sends a report of 20,000 for each other row of the tested level, with a key that shares the tested key's counter in that row. The bench keeps a list of the counters that its cases read alone, and no raising key may write one of them. This works at every level.
* High counters. At levels 0 to 2 the key is placed on all four rows: the tested row on its chosen counter and the other rows on lanes 0 to 3 of word 0, which one report holds at 20,000. Every key of such a batch is placed on all four rows of its level, so no key writes a counter of that level by chance.

Before each case that reads a row alone, the bench checks in its model that the tested row holds less than every other row of the key, and stops with a bench error otherwise. The cases rotate over the levels and the four rows, so every partition and every row slice is tested at some distance.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - ``clk_core`` cycles
   * - ``workload``
     - 256 reports, then a descriptor offered in every cycle with ``rpt_valid`` held high for 2,500 slots (exact), then lookups at 595 Mpps with reports at the full rate and a sweep period of 1,000 cycles for 3,200 slots (format). Prints ``FIGURE mops`` and ``FIGURE lookup_latency``.
     - 7,100
   * - ``dr1``
     - DR-1. A key preloaded with 48,000, then ``rpt_valid`` held high with keys that share no counter with it, lookups at 595 Mpps, and a sweep period of 1,500 cycles over 3.7 periods. The key must read 48,000, 24,000, 12,000 and 6,000 in turn, each within its period, ``STAT_OVERRUNS`` must stay 0 and ``STAT_SWEEPS`` end at 3.
     - 5,900
   * - ``collide``
     - Each row of each level written and read alone (16 cases), and for each of them a report followed by lookups in each of the next seven slots and a second report four to six slots after a first. Pairs of keys that differ in one bit, for every key bit of IPv4 and IPv6 keys and for the IPv6 flag, each looked up at all four levels, so every level's mask is checked at every bit. Collisions on one counter, word or register at slot distances 1 to 7, each with one row of one level isolated: report then lookup, report then report (4 to 7, on one key and on keys sharing one row), lookup then report, report then statistics read, seed write then report and lookup, tenant write then lookup, report then sweep step with all eight lanes of the word checked (DR-6), sweep step then report and sweep step then lookup (distance 6 is the same-edge read of DR-5), two reports on one counter with the sweep step of its word one to three slots after the first, for each row of each level a sweep step followed by lookups in each of the next seven slots, a report during the sweep to a key with swept and unswept rows (100 in every row and a report of 20 must read 70, and the exception at 40,000 plus 20,000 must read 32,767), clear step then report (1 to 7) and report then clear step (3 to 7). For each row of each level, a key and a second key on its counter that differs in every other bit the level keeps, and an IPv4 key with an IPv6 key on its counter. Then, at levels 0 to 2 in turn and with every row read alone: reports during a sweep that double an unswept counter (values ``1555`` and ``0AAA``), reports and lookups of one word in the six slots before its sweep step with all 32 counters of the word checked after it (16 cases, see below), a word swept right after six other steps with all 32 counters checked, sweep step then report at distances 1 to 7 for every row, and reports of 40,000 to the last swept and the first unswept word. Last, with the sweep stopped at word 96, each row of level 3 in turn is placed on word 95 and on word 96, with the key's other rows on swept words, and takes a report of 40,000. The key must read 40,000 on the swept side and 32,767 on the unswept side, during the sweep and after it (see Known survivors).
     - 15,600
   * - ``config``
     - DR-2 and the register map: reset values of every register, tenant entries written through each field address, a tenant write followed in the next slot by a lookup of another tenant and then of the same tenant, scoring with random weights and thresholds at all levels, ``SWEEP_PERIOD`` halves, read-only and reserved registers, every partition register of every level including ``address[7]`` aliases, unmapped addresses and kind ``11``, reserved descriptor bits, statistics reads while counting, sweeps back to back for 2,200 idle slots with a period of 100 cycles (16 sweeps and 21 overruns counted), the holding register with ``STAT_LOOKUPS`` carried past 65,535, and the restart of the period count by a write of ``SWEEP_PERIOD`` in the slot before an elapse. A period of 8 is set to 0 in that slot, and ``STATUS`` must then read 0 in the next three slots, no sweep may be counted and a key of 60,000 must keep its value. Then, for each period from 8 to 13, 5,000 is written in the slot before elapse *k* (2 to 4), while the first sweep is under way. ``STAT_OVERRUNS`` must rise by *k* - 2, and ``STAT_SWEEPS`` by 1 for *k* = 2 and by 2 otherwise.
     - 72,100
   * - ``clear``
     - DR-7. A key counted high, a clear walk, and two reports to that key in the first slot after the walk and four slots later, with its four rows on words 127 to 124, so each row's report follows its clear step by 1 to 4 slots. A second key on the other lanes of those words must read 0. A sweep under way across a clear walk resumes where it stopped. A core reset, the init walk, a report accepted as soon as ``rpt_ready`` rises, and the reset values after it.
     - 1,200
   * - ``rst_core``
     - A core reset alone in mid-traffic, twice at different phases, with lookups, idle slots and reports at the full rate. ``desc_ready`` must fall within four ``clk_core`` edges and ``rpt_ready`` within four ``clk_rpt`` edges after that, both must stay low while ``rst_core_n`` is low, results due up to six cycles after ``desc_ready`` fell must appear and results due eleven or more cycles after it must not, ``desc_ready`` must rise within 300 cycles, the descriptor and the report offered through the reset must be accepted at the first edge after each ready rises and handled, the statistics restart from zero, and no report from before the reset is issued.
     - 1,800
   * - ``rst_rpt``
     - A report domain reset alone while a lookup is offered in every cycle: with the FIFO empty and both pointers at 0, empty with both at 128, partly full with reports flowing, and full (exactly 128 reports accepted) with the write pointer at 255. Then four cases with 30 reports held in which the reset is pulsed twice, 6 and then 4 ``clk_rpt`` cycles long, with 1, 3, 5 and 7 cycles between the pulses. The second pulse meets the write side in ``FLUSH_DONE`` with the acknowledge high, in ``FLUSH_DONE`` with it low, in ``RUN`` before ``rpt_ready`` rose, and in ``RUN`` after a report was accepted. ``desc_ready`` must never fall, every lookup is exact, ``rpt_ready`` must fall within three ``clk_rpt`` edges of each pulse, stay low for three edges after each release and rise within 24 of the last, every report accepted before the last pulse must be dropped, and the report offered when ``rpt_ready`` rises must be issued and counted. The run starts from random flop values (see Power-up start).
     - 2,100
   * - ``random``
     - Random lookups, tenant writes and reads, register reads and report bursts (window mode), with tenant entries whose thresholds sit at a key's current estimate, then exact probes. Then a clear walk, a sweep started at a known slot, random traffic with small weights (window mode), and exact probes.
     - 5,900
   * - ``flush``, seeds 1, 3, 6 and 9
     - The counterexamples F1 to F7 of the FIFO model as reset sequences at the ports (see Counterexamples of the Murphi models). The four seeds give ``clk_rpt`` phases of 588, 13, 450 and 404 ps.
     - 12,200 each

The twelve runs together take 4.4 s to 6.8 s of processor time with the RTL under sign-off (``rtl_simulation_s``), depending on the load of the machine. Most of it is the 65,536 lookups of ``config`` (about 2 s), then the four ``flush`` runs (about 1.3 s together) and ``collide`` (about 0.6 s). The limit for all runs together is 40 s.

Sweep step windows
~~~~~~~~~~~~~~~~~~

A sweep step applies the late forward to all eight lanes of its word, and each lane has its own copy of that logic. The window cases of ``collide`` put writes and lookups of the swept word into the six slots before its step, so that every history position meets every lane. Position 0 is the slot right before the step. The word's eight lanes hold keys on all four rows (the reported and looked-up keys), and 32 keys read each lane of each row alone.

.. list-table::
   :header-rows: 1

   * - Cases
     - Reports
     - Other positions
   * - 0 to 7
     - Two on lane *n*, at positions 4 and 0. The updates are 3,071 and 3,072, so an OR of the two entries reads 4,095.
     - Lookups of lane (3 *n* + position) mod 8
   * - 8, 9
     - Two, at positions 5 and 1, on lanes 2 and 5
     - As above
   * - 10 to 15
     - One update of 2,500, at position 2, 3 or 4, on lane 1 or 6
     - As above

Case *n* runs at level *n* mod 3. A lookup in the window writes nothing, so every lane it names must keep its value.

Figures
~~~~~~~

``FIGURE mops`` is taken from the statistics counters in the full-rate phase of ``workload``. The bench reads the low and high halves of ``STAT_LOOKUPS``, ``STAT_REPORTS`` and ``STAT_CONFIG`` in six consecutive slots, runs 2,500 slots (2.5 us at 1.0 GHz) with a descriptor offered in every cycle, and reads them again in six slots. The growth of the three counters per slot, times 1,000, is the figure. Because both groups of reads sit at the same offsets, the count is exactly the number of operations issued in 2,500 slots.

``FIGURE lookup_latency`` is the largest number of ``clk_core`` cycles from a lookup's acceptance edge to the edge that puts its result on ``res_data``, over every lookup of the run. Results are matched to descriptors in order, so a late result shows as a larger figure and as an error.

Counterexamples of the Murphi models
------------------------------------

Each counterexample of the pipeline model is a slot sequence, which the ``collide`` run already drives at the ports with one row of one level read alone. No case had to be added for them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Covering case of ``collide``
   * - P1
     - Sweep step, five descriptors, lookup of the swept word six slots after the step
     - Sweep step then lookup at distance 6, and sweep step then report at distance 6
   * - P2
     - Report, five descriptors, report six slots later on the same counter in one row, then a lookup
     - Report then report at distance 6, on one key and on two keys that share one row
   * - P3
     - Sweep step, then a report to the swept word three slots later, then a lookup in the next slot
     - Sweep step then report at distance 3 (at every row of levels 0 to 2 in the sweep batches), the two reports around a sweep step with the step three slots before the second, and clear step then report at distance 3
   * - P4
     - Report, lookup of that counter six slots later
     - Report then lookup at distance 6, and the report followed by a lookup in each of the next seven slots for every row of every level
   * - P5
     - Report of U above half the counter maximum to a word that the sweep has not reached
     - The report of 20,000 to a key at 40,000 that must read 32,767, and the reports of 40,000 to the last swept and the first unswept word

The FIFO model's counterexamples are races between the two clocks during a flush, so the ``flush`` run drives their reset sequences at the ports and lets the ``clk_rpt`` phase decide the race. Every case of the run follows the same steps:

1. Two reports with fresh keys are accepted and held in the FIFO. From then on a descriptor is offered in every cycle, so the core issues no report until the case has ended.
2. The reset pins are driven as the case requires. A new report is offered in every ``clk_rpt`` cycle from the first reset on, so a report is offered in the first cycle after ``rpt_ready`` rises and in any cycle in which it rises early.
3. Three reports are accepted after the flush, then the slots are left idle until every kept report has been issued.
4. ``STAT_REPORTS`` is read, and the key of every report of the case is looked up alone at level 0.

A report accepted before the first rise of ``rpt_ready`` after the last reset is expected to be dropped, and every report accepted after that rise must be issued exactly once, so its weight shows once in the lookup and the count is exact. A stale or dropped report that is issued shows in the count and in its key. The run also checks the bounds below.

.. list-table::
   :header-rows: 1

   * - Output
     - Must be low
   * - ``rpt_ready``
     - From four ``clk_rpt`` edges after ``rst_rpt_n`` falls to three edges after it rises
   * - ``rpt_ready``
     - From four ``clk_rpt`` edges after ``desc_ready`` falls for a core reset to nine ``clk_core`` edges after that fall, when the core logic is in reset
   * - ``rpt_ready``
     - Never falls after the flush has ended, until the next reset
   * - ``desc_ready``
     - For at least 264 cycles after it falls for a core reset (the eight-cycle delay and the init walk), and high after that in every cycle

``rpt_ready`` must rise within 24 ``clk_rpt`` cycles after the last release of a report reset, and within 400 when a core reset took part. The ``desc_ready`` bound also applies to the core resets of the ``rst_core`` and ``clear`` runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases of ``flush``
     - Pre-change RTL
   * - F1
     - Report reset with the read pointer at 3 and at 126 and two reports held, at five offsets and hold times of 4 to 6 ``clk_rpt`` cycles
     - Passes. The pointer and the request change at one ``clk_rpt`` edge and cross through equal synchronizers, so they always land together in simulation.
   * - F2, F3
     - Core reset pulses of 2 to 7 cycles
     - Passes, because the pre-change RTL already held both ready outputs low over the whole delay line. An RTL copy in which the window leaves out the first seven delay flops fails from the first case on, with ``desc_ready`` rising 2 cycles after it fell, ``rpt_ready`` falling again after an early rise, and ``STAT_REPORTS`` reading 0 instead of 3.
   * - F4
     - The same pulses, with reports offered throughout
     - Passes. The core sets its flush flag at least one ``clk_core`` edge before its quiesce flag falls, and equal synchronizers keep that order at the write side.
   * - F5
     - Report reset of 4 cycles, and a core reset of 6 cycles from 3 ``clk_core`` edges before to 3 after it
     - Passes. The pre-change write side held ``rpt_ready`` low while the core's flush request was set, so its extra flush loses nothing.
   * - F6
     - Two report resets of 4 cycles, 0 to 10 ``clk_rpt`` cycles apart
     - Passes at every phase and gap tried. The pre-change write side also held ``rpt_ready`` low while it saw the core's flush request. A report reset holds the write side in ``FLUSH_REQUEST`` until it ends, so a stale acknowledge cannot end that flush, and the model's trace needs the core's flush request, which two report resets never raise.
   * - F7
     - Report reset of 4 cycles, and a core reset of 4 cycles from 8 ``clk_core`` edges before to 9 after it
     - Passes. The acknowledge rises again at the same ``clk_core`` edge at which the quiesce flag falls, and both land at one ``clk_rpt`` edge.

The pre-change RTL passes all 16 seeds from 1 to 16 of the ``flush`` run. F1, F4 and F7 need a synchronized bit to land one edge later than another bit launched with it or after it, which only metastability can do, so no simulation of this bench can show them. F2, F3 and F5 were already handled by the pre-change RTL, and F6 was not reproduced. The run therefore guards the verified protocol against regressions that show at the ports, and the model remains the only check of those races. An RTL copy whose write side ignores ``core_quiesce`` fails the run by raising ``rpt_ready`` inside the core reset.

The FIFO model has the write side's four states as the RTL has them, including ``FLUSH_WAIT``, and a second start for power-up, in which the flush handshake's flops take every value while both resets are held. From its normal start the move from ``RUN`` to ``FLUSH_WAIT`` is unreachable. From the power-up start (``make model``, run ``fifo_power_up``) the model takes it in 17,326 of 3,049,573 states and passes every check, including a new one that each flush ends on an acknowledge that the core raised after it saw that flush's request. A model run without that move passes as well, for the same reasons as the altered RTL copies in section Results. The figures are in the Murphi model results, and the reasoning is in the Murphi model findings, section Report FIFO.

Where the specification is not exact
------------------------------------

.. list-table::
   :header-rows: 1

   * - Sentence of the specification
     - What the bench assumes
   * - "Reports are issued at the earliest idle slot that the spacing allows once they reach the FIFO head" (Issue and ordering)
     - A report that has been in the FIFO for eight ``clk_core`` edges reaches the head by the time the previous report is four slots old. The late bound of the arbiter relies on this.
   * - "Configuration accesses issued" (Register map, ``STAT_CONFIG``)
     - Not stated whether an access to an unmapped address or a descriptor of kind ``11`` counts. Reads of ``STAT_CONFIG`` after such an access accept either count.
   * - "Words swept so far in the current sweep" (``SWEEP_WORD``)
     - Not checked after a sweep has ended, where it could read 0 or 128
   * - "FIFO occupancy seen by the core" (``STATUS``)
     - Reports accepted at least eight edges earlier, less the reports issued in earlier slots. Not checked while a report is three to seven edges old.
   * - "A write issued in slot *w* restarts the count at edge *w* + 1" (Sweep)
     - ``config`` checks the restart by a write in the slot before an elapse, with the counts read after it. Elsewhere the cycle at which the period elapses is not predicted. Directed runs poll ``STATUS``, and ``dr1`` allows the first step of each sweep from two cycles before to 60 cycles after the nominal end of the period.
   * - "desc_ready rises after the last step" (Clear walks)
     - ``desc_ready`` is low from the edge of the ``CONTROL`` write's slot to the edge of the last step, and high again within 16 cycles
   * - "The core logic is reset at the eighth clk_core edge after the edge at which desc_ready fell" (Resets)
     - A result due up to six cycles after ``desc_ready`` fell must appear, one due 7 to 10 cycles after may appear, and a later one must not
   * - "The FIFO is flushed during the init walk, so rpt_ready rises before desc_ready" (core reset)
     - The bench allows 400 ``clk_rpt`` cycles after ``rst_core_n`` rises and does not check the order against ``desc_ready``.
   * - "Reports wait in a 128-entry FIFO"
     - The FIFO accepts exactly 128 reports while none is issued, and ``STATUS`` then reads 128
   * - "rpt_ready rises within 24 clk_rpt cycles" (report domain reset)
     - ``rpt_ready`` also stays low for the first three ``clk_rpt`` edges after ``rst_rpt_n`` rises, because the flush handshake must cross a two-flop synchronizer in each direction before it can rise
   * - "Hold a reset low for at least four cycles of its own clock" (Resets)
     - Core reset pulses of 2 and 3 cycles are driven too and checked against the same outcome, because the Murphi model of the FIFO needs only two cycles, in which the first synchronizer flop takes the reset
   * - "The core logic is reset at the eighth clk_core edge after the edge at which desc_ready fell" (Resets)
     - How long the core logic stays in reset is not stated. The bench holds ``rpt_ready`` low only up to the ninth edge after ``desc_ready`` fell, and ``desc_ready`` low for the 256 slots of the init walk after that.
   * - "Synchronous reset, active low, from a register of the top" (Partition pre_sketch, ``rst_core_n``)
     - No shortest reset is given, and nothing says whether a reset drops the operations in flight. ``short_reset`` accepts 0, the value before the report or the value after it from each lookup in flight, and requires only that the lookups issued after one report agree on it.
   * - "A period that elapses while a sweep is under way or waiting is counted as an overrun"
     - With every slot idle and a period of 100 cycles, sweeps run back to back, so 2,200 slots give 15 to 17 completed sweeps and 19 to 22 overruns

Known misses and weaknesses
---------------------------

* The order of the init walk's steps is not specified, so the report after a core reset is checked only for its outcome, not at a chosen distance from the clear of its word.
* Clear step then report is covered only for the first report after a walk (distances 1 to 7 by the word's position), because a walk owns its slots. Report then clear step starts at distance 3, since the ``CONTROL`` write and the descriptor after it take the two slots before the walk.
* Lookups in the format mode (the second phase of ``workload`` and the random keys of ``dr1``) are checked for kind, tenant and tag only, because reports and sweep steps then share idle slots in an order the bench cannot fix.
* The window mode needs every report to stay below the 32,767 exception while a sweep is under way, so random traffic during a sweep uses weights of at most 60 after a clear walk.
* Each collision case reads one row of one level alone. The other levels and rows see the same slot sequence and are checked through the model, but only as part of a minimum.
* The sweep batches run at levels 0 to 2, and each window case at one of them, so a fault in a single partition instance meets about a third of the window cases. Level 3 has no batch, because only 32 key bits reach its CRC. It has only the reports of 40,000 on both sides of the sweep, in which one row is chosen and the other rows are found by trying keys.
* Only ``rst_rpt`` starts from random flop values, and from one seed. The move from ``RUN`` to ``FLUSH_WAIT`` that this start reaches changes nothing at the ports in any case tried, so the run shows only that the engine comes up and works after it.
* The window between the start of a core flush and the write side's reaction is a few ``clk_rpt`` cycles wide. The ``flush`` run offers a report in every cycle of it at four ``clk_rpt`` phases, but it cannot make a synchronizer land late, so the races of the FIFO model are not reproduced (see Counterexamples of the Murphi models).
* ``STAT_SWEEPS``, ``STAT_OVERRUNS`` and ``STAT_CONFIG`` never reach their high halves. Only ``STAT_LOOKUPS`` does, in ``config``.
* The bench checks no scan path. Scan shift has its own simulation.
* The committed bench has no run of revision 1. Its runs stand in test patches (see Revision 1).
* ``short_reset`` judges the lookups in flight at a reset only against each other. A design that drops all of them, or lets all of them through, passes, and so does a lookup that reads 0 in place of a nonzero value. The second report is written to its word before the reset acts, so no report, sweep step or clear step is in flight at the reset.
* ``ROWS`` is 4 in the model, as specified. A design with another number of rows fails every run that reads the ``ROWS`` or ``SEED`` registers.

Results
-------

The bench, coverage and mutant checks were last run at both levels with four threads, from the project's root:

.. code-block:: sh

   signoff run signoff/wolffish_pre.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants-top-2
   signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants-part-2

Both ended with ``SIGNOFF PARTIAL`` and passed design (14 of 14 items), bench (16 of 16 at the top, 15 of 15 at the partition), coverage (3 of 3) and mutants (2 of 2). Lock was N/A, because the project has no shared lock. All twelve runs pass at both levels. An earlier run of the first eight, before the FIFO change, also passed the ``collide`` run from seeds 1 to 8, each from a zero, an all-ones and a random initial state, on the partition's mutant netlist with no mutant on. That was not repeated. Gate-level simulation and every later check were not run.

Coverage runs in CI through sign-off's ``coverage`` check on the twelve runs. No pragma switches coverage off and nothing is excluded.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - ``pre_sketch``
     - 100% (180 of 180)
     - 100% (64 of 64)
     - ``build/mutants-part-2``
   * - ``wolffish_pre``
     - 100% (508 of 508)
     - 100% (189 of 189)
     - ``build/mutants-top-2``

Before the power-up start of ``rst_rpt``, the top reached 188 of 189 branches (``signoff run signoff/wolffish_pre.toml --only lock,design,bench,coverage -j 4 --out build/cov-top-1``). The branch missed was the move from ``RUN`` to ``FLUSH_WAIT`` of the report write side, which only power-up values reach (see Power-up start). The pulse pairs of ``rst_rpt`` and the F6 cases of ``flush`` do not reach it, which a monitor of the write side's state in a build of your own showed for every case. A second reset 1 to 3 ``clk_rpt`` cycles after the first meets the write side in ``FLUSH_DONE`` with the acknowledge high and takes the move to ``FLUSH_WAIT`` from there (line 91). From 4 cycles on it meets ``FLUSH_DONE`` or ``RUN`` with the acknowledge already low.

Altered copies of ``rtl/pre_report_write.sv`` were built the same way and run on ``rst_rpt``, ``rst_core`` and the four ``flush`` runs.

.. list-table::
   :header-rows: 1

   * - Change
     - Outcome
   * - ``FLUSH_DONE`` raises the request at once on a high acknowledge (fault F6)
     - Passes
   * - ``FLUSH_DONE`` waits in place instead of moving to ``FLUSH_WAIT``
     - Passes
   * - ``FLUSH_WAIT`` returns to ``RUN`` when the acknowledge falls
     - Passes
   * - ``FLUSH_WAIT`` leaves on a high acknowledge instead of a low one
     - ``rst_rpt`` fails in the pulse pair 3 cycles apart, with ``rpt_ready did not rise by report edge 925``, and then hangs

The first three pass because a report reset holds the write side in ``FLUSH_REQUEST`` until it ends, by which time the core side has seen the request, and because the flush request that follows a core reset arrives long after any earlier acknowledge has passed. The FIFO model finds the same (see Counterexamples of the Murphi models).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``bench_mops``
     - at least 1,000
     - 1,000
   * - ``bench_lookup_latency``
     - at most 18
     - 15
   * - ``rtl_simulation_s``, partition and top
     - under 40
     - 5.9 and 4.5

The ``flush`` run was also built outside the flow against a copy of the RTL with the five pre-change FIFO and reset files (see Counterexamples of the Murphi models), with the same Verilator options as sign-off, and run for seeds 1 to 16. Every run passed.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic. At the partition level it draws them in the modules of ``pre_sketch`` and applies each to all four instances. The numbers below are the caught rows of ``mutants/mutants.csv`` in each output folder, all from the same draw. The partition's figures come from these runs, before the partition bench was added, with its ``sweep_repeat`` run, and with its ``short_reset`` run as well:

.. code-block:: sh

   signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants-part-base
   signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants-part-4
   signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut

The top's figures are those of ``build/mutants-top-2`` (see Results). The top's bench was not changed with the partition bench, so the top was not run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bar
     - Caught before the partition bench
     - Caught now
     - Run
   * - ``pre_sketch``
     - all
     - 26 (85%)
     - 28
     - 29
     - ``build/so_mut``
   * - ``pre_sketch``
     - control
     - 14 (70%)
     - 19
     - 20
     - ``build/so_mut``
   * - ``wolffish_pre``
     - all
     - 26 (85%)
     - 30
     - 30
     - ``build/mutants-top-2``
   * - ``wolffish_pre``
     - control
     - 14 (70%)
     - 20
     - 20
     - ``build/mutants-top-2``

Sign-off prints the first two lines below for the partition in ``build/so_mut``, and its ``report.json`` holds the other two, one for each draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 330 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)

In ``build/mutants-part-4`` the control draw gave 19 of 20. In ``build/so_mut``, ``short_reset`` catches mutant 97, and sign-off proved mutant 104 equivalent (see Known survivors). The survivor over all modules is mutant 6 in both runs. An extra bench does not count at a release, so the partition's release figures stay at 28 of 30 over all modules and 19 of 20 (95.0%) in control logic. The mutants check took 147 s in ``build/mutants-part-base``, 192 s in ``build/mutants-part-4`` and 330 s in ``build/so_mut``, which ran beside other jobs on the machine. Coverage took 67 s, 97 s and 142 s, and in ``build/so_mut`` it reached 180 of 180 lines and 64 of 64 branches.

The main cause of earlier survivors was in the bench. Verilator 5.046 reads a variable that a loop both writes and passes to a function as its initial value after the loop. The loops that picked an isolated key and its raising keys were of that kind, so the raising reports never reached the tested key's counters and no collision case read its row alone. A row then hid a wrong value behind the minimum, for example the stale word that a sweep wrote into row 2 when its clock gate stayed closed. The loops now keep each candidate inside the loop and copy it out, and the alone check above stops the run if a row is not alone. With this fix alone, the existing cases caught the doubled value with bit 8 stuck at 1, the early forward's extra halving and the stuck clock gate.

The window cases, the word swept after six other steps and the reports that double an unswept counter were added for the remaining survivors of the late forward over the eight lanes: a lane compare stuck at 1, a report kind compare that matched idle entries, and a newer-sets term stuck at 0. The key pairs that differ in every kept bit were added for the CRC taps that depend on key bits, although the drawn tap turned out to be a constant (see Known survivors). At the top, a same-word compare stuck at 1 in level 1 survived the first run with the new keys and was then caught by the word swept after six other steps.

Partition bench
~~~~~~~~~~~~~~~

Mutant 30 changes the halving term of one lane in the sweep step's forward, and the term acts only when the six-slot history holds an earlier sweep step of the same word. The top never issues that, because it sweeps each word once per sweep and 128 steps apart. ``tb/pre_sketch_tb.sv`` therefore drives ``pre_sketch`` at its own ports, as an ``[[extra_bench]]`` of ``signoff/pre_sketch.toml`` with the runs ``+test=sweep_repeat`` and ``+test=short_reset``. Sign-off runs both in ``coverage`` and ``mutants``. ``signoff/pre_sketch_rev1.toml`` runs the same bench from the revision's tree.

``sweep_repeat`` rests on two statements of the interface specification. A sweep step halves its word (section Sweep), and every operation sees the effect of every operation in an earlier slot, whatever the distance (section Issue and ordering). Two sweep steps of one word must therefore quarter it. The specification's table of cases does not list this pair, and the top never issues it, so the case rests on the general rule alone.

The bench checks ``est_data`` in every cycle against the reference model: the estimate of a lookup or the read data of a register read in the cycle after edge *k* + 10, and 0 in every other cycle. It uses the model's hash and estimate at level 0 with IPv6 keys, which the level does not mask, and halves the word in the model at each sweep step. ``op_sweep_active`` is low in every slot, as the top drives it for the first step of a sweep, so no counter is halved on reading. Both runs begin with these steps:

1. The reset is held for 12 cycles, and ``SEED`` 0 to 3 and ``ROWS`` are read back at their reset values.
2. 128 clear steps zero every word.

``sweep_repeat`` then goes through these steps:

3. 32 keys are found with one row on each lane of word 37 and the other three rows outside it. A report of 60,000 per key raises every row, a clear step zeroes word 37, and reports then give each of its 32 counters its own value, so each key's row on word 37 is its smallest counter. The bench stops with an error if one is not.
4. Two sweep steps of word 37 are issued 1 to 6 slots apart, and each of the 32 counters is looked up in the next 32 slots. Every counter must read a quarter of its value.
5. For every row and lane in turn, a sweep step of word 37 is followed by a report to that counter 1 to 5 slots later and by a second sweep step 2 to 6 slots after the first. The reported counter is halved once more after the report, and every other counter twice.

The word is filled again before each case. The run checks 1,253 results in about 7,000 cycles and takes under 0.1 s. On the mutant netlist of ``build/mutants-part-4`` with mutant 30 switched on, it fails in the cases of two steps 5 and 6 slots apart, first with ``est_data 0a58, expected 052c``, where a counter was halved once instead of twice, and gives 31 more errors in step 5, 33 in all. Mutant 6 passes, as the next section explains. The run also passes on a copy of the tree with the four patches of revision 1 applied (``signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage -j 4 --out build/rev-part-coverage``, from the copy's root).

``short_reset`` covers resets of the partition that are shorter than the bench's own. The specification gives no shortest reset for ``rst_core_n`` at the partition and does not say whether a reset drops the operations in flight, so the run checks only outcomes that hold whatever the reset does to them. Each case goes through these steps:

1. A fresh key takes a report, and seven slots later a second report of 500 raises it.
2. The key is looked up in every slot after the second report, up to a reset that is held for 1 to 7 cycles with the bus idle. The second report is 8, 9 or 10 slots ahead of the reset, which gives 21 cases.
3. 128 clear steps define the counters again. The key is then looked up, takes a report of 300 and is looked up in each of the next eight slots, and these results must equal the model's.

A lookup in flight at the reset may read 0, as a dropped lookup, or the key's value before or after the second report, and any other value is an error. Every one of these lookups was issued after the second report, so by the ordering rule (interface specification, section Issue and ordering) they must all see its effect or all miss it. A case in which one lookup reads the value before the report and another the value after it fails. ``est_data`` must be 0 in every other cycle, also while the reset is held.

On the design every lookup in flight reads 0, except that with the report 10 slots ahead the first lookup gives its result before the reset acts and reads the value after the report. The run checks 194 results in about 3,800 cycles. Mutant 97 lets the lookups in flight through the reset, because ``lookup_stage`` keeps shifting. A lookup that read its word before the second report was written depends on the late forward from the row's history, which the reset has emptied, so it reads the old value, while the lookups that read the word after the write read the new one. With the mutation made by hand in a copy of the RTL, and in sign-off's run of mutant 97, the run fails in 15 of the 21 cases, first with ``lookups after one report read 4 times 0454 without it and 3 times 0648 with it`` for a reset of 1 cycle with the report 8 slots ahead. It passes with resets of 7 cycles, of 6 cycles with the report 9 or 10 slots ahead, and of 5 cycles with it 10 slots ahead, because the reset then shifts out every lookup that needed the forward. Mutant 104 passes the run, as the next section explains.

``signoff/pre_sketch_rev1.toml`` had no partition bench before ``short_reset`` was added. On the revision's tree that ``make eco-tree`` builds, both runs pass:

.. code-block:: sh

   make eco-tree
   signoff run signoff/pre_sketch_rev1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_rev1

The run passed design, bench, coverage (196 of 196 lines and 72 of 72 branches) and mutants. The revision's draw has the same numbers as the base's. ``sweep_repeat`` catches mutant 30 and ``short_reset`` mutant 97, so 29 of 30 mutants are caught over all modules, where the revision's sign-off run had caught 28 (run record *Sign-off run of both revisions*), and 20 of 20 in control logic. Mutant 6 survives, and mutant 104 was set aside by rule.

Known survivors
~~~~~~~~~~~~~~~

The partition keeps one survivor in ``build/so_mut``, mutant 6, and the top none. Mutant 104 is listed as well, because earlier runs of the same draw left it undecided (see below).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - 6 (all)
     - ``pre_sketch_crc.sv`` line 42, row 1: bit 35 of the tap constant of CRC bit 1, which is 0, becomes 1
     - CRC bit 1 is inverted for every lookup, report and register access of row 1. This swaps lanes 0 and 2, 1 and 3, and so on, within every word of row 1. Sweep and clear steps take their word from ``op_index`` and treat the eight lanes alike, and no operation at either level names a lane, so the swapped lanes are never seen. A proof on the mutated netlist confirms this (see below).
   * - 104 (control)
     - ``pre_sketch_row.sv`` line 312, row 2: the reset of the history's shift is lost, so entries 1 to 5 keep shifting while entry 0 is held at ``KIND_NONE``
     - Each entry that the reset leaves behind moves one place per cycle, so it leaves the history six edges after the last edge before the reset, whatever the length of the reset. The operations in flight at the reset are cleared in P0 to P7, where entry 0 still takes its reset, so none of them writes or gives a result. An operation issued after the reset reads entries 0 to 2 for its early forward three edges after it is captured, when the stale entries have reached entry 4 or beyond, and all six entries for its late forward three edges later, when they have left. No test at the ports can show it, not even after a reset of one cycle.

Mutant 30 (``pre_sketch_row.sv`` line 61, row 1, ``~newer_sets[position]`` inverted in the sweep step's forward) is caught by ``sweep_repeat``, and mutant 97 (``pre_sketch_centre.sv`` line 46, the reset of ``lookup_stage`` lost) by ``short_reset`` (see Partition bench).

Mutant 6 moves each counter of row 1 to a fixed counter of the same word, whatever the key and seed. It is therefore the design with both macros of row 1 wired with lanes 0, 1 and lanes 2, 3 of each 64-bit word swapped. Sign-off sets aside a mutant that inverts one address bit at every access, but this one changes the write mask and the lanes of the write data, not an address pin, so it stays a survivor. ``tb/lane_swap_proof.py`` checks the claim on the netlist that sign-off writes. It builds a miter of the mutated ``pre_sketch`` with no mutant on and with one mutant on, and the second copy sees its row 1 macros through that lane swap. Both copies read the same free word from each macro in every cycle, and the miter requires ``est_data``, the seeds and every macro pin to agree, with the mask and the data swapped back for row 1. Write data is compared under the mask. Equal write pins keep the two memories equal up to the swap, so the free read word stands for any memory contents. Clock gates become enables of their flops, and every flop starts at zero, as in sign-off's own proofs. SymbiYosys then runs ABC's PDR on it.

.. code-block:: sh

   python3 tb/lane_swap_proof.py build/mutants-part-4/mutants --mutant 6 --row 1 --out build/lane-proof-6

.. list-table::
   :header-rows: 1

   * - Mutant
     - Row seen with swapped lanes
     - Outcome
   * - 6
     - 1
     - ``Property proved.  Time =   122.01 sec``, ``PROOF PASS``
   * - 6
     - none
     - ``PROOF FAIL``: the row 1 write mask differs at step 8
   * - 30
     - none
     - ``PROOF FAIL``: the row 1 write data differs at step 14

The proof holds for every input sequence at the partition's ports, including orders that the top never issues, from a start of zeros. From any other start the memories of the two copies would have to hold the same contents up to the swap, and the specification defines no memory contents before the first clear walk. Mutant 6 therefore changes no behaviour that the specification defines at either level.

Mutant 104 survived in the sign-off runs of the partition built at ``b26eeb3`` and ``f064895`` (run record *Release 1.1 third candidate run*). Sign-off proved it equivalent in ``build/so_mut`` and set it aside by rule in ``build/so_rev1``. A proof that is still undecided after about a minute leaves a survivor, so the verdict depends on the load of the machine. The same proof with ``--row none`` proves it on the netlist of ``build/so_mut``:

.. code-block:: sh

   python3 tb/lane_swap_proof.py build/so_mut/mutants --mutant 104 --row none --out build/proof-104

It ends with ``Property proved.  Time =   134.46 sec`` and ``PROOF PASS``, so ``est_data``, the seeds and every macro pin of the mutant equal the design's for every input sequence from a start of zeros. A lockstep simulation, which is not kept in the repository, ran the design beside a copy of the RTL with the mutation made by hand, and compared ``est_data`` in every cycle. Over 900,000 cycles of random lookups, reports, sweep and clear steps and register accesses other than seed writes, on the words of eight keys, with about 8,800 resets of 1 to 8 cycles, it found no difference. The same simulation with mutant 97 in the copy differed within its first 1,600 cycles.

The top's last survivor was mutant 9 of its draw, in the CRC of level 3, row 0 (``pre_sketch_crc.sv`` line 42, bit 2 of the 81-bit input of the XOR of index bit 8). Yosys has already folded ``message & TAPS`` before the draw, and bit 2 of that input, the tap of seed bit 2, is the constant 0. The mutant makes it 1, as the netlist in ``mutants/mutated.v`` shows, so it does not add seed bit 2 but inverts index bit 8 of every access to that row, whatever the seed.

Such a mutant moves every counter of the row to another fixed counter, 32 words away. Keys that share a counter under the true hash share one under the mutant too, so no choice of keys or seeds can tell them apart, and lookups, reports, the forwards and the clear walk all see the same values. Only the sweep sees the move, because it halves the words in order of their number. The logical values still agree on both sides of the sweep, because an unswept counter is halved on reading and a report writes twice its value there, with one exception. A report of U above 32,767 to a counter that is not yet swept leaves 32,767.

The last case of ``collide`` uses that exception. With the sweep stopped at word 96, a key with row 0 of level 3 on word 95 takes a report of 40,000 and must read 40,000, and under the mutant its counter lies on word 127, which is not swept, and reads 32,767. A key on word 96 must read 32,767, and under the mutant lies on word 64 and reads 40,000. Each key's other rows lie on swept words and hold 40,000, so row 0 gives the level's estimate. On the mutant netlist that sign-off wrote, with mutant 9 switched on, ``collide`` then failed with six wrong classes, for example ``result 0cb00d54, expected 1cb00d54``. The run above catches mutant 9 in ``collide``. A mutant of the same kind on index bits 0 to 2 only swaps lanes inside every word, which no sweep sees, so it stays a survivor like mutant 6.

The two survivors of the FIFO write side's flush in an earlier draw belonged to the RTL before the FIFO change and are no longer drawn.

Revision 1
----------

The update limit and the report slots of revision 1 are tested by the bench in its revised form, which is kept as two patches in ``eco/`` so that the committed bench still runs on the frozen RTL. Each test patch applies after the RTL patch of the same change. To run the revision, you apply all four to a copy of the tree, from its root:

.. code-block:: sh

   for name in saturation.rtl saturation.test report_slot.rtl report_slot.test; do
     patch -p1 --forward --fuzz=0 < eco/$name.patch
   done
   signoff run signoff/wolffish_pre.toml --only lock,design,bench,coverage -j 4 --out build/rev-top
   signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage -j 4 --out build/rev-pre_sketch

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``saturation.test.patch``
     - Builds the reference model with ``REVISION_1`` in the bench of both levels (``defines`` in ``designs/*.json``), adds the run ``limit`` in ``tb/pre_tb_revision.svh``, and adds an extra bench to ``signoff/wolffish_pre.toml`` and ``signoff/pre_sketch.toml`` that runs it
   * - ``report_slot.test.patch``
     - Makes the slot engine follow the report slot rule and the start of a clear walk in every run, adds the run ``slots`` with seeds 1 and 2 to the extra bench, and changes the fourth case of ``rst_rpt``

The bench already has the twelve runs that sign-off allows, so the new runs stand in an ``[[extra_bench]]`` of the same top. Sign-off runs an extra bench in ``coverage`` and ``mutants``, where a failing run fails the check, but not in ``bench``.

How the bench follows the report slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bound of the report arbiter keeps a copy of the model for the FIFO count and the slot phase. Both copies log every accepted report by the last ``clk_core`` edge before its acceptance, and each logs the reports that its own bound issues, so the early bound counts a report from the third edge and the late bound from the fourth. A bound issues a report only where the model's ``report_allowed`` lets it, and the slots are numbered from the edge at which ``desc_ready`` rises after the init walk, less 255. The engine then checks the following in every run:

* ``desc_ready`` must be low before a slot that both bounds govern as a report slot. Where a run requires ``desc_ready`` in normal operation, it must be high before every slot that neither bound can govern.
* ``STATUS`` bits 15:8 must equal the count of the read's own slot whenever the two bounds agree on it, which is tighter than the base bench's eight edges.
* The clear walk must start in the slot after the ``CONTROL`` write, or in the slot after that when a descriptor was accepted for it.

A few places of the base bench had to allow for the rule:

* A report reset drops the FIFO's reports when ``rpt_ready`` rises again, not when ``rst_rpt_n`` rises, because governed report slots can still issue reports until the core side sees the flush. The edge at which the core side empties its head register is not seen at the ports, so both copies take the rise of ``rpt_ready`` as that edge (``fifo_flush_at``). The counts loaded before it stand, and the ``desc_ready`` checks stay loose for the three slots that they still govern. A core reset forgets every report (``fifo_flush``). The last report that an idle slot takes during a report reset stays in doubt, since the flush empties the head register at an edge that the ports do not show. Lookups accept the class with and without it until a read of ``STAT_REPORTS`` tells whether it was issued.
* A core reset that begins while the rule governs can find ``desc_ready`` already low for a report slot, so the bench takes the reset's fall to lie between two edges and lets results due in that edge pass either way.
* The slot right after the init walk, which no descriptor can reach, is given to the arbiter, so a report accepted during the walk is issued there in the model as in the design.
* Where the rule starts or stops, the two bounds can issue one report in different slots, so the window checks take the lower and the higher head of the two.
* ``workload`` reads the low halves of the three counters for ``FIGURE mops`` in the three slots after a report slot, at the start and at the end of the full-rate phase, because a governed report slot inside one group of six reads would move its offsets. Both groups then sit at the same offsets again, and the window holds exactly one operation per slot.
* The fourth case of ``rst_rpt`` can no longer hold 128 reports with a descriptor in every slot, because the report slots drain the FIFO. It fills the FIFO until ``rpt_ready`` falls, checks that at most 128 reports are held and at least 124, and resets the report domain with the rule governing. The FIFO's depth of exactly 128 is checked in ``slots`` during a clear walk instead.

Runs of revision 1
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - ``clk_core`` cycles
   * - ``limit``
     - ``LIMIT`` of every level at its address and alias: reset value, writes with ``data[63:4]`` set, reads 1 to 7 slots after a write, and the reserved register beside it. One report to fresh counters and a second one, with k = 0, 1, 15 and 9 rotated over the four levels, so each level limits with each k and the other levels keep theirs. A write of k between two reports to one counter, at every level with every k, the write 1 to 7 slots after the first report and 1 to 3 before the second, and lookups in every other slot, with one row of one level read alone. A write of k, then a report 1 to 7 slots later. Counters above the limit (5,000 at L = 511 and 1) that no report lowers, and a row of 100 raised to L. Reports during a sweep to unswept words with k = 0, 1, 9, 14 and 15, read before and after the sweep passes, where the doubled write is not limited. Writes of k in the slots before and after a sweep step of the key's word. Writes of k = 4 and 12 in the slots around a report of 20 on a counter at 10, which must give 15, and a later report that must give 4,095. A report of 5 under k = 4 on a key that shares only row 0 with a key at 1,000, which must leave the shared counter and that key at 1,000 and give the new key 5. A clear walk that keeps k, and a core reset that sets it to 0.
     - 3,250
   * - ``slots``, seeds 1 and 2
     - Clear walks below 96 with and without a descriptor after the command, where ``desc_ready`` must rise one edge earlier without it. With a descriptor offered in every cycle: 95 reports and no governed slot, a 96th and exactly one governed report slot, then 97 and two, each ending at 95, with ``STATUS`` read in every slot. A report issued three slots before the first governed report slot, which must keep ``desc_ready`` up for that slot, and the slot then takes the first step of a waiting sweep. One report counted in each group of four, with no descriptor offered to the slot before a report slot, so that all 16 checked report slots must be held at a count of exactly 96 and each must issue a report. A burst of 60 reports at the full rate, in which reports must take one slot in four without a break, while configuration writes and reads, ``LIMIT`` accesses and lookups meet every slot of four. The fall to 95, after which no slot is governed. Clear walks with their command one, two and three slots before a held report slot and no descriptor after it, one with a descriptor after it, and the FIFO filled to exactly 128 during the walk. A report reset with more than 96 reports counted and a report offered as ``rpt_ready`` rises. Two core resets with more than 96 reports counted, with a descriptor and a report offered through them, then the FIFO filled past 96 again, so the report slots must follow the numbering from the new init walk.
     - 4,650 each

Every run checks that each accepted descriptor gets its result 15 cycles later.

Results of revision 1
~~~~~~~~~~~~~~~~~~~~~

The test patches of this section were applied with the RTL patches that give held report slots their report, and sign-off was run from the root of that copy with four threads, at both levels:

.. code-block:: sh

   signoff run signoff/wolffish_pre.toml --only lock,design,bench,coverage -j 4 --out build/rev-top
   signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage -j 4 --out build/rev-pre_sketch

Both ended with ``SIGNOFF PARTIAL``, with lock N/A and the other three checks passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 77 s
   figures: bench_mops=1000 bench_lookup_latency=15

The partition gave ``15 of 15 items passed`` in bench and ``3 of 3 items passed`` in coverage, with lines and branches at 100.0% at both levels. The three runs of the extra bench (``limit`` and ``slots`` with seeds 1 and 2) end with ``BENCH PASS`` at both levels. Mutants were not run.

Before the last change of the engine, ``collide`` failed at both levels with ``desc_ready is 1 at edge 9303, before the governed report slot 9304``, and it failed in the same way with the test patches as they stood before the review. Reports arrive there in every slot while the count climbs through 96, and the design issued one in slot 9301, between the early bound's slot 9299 and the late bound's 9304, so report slot 9304 was not held. Both bounds held it, because each had issued its own report elsewhere. The engine now requires ``desc_ready`` low only where no report that the early bound has issued and the late bound still holds could have gone out three slots before the report slot.

The ``slots`` runs give these lines:

.. code-block:: text

   clear command in slot 291 with a descriptor after it, walk from slot 293, desc_ready high at edge w + 129
   clear command in slot 423 without a descriptor after it, walk from slot 424, desc_ready high at edge w + 128
   report in slot 961, governed report slot 964: 0 held, 1 reports issued
   steady count: 16 report slots held, 16 with the count at exactly 96, 0 not governed, lead 3 slots
   steady count of 96: 16 governed report slots, 16 reports issued

Each new check was also run on a bad input. The first row is the RTL patches as they stood before the review. The others take the reviewed RTL patches with one line altered as the row says, built outside the flow with sign-off's Verilator options.

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - First error of the new case
   * - RTL patches before the review
     - ``slots``, both seeds
     - ``desc_ready is 0 in normal operation, before slot 964``, the report slot after a report in slot 961, while ``limit``, the clear walks and the steady count pass
   * - The copy of k loaded at P5 from ``value_stage[4]``
     - ``limit``
     - ``result 3c900187, expected 1c900187``, the probe after the report between the two writes
   * - Threshold of 97 in place of 96
     - ``slots``
     - ``steady count: 16 report slots held, 8 with the count at exactly 96`` against ``steady count of 96: 8 governed report slots``, after an earlier ``desc_ready is 1 at edge 723, before the governed report slot 724``
   * - Every report row written with the new value, also above it
     - ``limit``
     - ``result 08400062, expected 18400062`` in an earlier case, and the shared-counter case adds errors that are counted but not printed

Known misses of revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Where the two bounds hold a report between them three slots before a report slot, ``desc_ready`` may be high or low for that slot, and the bench does not check which.
* The check of a clear walk that starts in the slot after its command was not run on a bad input, because the RTL of the base already starts it there and no one-line change moves the start alone.
* In the steady count each new report counts one or two edges before the report slot's issue leaves the count, rather than at the edge after it. The acceptance edge moves with ``clk_rpt``, and a report that arrives one edge late would let the slot before the report slot issue it. The count read at each governing edge is still exactly 96.
* The slots just after a report flush edge are not checked, because that edge is not seen at the ports and the bench takes the later rise of ``rpt_ready`` in its place.
* Sign-off runs an extra bench in ``coverage`` and ``mutants`` only, and not at a release. At a release the revision rests on the twelve runs, which see the report slots in six runs but the limit only in ``config``, at k = 3.
* A report that still counts at the edge of its own slot is seen in the spacing case and the steady count. No altered occupancy was run against them after the review.
* Simulation never lets a synchronizer land late, so the count always takes the third edge. The bench accepts the fourth as well wherever the bounds differ, but the late landing itself is not exercised.
* The last governed report slot of a report reset is known only after a read of ``STAT_REPORTS``. ``slots`` saw it dropped with both seeds and ``rst_rpt`` saw it issued, so each outcome was checked once.
* A sweep period that elapses while the rule governs and descriptors fill every other slot, which must count as an overrun, has no case.
* While a report reset runs, the bench does not require ``desc_ready`` low before a governed report slot, because the count may already read 0.
