Revision 1 patches
==================

The two functional changes of revision 1 (interface specification, section Revision 1) are kept as patches to the frozen RTL, so that ``make`` still builds the base from ``rtl/``. Both RTL patches touch ``rtl/`` only and add no file. Apply them from the repository root of a copy of the tree, each RTL patch ahead of its testbench patch:

.. code-block:: sh

   patch -p1 --forward --fuzz=0 < eco/saturation.rtl.patch
   patch -p1 --forward --fuzz=0 < eco/saturation.test.patch
   patch -p1 --forward --fuzz=0 < eco/report_slot.rtl.patch
   patch -p1 --forward --fuzz=0 < eco/report_slot.test.patch

.. list-table::
   :header-rows: 1

   * - Patch
     - Level
     - Change
     - New registers
   * - ``saturation.rtl.patch``
     - ``pre_sketch``
     - ``LIMIT`` at partition address ``10`` and its read data. A copy of *k* is loaded from the write's own data (``value_stage[5][3:0]``) at the write's P6 edge, and the saturation flag is formed in the P6 cycle, which gives L or the sum at P7. Elaboration stops with ``$fatal`` for any ``ROWS`` other than 4.
     - ``u_regs.limit_exponent[3:0]``, ``u_centre.limit_stage[5:1]``, ``u_centre.update_exponent[3:0]``, ``u_centre.p6_saturate``
   * - ``report_slot.rtl.patch``
     - ``wolffish_pre``
     - Slot phase from the init walk, the rule's flag delayed by one edge, and the report gate registered a slot early with the spacing. The two slots before a governed report slot issue no report, and ``desc_ready`` is held low for the report slot unless the slot three before it issued a report.
     - ``u_issue.slot_phase[1:0]``, ``u_issue.next_governed``, ``u_issue.report_open``

Every register of the base keeps its name, and the new flops are all on ``clk_core``. Each partition gains 14 flops and the top 4. Neither patch adds a clock gate, a memory or a port of ``pre_sketch`` or ``wolffish_pre``, and the lookup latency stays 15 cycles.

Report gate
-----------

The issue stage decides slot *k* in the cycle after edge *k* - 1. In that cycle ``slot_phase`` holds the phase of slot *k*, and ``occupancy_high`` is the occupancy register compared with 96, so it tells whether C(*k* - 1) is 96 or more. The rule uses these terms:

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``next_governed``
     - ``occupancy_high`` one edge later, so that the gate loaded at edge *k* - 1 sees C(*k* - 3) and keeps a governed slot at phase 1, 2 or 3 free of reports.
   * - ``report_ahead``
     - ``occupancy_high`` at phase 2. It governs the report slot *k* + 2, blocks the report of slot *k* directly and that of slot *k* + 1 through ``report_open``.
   * - ``report_hold``
     - ``report_ahead`` while ``report_gap`` is not 3, that is, unless slot *k* - 1 issued a report. It lowers ``desc_ready`` at edge *k*, so no descriptor is accepted at edge *k* + 1 and the report slot *k* + 2 issues the FIFO head.
   * - ``report_open``
     - The spacing (the next ``report_gap`` is 0) with the ``next_governed`` and ``report_ahead`` terms, loaded one edge ahead of its slot.

Note that ``report_ahead`` enters ``report_issue`` at its last gate and cannot be registered, because the count that decides it is loaded only at the edge before its slot. With the count below 96 every new term is 0 and the issue stage behaves as the base. A report domain flush clears none of these registers. ``head_valid`` is low from the flush edge on, which keeps the reports out of the slots that the rule still governs.

Checks
------

``make lint`` on a copy with all four patches gives no error and the same 58 warnings as the base, all of them in the kit's cell model or about its timescale.

The row check was elaborated at 4, 6 and 8 rows. Icarus (``iverilog -g2012``) and Yosys (``read_slang`` as ``make ci-early-top`` calls it) build the partition at 4 rows and stop at 6 and 8 with ``pre_sketch supports ROWS = 4 only``. Verilator reports it as ``USERFATAL``, which ``-Wno-fatal`` turns into a warning, so you must not rely on ``make lint`` for this check. Note that ``make pre_sketch-dr4`` fails on a patched copy at its second floorplan, because it also builds 6 and 8 rows.

The testbench was run through ``signoff run --only lock,design,bench`` on a copy with all four patches, at both levels. Eleven of the twelve runs pass at each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passed
     - Failed
   * - ``wolffish_pre``
     - ``clear``, ``config``, ``dr1``, ``flush`` (seeds 1, 3, 6, 9), ``random``, ``rst_core``, ``rst_rpt``, ``workload``
     - ``collide``
   * - ``pre_sketch``
     - the same
     - ``collide``

Both failures are the same line::

   ERROR edge 9302: desc_ready is 1 at edge 9303, before the governed report slot 9304

Slot 9301 issued a report under the base rules, since C(9298) was 94. C(9301) was 97, so report slot 9304 is governed, but the spacing already rules out its report, and the reviewed rule leaves ``desc_ready`` up for it. The testbench patch still lowers ``desc_ready`` for every governed report slot, so this failure comes from the rule change and is expected until the testbench follows the reviewed rule.

The runs of revision 1 itself (``limit`` and ``report_slots``), equivalence of the revised netlists and timing of the new paths are not part of these checks.

Synthesis of the patched copy, the partition with ``make pre_sketch-synth`` and the top with ``make ci-early-top`` (the partition as a black box), gave these counts:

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
     - 7,215
     - 1,918
     - 1,922

The partition's counts were taken before the row check was added, which adds no logic. Flop counts of the partition and of ``pre_issue`` after ``proc`` and ``techmap`` in Yosys confirm 14 and 4 new flops, and the partition keeps its 24 clock gates.

Note that most of the partition's difference is not in the changed units. ``u_centre`` gains 166 cells and ``u_regs`` 39, while ``gen_row[3].u_row`` gains 491 and ``gen_row[1].u_row`` loses 26 with unchanged RTL, because a full synthesis maps them differently. In the same way, a synthesis of the top that keeps its hierarchy (``SYNTH_HIERARCHICAL=1``) moved ``pre_issue`` by 74 cells and ``pre_score`` by 106 when two ``always_ff`` blocks of the base ``pre_issue`` were swapped, with no change of function. The physical change must therefore add only the logic of the changed units to the base netlist, or it cannot stay within 2% of a level's instances. The top is synthesized flat, so most of its 81 added cells come from this effect too.

Scripted stages
---------------

``make eco-tree`` applies the patches in the order of ``eco/series`` to a copy of the tree in ``build/rev1/tree``. ``flow/eco.mk`` holds the stages that build each level's revision from its routed base database: ``pre_sketch-eco`` synthesizes the patched partition, finds the changed registers by a SAT comparison of their cones with the base netlist, brings those cones into ``6_final.odb``, hangs the new flops on existing clock leaves and chains, and routes incrementally, and ``wolffish_pre-eco`` does the same at the top on the revised partition's views. ``signoff/pre_sketch_rev1.toml`` and ``signoff/wolffish_pre_rev1.toml`` are their sign-off configurations with a ``[frozen]`` table against the base. ``make signoff`` runs ``make eco`` after the base levels, then ``make eco-signoff`` for both revised levels and ``make eco-checks`` for the project's own checks of the revision. The stages' one run, on the partition, is recorded in ``runs/eco_revision.rst``: sign-off's ``frozen`` check passed with 14 cells moved and setup missed by 15.3 ps. The top's stage has not been run, and no full sign-off run of either revision exists.
