Sweep period change: bench, partition and top
==============================================

The sweep period change of commit ``bc6b226`` (``pre_issue``) was built in one clone in ``/var/cache`` (folder ``dev``), step by step, on the 15-core machine, beside the CI dry run and the other steps. It is not a ``make signoff`` run and not a release. The partition's base was built at ``b26eeb3``, whose partition inputs (RTL, constraints, flow scripts and settings) equal those of ``4e95989``; the clone was then brought to ``9028a0d`` for the top and to ``4e95989`` for the partition's revision 1.

Bench
-----

A write of ``SWEEP_PERIOD`` issued in the slot before the old count's elapse let that elapse through at the edge of the restart. The ``config`` run now checks a write of 0 in that slot, and, for periods of 8 to 13, a write of 5,000 in the slot before elapse *k* while a sweep is under way. On the RTL before the change the run fails and every other run passes:

::

   FAIL  bench        15 of 16 items passed, 65 s
         fail run/test=config: BENCH FAIL ...
   ERROR edge 69952: period 8 restarted before elapse 4: STAT_OVERRUNS rose by 3, expected 2
   ERROR edge 70305: period 9 restarted before elapse 2: STAT_SWEEPS rose by 2, expected 1

With the change every run passes at the top (``signoff run --only lock,design,bench``, 16 of 16), and the clean-clone CI dry run of ``bc6b226``, which now includes both revision 1 sign-off runs with coverage and mutants and the revision's four-state check, passed in 19 minutes with a partition build beside it.

Partition
---------

The partition's base gave the same figures as the runs of ``88e4042``:

::

   SIGNOFF PASS pre_sketch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.018612 hold_slack_ns=0.007076 timed_endpoints=23547 ...

Top
---

The top, built from synthesis with the change, ended its route at -19.8 ps of setup at SS, and sign-off fails on it:

::

   fail setup/func/SS: -0.019753 ns (at least 0), scan_in[63] to u_sketch_l3/scan_in[15]; 5 of 4450 endpoints miss, by 0.03863 ns in all
   fail slew/func/SS: 1 pins over; worst partition_input_1844347/A 0.3261 ns (at most 0.32)

The five endpoints are ``scan_in`` pins of the northern partitions, reached from ``scan_in`` pins on the west edge. The worst path runs from its input buffer at the pin (x 0.6 um) along the south edge below ``u_sketch_l0`` to the channel (x 164 um), up the channel and into ``u_sketch_l3``. Its 143 um wire from ``place3800`` (``BUFx5``, 38.4 fF) to the channel takes 136 ps, and the wire up the channel 89 ps. Since commit ``f39fc89`` the input buffers stand at their pins, so this first long wire is driven from the pin. The rebuild of the top from the placement of the ``88e4042`` run (run record *Partition view against flat timing*) had met setup with +17.5 ps; this build from synthesis, with the one gate of the change, placed the feed-through buffers otherwise.

The repair on the extracted wires did not mend the paths. It adds 14 buffers for the slew, and times them and its own changes on estimated wires, which it read as +16.8 ps; extracted after routing they gave -20.8 ps, so the router's database was kept. Three trials on this build, each a script run on the router's database:

.. list-table::
   :header-rows: 1

   * - Repair on the extracted wires
     - SS setup after routing
     - Kept
   * - As in the flow
     - -20.8 ps (``u_sketch_l2/scan_in[5]``)
     - no, the router's -19.8 ps stands
   * - A buffer at the middle of each wire over 100 um on a failing path (4 split)
     - -24.7 ps (``u_sketch_l2/scan_in[5]``), ``u_sketch_l3/scan_in[15]`` from -19.8 to -2.8
     - no
   * - Sizing and Vt swaps alone (22 cells, 8 up and 14 to a faster Vt), without the slew buffers
     - +16.3 ps (``u_sketch_l2/scan_in[8]``), estimated +16.8 ps, hold +8.4 ps at FF; the slew of 326.1 ps stays
     - yes, but sign-off was not run on it
   * - The same, with ``repair_design`` at zero margin for the one slew (one buffer)
     - +16.3 ps (``u_sketch_l2/scan_in[8]``), hold +8.4 ps at FF, no slew or capacitance violation, the router left 0 violations
     - yes, and the flow now repairs the top so (``ECO_SIZE_ONLY`` in ``flow/top.mk``)

The sizing keeps every extracted wire, so the repair's own estimate (+16.8 ps) and the extracted result (+16.3 ps) agree. The last trial is what ``wolffish_pre-eco-route`` now runs.

On that database, finished and streamed, sign-off's timing items pass (``signoff run --only slack,electrical``):

::

   PASS  slack        36 of 36 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 109 s
   figures: period_ns=1 setup_slack_ns=0.016213 hold_slack_ns=0.008301

A full sign-off run of it was started at 22:47 and stopped unfinished at 23:18: 23 items had passed (among them ``slack``, ``electrical``, ``routing``, ``lvs``, ``gatesim``, ``crossings``, ``bench`` and ``coverage``), ``ir`` was open on its two ``tool:`` rows as before, and ``drc`` and ``mutants`` had not ended. It gave no verdict.

The sign-off of the first route (above) ran every item: all passed except ``slack`` and ``electrical`` (the two misses above) and ``ir``, whose two ``tool:`` rows were run again and gave the same model and figures as before (3.17% and 2.67%, ``signoff/pending``). The top's revision 1, its sign-off and the own checks were not run.

Partition revision 1
--------------------

The ECO stage's route had stopped at 385 violations in the run of ``88e4042``, most of them spacing and shorts at ``VDD``, ``VSS`` and the gated root nets of the rows. Those nets carry the tree's double-spacing rule, and the repair's own route already clears such rules while it routes, because the router took them for too close to the rails. The ECO stage now does the same (commit ``4e95989``). In this build the patch route went from 1,587 violations after its first pass to 0:

::

   [INFO DRT-0199]   Number of violations = 1587.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: patch round 1 starts with 0 routing violations

The stage then repaired to its margins and routed the changed nets again, with the rules cleared as well. This session also took up ``gen_row[3].u_row/_0665_`` before its first route, because ``eco_no_access.txt`` of an earlier run in the same build named it, so its router never stopped with DRT-1231. In the clean-clone run of ``b7d96f1``, with the rules cleared, the router stopped there and its second route in the same session stayed at 385 again, so the clearing of the rules alone did not cure it (run record *Release 1.1 third candidate run*). The rest of the partition's revision (its second repair round, fill, GDS and views) had not ended when this record was written, and the top's revision 1 was not started.

Not run
-------

* A ``make signoff`` run from a clean clone of any of these commits, and ``make handoff``.
* The top's revision 1 and the sign-off of both levels of revision 1.
* The own checks of the base (flat timing, views, IR sum, scan shift, clock across the hierarchy) on this build.
