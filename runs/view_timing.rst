Partition view against flat timing
==================================

The partition's slow view of the release build times the chain inputs of ``u_sketch_l3`` about 17 ps earlier than the flat layout does. This record gives the cause, the change to how both levels' views are written, and ``make check-views``, which now holds every view to flat timing. All runs below were made on a copy of the release build's base (the partition's ``6_final.odb`` and SPEF, sign-off's netlists and SPEF of both levels), with ``constraints/wolffish_pre.func.sdc``.

Cause
-----

At ``u_sketch_l3/scan_in[2]`` the top timed with the release view and the flat top give, with the port budgets counted from the same register in both::

   view   1261.9 v partition_input_3654857/Y, 1262.5 v u_sketch_l3/scan_in[2], clock pin 1249.8
          -30.0 clock uncertainty, 76.8 library setup time, 1296.6 data required time     slack +33.5
   flat   1263.8 v partition_input_3654857/Y, 34.6 hold5612, 39.0 hold3924, 34.8 input159
          1377.5 v .../p5_index[3]$_DFF_P_/SI, 1436.0 ^ .../CLK, -14.6 library setup time  slack +15.4

The top's side of the path is the same in both to within 2 ps, and the pin's capacitance in the view (2.54 fF) changes the driver's delay by 0.1 ps. The difference lies in the view's setup arc, a scalar of -76.77 ps for a falling edge. The same margin, timed in the partition alone from the pin to the flop as ``write_timing_model`` takes it, gives:

.. list-table::
   :header-rows: 1

   * - Partition session
     - Setup margin at ``scan_in[2]``
   * - Derates off, ideal edge (as the view)
     - -75.3 ps
   * - SDC's 5% derate, ideal edge
     - -60.8 ps
   * - SDC's 5% derate, 18 ps at the pin and 15 ps at ``clk_core`` (what the top delivers)
     - -58.0 ps
   * - Flat top
     - -58.2 ps

Two things make the view optimistic. ``write_timing_model`` moves the derates aside before it times, and the top's SDC derates only the model's delay arcs, never its checks. The checks therefore carry no on-chip variation of the partition's own data path and clock tree, which is 14.5 ps here, because the path crosses the two hold buffers and most of the partition's tree (about 190 ps). The view was also written with no input transition, so it assumes an ideal edge at every pin, while the top delivers up to 160 ps at ``op_key[8]`` of ``u_sketch_l1`` and 14 to 33 ps at ``clk_core``. That adds 2.8 ps at ``scan_in[2]`` and 52 ps at ``op_key[8]``. Setting derates to 1.0 in the view session, as the old script did, changed nothing, since the tool leaves them out anyway.

Fix
---

Both ``write_views.tcl`` scripts now keep the SDC's derates and call ``view_write`` in ``flow/common/view_tables.tcl``. It writes the model with ``write_timing_model`` at clock slews of 0, 20 and 40 ps, then times every check again with the derates over data slews of 0, 15, 30, 60, 100, 160, 240 and 320 ps and the same clock slews, and writes them as tables over the constrained and related pin transitions. The clock-to-output arcs become tables over the clock slew and the load. At an ideal edge with the derates taken out, its own margins must equal the model's, and they do for all 476 checks of each corner::

   view: 476 checks agree with write_timing_model at an ideal edge
   view: wrote .../build/pre_sketch/views/pre_sketch_slow.lib

The partition's boundary is not changed. Writing one corner takes about 7 minutes on 4 threads, against 22 s before.

Check
-----

``make check-views`` times the top with the partition's view (view session) and the flat top (flat session, with the stitched SPEF of the flat timing) at SS for setup and at FF for hold, for the 151 pins with data arcs at each of the four instances. The flat session counts the port budgets from the registers that the view session chose as sign-off does, ``u_tenant.stage_payload[157]$_DFF_P_/CLK`` at SS and ``u_config.counters[20]$_SDFFE_PP0P_/CLK`` at FF for ``clk_core``. The difference is the view's slack less the flat slack, so a positive figure is optimism. The bounds are derived in the plan (section Hand-off view accuracy): at most 2.0 ps optimistic and 5.0 ps pessimistic.

``make test-check-views-bad`` writes the slow view as ``write_timing_model`` gives it (``tests/cases/views_ideal_edge``) and expects the check to refuse it for optimism, with ``u_sketch_l3/scan_in[2]`` among the pins over the bound. It passed::

   views: FAIL, 540 figures where the view is optimistic by more than 2.0 ps, worst u_sketch_l1/op_key[8] by 52.8 ps
   test-check-views-bad: u_sketch_l3/scan_in[2] differs by +18.1 ps
   test-check-views-bad: pass, the view with an ideal edge and no derate on its checks was refused for its optimism

Results
-------

540 of the 604 pins have a path in each corner. The others are ``scan_en`` and ``scan_mode``, held at 0, and ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Base, difference (ps)
     - Release view
     - Rewritten view
   * - SS setup, worst input
     - +52.8 (``u_sketch_l1/op_key[8]``)
     - +3.3 (``u_sketch_l1/op_valid``)
   * - SS setup, ``u_sketch_l3/scan_in[2]``
     - +18.1
     - +1.1
   * - SS setup, worst output
     - +13.5 (``u_sketch_l1/scan_out[2]``)
     - +5.2 (``u_sketch_l2/scan_out[1]``)
   * - SS setup, pins over 2.0 ps (inputs, outputs)
     - 412, 128
     - 224, 22
   * - FF hold, worst input
     - +10.4 (``u_sketch_l0/op_index[5]``)
     - +0.7 (``u_sketch_l3/op_key[47]``)
   * - FF hold, worst output
     - +7.3 (``u_sketch_l3/scan_out[7]``)
     - +9.5 (``u_sketch_l0/scan_out[7]``)
   * - FF hold, pins over 2.0 ps (inputs, outputs)
     - 399, 119
     - 0, 124
   * - Most pessimistic, SS and FF
     - -2.8, -3.5
     - -0.5, -0.9

The worst pins of the rewritten view::

   views: u_sketch_l2/scan_out[1]          view  +147.5 flat  +142.2 difference   +5.2
   views: u_sketch_l1/scan_out[2]          view  +271.1 flat  +266.2 difference   +4.9
   views: u_sketch_l1/op_valid             view  +577.7 flat  +574.4 difference   +3.3
   views: FAIL, 247 figures where the view is optimistic by more than 2.0 ps, worst u_sketch_l2/scan_out[1] by 5.2 ps
   views: u_sketch_l0/scan_out[7]          view  +189.8 flat  +180.2 difference   +9.5
   views: FAIL, 124 figures where the view is optimistic by more than 2.0 ps, worst u_sketch_l0/scan_out[7] by 9.5 ps

The top's view
--------------

``make check-views-top-SS`` ran once to the end, on the release build's slow view of the top (``build/wolffish_pre/views``), and failed::

   views: SS setup, 504 figures compared (margin or delay, ps), list in .../wolffish_pre/pins_SS.txt
   views: scan_in[16] rise                 view  -212.7 flat  -141.6 difference  +71.0
   views: desc_data[3] fall                view  -235.9 flat  -200.8 difference  +35.1
   views: rpt_data[55] rise                view   +93.7 flat   +76.9 difference  -16.8 (most pessimistic)
   views: FAIL, 338 figures where the view is optimistic by more than 2.0 ps, worst scan_in[16] rise by 71.0 ps
   views: FAIL, scan_out[9] rise has a setup arc from clk_core in the view and no setup path in the flat engine

The input checks of the top's view lost the derate of the engine's own paths and clock tree in the same way, over longer paths. Every output failed as having no flat path, because the check took the launch clock of an output path by a name that did not match. That is corrected in the script, but the corrected check has not been run. The top's views were not written again with the fix.

Top's view, rewritten
---------------------

On the top's views written with the new writer, the check first stopped with an empty operand: the new tables take their axes from their templates, which the check's Liberty reader did not keep. With that fixed, ``make check-views-top-SS`` ran to its end on the base of the trial in the run record *Top repair margin* and failed::

   views: SS setup, 718 figures compared (margin or delay, ps), list in .../pins_SS.txt
   views: scan_in[5] rise                  view  -218.9 flat  -188.8 difference  +30.1
   views: FAIL, scan_en rise has a setup arc from clk_core in the view and no setup path in the flat engine
   views: FAIL, 118 figures where the view is optimistic by more than 2.0 ps, worst scan_in[5] rise by 30.1 ps
   views: FAIL, 380 figures where the view is pessimistic by more than 5.0 ps, worst scan_out[68] fall by 660.6 ps

``make check-views-top-FF`` failed likewise::

   views: FF hold, 714 figures compared (margin or delay, ps), list in .../pins_FF.txt
   views: FAIL, 568 figures where the view is optimistic by more than 2.0 ps, worst scan_out[70] fall by 349.6 ps
   views: FAIL, 15 figures where the view is pessimistic by more than 5.0 ps, worst scan_in[5] rise by 7.9 ps

The chain inputs are still optimistic, less than the 71.0 ps of the release view. The view is written with the scan ports free, so it has arcs on ``scan_en`` and ``scan_mode`` that the functional mode holds. The pessimism of 660.6 ps at ``scan_out[68]`` at SS and the optimism of 349.6 ps at ``scan_out[70]`` at FF have not been traced, and the comparison of the top's view has not yet been seen to pass on any view, so its figures may still hold faults of the check.

What is still open
------------------

The check fails on the rewritten base view at both corners, and it stays in ``make signoff`` as a failing check. Three effects remain, none of them measured apart yet:

- Outputs at SS are optimistic by up to 5.2 ps, and more so where the pin's capacitance is large (9.8 fF at ``scan_out[1]``, 0.1 fF at ``est_data[1]``, which is within 0.5 ps). ``write_timing_model`` keeps the delay of the partition's own wire from the driver to the pin at its value without the top's load. A trial that added the pin's capacitance to the load axis made the same pins 30 ps pessimistic, so OpenSTA already counts that capacitance, and the trial was dropped.
- Outputs at FF hold are optimistic by up to 9.5 ps, 2.2 ps more than with the release view, and by 8.7 to 9.5 ps at every ``est_data`` and ``scan_out`` pin, about 5% of the arc. The model's clock-to-output arcs are the late figures only, which the top then reads for hold as well. Derates left in the session are not the cause: a fast view written after every derate was set to 1.0 and the timing updated gives the same arc at ``scan_out[7]`` (209.08 ps at 1.44 fF and an ideal clock edge) as one written without that step. At the top the arc is derated by 0.95 (210.4 ps at 8.6 fF and 17.9 ps of clock slew, from a table value of about 221 ps), while the flat layout reaches the pin about 10 ps earlier.
- About 220 inputs at SS remain 2 to 3.3 ps optimistic, most of them ``op_key`` and ``op_valid`` of ``u_sketch_l0`` and ``u_sketch_l1``, whose top wires are long.

Not run in this record: the views of revision 1 and ``eco-check-views``, the typical corner and the whole ``make check-views``. The top's repair on the rewritten views of the base was tried (run record *Top repair margin*).

Output arcs and the partition's boundary
----------------------------------------

The three effects above were traced on the build of the ``make signoff`` run of commit ``73b45fa`` (run record *Release 1.1 candidate run*), whose own ``make check-views`` failed as before (SS 5.1 ps optimistic at ``u_sketch_l2/scan_out[1]``, FF 9.0 ps at ``u_sketch_l1/est_data[14]``).

Early and late arrivals. In the partition alone at FF, with every derate at 1.0, the same path reaches ``scan_out[7]`` at 217.2 ps late and 207.2 ps early. The cells' Liberty pins have capacitance ranges (``BUFx12f`` input 2.24 to 2.71 fF), and the early side takes the low end, so each net loads its driver less. ``write_timing_model`` writes the late arrival only (its clocked output arcs take the maximum), and the top then reads it for hold as well. The fast view now takes the early arrival, and the slow and typical views keep the late one. Each pin of the view also carries the capacitance range of the partition's own net, since at FF the top's driver of ``clk_core`` saw 8.9 fF in the view against 8.0 fF in the flat design and was 1.3 ps slower.

The wire after the output buffer. The port buffers were placed near the registers that feed them, up to 83 um from the pins, so the wire from buffer to pin had up to 2,047 ohm (``scan_out[1]``, from the SPEF). ``write_timing_model`` adds only the buffer's own change with load, so the top's load behind that resistance was missing, about 10 ps for 5 fF at SS. Setting a load on the port in the partition's session could not measure it, because OpenSTA leaves a port's ``set_load`` out while it is below the net's extracted capacitance. The writer now adds the resistance, read from the SPEF, times the top's share of the load. On the release partition that overshot, to 6.5 ps pessimism at ``u_sketch_l2/scan_out[1]`` at SS, because the buffer's own delay still counts the whole load lumped. The boundary was therefore fixed as well: ``flow/pre_sketch/cts_pre.tcl`` places every output buffer at its pin before the clock tree, so that the long wire lies before the buffer and is timed and repaired inside the partition. The worst wire from buffer to pin is then 146 ohm.

The check itself. The top's engine comparison took an output's delay from the first pin of the data path, which for a propagated clock is the register's clock pin, so it left out the clock tree (the 660.6 ps and 349.6 ps above). It now counts from the clock's arrival at its port (see the last section). The engine is also timed with the scan ports free, as the top's view is written.

Results. The partition was rebuilt with its output buffers at the pins in a build of its own (setup +18.6 ps, hold +7.1 ps after the flow's last repair, against +18.1 and +7.1 ps in the release partition), its views written with the new writer, and ``make check-views-partition-SS`` and ``-FF`` run against the top of the ``73b45fa`` run:

.. list-table::
   :header-rows: 1

   * - Partition view against flat, ps
     - ``73b45fa`` run
     - Early side, ranges, wire term, old boundary
     - Same, output buffers at the pins
   * - SS setup, most optimistic
     - +5.1
     - +3.4 (``u_sketch_l0/op_key[32]``)
     - +1.2 (``u_sketch_l0/op_key[32]``)
   * - SS setup, most pessimistic
     - 
     - -6.5 (``u_sketch_l2/scan_out[1]``)
     - -1.0 (``u_sketch_l0/est_data[11]``)
   * - FF hold, most optimistic
     - +9.0
     - +3.8 (``u_sketch_l0/scan_out[9]``)
     - +0.7 (``u_sketch_l0/est_data[11]``)
   * - FF hold, most pessimistic
     - 
     - -1.2
     - -1.4 (``u_sketch_l0/op_valid``)
   * - Verdict
     - FAIL
     - FAIL
     - pass at both corners

::

   views: u_sketch_l0/op_key[32]           view  +629.3 flat  +628.1 difference   +1.2
   views: u_sketch_l0/est_data[11]         view  +580.6 flat  +581.6 difference   -1.0 (most pessimistic)
   views: pre_sketch SS pass
   views: u_sketch_l0/est_data[11]         view   +95.1 flat   +94.3 difference   +0.7
   views: u_sketch_l0/op_valid             view   +73.5 flat   +74.9 difference   -1.4 (most pessimistic)
   views: pre_sketch FF pass

The middle column was measured on views of the release partition, at SS without the capacitance ranges and at FF with them (without them FF gave +4.8 ps). The top of the ``73b45fa`` run was built on that run's views, and the check times both sessions on the same netlists, so the comparison holds. The top has not been rebuilt on the new partition, and ``make signoff`` has not been run with these changes.

The top's view, with the check corrected
----------------------------------------

Two faults of the engine comparison were found on the way and corrected in ``flow/common/check_views.tcl``. An output's flat delay is now counted from the clock's arrival at the clock port, which holds the launching edge and the SDC's driving cell (5.8 ps at SS), both outside the view, and the view's table is read at the pin's own capacitance plus the SDC's 4 fF, as a chip's timer loads it, instead of at 4 fF alone. At ``scan_out[22]`` at SS the difference went from +69.1 ps to -1.9 ps.

The top's views were then written with the new writer from the top of the ``73b45fa`` run and the partition rebuilt with its output buffers at the pins, and ``make check-views-top-SS`` and ``-FF`` were run on them. Both fail:

.. list-table::
   :header-rows: 1

   * - Top's view against the engine, ps
     - SS setup
     - FF hold
   * - Figures compared
     - 726
     - 722
   * - Most optimistic
     - +53.8 (``scan_out[29]`` rise)
     - +11.9 (``scan_out[37]`` rise)
   * - Most pessimistic
     - -19.1 (``scan_en`` rise)
     - -25.3 (``scan_out[29]`` rise)
   * - ``desc_data``, 190 figures
     - within bounds
     - within bounds
   * - ``rpt_data``, 162 figures
     - all pessimistic, about -17
     - all optimistic, about +7
   * - ``scan_in``, 144 figures
     - up to +26.4 (``scan_in[8]``)
     - up to -7.9

The top has the fault that the partition had. Its ports are driven across up to 149 um of wire by their last buffer (``scan_out[37]``, ``wire3272``), and the writer found up to 3,802 ohm from a driver to a pin. The wire term then overshoots at SS (``scan_out[37]`` -10.5 ps) and, added to the early side as well, makes the fast view's arcs too long (+11.9 ps). The same placement of the port buffers at the top's pins is the next change, and it needs a rebuild of the top. The optimism of the chain inputs at SS and the offsets of the ``clk_rpt`` inputs have not been traced.

Port buffers and the report clock at the top's pins
---------------------------------------------------

In the ``make signoff`` run of commit ``88e4042`` (run record *Release 1.1 second candidate run*) the top's output buffers stood at their pins (107 placed, the farthest 2.5 um from its pin, wires from driver to pin up to 138 ohm against 3,802 before), and the top's view still failed: SS up to 27.4 ps optimistic at ``scan_in[17]`` and 20.8 ps pessimistic at ``scan_en``, FF up to 8.5 ps optimistic at ``scan_en`` and 8.4 ps pessimistic at ``scan_in[17]``. A session of the view's own kind on that top (ideal edges at the pins, the SDC without its driving cell) gave the cause:

* ``scan_in[17]`` drove 24.7 fF of wire before its first buffer, which an ideal edge at the pin turned into a 106 ps edge 35.2 ps later. The chip's driver, here the SDC's ``BUFx4``, drives that wire through its own resistance, which the view cannot hold: a Liberty input has one capacitance and a table on the pin's slew.
* ``clk_rpt`` drove 16.2 fF of wire to its first buffer, 110 um away, and to the two memory taps, with a 92 ps edge at the first buffer. Every ``clk_rpt`` arc of the view was about 20 ps off the flat design at SS and 7.5 ps at FF, in the direction of a later clock in the flat design: ``rpt_data`` pessimistic at SS and optimistic at FF, ``rpt_ready`` and ``scan_out[71]`` optimistic at SS by 24 ps.

Commit ``f39fc89`` therefore places every input's buffer at its pin as well (``flow/wolffish_pre/cts_pre.tcl``) and gives ``clk_rpt`` an entry buffer at its pin, which drives the tree's root and the memory taps (``flow/wolffish_pre/clock_trunk.tcl``), as ``clk_core`` has had. The top was rebuilt from the placement of that run, on its partition, in a build of its own (folder ``dev3``): 361 port buffers at their pins, the farthest 2.5 um away, with ``desc_data[84]`` left, whose net has more than one load. The flow's last repair ended at setup +17.5 ps and hold +5.6 ps (FF), against +14.1 and +6.5 ps in the run. Its views were written and ``make check-views-top-SS`` and ``-FF`` run on them:

.. list-table::
   :header-rows: 1

   * - Top's view against the engine, ps
     - Run of ``88e4042``
     - Port buffers and ``clk_rpt`` entry at the pins
   * - SS, most optimistic (bound 2.0)
     - +27.4 (``scan_in[17]``)
     - +5.9 (``scan_out[67]``)
   * - SS, most pessimistic (bound 5.0)
     - -20.8 (``scan_en``)
     - -3.2 (``desc_data[94]``)
   * - FF, most optimistic
     - +8.5 (``scan_en``)
     - +2.6 (``scan_mode``)
   * - FF, most pessimistic
     - -8.4 (``scan_in[17]``)
     - -2.3 (``scan_out[31]``)
   * - Verdict
     - FAIL
     - FAIL, 222 figures at SS and 380 at FF above 2.0 ps of optimism

What remains is an offset by direction, the same at every port of a kind:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - Inputs (``desc_data``, ``rpt_data``, test and reset inputs)
     - -1.9 to -3.2
     - +2.2 to +2.6
   * - Outputs (``res_data``, ``scan_out``, ready outputs)
     - +3.3 to +5.9
     - -0.9 to -2.3

Both signs say that the flat design clocks its registers 2 to 3 ps later than the view at either corner, and the outputs at SS up to 3 ps more. The check read an output's table at the clock port's early slew at SS, which is the slew for a capture clock; an output's arc follows the launching clock, on the session's own side, and the check now reads that (``flow/common/check_views.tcl``). On the same views, with that reading, the outputs moved by about 0.6 ps: SS +5.3 ps at ``scan_out[67]`` at worst, FF -2.5 ps at ``scan_out[31]``, and the check still fails at both corners with the same counts. The offset of 2 to 3 ps at the clock ports has not been traced. The top has not been through a full run with these changes, and its revision 1 has not been built with them.

The drivers' delay in the engine
--------------------------------

The offset was traced on the sized top of the sweep period build (run record *Sweep period change: bench, partition and top*), with that build's partition and the top's views written from it at SS and FF, in sessions of ``sta`` that print each step of one path and the arrivals that the check reads.

In the flat engine the SDC drives every input port with a ``BUFx4``. OpenSTA keeps the port's own arrival at the clock edge and puts the driver's delay into the step from the port to its first load::

   clk_core (in)              2.03 fF   17.83 ps   4.20   1004.20
   clk_core_entry/A                     17.85 ps   0.00   1004.20

Read through the path's interface, the arrival at ``clk_core`` was 0.0 ps at SS on both sides, so the check counted the driver's 4.2 ps (SS early) or 5.85 ps (SS late) into every clock latency and every output delay, and 1.7 ps into the data delay of ``desc_data[3]``. The view counts every arc from its pins, with an ideal edge there, and the chip's timer adds its own driver's delay into the view's pin. From ``clk_core_entry/Y`` on, the capture path of ``desc_data[3]`` was the same in a session with the view's kind of input (ideal edges, the partitions' views) and in the flat engine to within 0.5 ps. The driver's delay alone gives the offset's size and its sign at each corner and direction: inputs -2.8 ps at SS and +2.4 ps at FF, outputs +5.3 ps at SS and -2.5 ps at FF at ``res_data`` and ``scan_out``.

The check was changed (``flow/common/check_views.tcl``, ``flow/checks_views.mk``). A drive session times the flat top with the SDC's driving cells and writes the slews that they give at each input, for each edge and side. The engine session then sources the SDC as the view was written, without driving cells, and sets those slews as ideal edges at the ports. Each table is read at the slew of the arc's own edge instead of the worse of the two.

.. list-table::
   :header-rows: 1

   * - Top's view against the engine, ps
     - Before
     - Ideal edges at the drivers' slews
   * - SS, most optimistic (bound 2.0)
     - +5.3 (``scan_out[67]``)
     - +1.0 (``scan_in[29]``)
   * - SS, most pessimistic (bound 5.0)
     - -3.2 (``desc_data[95]``)
     - -2.8 (``scan_out[18]``)
   * - FF, most optimistic
     - +2.6 (``scan_mode``)
     - +1.1 (``scan_out[18]``)
   * - FF, most pessimistic
     - -2.5 (``scan_out[31]``)
     - -1.0 (``scan_in[25]``)
   * - Verdict
     - FAIL, 217 figures at SS and 380 at FF
     - pass at both corners

``make test-check-views-top-bad`` lowers every setup table of the top's slow view by 3 ps (``tests/cases/views_top_early_setup``) and expects the check to refuse it for its optimism. On the same build it did::

   views: FAIL, 512 figures where the view is optimistic by more than 2.0 ps, worst scan_in[29] rise by 4.0 ps
   test-check-views-top-bad: pass, the view with setup checks 3 ps short was refused for its optimism

Not run in this section: the partition's two sessions, which this change does not touch, the typical corner, and the views of revision 1.
