RTL comparison of pre_sketch
============================

Sign-off compares the routed netlist of ``pre_sketch`` register by register with the synthesized netlist (``equiv``) and with the RTL (``rtl``). On the layout of the routing record, ``equiv`` passed and ``rtl`` failed:

::

   FAIL  rtl          5 of 6 items passed
           fail registers: 612 of 4195 registers' next states differ from the RTL: gen_row[0].u_row.history_kind[0], gen_row[1].u_row.history_kind[0], gen_row[2].u_row.history_kind[0], gen_row[3].u_row.history_kind[0], gen_row[0].u_row.p4_counter[0] and 607 more
           note: 40 registers of the RTL have no partner: gen_row[2].u_row.history_kind[1][0], gen_row[2].u_row.history_kind[2][0], gen_row[2].u_row.history_kind[3][0], gen_row[2].u_row.history_kind[4][0], gen_row[2].u_row.history_kind[5][0] and 35 more

The points that were not proved (``rtl/points.txt`` of the run) fall into five groups over the four rows:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Registers
     - Bits
   * - differs
     - ``u_row.history_kind[0]``
     - 4
   * - unmatched
     - ``u_row.sweep_counters``
     - 480
   * - unmatched
     - ``u_row.p4_counter``, ``u_row.p7_counter``
     - 128
   * - undecided
     - ``u_crc.index``
     - 40
   * - only in the RTL
     - ``u_row.history_kind[1]`` to ``[5]``, both bits
     - 40

Cause
-----

The row slice keeps its write history in three arrays of six entries (``history_kind``, ``history_index`` and ``history_value``), and ``read_slang`` infers a memory for each. In synthesis, ``memory_share`` merged the twelve write ports of ``history_kind`` (six for the reset and six for the shift) into wide ports, and ``opt_mem_widen`` then made the array one 16-bit word. ``memory_map`` turned that word into a single 12-bit register, so the flops were named ``history_kind[0][0]`` to ``history_kind[0][11]``, with entry k in bits 2k and 2k+1. Sign-off reads the RTL with one register per entry, so entries 1 to 5 found no partner. The checker then took ``history_kind`` for a recoded state register and reported entry 0 as different. Every register that reads the history through the early or late forward (``p4_counter``, ``p7_counter`` and the swept word in ``sweep_counters``) came out unmatched.

The difference is in the names only. Synthesis of the present RTL gave ``1_2_yosys.v`` again byte for byte, so the layout was not older than the RTL. In a copy of ``1_synth.odb``, only the 48 ``history_kind`` flops were renamed, bit b of entry k from ``history_kind[0][2k+b]`` to ``history_kind[k][b]``. With no other change, ``rtl`` passed, with 4,206 of 4,239 registers proved and no difference in 64 random runs of 20,000 cycles. Nothing goes to the integrator as an RTL fault.

The CRC index bits are a separate case. Each is the XOR of up to 81 input bits, ABC restructures the XOR trees, and the check's SAT effort of 3,000 conflicts cannot settle a parity of that width. ``rtl`` accepts undecided points on its random runs and says so in a note. As a diagnosis outside sign-off, ABC's BDD engine (``prove -b``) on the miter that the check left unsolved in the final run below (``rtl/abc.rest.aig``) returned ``UNSATISFIABLE`` in 34 s, so those points are equal too.

Fix
---

``SYNTH_CANONICALIZE_TCL`` now points to ``flow/pre_sketch/synth_arrays.tcl``, which runs ``memory_collect`` and ``memory_map`` right after the RTL is read, as sign-off's own reader does. Every entry of every array then becomes a register of its own and keeps its name:

::

   synth arrays: mapping 12 arrays to registers

Note that ORFS rebuilds synthesis only when the RTL or a library is newer than its results. After a change to the hook or to the synthesis settings, you must remove the old results first (``make -C $FLOW_HOME ... clean_synth`` with the partition's settings). Both rebuilds below started that way.

The hook was tried in five forms, each synthesized alone and judged with ``--only equiv,rtl`` on its ``1_synth.odb``:

.. list-table::
   :header-rows: 1

   * - Hook
     - Register names
     - Cells
     - Cell area (um2)
   * - none
     - ``history_kind`` one register
     - 23,981
     - 3,513
   * - collect every array, map ``history_kind``
     - ``history_index`` and ``history_value`` merged instead
     - 23,889
     - 3,486
   * - collect and map ``history_kind`` only
     - one register per entry
     - 24,614
     - 3,559
   * - collect and map every array (kept)
     - one register per entry
     - 24,564
     - 3,569
   * - ``memory -nomap -nowiden``
     - ``history_kind`` still merged
     - 24,410
     - 3,567

Before technology mapping, flat synthesis with and without the hook gives the same 22,125 generic gates. The spread of up to 1.6% in area therefore comes from ABC alone.

The partition was first rebuilt with the second form, since its cell count was the lowest. ``rtl`` passed, but only because the checker matched the merged ``history_index`` and ``history_value`` registers by behaviour, and their names were lost. The partition was then rebuilt again with the kept form. Both builds ran ``make pre_sketch-place`` (synthesis on 4 threads), then ``pre_sketch-cts``, ``pre_sketch-grt``, ``pre_sketch-route`` and ``pre_sketch-final`` on 8 threads, and ``make pre_sketch-views``.

Results
-------

``signoff run signoff/pre_sketch.toml --out build/signoff/pre_sketch -j 8`` on the third build:

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           pass registers: 4206 of 4239 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 33 of 13901 compare points rest on 20000 random cycles (gen_row[0].u_crc.index[0], ...)
   SIGNOFF OPEN pre_sketch (not signed off): 27 passed; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Second build
     - Third build
   * - ``rtl`` registers that differ or are unmatched
     - 612 of 4,195
     - 0 of 4,239
     - 0 of 4,239
   * - RTL registers with no partner
     - 40
     - 0
     - 0
   * - Registers left to the random runs
     - 40
     - 33
     - 33
   * - ``equiv``
     - pass
     - pass
     - pass
   * - Synthesized cells
     - 23,981
     - 23,889
     - 24,564
   * - Die (um)
     - 158.760 x 80.46
     - 158.382 x 80.46
     - 159.516 x 81.00
   * - Setup slack, SS (ps)
     - 21.0
     - 23.5
     - 18.1
   * - Hold slack, FF (ps)
     - 5.4
     - 1.6
     - 2.6
   * - Skew at registers, SS (ps)
     - 39.6
     - 52.6
     - 42.9
   * - Port skew, SS (ps)
     - 20.6
     - 28.8
     - 22.5
   * - Design area (um2)
     - 6,202
     - 6,141
     - 6,223
   * - Router violations
     - 0
     - 0
     - 0
   * - Verdict
     - FAIL (mutants, rtl, record)
     - FAIL (record)
     - OPEN (record)

The mutants of the first run were answered by testbench cases that landed meanwhile, and ``record`` now stands in ``signoff/pending``. The IR drop of the third build (1.44% on VDD against the 1.5% share) is fed at the top's strap crossings, which the configuration gained between the two rebuilds, so it cannot be set against the first build's 0.86%.

Not checked
-----------

The 33 CRC index bits rest in sign-off on random cycles, and the BDD proof above was run once, outside any make target. In the third build the congestion estimate of ``report_place.tcl`` stopped with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (126, 108) usage=65535 limit=2600``. The placed database had been written and checked by then, so the build went on from the clock tree, and that build has no placement report or layout picture. Global routing of the same placement passed with no overflow. The die grew by 1.1 um in width and 0.5 um in height, and the pins moved, so a top built on the views of the second build must be built again on the new ones. The fast-corner hold slack of 2.6 ps is less than the 4 to 6 ps by which flat timing can read worse inside a block.
