Integrating wolffish-PRE
========================

wolffish-PRE is delivered as the routed top level ``wolffish_pre``, which holds four instances of the hardened partition ``pre_sketch``. You place one engine per 400GbE pipeline, four in all. This guide gives what you need to place, clock, power and time the engine on the chip. The ports, formats and ordering rules are specified in the interface specification, and the plan derives the sizes and budgets used below.

Views
-----

``make handoff`` collects the views of each revision and level from a routed build into ``build/handoff/REVISION/LEVEL/`` and then reads every folder back as described below. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS has the partitions' and memories' layouts merged.
   * - ``LEVEL.lef``
     - Abstract with pins, obstructions and the supply straps
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models, each written in a session with only its own corner loaded
   * - ``LEVEL.v``
     - Final netlist
   * - ``LEVEL.spef``
     - Parasitics of the routed database, from the kit's one extraction rule set
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode, written from the final database
   * - ``LEVEL.odb``
     - Routed OpenROAD database

The timing models are written without a driving cell on the inputs, because your own constraints add one. Their delay arcs leave out the 5% on-chip variation derate of the cells, which your constraints apply to them, while their setup and hold checks carry the level's own derate, because no constraint derates a check. The checks are tables over the data slew at the pin and the clock slew, and the clock-to-output arcs are tables over the clock slew and the load. The fast model's clock-to-output arcs are the early arrivals and those of the slow and typical models the late ones, so hold at SS and setup at FF through an output are read from the other side, about 5% of the arc optimistic (plan, section Hand-off view accuracy). The memories keep the part of their derate that goes beyond the cells', since they have only a typical view. Timing through the memories and their power are estimates for that reason.

Parasitics
~~~~~~~~~~

The ASAP7 kit has a single extraction rule set with one RC model, so each level has exactly one SPEF and no RC corner is named in the file name. Sign-off timed SS, TT and FF with that one extraction (it extracts again with the same rules and obtains the same values), and the read-back below does the same. You must read ``LEVEL.spef`` at every corner.

Constraints
~~~~~~~~~~~

The constraints under ``constraints/`` count each port budget from the mean clock arrival at the port registers, through a helper of the sign-off command that is not handed over. The hand-off SDC of each mode is therefore written by ``write_sdc`` in a session that holds the final database, its SPEF and the SS libraries. The source constraints are read there as sign-off reads them, with the clock tree marked as built and, in the functional mode, ``scan_mode`` and ``scan_en`` held at 0. Every port budget then names its reference register with ``-reference_pin``, and no file reads another one. Times are in ps, the unit of the kit's Liberty files.

The helper picks the register whose arrival is nearest the mean, and sign-off picks it again at each corner. The hand-off SDC carries the register that sign-off picks at SS, where the port budgets set the setup figures, and you should use it at TT and FF as well. At those corners it gives the same worst hold as sign-off and a setup figure a few ps away, which is far from binding (see the table below).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference register, base
     - Reference register, revision 1
   * - ``pre_sketch``
     - ``clk_core``
     - ``gen_row[2].u_row/history_index[2][4]``
     - ``gen_row[1].u_row/p5_counters[80]``
   * - ``wolffish_pre``
     - ``clk_core``
     - ``u_tenant.stage_payload[157]``
     - ``u_tenant.gen_write_stage[6].data_in[0]``
   * - ``wolffish_pre``
     - ``clk_rpt``
     - ``u_fifo.u_write.u_acknowledge_sync.q``
     - ``u_fifo.u_write.write_pointer[5]``

Each file is read back on the same database before it is handed over. Its derates (5% on cells and nets, 10% on the memories) and the setup and hold slack of every endpoint at SS must equal those of the source constraints.

The kit's clock gate cells (``ICGx*``) carry the condition ``when : "(ENA) + (!ENA * SE)"`` on their falling arcs, and with ``scan_mode`` held at 1 OpenSTA then clocks no register behind them, which leaves about 4,000 endpoints of the partition unconstrained in the shift mode. Sign-off, the flow's final report and the hand-off sessions read copies of the SEQ libraries with that line removed. Remove it from your copies of the nine SEQ libraries before you time the shift mode.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``make handoff-readback-base`` and ``make handoff-readback-rev1``, and with the two bad-input tests of the hand-off. Each level, mode and corner is read in a fresh OpenROAD session with nothing but the revision's folder and the kit's cell views: the ASAP7 standard cells of the three thresholds, with the clock gates' condition removed as above, and the memories' LEF and Liberty under ``$FLOW_HOME/platforms/asap7``. The top reads the partition's LEF and Liberty view from ``REVISION/pre_sketch/``. A session fails when a file is missing, when an instance has no Liberty cell, when the level's LEF or Liberty view has other ports than its netlist, when a net with a driver has no parasitics, when a name in the SDC matches nothing, or when ``check_setup -verbose`` reports anything (an unconstrained endpoint, an unclocked register, a loop). Recovery, removal and clock gating checks are enabled, as in sign-off.

The read-back uses the kit's libraries of one release (AO and OA 211120, INVBUF 220122, SEQ 220123, SIMPLE 211120), as sign-off does. The kit also holds a later FF library of the RVT simple cells (250407), whose XOR, XNOR and half-adder cells have arcs that the SS library lacks. OpenSTA matches the arcs of every corner with those of the first corner read, so each corner is read in a session of its own.

Both modes read back clean at every level, corner and revision. The worst slacks of the functional mode are below, in ps, with sign-off's in parentheses where they differ by more than 0.1 ps. The shift mode gives sign-off's figures at SS as well (partition +8444.6 and +24.9 ps, top +363.4 and +22.8 ps in the base).

.. list-table::
   :header-rows: 1

   * - Level, functional mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``pre_sketch``, base
     - +18.1 / +24.9
     - +173.7 (+174.6) / +14.6
     - +209.2 (+214.2) / +7.1
   * - ``wolffish_pre``, base
     - +27.7 / +22.8
     - +145.1 (+143.4) / +17.7
     - +200.6 (+197.4) / +8.9
   * - ``pre_sketch``, revision 1
     - +17.8 / +25.2
     - +178.5 (+177.6) / +14.4
     - +217.7 (+213.8) / +7.1
   * - ``wolffish_pre``, revision 1
     - +24.5 / +22.7
     - +138.3 (+144.4) / +18.0
     - +188.8 (+198.2) / +8.8

The figures come from ``make handoff`` on a copy of the release 1.0 build, as the run record *Hand-off read-back* describes. Use sign-off's figures as the engine's.

Outline and pins
----------------

The engine is a rectangle of 332.100 by 221.400 um (3:2), routed on M1 to M7. Every pin is on M4, at a pitch of 0.144 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, from south to north
   * - West
     - ``clk_core`` at the southwest corner, then ``rst_rpt_n``, ``clk_rpt``, ``rpt_valid``, ``rpt_ready``, ``rpt_data``, then ``rst_core_n``, ``desc_valid``, ``desc_ready``, ``desc_data``, then ``scan_mode``, ``scan_en``, ``scan_in``
   * - East
     - ``res_valid``, ``res_data``, then ``scan_out``

Keep the report and descriptor senders west of the engine and the result receiver east of it. Both ready outputs leave straight from registers beside their valid inputs.

Clock
-----

``clk_core`` enters at the southwest corner. The engine's own trunk brings it to the four partitions' clock pins and to the top's registers, and balances the top's registers against the partitions' internal trees. Your spine drives the pin and must match the insertion delay of the other engines to it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay from ``clk_core`` to every register (ps)
     - Skew (ps)
     - Run
   * - SS
     - 469.4 to 532.5
     - 63.1
     - ``make wolffish_pre-clock``
   * - TT
     - 350.8 to 412.0
     - 61.2
     - ``make wolffish_pre-clock``
   * - FF
     - 284.0 to 343.5
     - 59.5
     - ``make wolffish_pre-clock``

The SS and FF figures come from the run record *Release run of both revisions*, and the TT figure from ``make wolffish_pre-clock`` on a copy of that build, as the run record *Hand-off read-back* describes. At TT the partition's own insertion is 157.1 to 188.1 ps, measured on its routed database in a session with only TT loaded, because its final report gives SS and FF alone. The requirements allow at most 595 ps of insertion and 100 ps of skew across the hierarchy. The TT figure of revision 1 has not been run.

``clk_rpt`` enters on the west edge beside the report pins and clocks only the report FIFO's write side and its synchronizers. It is asynchronous to ``clk_core``, and you need not balance it.

Power
-----

The top's supply pins are M7 straps of 0.544 um across the whole die, one ``VDD`` and one ``VSS`` strap every 10.752 um. Connect your M8 grid to them along their length. The IR figures below assume the chip grid holds every M7 strap at the supply voltage. They leave out the vias from M7 to your grid, the bumps and the package.

The requirements allow 3% of static drop per rail, which the plan shares equally between the partition and the top. The partition's drop is computed with its sources where the top's M7 straps cross its M6 supply pins, and the top's with the partitions as loads.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition
     - Top's own
     - Sum
   * - VDD
     - 1.25%
     - 0.74%
     - 1.99%
   * - VSS
     - 1.26%
     - 0.92%
     - 2.17%

The memories' power is the requirements' estimate: 2.5 mW per 1R1W memory and 2.0 mW for the 256x64.

Timing at the ports
-------------------

The budgets below are the time outside the engine, counted from the mean clock arrival at the port registers. Setup uncertainty is 30 ps on ``clk_core`` and 35 ps on ``clk_rpt``, and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the engine
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk_core``
     - 400 ps
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - ``clk_rpt``
     - 625 ps
   * - ``res_valid``, ``res_data``
     - ``clk_core``
     - 450 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk_core``
     - 400 ps in, 450 ps out
   * - ``scan_in``, ``scan_out`` in shift mode
     - both, at 100 MHz
     - 5 ns

The scan ports have no function in the functional mode. Their budgets there are the project's own, the same as those of the functional ports beside them.

Reset
-----

Each reset is asynchronous at the pin and is synchronized inside the engine. Its clock must run while it is low, and you must hold it low for at least four cycles of its own clock. After ``rst_core_n`` rises, the engine clears its counters and tenant table, and ``desc_ready`` rises within 300 ``clk_core`` cycles. After ``rst_rpt_n`` rises, ``rpt_ready`` rises within 24 ``clk_rpt`` cycles. The interface specification gives both sequences in full. No port accepts a transfer while the logic behind it is in reset.

Modes and scan
--------------

The engine has two modes. In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the shift mode both clocks run at 100 MHz, ``scan_mode`` is 1, which holds both resets inactive and opens the clock gates, and ``scan_en`` selects shift.

The design is full scan with 72 chains and 18,874 scan flops. Chains 16l to 16l + 15 belong to partition level l and hold 264 or 265 flops each, chains 64 to 70 belong to the top's ``clk_core`` registers and chain 71 to its ``clk_rpt`` registers, with 45 to 268 flops. The longest chain has 268 flops, so a full load takes 268 shift cycles at 100 MHz. These counts come from the chain records of the release run (``runs/signoff_release_run.rst``). The scan flops have only an inverting output, so a chain inverts between each pair of flops. ``build/wolffish_pre/scan_chains.txt`` and ``build/pre_sketch/scan_chains.txt`` list every chain position with its flop and whether the bit arrives inverted.

Revisions
---------

The base is the frozen RTL. Revision 1 adds the two functional changes that the interface specification states in its section Revision 1. It is built as an engineering change on the base's routed databases, so both levels keep the base's outline, pins, memories, power grid and clock tree.

``make handoff`` writes revision 1 into ``build/handoff/rev1/pre_sketch/`` and ``build/handoff/rev1/wolffish_pre/``, with the same files as the base (see Views). ``make handoff-rev1`` writes it alone. The partition's files come from its revised database and its revised views, and the top's GDS has the revised partition's layout merged. The constraints are taken from the patched copy of the tree, and the patches change no constraint.

The revision adds registers and the logic that feeds them, and nothing else that you see at the boundary:

.. list-table::
   :header-rows: 1

   * - Level
     - New registers
   * - ``pre_sketch``
     - ``u_regs.limit_exponent[3:0]``, ``u_centre.limit_stage[5:1]``, ``u_centre.update_exponent[3:0]``, ``u_centre.p6_saturate``
   * - ``wolffish_pre``
     - ``u_issue.slot_phase[1:0]``, ``u_issue.next_governed``, ``u_issue.report_open``

Every register of the base keeps its name. The new registers are on ``clk_core``, and each one hangs on an existing leaf of the clock tree, so the tree gains sinks but no buffer. Each new register joins an existing scan chain next to a register of the same leaf, so the number of chains and the scan ports stay as in the base, while a chain can be longer than in the base. Take chain lengths and positions for your patterns from the revision's chain records, ``build/pre_sketch/scan_chains_rev1.txt`` and ``build/wolffish_pre/scan_chains_rev1.txt``.

The LEF of each level has the base's outline, pins and supply straps. You can therefore place revision 1 where the base was placed, but you must read its own Liberty views, netlists and SPEF, because the cells around the new logic are placed, sized and routed anew. The clock and IR figures above are those of the base. The revision's own come from ``make eco-checks`` and its sign-off runs in the release run (``runs/signoff_release_run.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1
   * - Insertion from ``clk_core`` across the hierarchy, SS
     - 469.4 to 532.5 ps
     - 469.9 to 534.2 ps
   * - Skew across the hierarchy, SS
     - 63.1 ps
     - 64.3 ps
   * - Insertion across the hierarchy, FF
     - 284.0 to 343.5 ps
     - 284.3 to 344.6 ps
   * - Longest chain, partition and top
     - 265 and 268 flops
     - 270 and 270 flops
   * - Sign-off's IR drop at the top, VDD and VSS
     - 3.17% and 2.67%
     - 3.21% and 2.70%

Note that the longest chain sets the shift cycles of a full load, so patterns for revision 1 take 270 shifts where the base takes 268.

Estimates and open items
------------------------

- Timing through the memories rests on their typical view with 10% derate, and their power on the requirements' estimates.
- The top's ``ir`` check of the sign-off command is open as a fault of the command, and the project's sum of both levels stands in for it.
- The views of both levels are written with their checks under the 5% derate and indexed by data and clock slew, and ``make check-views`` holds each view to flat timing at every pin, within 2.0 ps of optimism and 5.0 ps of pessimism. In the third candidate run of Release 1.1 (commit ``b7d96f1``, run record *Release 1.1 third candidate run*) the partition's view was within +1.4 and -2.6 ps at SS and +1.2 and -1.7 ps at FF, and the top's own view within +1.0 and -2.8 ps at SS and +1.1 and -1.0 ps at FF. The top's view is compared from ideal edges at its ports, so your timer adds the delay of your driver into each pin. Release 1.0's views were up to 52.8 ps optimistic at SS, because ``write_timing_model`` leaves the derates out of every check; use views from a later release.
