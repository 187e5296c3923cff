Top repair margin
=================

Release 1.0 repaired the top after routing to 35 ps of setup. That margin covered two gaps, which are now closed at their causes: the partition's view was about 17 ps optimistic at the chain inputs of ``u_sketch_l3`` (run record *Partition view against flat timing*), and the repair kept the port budgets' reference register of the tree, 13.1 ps off sign-off's (run record *Constraints read again after routing*). The margin that remains is derived in the plan, section Repair margins after routing. These runs tried it.

Runs
----

Each run started from a copy of the release build: the partition's views were written again from its final database with the new view writer, and the top's repair after routing (``make wolffish_pre-eco-route wolffish_pre-final``) ran from the router's database of the release, with the margin given on the command line. Sign-off's timing (``signoff run signoff/wolffish_pre.toml --only timing``) and flat timing at SS and FF followed.

The first trial, at 12 ps, is the sign-off floor of 10 ps and 2 ps for the rerouted nets. With the new views the router's database reads the chain inputs as they are::

   eco: before slow max worst slack -24.6 ps at u_sketch_l3/scan_in[2]
   eco: 0 cells added, 11 resized or moved
   eco: after slow max worst slack 13.4 ps at u_sketch_l3/scan_in[3]
   final: slow max worst slack 10.9 ps
   figures: period_ns=1 setup_slack_ns=0.010867 hold_slack_ns=0.008948 ...
   flat: SS setup WNS +8.1 ps, TNS 0.0 ps, 0 failing endpoints

The repair's session, with both corners loaded, read 2.5 ps more than the final report's SS session, because at both corners the register nearest the mean is another one. On the release top without the new views, the same margin had read 2.5 ps less (repair 12.0 ps, sign-off 14.5 ps). Sign-off's +10.9 ps therefore meets the floor only by chance, and the margin was raised by that 2.5 ps to 15 ps::

   eco: 0 cells added, 13 resized or moved
   eco: after slow max worst slack 16.3 ps at u_sketch_l3/scan_in[3]
   final: slow max worst slack 13.8 ps
   flat: SS setup WNS +11.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat: FF hold WNS +7.1 ps, TNS 0.0 ps, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Top, base
     - Margin (ps)
     - Setup, sign-off reading (ps)
     - Flat setup SS (ps)
     - Flat hold FF (ps)
     - Cells resized
   * - Release 1.0, old views
     - 35
     - +27.7
     - +8.1
     - +7.1
     - 20, and 4 added
   * - New views
     - 12
     - +10.9
     - +8.1
     - +7.1
     - 11
   * - New views
     - 15
     - +13.8
     - +11.2
     - +7.1
     - 13

The final report's figure at 15 ps is sign-off's reading, since the two agree within 0.1 ps on every layout compared so far. The top's hold stayed at +8.9 ps at FF in all three.

Not run
-------

Sign-off's own timing ran at 12 ps only. The partition and both revisions were not rebuilt, and the top's rebuild from placement on the new views, which a full run makes, was not run. Revision 1 of the top repairs in its own stage to the same margin and was not tried.
