wolffish-PRE interface
======================

wolffish-PRE scores the source address of every packet descriptor that it is given. It keeps four count-min sketches of decayed violation weight, one for each prefix length, and the violation reports that you send it raise the counters of the reported prefixes. A lookup reads the estimate of its source at all four lengths, weights each by the tenant's level weight, takes the largest, and compares it with the tenant's three thresholds to give a two-bit class. Configuration travels in band on the descriptor stream, and every descriptor gets exactly one result word, a fixed number of cycles after it is accepted.

This document specifies what you see at the ports of ``wolffish_pre`` and of its partition ``pre_sketch``, and the outcome wherever two requests meet on one counter, word, tenant entry or register. Sizes and timing budgets are derived in the plan. Revision 1, which is delivered beside the base, differs from it only as section Revision 1 states.

Ports of wolffish_pre
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``clk_rpt``
     - in
     - 1
     -
     - Report clock, 800 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_rpt_n``
     - in
     - 1
     - async
     - Report domain reset, active low
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - ``clk_core``
     - Descriptor handshake
   * - ``desc_data``
     - in
     - 96
     - ``clk_core``
     - Lookup or configuration descriptor
   * - ``rpt_valid``, ``rpt_ready``
     - in, out
     - 1
     - ``clk_rpt``
     - Report handshake
   * - ``rpt_data``
     - in
     - 81
     - ``clk_rpt``
     - Violation report
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - Result word valid, one cycle per word, no backpressure
   * - ``res_data``
     - out
     - 32
     - ``clk_core``
     - Result word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - Scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - 
     - Scan chain ends

A transfer takes place on a rising edge at which both valid and ready are high. A sender may lower valid before the transfer takes place. ``desc_data`` and ``rpt_data`` must be stable while valid is high and ready is low. Both ready outputs come straight from registers.

Descriptors
-----------

``desc_data[95:94]`` selects the kind of descriptor.

.. list-table::
   :header-rows: 1

   * - Bits
     - Lookup (``00``)
     - Configuration write (``01``)
     - Configuration read (``10``)
   * - 93
     - ``ipv6``, 1 for an IPv6 source
     - reserved, 0
     - reserved, 0
   * - 92:85
     - ``tenant``
     - reserved, 0
     - reserved, 0
   * - 84
     - reserved, 0
     - reserved, 0
     - reserved, 0
   * - 83:64
     - ``tag``, returned in the result
     - 83:76 reserved, 75:64 ``address``
     - 83:76 reserved, 75:64 ``address``
   * - 63:0
     - ``key``
     - ``data``
     - ignored

The key of an IPv4 source is its address in bits 63:32, with bits 31:0 zero. The key of an IPv6 source is bits 127:64 of its address. Reserved bits are ignored. Kind ``11`` is reserved and is answered with an error word.

Reports
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 80
     - ``ipv6``
   * - 79:64
     - ``weight``, unsigned
   * - 63:0
     - ``key``, as in a lookup

A report produces no result. Reports wait in a 128-entry FIFO until the core issues them. The FIFO holds at most 128 reports that the core has not issued, the one in its head register included. ``rpt_ready`` is low while the FIFO is full, during a reset of either domain and until the flush that follows it has completed (see Resets). When the core issues a report from a full FIFO, ``rpt_ready`` rises within four ``clk_rpt`` edges after the edge of that slot.

Results
-------

Every descriptor gives exactly one result word. A descriptor accepted at rising edge *n* of ``clk_core`` has its word on ``res_data`` with ``res_valid`` high from edge *n* + 15 to edge *n* + 16, so the lookup latency is 15 cycles and words leave in descriptor order. ``res_valid`` is low in every other cycle, and ``res_data`` is then 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Lookup
     - Configuration write
     - Configuration read
     - Error
   * - 31:30
     - ``00``
     - ``01``
     - ``10``
     - ``11``
   * - 29:28
     - ``class``
     - 0
     - 0
     - 0
   * - 27:20
     - ``tenant``
     - 27:16 ``address``
     - 27:16 ``address``
     - 27:16 ``address`` (bits 75:64 of the descriptor)
   * - 19:0
     - ``tag``
     - 15:0 zero
     - 15:0 read data
     - 15:0 zero

A configuration access to an address outside the four regions of the register map, or a descriptor of kind ``11``, is answered with an error word and changes nothing.

Scoring
-------

Level *l* keys on the prefix below. The key is masked to the prefix before hashing, for lookups and reports alike, and the IPv6 flag is part of the hashed value.

.. list-table::
   :header-rows: 1

   * - Level
     - IPv4 prefix
     - IPv4 key mask
     - IPv6 prefix
     - IPv6 key mask
   * - 0
     - /32
     - ``FFFFFFFF_00000000``
     - /64
     - ``FFFFFFFF_FFFFFFFF``
   * - 1
     - /24
     - ``FFFFFF00_00000000``
     - /56
     - ``FFFFFFFF_FFFFFF00``
   * - 2
     - /20
     - ``FFFFF000_00000000``
     - /48
     - ``FFFFFFFF_FFFF0000``
   * - 3
     - /16
     - ``FFFF0000_00000000``
     - /32
     - ``FFFFFFFF_00000000``

Each level holds ``ROWS`` rows (4 in this design) of 1,024 16-bit counters. Row *r* of every level hashes the 65-bit value ``{ipv6, masked key}`` with its own CRC-16, shifted in most significant bit first, starting from the row's seed, with no reflection and no final inversion. Bits 9:0 of the CRC are the counter index, bits 9:3 are the word and bits 2:0 the lane.

.. list-table::
   :header-rows: 1

   * - Row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Generator (``x^16`` implied)
     - ``8005``
     - ``1021``
     - ``3D65``
     - ``8BB7``
     - ``A097``
     - ``C867``
     - ``0589``
     - ``6F63``

The estimate of a level is the smallest of its row counters for the key. The score is

   S = max over levels l of floor(E_l x W_l / 4)

where E_l is the level's estimate and W_l is the tenant's 4-bit weight for that level (two fraction bits, so 4 stands for 1.0). The class is the number of the tenant's three thresholds that S exceeds: ``class = (S > T0) + (S > T1) + (S > T2)``.

A report of weight *w* applies a conservative update at every level. With *m* the estimate of the report's key at that level, U = min(m + w, 65535), and every row counter of the key becomes max(counter, U).

Sweep
-----

Every counter is halved (rounded down) once per sweep period. Software sets the period in ``clk_core`` cycles. The sweep takes effect, for every operation, at the slot of its first step: from then on, lookups and reports see every counter halved, although the hardware halves one word of 128 per step in idle slots (about 850 cycles per sweep at the full descriptor rate). To give that view, every operation carries the sweep's progress, and while a sweep is under way a counter whose word has not been swept yet is halved on reading, and a report writes max(counter, min(2U, 65535)) to it. When the sweep has passed, that counter holds the value that an instant sweep would give, except that a report of U above 32,767 to a not yet swept counter leaves 32,767 there.

A sweep is under way from the slot of its first step through the slot of its last step. A period that elapses while a sweep is under way or waiting is counted as an overrun, and one sweep waits to start when the current one ends. A period of 0 stops the period counter. Writing either half of the period restarts the count from zero. A write issued in slot *w* restarts the count at edge *w* + 1, so a period *P* elapses first at edge *w* + 1 + *P* and then every *P* edges. An elapse at edge *e* shows in ``STATUS`` bit 1 from a read in slot *e*, in ``STAT_OVERRUNS`` from a read in slot *e* + 1, and the sweep can take its first step in slot *e* + 1 at the earliest.

Issue and ordering
------------------

The core issues one operation per ``clk_core`` cycle, called a slot, in this priority: a descriptor, a report from the FIFO head, a sweep step. A descriptor accepted at edge *n* is issued in the slot of edge *n* + 1. A report is never issued within three slots after another report. Sweep steps need no spacing. All four levels execute the same slot sequence.

The slot order is the engine's order. Every operation sees the effect of every operation issued in an earlier slot and of none issued later, whatever the distance between them. This holds for the counters, the tenant table and every register. The following cases are stated in full because the pipeline forwards writes to reads within six slots.

.. list-table::
   :header-rows: 1

   * - Earlier slot
     - Later slot, 1 to 7 slots after
     - Outcome
   * - Report on a counter
     - Lookup of a key on that counter
     - The lookup sees the updated counter
   * - Report on a counter
     - Report on that counter (4 to 7 slots after, since 1 to 3 never occur)
     - The second minimum includes the first update
   * - Report on a word
     - Sweep step of that word
     - The updated counter is halved
   * - Sweep step of a word
     - Report or lookup on that word
     - The halved word is read, and the word counts as swept
   * - Clear step of a word
     - Any later operation on that word
     - The word reads zero (operations after a clear walk only, since the walk owns its slots)
   * - Lookup
     - Anything
     - A lookup writes nothing
   * - Configuration write of a seed or tenant entry
     - Lookup or report
     - The new seed or entry is used
   * - Any operation
     - Statistics read
     - The count includes every event in earlier slots and none of the read's own slot

A read of a memory word at the same clock edge at which that word is written returns the old word. The pipeline relies on this, so the memory models assert it.

Reports are issued at the earliest idle slot that the spacing allows once they reach the FIFO head. A report behind another reaches the head when that one is issued, so without descriptors a backlog is issued one report every four slots. A report accepted at a ``clk_rpt`` edge while the FIFO is otherwise empty can be issued no earlier than the third ``clk_core`` edge after it and no later than the eighth, given idle slots. The order of a report and a descriptor is therefore decided at issue, not at the ports.

Register map
------------

Configuration addresses are 12 bits wide. Every register returns 16 bits on a read. A write carries 64 bits of data, of which registers other than tenant entries use bits 15:0. A write to a register marked R is ignored and answered with a configuration write word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``000`` to ``3FF``
     - ``TENANT``
     - RW
     - 0
     - Tenant entry ``address[9:2]``, field ``address[1:0]``
   * - ``400``
     - ``CONTROL``
     - W
     - 0
     - Bit 0 starts a clear walk of every sketch counter. Reads 0.
   * - ``401``
     - ``STATUS``
     - R
     - 0
     - Bit 0 sweep under way, bit 1 sweep waiting (a period has elapsed and its sweep has not taken its first step), bits 15:8 FIFO occupancy seen by the core
   * - ``402``, ``403``
     - ``SWEEP_PERIOD``
     - RW
     - 0
     - Sweep period in ``clk_core`` cycles, bits 15:0 and 31:16
   * - ``404``
     - ``SWEEP_WORD``
     - R
     - 0
     - Words swept so far in the current sweep, 0 when no sweep is under way
   * - ``410``, ``411``
     - ``STAT_LOOKUPS``
     - R
     - 0
     - Lookups issued, low and high half
   * - ``412``, ``413``
     - ``STAT_REPORTS``
     - R
     - 0
     - Reports issued
   * - ``414``, ``415``
     - ``STAT_SWEEPS``
     - R
     - 0
     - Sweeps completed
   * - ``416``, ``417``
     - ``STAT_OVERRUNS``
     - R
     - 0
     - Sweep periods that elapsed while a sweep was under way or waiting
   * - ``418``, ``419``
     - ``STAT_CONFIG``
     - R
     - 0
     - Configuration reads and writes that are not answered with an error word
   * - ``800`` to ``BFF``
     - ``LEVEL``
     - RW
     - 
     - Partition register ``address[6:0]`` of level ``address[9:8]``, see below

Addresses from ``405`` to ``40F`` and from ``41A`` to ``41F`` read 0 and ignore writes. Every other address outside ``000`` to ``41F`` and ``800`` to ``BFF`` gives an error word. ``address[7]`` in the ``LEVEL`` region is ignored.

A tenant entry is written whole: a write to any of its four addresses stores ``data[63:0]`` as the entry. A read returns one field.

.. list-table::
   :header-rows: 1

   * - Field
     - Entry bits
     - Contents
   * - 0
     - 15:0
     - Level weights W_0 in bits 3:0 to W_3 in bits 15:12
   * - 1
     - 31:16
     - Threshold T0
   * - 2
     - 47:32
     - Threshold T1
   * - 3
     - 63:48
     - Threshold T2

Statistics counters are 32 bits wide and wrap. A read of a low half also copies that counter's high half into a holding register, and a read of any high half returns the holding register, so you read the low half first. Counters count from the end of the core reset. The clear walk does not reset them.

.. list-table::
   :header-rows: 1

   * - Partition register
     - Name
     - Access
     - Reset
     - Description
   * - ``00`` to ``07``
     - ``SEED``
     - RW
     - ``FFFF``
     - CRC seed of row 0 to 7. Rows at or above ``ROWS`` read 0 and ignore writes.
   * - ``08``
     - ``ROWS``
     - R
     - ``ROWS``
     - Number of rows
   * - ``10`` to ``1F``
     - 
     - 
     - 0
     - Reserved for per-level fields. Read 0, writes ignored. Revision 1 uses ``10`` (see Revision 1).

Other partition addresses read 0 and ignore writes.

Clear walks
-----------

A write of 1 to ``CONTROL`` bit 0 starts a clear walk. If the write is issued in slot *w*, ``desc_ready`` falls at edge *w*, one edge after the write was accepted. The walk starts in slot *w* + 1. Only a descriptor accepted at edge *w* is issued ahead of it, in slot *w* + 1, and the walk then starts in slot *w* + 2. A ``CONTROL`` write accepted at edge *w* restarts the walk, so one walk runs from slot *w* + 2. Slot *w* + 1 never takes a report or a sweep step. The walk writes zeros to words 0 to 127 of every row of every level in 128 consecutive slots, in which nothing else is issued, and ``desc_ready`` rises after the last step. Reports wait in the FIFO, and a sweep under way resumes after the walk where it stopped.

After a core reset an init walk clears the sketch in the same way and every tenant entry, in 256 slots, and ``desc_ready`` stays low until it ends.

Resets
------

Each reset input is asynchronous and is synchronized in its own clock domain, so its clock must run while it is asserted. Hold a reset low for at least four cycles of its own clock. In scan mode (``scan_mode`` = 1) both resets are held inactive inside the block.

A core reset alone (``rst_core_n`` low) proceeds as follows:

1. ``desc_ready`` falls within four ``clk_core`` edges after ``rst_core_n`` falls, and ``rpt_ready`` falls within four ``clk_rpt`` edges after that.
2. The core logic is reset at the eighth ``clk_core`` edge after the edge at which ``desc_ready`` fell. Results due before that edge are delivered, and later ones are dropped with their operations, so ``res_valid`` then stays low until the next descriptor's result. Every register takes its reset value, the statistics restart from zero, and every report still in the FIFO is dropped.
3. After ``rst_core_n`` rises, the init walk runs and ``desc_ready`` rises within 300 ``clk_core`` cycles. The FIFO is flushed during the init walk, so ``rpt_ready`` rises before ``desc_ready``.

A report domain reset alone (``rst_rpt_n`` low) proceeds as follows:

1. ``rpt_ready`` falls within four ``clk_rpt`` edges after ``rst_rpt_n`` falls. Two ``clk_rpt`` cycles later the write side is reset.
2. The reports still in the FIFO are dropped. Reports already issued complete, and lookups and configuration go on without a pause.
3. After ``rst_rpt_n`` rises, the FIFO is flushed by a handshake between the two domains, and ``rpt_ready`` rises within 24 ``clk_rpt`` cycles. The first report accepted after that is never dropped.

No port accepts a transfer while the logic behind it is in reset. A transfer accepted before its ready output fell is handled like any other, except that a reset that follows can drop it.

Report FIFO flush
-----------------

The FIFO keeps Gray-coded write and read pointers, each passed to the other domain through a two-flop synchronizer. A flush sets both pointers to zero while both sides are stopped, by a four-phase handshake between a request from the write side and an acknowledge from the core side:

1. The write side stops accepting. It raises its request once it sees the acknowledge low, which keeps a late acknowledge of an earlier flush from ending this one. It starts a flush when its own reset is applied, and when the core side asks for one after a core reset, also if that happens while the write side is ending a flush.
2. The core side sees the request, empties its head register, sets its read pointer to zero and raises its acknowledge.
3. The write side sees the acknowledge, sets its write pointer to zero and lowers its request in the same cycle.
4. The core side sees the request low and lowers its acknowledge one cycle later. The write side sees the acknowledge low and raises ``rpt_ready`` again, unless the core is still in reset.

The core side reads the FIFO only while its acknowledge, the synchronized request and its own flush request are all low, and the write side compares pointers only in normal operation, so the pointers' jumps to zero are never read as data. The acknowledge follows the synchronized request in every cycle, also during a core reset, so that a core reset never breaks a handshake under way. After a core reset the core side asks for a flush, and ``rpt_ready`` stays low until the core side has seen the write side's request.

A report accepted while ``rpt_ready`` was high can be dropped only when a reset of either domain begins before the core issues it. Every report accepted after ``rpt_ready`` rises at the end of a flush, including one in the first cycle, is issued exactly once and in order. ``rpt_ready`` is low before the core logic is reset because the eight-cycle delay of the core reset is longer than the path to the write side (one ``clk_core`` register and at most four ``clk_rpt`` edges), which holds for the clock frequencies of this document and not for any ratio.

This protocol was checked by the Murphi model of the FIFO, with every synchronized bit free to land one edge late, and the faults that the model found in earlier versions of it are listed in the design review.

Partition pre_sketch
--------------------

``wolffish_pre`` holds four instances of ``pre_sketch``, ``u_sketch_l0`` to ``u_sketch_l3``, one for each level. The top's issue stage drives the operation bus of every instance from a register, and every partition input and output is registered just inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset, active low, from a register of the top
   * - ``op_valid``
     - in
     - 1
     - An operation is in this slot
   * - ``op_kind``
     - in
     - 3
     - 0 lookup, 1 report, 2 sweep step, 3 clear step, 4 register write, 5 register read
   * - ``op_ipv6``
     - in
     - 1
     - IPv6 flag of a lookup or report
   * - ``op_key``
     - in
     - 64
     - Key, masked to this level's prefix
   * - ``op_value``
     - in
     - 16
     - Report weight, or register write data
   * - ``op_index``
     - in
     - 7
     - Word of a sweep or clear step, or register address
   * - ``op_sweep_active``
     - in
     - 1
     - A sweep is under way in this slot
   * - ``op_sweep_next``
     - in
     - 7
     - Number of words swept before this slot
   * - ``est_data``
     - out
     - 16
     - Estimate of a lookup, or read data of a register read, else 0
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain ends

An operation on the bus in the cycle after edge *k* gives its ``est_data`` in the cycle after edge *k* + 10. The partition's scan chains are chains 16 *l* to 16 *l* + 15 of the top's ``scan_in`` and ``scan_out`` for level *l*. Chains 64 to 70 are the top's own ``clk_core`` chains and chain 71 its ``clk_rpt`` chain.

Revision 1
----------

Revision 1 adds two changes to the base: a limit on the update of every partition, and report slots at the top. Everything else in this document holds for both. As long as software leaves every limit at its reset value and the core counts fewer than 96 reports in the FIFO, revision 1 behaves exactly like the base.

Update limit
~~~~~~~~~~~~

Each level has its own four-bit limit exponent *k* in partition register ``10``, ``LIMIT``. A report's update at that level is

   U = min(m + w, L), where L = 65535 for k = 0 and L = 2^k - 1 for k from 1 to 15

and every row counter of the key becomes max(counter, U), as in the base (section Scoring). *k* resets to 0, which keeps the base limit of 65,535 until you write it. Only reports use *k*. Lookups, sweep steps and clear steps work as in the base, and a write of *k* changes no counter.

.. list-table::
   :header-rows: 1

   * - Partition register
     - Name
     - Access
     - Reset
     - Description
   * - ``10``
     - ``LIMIT``
     - RW
     - 0
     - Bits 3:0 limit exponent *k* of this level. Bits 15:4 read 0.
   * - ``11`` to ``1F``
     - 
     - 
     - 0
     - Reserved. Read 0, writes ignored.

.. list-table::
   :header-rows: 1

   * - Level
     - Address of ``LIMIT``
     - Alias (``address[7]`` = 1)
   * - 0
     - ``810``
     - ``890``
   * - 1
     - ``910``
     - ``990``
   * - 2
     - ``A10``
     - ``A90``
   * - 3
     - ``B10``
     - ``B90``

A configuration write to one of these addresses stores ``data[3:0]`` as *k* of that level and ignores ``data[63:4]``. It is answered with a configuration write word that carries the address. A configuration read is answered with *k* in bits 3:0 of the read data and 0 in bits 15:4. Like every partition register access, it reaches only the level that ``address[9:8]`` names, travels in its slot on that level's op bus (``op_kind`` 4 or 5, ``op_index`` ``10``, ``op_value[3:0]`` the new *k*), returns its read data on ``est_data`` and counts in ``STAT_CONFIG``. A core reset sets *k* of every level to 0, and a clear walk leaves it as it is.

The base answers the same accesses as any reserved partition address: a write gives a write word and changes nothing, and a read returns 0, which is also what revision 1 returns after reset. To tell the two apart, write a nonzero *k* and read it back. On the base the read returns 0 and every update still saturates at 65,535.

*k* follows the slot order of section Issue and ordering like every register. The cases where it meets another rule are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of *k* issued between two reports to one counter, at any distance
     - The write governs the later report only, and the earlier report uses the old *k*. The later report takes U = min(*m* + *w*, L) with the new L, where its minimum *m* includes the earlier update. A row counter above L keeps its value. When both reports are of one key and the earlier update stands above the new L, *m* is above L, so U = L and no counter of the key changes.
   * - Two writes of *k* around one report, also in three consecutive slots
     - The report uses *k* of the earlier write. The later write governs only the reports after it.
   * - A report whose counters already stand above L, because they were raised before *k* was lowered
     - No counter is lowered. A row above L keeps its value, since max(counter, U) is at least the counter. When the minimum m is above L, U = L and no counter of the key changes. Lookups see such a value until sweeps have halved it below L.
   * - A report during a sweep to a counter whose word has not been swept yet (section Sweep)
     - The report writes max(counter, min(2U, 65535)) as in the base, and the doubled value is not limited to L. For *k* from 1 to 15, U is at most 32,767, so 2U fits in 16 bits. A counter that the report raises reads U until its word is swept and holds U after that. The exception of 32,767 arises only with *k* = 0.
   * - A write of *k* at one level
     - The other levels keep their own *k*, so one report can be limited at one level and not at another. The score takes each level's estimate as it stands.
   * - A write of *k*, then a read of ``LIMIT`` of that level
     - The read returns the value of the newest write in an earlier slot.
   * - A write of *k* and a lookup, sweep step or clear step, in either order
     - Neither affects the other, so their order is free.

Report slots
~~~~~~~~~~~~

When the report FIFO is nearly full, revision 1 makes descriptors give way to reports, so that reports take one slot in four.

Slots are numbered from the first step of the init walk after a core reset, which is slot 0, and slot *s* is issued at the *s*-th ``clk_core`` edge after it. Every slot whose number is a multiple of four is a report slot. The init walk ends with its step in slot 255, at whose edge ``desc_ready`` rises, so if *E* is that edge, the report slots are the slots of edges *E* + 1 + 4 *j*. Clear walks do not change the numbering.

The core counts the reports in the FIFO at every ``clk_core`` edge. A report counts from the third ``clk_core`` edge after the ``clk_rpt`` edge that accepted it, or from the fourth when its write pointer bit passes the synchronizer one edge late. A report still counts at the edge of the slot that issues it and no longer at the edge after that. The count is 0 while the core side takes part in a flush. ``STATUS`` bits 15:8 return the count loaded at the edge of the read's own slot, in the base as well.

Below, C(*e*) is the count loaded at edge *e*. Slot *m* is governed by the rule when C(*m* - 3) is 96 or more, and three rules then apply:

1. A governed slot that is not a report slot issues no report. Without a descriptor it takes a sweep step or stays idle.
2. Slots *m* - 2 and *m* - 1 before a governed report slot *m* issue no report, whether they are governed or not.
3. A governed report slot *m* is held for a report, unless slot *m* - 3 issued one. ``desc_ready`` then falls at edge *m* - 2 and rises again at edge *m* - 1, unless a walk, a reset or the rule keeps it low. No transfer takes place at edge *m* - 1, so slot *m* holds no descriptor, and it issues the FIFO head. If slot *m* - 3 issued a report, the spacing rules out a report in slot *m*, ``desc_ready`` is not lowered for it, and slot *m* follows the base rules.

A held report slot goes through these edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - *m* - 3
     - C(*m* - 3) of 96 or more is loaded. Slot *m* - 3 is issued without a report.
   * - *m* - 2
     - ``desc_ready`` falls. Slot *m* - 2 is issued without a report.
   * - *m* - 1
     - ``desc_ready`` rises, and no transfer takes place. Slot *m* - 1 is issued without a report.
   * - *m*
     - Slot *m* issues the FIFO head. A transfer can take place again.
   * - *m* + 1
     - The report no longer counts.

Rule 2 and the condition of rule 3 keep every report out of the three slots before a held report slot, so a held report slot always issues a report, unless a walk owns it or the core side has begun a flush (see the report domain reset below). A slot that is not governed and is not one of the two slots of rule 2 follows the base rules of section Issue and ordering. There is no hysteresis: the rule stops in the first slot whose count reads below 96 and starts again in the same way. Report slots are four slots apart, so with descriptors offered in every cycle and the count at 96 or more, reports take exactly one slot in four and descriptors the other three.

.. list-table::
   :header-rows: 1

   * - Count loaded at edge *m* - 3
     - Slot *m*
   * - 95 or less
     - Base rules, unless slot *m* is one of the two slots of rule 2. A report is issued in the earliest slot without a descriptor that the spacing allows.
   * - 96
     - Governed
   * - 97 or more
     - Governed

For example, with 97 reports counted at edge *m* - 3 and none arriving, report slot *m* issues one. The count at edge *m* + 1 is 96, so slot *m* + 4 is governed and issues another, and the count at edge *m* + 5 is 95, so slot *m* + 8 follows the base rules.

As a second example, let slot *m* - 5 issue a report that leaves C(*m* - 4) at 95, let one more report be counted at edge *m* - 3 and at every fourth edge after it, and let descriptors be offered at every edge except *m* - 2, *m* + 2 and so on. C(*m* - 3) is 96, and slot *m* - 3 holds a descriptor, so report slot *m* is held. Slot *m* - 1 holds no descriptor, and the spacing would allow a report there, but rule 2 keeps it free, so it takes a sweep step or stays idle. No transfer takes place at edge *m* - 1, the descriptor offered there is accepted at edge *m*, and slot *m* issues the head. C(*m* + 1) is 96 again, since the report of slot *m* leaves the count at the edge at which the next one is counted, so every later report slot is held and issues a report in the same way.

The cases where the rule meets another rule are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup latency
     - Every accepted descriptor is issued in the next slot and gives its result word 15 cycles after acceptance, as in the base. The rule only lowers ``desc_ready`` and never delays an accepted descriptor.
   * - Configuration access
     - An access is a descriptor, so it is never issued in a held report slot. It waits at the port for that cycle and keeps its place in the slot order. A read of ``STATUS`` or ``STAT_REPORTS`` in a later slot counts the report of a report slot.
   * - ``CONTROL`` write in slot *w* that starts a clear walk
     - The walk starts in slot *w* + 1 or *w* + 2 as in section Clear walks. A held report slot *w* + 1 holds no descriptor, so the walk starts there and the report waits until after the walk.
   * - Clear walk or init walk
     - The walk takes every slot, report slots included, and reports wait in the FIFO. ``desc_ready`` is low during the walk as in the base. It rises after the last step, or one edge later when the slot after next is a held report slot. The slot after the last step holds no descriptor, and when the slot after it is a held report slot, rule 2 leaves it a sweep step or nothing.
   * - Sweep
     - Sweep steps take the slots that hold neither a descriptor nor a report, including the slots that rules 1 and 2 keep free of reports. While descriptors are offered in every cycle and the rule governs, the sweep gets no slot, as in the base when descriptors fill every slot, and a period that elapses then counts as an overrun.
   * - Spacing of four slots
     - The spacing holds in every slot. A report issued under the base rules in slot *m* - 3 leaves report slot *m* to the base rules (rule 3). Every report slot whose ``desc_ready`` falls issues a report.
   * - No report waiting in a held report slot
     - This happens only at the start of a flush, in the two slots after the core side has emptied its head register (see the report domain reset below). ``desc_ready`` is low all the same, and the slot takes a sweep step or stays idle.
   * - Core reset while the FIFO holds more than 96 reports
     - ``desc_ready`` falls and every report in the FIFO is dropped, as in section Resets. Slots before the core logic is reset may still issue reports by the rule, and the reset and the init walk clear their effect. The count restarts at 0, and the slot numbering restarts with the init walk.
   * - Report domain reset while the FIFO holds more than 96 reports
     - ``rpt_ready`` falls and the write side starts a flush, as in section Resets. The core side follows the rule until it sees the flush request. Let *X* be the next edge, at which it empties its head register, so C(*X*) = 0. Slot *X* and the two slots after it can still be governed. Slot *X* is issued at that edge with the head as it stood, so a held report slot *X* issues the head report, which the flush does not drop. Slots *X* + 1 and *X* + 2 issue no report, and a held report slot among them has ``desc_ready`` low and takes a sweep step or stays idle. Slot *X* + 3 follows the base rules. Which of the FIFO's other reports are issued before the flush and which are dropped depends on the phase of the two clocks and is free, as in the base. Lookups and configuration accesses go on in every other slot.

The report FIFO, ``rpt_ready`` and the flush handshake are the same as in the base.
