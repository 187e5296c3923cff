The top's setup margin
======================

The end-to-end run of commit ``04ab5c9`` left the top's worst setup path at +8.1 ps at sign-off and +1.7 ps in flat timing, both at a partition chain's end (``signoff_end_to_end.rst``). The top's repair ran with a setup margin of 0, so it stopped at each scan end as soon as that end met the period. This run rebuilt the top from the routed partition of that run with the margin raised to the plan's 10 ps, first at the flow's repairs and then on the extracted wires after routing.

Repair to 10 ps at the tree and global route
---------------------------------------------

With ``SETUP_SLACK_MARGIN = 10``, the repair after global route took the worst path from +3.9 ps to +11.1 ps with five swaps of threshold voltage. Routing then took it back::

   final: slow max worst slack 0.7 ps, total 0.0 ps over 0 endpoints
   final: fast min worst slack 6.4 ps, total 0.0 ps over 0 endpoints

The same stage of the end-to-end run gave +2.1 ps, so a margin at global route alone does not reach sign-off. The routed scan ends run across the top on long wires, whose extracted delay the placement estimate misses by about 10 ps.

Repair to 10 ps on the extracted wires
--------------------------------------

The repair stage on the routed database (``flow/common/eco_repair.tcl``, ``eco_repair.rst``) was then run with targets of 10 ps of setup and 5 ps of hold::

   eco: targets setup 10 ps, hold 5 ps
   eco: before slow max worst slack 0.7 ps at scan_out[51]
   eco: 0 cells added, 2 resized or moved
   eco: 4 nets to route again
   eco: the router left 0 violations, every net routed: 1
   eco: after slow max worst slack 18.7 ps at scan_out[39]
   eco: after fast min worst slack 6.4 ps at u_tenant.gen_write_stage[4].data_in[8]$_DFF_P_/SI
   eco: the repaired database is kept as 5_2_route.odb

Two cells on the scan-out paths of ``u_sketch_l3`` and ``u_sketch_l2`` changed threshold voltage. The top's flow now repairs to these targets after routing in every build (``flow/wolffish_pre/config.mk``).

Sign-off
--------

``signoff run signoff/wolffish_pre.toml`` on the repaired top, with the partition of ``04ab5c9``. Worst endpoints from sign-off's ``timing/MODE/CORNER/sta.tsv``, in ps, with the end-to-end run beside them:

.. list-table::
   :header-rows: 1

   * - Check
     - ``04ab5c9``
     - Repaired to 10 ps
   * - Setup, func, SS, worst
     - +8.1 (``scan_out[51]``)
     - +24.0 (``scan_out[39]``)
   * - Setup, func, SS, worst functional
     - +67.5
     - +69.2
   * - Hold, SS, worst
     - +11.2
     - +9.6
   * - Hold, FF, worst
     - +11.2
     - +12.0

The full run gave the same verdict as the end-to-end run, with ``ir`` the only open check::

   23:13:04 SIGNOFF OPEN wolffish_pre (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing and the clock across the hierarchy (``make check-flat-timing wolffish_pre-clock check-vt-final``) passed in the same run::

   flat: SS setup WNS +7.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat: SS setup into u_sketch_l2 +7.1 ps, scan_in[32] to u_sketch_l2/gen_row[0].u_row/p5_index[1]$_DFF_P_/SI
   flat: SS setup into u_sketch_l3 +14.9 ps, scan_in[57] to u_sketch_l3/gen_row[0].u_row/p7_counter[7]$_DFF_P_/SI
   flat: SS setup out_of u_sketch_l3 +31.8 ps, u_sketch_l3/gen_row[0].u_row/p5_write_kind[0]$_SDFF_PP0_/QN to scan_out[51]
   flat: SS hold WNS +9.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +2.6 ps, TNS 0.0 ps, 0 failing endpoints
   clock: slow hierarchy insertion min 471.0 max 531.7 ps (limit 595), skew 60.7 ps (limit 100), top registers -21.4 ps from the partitions' mean, pass
   count_vt: 11696 cells, LVT 4264, RVT 6853, SLVT 579 (5.0%, limit 28%)

Flat setup rose from +1.7 to +7.1 ps. It stays under the plan's 10 ps at one scan input of ``u_sketch_l2``. The top's repair timed that path against the partition's Liberty view and left it at 10 ps or more, while flat timing, with the partition's own wires and clock, reads it lower. The difference between the two was not traced. The flat hold at FF, +2.6 ps inside a partition, is that of the partition of ``04ab5c9``, which this run reused without the partition's repair on its routed wires (``eco_repair.rst``, +7.1 ps at sign-off).

Not run here: the partition's own sign-off, scan shift, the four-state simulation and the IR sum, since the partition and the top's netlist apart from two threshold swaps are those of ``04ab5c9``.
