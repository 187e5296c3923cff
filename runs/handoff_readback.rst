Hand-off read-back
==================

The hand-off folders were rebuilt on a copy of the release build of commit ``cad503d`` (run record *Release run of both revisions*), with the base and revision 1 of both levels, and read back as a new user would. The work ran in a separate build folder on the shared 15-core machine, four threads at a time.

Cause
-----

The hand-off SDCs were copies of the committed constraints, which source the sign-off command's helper for the port budgets' reference register. A chip flow without that helper stops at the ``source`` line. The three SPEF files of each level were one extraction under three corner names, and no insertion delay or skew at TT stood beside the TT views.

Fix
---

Each level's SDC is now written per mode by ``write_sdc`` from a session that holds ``6_final.odb``, ``6_final.spef`` and the SS, TT and FF libraries. The source constraints are read there as sign-off reads them, with ``clock_tree_built`` set and ``SCAN_PORTS_FREE`` removed, so every budget names its register with ``-reference_pin`` and the functional mode keeps ``scan_mode`` and ``scan_en`` at 0. A derate that ``write_sdc`` leaves out would be appended, but in this OpenSTA every derate was written (24 entries in the partition, 32 in the top). A second session then reads the written file on the same database and compares derates and the slack of every endpoint with the source's:

.. code-block:: text

   handoff_sdc: func pre_sketch_func.sdc holds the source's 24 derate entries
   handoff_sdc: func pre_sketch_func.sdc times 57924 endpoint entries as the source, largest difference 0.000 ps
   handoff_sdc: func wolffish_pre_func.sdc times 27276 endpoint entries as the source, largest difference 0.000 ps
   handoff_sdc: shift pre_sketch_shift.sdc times 36048 endpoint entries as the source, largest difference 0.008 ps

The last line is revision 1's partition. Each level now hands over one ``LEVEL.spef``. Its values equal those of sign-off's own extraction at all three corners, compared net by net for both levels and revisions.

``make wolffish_pre-clock`` now also measures the partition's insertion at TT on its routed database and reports the hierarchy at TT:

.. code-block:: text

   partition clock: typical insertion min 157.1 mean 170.9 max 188.1 ps, from 6_report_clock_typical.log
   clock: typical hierarchy insertion min 350.8 max 412.0 ps (limit 595), skew 61.2 ps (limit 100), top registers -10.3 ps from the partitions' mean, pass

Run at SS, the partition's measurement gives the line of its final report exactly (``clock: slow registers 4239, insertion min 213.0 mean 233.4 max 255.9 ps, skew 42.8 ps``). The SS and FF lines of the same run repeat the release figures (469.4 to 532.5 ps, skew 63.1 ps, and 284.0 to 343.5 ps, skew 59.5 ps).

First read-back
---------------

The read-back runs one OpenROAD session per level, mode and corner with the revision's folder and the kit's views alone. Worst slacks in ps, with sign-off's figure of the release run beside each:

.. list-table::
   :header-rows: 1

   * - Revision, level, mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - Sign-off SS, TT, FF setup
   * - base ``pre_sketch`` func
     - +18.1 / +24.9
     - +174.9 / +14.6
     - +212.4 / +7.1
     - +18.1, +174.6, +214.2
   * - base ``wolffish_pre`` func
     - +30.2 / +22.8
     - +142.3 / +17.7
     - +197.5 / +8.9
     - +27.7, +143.4, +197.4
   * - rev1 ``pre_sketch`` func
     - +17.8 / +25.2
     - +175.6 / +14.4
     - +213.0 / +7.1
     - +17.8, +177.6, +213.8
   * - rev1 ``wolffish_pre`` func
     - +28.4 / +22.7
     - +144.5 / +18.0
     - +200.0 / +8.8
     - +24.5, +144.4, +198.2
   * - every shift mode
     - refused
     - refused
     - refused
     -

Hold equals sign-off's everywhere. The reference registers chosen with all three corners loaded lie at most 1.9 ps from the mean arrival at any corner, yet the top's SS setup reads 2.5 and 3.9 ps better than sign-off's. The rest of that gap has not been traced.

Every shift-mode session was refused at ``check_setup``:

.. code-block:: text

   readback: FAIL pre_sketch shift ss check_setup: Warning: There are 4160 unconstrained endpoints.   gen_row[0].u_row/history_value[1][12]$_DFF_P_/SI ...
   readback: FAIL wolffish_pre shift ss check_setup: Warning: There are 1201 unconstrained endpoints.   scan_out[64]   scan_out[65] ...

The kit's clock gate cells carry ``when : "(ENA) + (!ENA * SE)"`` on their arcs, and sign-off reads copies of the SEQ libraries without it. With the condition removed from the SS SEQ libraries in a scratch copy of the kit outside the repository, both base levels read back clean at SS: partition setup +8451.7 ps, hold +24.9 ps, and top +364.8 ps, +22.8 ps (sign-off +8444.6 and +363.4 ps). ``make handoff`` therefore failed in this first read-back.

Second read-back
----------------

Two changes followed. Every session that times the shift mode, the SDC sessions and the read-back included, now reads the SEQ libraries through ``flow/common/gate_liberty.tcl``, which writes a run-time copy without the clock gates' condition, as sign-off and the flow's final report do. And the hand-off SDC is written with the SS libraries alone, so that its reference registers are the ones that sign-off picks at SS. Each written file names sign-off's register, for example::

   handoff_sdc: func clk_core reference u_tenant.stage_payload[157]$_DFF_P_/CLK, from the mean arrival (ps): slow +0.1
   handoff_sdc: func wolffish_pre_func.sdc times 9092 endpoint entries as the source, largest difference 0.000 ps

``make handoff`` then ran as one command on a copy of the release build, the top's views written again, and passed::

   readback: wolffish_pre shift ss worst setup +363.4 ps, worst hold +22.8 ps, 6476 endpoints
   handoff-readback-base: pass, every level, mode and corner read back
   handoff-readback-rev1: pass, every level, mode and corner read back

.. list-table::
   :header-rows: 1

   * - Revision, level, mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - Sign-off SS, TT, FF setup
   * - base ``pre_sketch`` func
     - +18.1 / +24.9
     - +173.7 / +14.6
     - +209.2 / +7.1
     - +18.1, +174.6, +214.2
   * - base ``pre_sketch`` shift
     - +8444.6 / +24.9
     - +8627.8 / +14.6
     - +8728.2 / +7.1
     - +8444.6, +8628.8, +8733.2
   * - base ``wolffish_pre`` func
     - +27.7 / +22.8
     - +145.1 / +17.7
     - +200.6 / +8.9
     - +27.7, +143.4, +197.4
   * - base ``wolffish_pre`` shift
     - +363.4 / +22.8
     - +525.7 / +17.7
     - +616.5 / +8.9
     - +363.4, +527.4, +619.7
   * - rev1 ``pre_sketch`` func
     - +17.8 / +25.2
     - +178.5 / +14.4
     - +217.7 / +7.1
     - +17.8, +177.6, +213.8
   * - rev1 ``pre_sketch`` shift
     - +8441.3 / +25.2
     - +8632.1 / +14.4
     - +8736.4 / +7.1
     - +8441.3, +8631.2, +8732.5
   * - rev1 ``wolffish_pre`` func
     - +24.5 / +22.7
     - +138.3 / +18.0
     - +188.8 / +8.8
     - +24.5, +144.4, +198.2
   * - rev1 ``wolffish_pre`` shift
     - +359.7 / +22.7
     - +532.2 / +18.0
     - +628.1 / +8.8
     - +359.7, +526.1, +618.7

At SS every figure equals sign-off's, and hold equals it at every corner. Setup at TT and FF differs by up to 9.4 ps, because there the SDC keeps the register of SS where sign-off picks the one nearest that corner's mean. Both bad-input tests ran at the end of the same command and passed.

Bad inputs
----------

``make test-handoff-bad`` puts ``source at_mean_arrival.tcl`` ahead of the base partition's functional SDC, and the read-back refuses it for that reason:

.. code-block:: text

   readback: FAIL pre_sketch func ss sdc: Error: pre_sketch_func.sdc, 2 couldn't read file "at_mean_arrival.tcl": no such file or directory
   test-handoff-bad: pass, the sourced SDC was refused

``make test-handoff-sdc-bad`` drops the derate lines of the same file, and the constraint check refuses it:

.. code-block:: text

   handoff_sdc: FAIL func pre_sketch_func.sdc derates differ from the source
   test-handoff-sdc-bad: pass, the SDC without derates was refused

What was not run
----------------

- In the first read-back ``make handoff`` was run as its parts, with the top's views of the release build kept. The second ran it as one command.
- The TT section of the clock report was not fed a bad partition log, and the TT figure of revision 1 was not run.
- The reference registers are chosen with the flow's libraries, whose FF library of RVT simple cells differs from sign-off's. Clock-tree cells are not among the cells that differ.
