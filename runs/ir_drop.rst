Static IR drop of both levels
=============================

The static drop limit of 3% per rail is the specification's, and it is shared out equally: 1.5% in ``pre_sketch`` and 1.5% in ``wolffish_pre``. The top's M7 straps, 10.752 um apart per net, land on the partition's M6 supply pins through M6-M7 vias. The partition's share therefore counts from those crossings, so that current running along an M6 pin between two straps is counted once, in the partition (DR-9 in the design review).

This record covers the partition's drop with those feeds and the sum of both levels. It was run on the partition's ``6_final.odb`` of 02:06 and on the top's databases built on that partition's abstract. Both levels were being rebuilt meanwhile, so every figure below names the database it came from.

How it is run
-------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ir-sources``
     - ``flow/common/ir_sources.tcl`` reads the top's and the partition's databases, checks that the top's abstract of ``pre_sketch`` has the partition's outline and M6 pins, finds every crossing of an M7 strap with an M6 pin of the same net that carries a via, and writes ``signoff/pre_sketch.sources.toml`` in the frame of ``IR_INSTANCE``
   * - ``make ir-sources-trial``
     - writes the feeds of ``u_sketch_l0`` (R0) and of ``u_sketch_l1`` (MY) into run-time configurations under ``build/flat/ir_trial`` and runs sign-off's ``power`` and ``ir`` checks on each
   * - ``make pre_sketch-ir``
     - writes the feeds again and stops if they differ from ``signoff/pre_sketch.sources.toml``, then runs ``signoff run signoff/pre_sketch.toml --only power,ir -j 4 --out build/flat/pre_sketch_ir``
   * - ``make check-ir-sum``
     - ``flow/common/ir_sum.tcl`` adds the two levels' drop per rail from the reports named by ``IR_PART_REPORT`` and ``IR_TOP_REPORT``, and fails above 3%, on a missing figure, on a report whose database has changed since, or when the partition was fed at its pins
   * - ``make test-ir-sum-bad``
     - runs the sum on the reports in ``tests/cases/ir_sum_over``, which must be refused on VDD alone

You include the fragment in the Makefile or call it as ``make -f flow/checks_flat.mk TARGET``.

Feed points
-----------

The western partitions stand as placed and the eastern ones are mirrored, so the straps cross the partition at two different sets of points in its own frame. Instances of one orientation see the same set.

.. list-table::
   :header-rows: 1

   * - Frame
     - Instances
     - VDD feeds
     - VSS feeds
   * - R0
     - ``u_sketch_l0``, ``u_sketch_l2``
     - 210 (14 straps on 15 pins)
     - 225 (15 straps on 15 pins)
   * - MY
     - ``u_sketch_l1``, ``u_sketch_l3``
     - 210
     - 225

Every crossing carries a via. Both sets were run, and the mirrored frame drops more on both rails, most on VDD. Its westmost VDD strap crosses the pins 8.5 um from their western end (6.3 um in the R0 frame), and the memories of row 0 stand at that end. Its feeds are the ones written to ``signoff/pre_sketch.sources.toml``, which ``signoff/pre_sketch.toml`` now includes.

Partition drop
--------------

The power is that of sign-off's workload, 71.57 mW, of which 64.19 mW is the eight row macros' by their Liberty and the estimate of 2.5 mW each in ``power.macro_mw``, so the drop is an estimate too.

.. list-table::
   :header-rows: 1

   * - Feeds
     - VDD drop
     - VSS drop
     - Worst instance, VDD
   * - all 15 M6 pins of each net (sign-off's full run of 02:09)
     - 0.840%
     - 0.864%
     - ``memory_clock_buf_5``
   * - R0 crossings
     - 1.158%
     - 1.135%
     - ``gen_row[1].u_row/u_mem_a/u_macro``
   * - MY crossings (kept)
     - 1.441%
     - 1.196%
     - ``gen_row[0].u_row/u_mem_a/u_macro`` at (5.26, 62.69)

::

   PASS  ir           2 of 2 items passed, 284 s
           note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 225 points of power.sources

The partition keeps its 1.5% share with the feeds at the crossings, by 0.06% on VDD. The trial with the mirrored feeds and ``make pre_sketch-ir`` gave the same figures, and the trial's report in ``build/flat/ir_trial/u_sketch_l1`` is the one kept.

Both levels added
-----------------

The top's own ``power`` and ``ir`` checks were run on its ``6_final.odb`` of 03:12, which stands on the same partition abstract (``signoff run signoff/wolffish_pre.toml --only power,ir -j 4 --out build/flat/wolffish_pre_ir``, 310.9 mW). Its drop is added to the partition's with the mirrored feeds:

.. list-table::
   :header-rows: 1

   * - Rail
     - ``pre_sketch``
     - ``wolffish_pre``
     - Both levels
     - Limit
   * - VDD
     - 1.441%
     - 3.588%
     - 5.029%
     - 3%
   * - VSS
     - 1.196%
     - 2.256%
     - 3.452%
     - 3%

::

   ir_sum: wolffish_pre VDD own cells 0.738 %, partitions' centre points 3.588 % (information)
   ir_sum: VDD pre_sketch 1.441 % + wolffish_pre 3.588 % = 5.029 % (at most 3.0 %)
   ir_sum: FAIL, VDD drop of both levels 5.029 % is over 3.0 %
   ir_sum: VSS pre_sketch 1.196 % + wolffish_pre 2.256 % = 3.452 % (at most 3.0 %)
   ir_sum: FAIL, VSS drop of both levels 3.452 % is over 3.0 %

The sum fails on both rails, and the top's figure is the cause. Sign-off loads each partition at one node, its centre, with the partition's whole 71.6 mW, and feeds the top over the full length of its M7 straps. The top's worst VDD node is therefore the centre of ``u_sketch_l3``, where the partition's whole current of about 100 mA is drawn at one point. The drop there is the spread of that current towards the straps, which the partition's own run now counts from its 210 feeds, so the two figures count it twice. The top's own cells drop 0.738% on VDD and 0.918% on VSS, which would give sums of 2.18% and 2.11%. The script prints that figure for information only, because the specification's budget is held to sign-off's figure of each level. ``signoff/pending`` keeps the top's ``ir`` items open with this cause.

The partition was rebuilt again at 03:31, to an outline of 159.516 by 81 um, while the top still stands on the earlier abstract. The partition's report above is therefore no longer current, and ``make check-ir-sum`` now stops before it runs anything::

   ir_sources: FAIL, the top's abstract of pre_sketch is 158382 80460, the partition's die 159516 81000 at (0 0)

A run of the written feeds on the rebuilt partition, made by make before that check was added, is kept apart in ``build/flat/pre_sketch_ir_on_rebuilt_partition`` and not used.

Not checked
-----------

The top is fed over the whole length of its M7 straps, which are its pins, so no bump or pad resistance is counted at either level. Current density is not judged. The memories' power is the estimate above, and both drops are at the typical corner of sign-off's workload. The feeds were first written from the top's ``2_floorplan.odb`` and written again from its ``6_final.odb`` of 03:12, with the same result. The partition's figures come from its ``6_final.odb`` of 02:06. The sum above was run after that database had been replaced, so ``ir_sum.tcl`` also refused the partition's report as out of date, and its figures stand for the pair of databases named here only.

The rebuilt levels
------------------

The partition's run with the feeds of ``signoff/pre_sketch.sources.toml`` (225 a rail, from the rebuilt top) gives 1.251% on VDD and 1.256% on VSS. The script now adds the top's own cells and memories, read from its ``ir/NET.voltage.csv``, and prints sign-off's centre-point figure without adding it. On the top with buffers at the foot of the vertical channel (``wolffish_pre_rebuild.rst``), ``make check-ir-sum`` gave::

   ir_sum: wolffish_pre VDD own cells and memories 0.738 % over 74384 pins, partitions' centre points 3.174 % (sign-off's figure, not added)
   ir_sum: VDD pre_sketch 1.251 % + wolffish_pre 0.738 % = 1.989 % (at most 3.0 %)
   ir_sum: VSS pre_sketch 1.256 % + wolffish_pre 0.918 % = 2.173 % (at most 3.0 %)
   ir_sum: pass

Sign-off's own ``ir`` check of the top still reads 3.17% and 2.67% at the partitions' centre points, and stays open in ``signoff/pending`` as a fault of the command. The figures above are at the typical corner and rest on the memories' estimated power.

The top's load of a partition, from sign-off's files
----------------------------------------------------

The end-to-end run of commit ``04ab5c9`` (``make signoff`` from a clean clone, ``runs/signoff_end_to_end.rst``) gave the same top figures, 3.17% on VDD and 2.66% on VSS. Its ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` show how the command loads a partition. Each partition instance gets one voltage row at its centre, named after the instance, and 14 rows named after it with a number, which lie on the top's own M1 rails in the channel south of it::

   Instance,Terminal,Layer,X location,Y location,Voltage
   u_sketch_l3,VDD,M1,251.7540,179.9070,0.677785
   u_sketch_l1,VDD,M1,251.7540,87.0270,0.677785
   u_sketch_l2,VDD,M1,80.3340,179.9070,0.679975
   u_sketch_l0,VDD,M1,80.3340,87.0270,0.679975
   u_sketch_l3_131,VDD,M1,191.8350,137.7000,0.699830

The command's power list gives each partition 71.61 mW, which is 102.3 mA at 0.7 V. The centre node of ``u_sketch_l3`` draws exactly a fifteenth of it, 6.82 mA, and the whole of that enters at one point of one M6 pin strap, from the two nearest M6-M7 vias::

   Node0 Layer,Node0 X,Node0 Y,Node1 Layer,Node1 X,Node1 Y,Current
   M6,244.4600,179.9070,M6,251.7540,179.9070,2.241e-03
   M6,251.7540,179.9070,M6,255.2120,179.9070,4.579e-03
   M6,244.4600,179.9070,M7,244.4600,179.7810,2.196e-03
   M6,255.2120,179.9070,M7,255.2120,179.7810,4.488e-03

The 3.17% (22.2 mV) is the drop of 4.58 mA along 3.458 um of one 0.288 um M6 strap, and of 2.24 mA along 7.294 um on the other side. ``u_sketch_l1`` has the same node and figures. On VSS the worst is the centre of ``u_sketch_l2``, 18.66 mV (2.66%), with 5.145 mA along 2.530 um and 1.675 mA along 8.222 um of its M6 strap::

   u_sketch_l2,VSS,M1,80.3340,179.5230,0.018659
   M6,77.8040,179.5230,M6,80.3340,179.5230,5.145e-03
   M6,80.3340,179.5230,M6,88.5560,179.5230,1.675e-03

The other 14 nodes of each partition sit on the top's rails outside it and drop less than 0.2 mV. The partition itself draws its current from its 225 M6-M7 crossings per rail through its own grid, which its own run models: 0.455 mA per crossing on average, against 6.82 mA at one point in the top's run. The record therefore shows a load that no placement of the partition's cells can give, and the two ``ir`` rows stay as faults of the command. The top's grid is not the cause: its own cells and memories drop 0.738% (VDD) and 0.918% (VSS) in the same run. The earlier wording of the pending rows, which said that the whole current was drawn at one node, was wrong in its figure, and the rows now give the fifteenth.

``make check-ir-sum`` in the same run::

   ir_sum: VDD pre_sketch 1.251 % + wolffish_pre 0.738 % = 1.989 % (at most 3.0 %)
   ir_sum: VSS pre_sketch 1.256 % + wolffish_pre 0.918 % = 2.173 % (at most 3.0 %)
   ir_sum: pass

The sum leaves out the following:

- The M6-M7 vias at the crossings. The partition's run starts at the M6 side of each crossing, and the top's run carries only the top's own cells through them, so the partition's current through those vias is counted at neither level.
- Bump and package resistance, and the chip grid above M7. The top is held at the supply voltage over the whole length of its M7 straps.
- Current density. The kit's technology LEF gives no DC current limit, so no layer or via is judged against one.
- Every corner but the typical one of sign-off's workload, and the memories' real power, for which the specification's estimates stand.
