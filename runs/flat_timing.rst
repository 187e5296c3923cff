Flat timing across the hierarchy
================================

Sign-off times each level on its own, and the top reads ``pre_sketch`` through its Liberty views. ``flow/common/flat_timing.tcl`` times the whole engine flat instead. It links the top's final netlist with the partition's netlist for all four instances, reads the partition's SPEF with ``-path`` for each instance and the top's SPEF, and constrains the result with ``constraints/wolffish_pre.func.sdc``. The SDC gives 5% OCV, 10% on the memories, which have only a typical view, and holds ``scan_en`` and ``scan_mode`` at 0. Each corner runs in a session of its own, so that no clock latency mixes corners.

How it is run
-------------

``make check-flat-timing`` runs ``flat-timing-SS`` and ``flat-timing-FF`` on 4 threads, about two minutes each, and fails if either fails. Setup is judged at SS, hold at SS and FF. A corner fails on negative slack, on a missing input, when more than ``FLAT_UNREAD_MAX`` (10) nets are unread or without parasitics, and when the insertion delay from the ``clk_core`` pin to any register exceeds 595 ps or the skew across all registers exceeds 100 ps. Each register counts with its latency midway between early and late, as in sign-off, and the memories, which are clocked ahead on purpose, are left out. Before each corner, ``flat-abstract`` checks that the top's abstract of ``pre_sketch`` has the partition's outline and M6 pins, so that the top was built on this partition. The worst paths are written to ``build/flat/SS`` and ``build/flat/FF``.

Every input is a make variable. A level's netlist and SPEF are sign-off's (``layout/final.v`` and ``parasitics/CORNER.spef``) when its run is newer than the level's ``6_final.odb``, else the flow's ``6_final.v`` and ``6_final.spef``.

This run used sign-off's netlist and SPEF at both levels: the partition's from its run on ``6_final.odb`` of 02:06, copied to ``build/flat/pre_sketch_snapshot`` before the partition's next rebuild could replace them, and the top's from its run on the rebuilt ``6_final.odb`` of 03:12, which was placed on that partition's abstract::

   make check-flat-timing FLAT_PART_NETLIST=build/flat/pre_sketch_snapshot/layout/final.v \
     FLAT_PART_SPEF_SS=build/flat/pre_sketch_snapshot/parasitics/SS.spef \
     FLAT_PART_SPEF_FF=build/flat/pre_sketch_snapshot/parasitics/FF.spef \
     FLAT_PART_ODB=build/flat/pre_sketch_snapshot/layout/final.odb

Parasitics at the partition pins
--------------------------------

The first flat runs read both SPEFs as they are. OpenSTA keeps one parasitic network per net at the highest level of the hierarchy, so the partition's own networks of its port nets are never used, and the top's network of such a net ends at the partition pin. Each top driver into a partition lost the wire and load behind the pin, and each partition output lost the whole top wire, since its driver is not in the top's network::

   flat: no parasitics (partially) at _05819_/Y
   flat: 0 SPEF entries unread, 0 loaded drivers without parasitics, 376 partially annotated

The script now copies the partition's side of each of the 152 port nets into the top's net at the pin (608 pins over four instances), with the partition's coupling grounded, as OpenSTA grounds coupling anyway, and reads that stitched SPEF in place of the top's. Every driver is then annotated. The same databases give:

.. list-table::
   :header-rows: 1

   * - SS figure
     - Top with partition views
     - Flat, SPEFs as read
     - Flat, stitched
   * - Drivers partly without parasitics
     - not counted
     - 376
     - 0
   * - Setup WNS (ps)
     - +46.1 (same SPEF, slow view)
     - +23.5
     - -50.7
   * - Partitions' mean insertion (ps)
     - not seen
     - 456.7 to 476.0
     - 464.3 to 487.1
   * - Skew across the hierarchy (ps)
     - 72.5 (estimate from the partition's own report)
     - 82.4
     - 76.2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS / TNS (ps)
     - -50.7 / -77.1, 2 endpoints
     - not judged
   * - Hold WNS / TNS (ps)
     - +10.6 / 0
     - +2.5 / 0
   * - Worst path inside a partition, setup (ps)
     - +23.5
     - not judged
   * - Worst path inside a partition, hold (ps)
     - +21.5
     - +2.5 to +2.7 over the four instances
   * - Insertion delay, min to max (ps)
     - 440.4 to 516.6
     - 273.4 to 329.0
   * - Skew over 18,829 registers (ps)
     - 76.2
     - 55.6

The partitions' mean insertion is 487.1, 481.5, 464.3 and 464.5 ps at SS for levels 0 to 3, and the top's own registers 486.1 ps. The northern partitions arrive 17 to 23 ps early, as in the routed top's record. Hold inside a partition is 2.5 ps at FF flat, against 1.6 ps in the partition's own sign-off.

The two failing endpoints are functional-mode chain inputs of the northeastern partition, which take the descriptor inputs' 400 ps budget:

::

   Startpoint: scan_in[59] (input port clocked by clk_core)
   Endpoint: u_sketch_l3/gen_row[2].u_row/p5_counter[7]$_DFF_P_
      55.7  234.2   49.2  998.3 ^ place3728/Y (BUFx3_ASAP7_75t_L)
       0.9   36.3  329.9 1328.2 ^ u_sketch_l3/hold5084/Y (BUFx2_ASAP7_75t_R)
                             -50.7   slack (VIOLATED)

``scan_in[62]`` into ``u_sketch_l3/u_centre/est_data[10]`` misses by 26.4 ps. The top drives ``scan_in[59]`` from the west edge to the partition pin with one ``BUFx3`` on 55.7 fF, and the edge reaches the pin with a slew of 639 ps. The partition's slow view gives that pin a setup of -77.4 ps at this slew, while flat the pin needs about +40 ps (about 214 ps to the flop and 19.3 ps of setup, less about 193 ps of the partition's clock), because the slow edge also slows the partition's first buffer (``hold5084`` takes about 120 ps). The view is thus about 117 ps optimistic here, and the top timed against it passes the path by 61.9 ps. The fix belongs to the top's scan routing: a repeater on each chain input that crosses the die to the northern partitions, which brings the slew into the view's range.

Worst paths across the partition boundary
-----------------------------------------

"Into" and "out of" are the worst paths through the partition's input or output pins, and they start or end at top ports. "Hop" is the worst of them between two registers.

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup into / hop (ps)
     - Setup out of / hop (ps)
     - Hold into / hop, FF (ps)
     - Hold out of, FF (ps)
   * - ``u_sketch_l0``
     - +203.6 / +481.5
     - +144.1 / +573.3
     - +49.5 / +65.0
     - +65.0
   * - ``u_sketch_l1``
     - +154.6 / +472.8
     - +232.6 / +655.6
     - +66.6 / +88.0
     - +19.4
   * - ``u_sketch_l2``
     - +30.9 / +377.4
     - +148.3 / +540.7
     - +69.4 / +122.9
     - +79.6
   * - ``u_sketch_l3``
     - -50.7 / +360.0
     - +30.9 / +504.4
     - +120.4 / +120.4
     - +124.5

The register hops between ``u_issue`` and the partitions' ``p0_*`` registers, and between the partitions' ``est_data`` registers and ``u_score``, keep at least 360 ps of setup. The tightest hold hop is ``u_sketch_l1/u_centre/est_data[14]`` into ``u_score.e0_estimate[30]`` at 19.4 ps, against the 16 ps that the top's repair aimed at.

Bad inputs
----------

``make test-flat-timing-bad`` runs SS once with a copy of the top's SDC whose ``clk_core`` period is cut to ``FLAT_BAD_PERIOD_PS`` (900 ps) by ``tests/cases/flat_timing_short_period/short_period.tcl``, and once with the partition's SPEF missing. Both must fail for their own reason::

   flat: SS setup WNS -150.7 ps, TNS -41388.8 ps, 1680 failing endpoints
   flat: FAIL, SS setup slack -150.7 ps
   flat: FAIL, partition_spef build/flat/tests/missing_spef/pre_sketch.spef is missing
   test-flat-timing-bad: pass, the 900 ps clock and the missing SPEF were refused

Not checked
-----------

Only the functional mode was timed flat, at SS and FF. The shift mode, the TT corner, setup at FF and the insertion of ``clk_rpt`` were not. The port budgets count from the register nearest the mean clock arrival over all 18,829 registers, while sign-off's top takes only its own registers, so the reference differs by a few ps. Timing through the memories rests on their typical view with 10% derate and is an estimate. One extraction serves both corners, since ASAP7 has one set of rules. The stitched networks ground the partition side's coupling. Sign-off's partition run used here is that of ``6_final.odb`` of 02:06. The partition was rebuilt again at 03:31, to an outline of 159.516 by 81 um, and ``make check-flat-timing`` with its default inputs now stops before timing anything, until the top is built on that abstract::

   ir_sources: FAIL, the top's abstract of pre_sketch is 158382 80460, the partition's die 159516 81000 at (0 0)
   check-flat-timing: FAIL

The rebuilt levels
------------------

On the top rebuilt from the frozen RTL, with the partition from a clean checkout, ``make check-flat-timing`` first missed by 1.9 ps at ``scan_in[54]`` into ``u_sketch_l3``, which buffers at the foot of the vertical channel then mended (``wolffish_pre_rebuild.rst``). On that layout::

   flat: SS setup WNS +1.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS hold WNS +11.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS clock hierarchy, 18829 registers, insertion min 463.3 max 514.1 ps (at most 595), skew 50.8 ps (at most 100)
   flat: FF hold WNS +2.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF clock hierarchy, 18829 registers, insertion min 284.7 max 324.0 ps (at most 595), skew 39.3 ps (at most 100)
   check-flat-timing: pass

The worst setup is ``scan_in[57]`` into ``u_sketch_l3`` (+1.7 ps), and the worst hold is inside each partition at FF, ``sweep_counters[85]`` into the write data of ``gen_row[3].u_row/u_mem_b`` (+2.6 ps), the same as in the partition's own sign-off. The notes on the abstract check above no longer apply, since both levels now stand on one abstract.

Reference registers as sign-off chooses them
--------------------------------------------

In the ``make signoff`` run of commit ``73b45fa`` (run record *Release 1.1 candidate run*), ``make check-flat-timing`` failed on hold at SS at a chain input of the top's own logic::

   flat: SS hold WNS -6.8 ps, TNS -6.8 ps, 1 failing endpoints
   flat: FAIL, SS hold slack -6.8 ps

The path is ``scan_in[66]`` into ``u_tenant.gen_write_stage[4].data_in[8]$_DFF_P_/SI``, and its input delay counted from ``u_sketch_l2/gen_row[3].u_row/p4_counters[78]$_DFF_P_/CLK``, a register inside a partition whose clock arrives at 442.6 ps. The SDC's helper takes the register nearest the mean clock arrival and leaves out those of macros. Sign-off times the top with the partitions as macros, so it chooses among the top's own registers (``u_fifo.u_read.head_data[58]$_DFF_P_/CLK`` at SS in that run), while the flat session saw the partitions' 16,956 registers as ordinary cells and chose one of theirs. The flat check therefore timed the port budgets against another reference than sign-off, which the note above already listed as a difference of a few ps. Here it cost 6.8 ps of hold at SS, and at FF ``desc_data[66]`` into ``u_ingress.held_data[66]$_DFF_P_`` missed hold by 1.7 ps for the same reason, both at port budgets only.

``flow/common/flat_timing.tcl`` now leaves the registers of the partitions and the memories out of the mean while the SDC is read, and prints the chosen registers. On the same build, from the sign-off folders of that run::

   flat: clk_core budgets count from u_fifo.u_read.head_data[58]$_DFF_P_/CLK
   flat: clk_rpt budgets count from u_fifo.u_write.u_read_pointer_sync.q[7]$_DFF_P_/CLK
   flat: SS setup WNS +20.4 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS hold WNS +8.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS clock hierarchy, 18829 registers, insertion min 452.9 max 517.4 ps (at most 595), skew 64.5 ps (at most 100)
   flat: clk_core budgets count from u_tenant.stage_payload[161]$_DFF_P_/CLK
   flat: clk_rpt budgets count from u_fifo.u_write.write_pointer[4]$_DFF_P_/CLK
   flat: FF hold WNS +5.1 ps, TNS 0.0 ps, 0 failing endpoints

Each reference is the one that sign-off's effective SDC of that run names for the same mode and corner.

.. list-table::
   :header-rows: 1

   * - Flat check, base of ``73b45fa``
     - Before
     - After
   * - Reference of ``clk_core`` at SS
     - ``u_sketch_l2/.../p4_counters[78]``
     - ``u_fifo.u_read.head_data[58]`` (sign-off's)
   * - SS setup
     - +21.2 ps
     - +20.4 ps
   * - SS hold
     - -6.8 ps
     - +8.3 ps
   * - FF hold
     - -1.7 ps
     - +5.1 ps

The revision's flat check (``make eco-check-flat-timing``) reads the same script.
