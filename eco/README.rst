Revision 1 patches
==================

The two functional changes of revision 1 (interface specification, section Revision 1) are kept as patches to the frozen RTL, so that ``make`` still builds the base from ``rtl/``. Both patches touch ``rtl/`` only and add no file. Apply them from the repository root of a copy of the tree, the update limit first:

.. code-block:: sh

   patch -p1 --forward --fuzz=0 < eco/saturation.rtl.patch
   patch -p1 --forward --fuzz=0 < eco/report_slot.rtl.patch

.. list-table::
   :header-rows: 1

   * - Patch
     - Level
     - Change
     - New registers
   * - ``saturation.rtl.patch``
     - ``pre_sketch``
     - ``LIMIT`` at partition address ``10`` and its read data, a copy of *k* loaded when the write reaches P6, and the saturation flag formed in the P6 cycle, which gives L or the sum at P7
     - ``u_regs.limit_exponent[3:0]``, ``u_centre.limit_stage[5:1]``, ``u_centre.update_exponent[3:0]``, ``u_centre.p6_saturate``
   * - ``report_slot.rtl.patch``
     - ``wolffish_pre``
     - Slot phase from the init walk, the rule's flag from the FIFO occupancy, the report gate registered a cycle early with the spacing, and the ``desc_ready`` hold before a governed report slot
     - ``u_issue.slot_phase[1:0]``, ``u_issue.next_governed``, ``u_issue.report_open``

Every register of the base keeps its name, and the new flops are all on ``clk_core``. Neither patch adds a clock gate, a memory or a port of ``pre_sketch`` or ``wolffish_pre``, and the lookup latency stays 15 cycles.

Checks
------

``make lint`` on the patched tree gives no error and the same 58 warnings as the base, all of them in the kit's cell model or about its timescale.

The base testbench was run through ``signoff run --only lock,design,bench`` on a patched copy, at both levels. Nine of its twelve runs pass. The other three break rules of the base that revision 1 changes on purpose, and each patch alone fails only its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Fails with
     - Cause
   * - ``config``
     - saturation
     - It writes ``1033`` to partition register ``10`` of every level and expects 0 back, and revision 1 returns *k* = 3 and limits the later report to 7.
   * - ``workload``, ``rst_rpt``
     - report slot
     - They hold the FIFO above 96 reports with a descriptor offered in every cycle, so ``desc_ready`` falls before every report slot. ``rst_rpt`` also waits for ``rpt_ready`` to stay low, which it no longer does because a report leaves every four slots.

The runs of revision 1 itself, equivalence of the revised netlists and timing of the new paths are not part of these checks.

Synthesis of the patched copy, the partition with ``make pre_sketch-synth`` and the top as ``make ci-early-top`` does it (the partition as a black box), gave these counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, base
     - Cells, revision 1
     - Flops, base
     - Flops, revision 1
   * - ``pre_sketch``
     - 24,564
     - 25,234
     - 4,239
     - 4,253
   * - ``wolffish_pre``
     - 7,134
     - 7,234
     - 1,918
     - 1,922

Note that most of the partition's difference is not in the changed units. ``u_centre`` gains 166 cells and ``u_regs`` 39, while ``gen_row[3].u_row`` gains 491 and ``gen_row[1].u_row`` loses 26 with unchanged RTL, because a full synthesis maps them differently. In the same way, a synthesis of the top that keeps its hierarchy (``SYNTH_HIERARCHICAL=1``) moved ``pre_issue`` by 74 cells and ``pre_score`` by 106 when two ``always_ff`` blocks of the base ``pre_issue`` were swapped, with no change of function. The physical change must therefore add only the logic of the changed units to the base netlist, or it cannot stay within 2% of a level's instances. The top is synthesized flat, so its 100 cells are mostly this effect too. Synthesized alone with Yosys and ABC, the revised ``pre_issue`` came out 4 cells larger than the base, which are its 4 new flops, while the swap of the base moved it by 10 cells.
