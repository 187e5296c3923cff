diff --git a/signoff/pre_sketch.toml b/signoff/pre_sketch.toml
index e29f72f..e869c78 100644
--- a/signoff/pre_sketch.toml
+++ b/signoff/pre_sketch.toml
@@ -59,4 +59,4 @@ files = [
   "tb/wolffish_pre_tb.sv",
 ]
 defines = ["REVISION_1"]
-plusargs = ["+test=limit"]
+plusargs = ["+test=limit", "+test=slots +seed=1", "+test=slots +seed=2"]
diff --git a/signoff/wolffish_pre.toml b/signoff/wolffish_pre.toml
index 49d04ce..3a4d7d8 100644
--- a/signoff/wolffish_pre.toml
+++ b/signoff/wolffish_pre.toml
@@ -90,4 +90,4 @@ reason = "a reserved bit of every descriptor kind, which the interface specifica
 top = "wolffish_pre_tb"
 files = ["model/pre_model_pkg.sv", "tb/wolffish_pre_tb.sv"]
 defines = ["REVISION_1"]
-plusargs = ["+test=limit"]
+plusargs = ["+test=limit", "+test=slots +seed=1", "+test=slots +seed=2"]
diff --git a/tb/pre_tb_engine.svh b/tb/pre_tb_engine.svh
index a37438f..df9c9cc 100644
--- a/tb/pre_tb_engine.svh
+++ b/tb/pre_tb_engine.svh
@@ -26,6 +26,7 @@
 
   localparam int CAPTURE_STATUS = 1;
   localparam int CAPTURE_USER = 2;
+  localparam int CAPTURE_PROVISIONAL = 900;
 
   localparam int PROBE_TENANT = 128;
   localparam int CHECK_TENANT = 200;
@@ -47,6 +48,9 @@
 
   pre_model live;
   pre_model shadow;
+
+  // FIFO count and slot phase as each bound of the report arbiter sees them
+  pre_model rule_view [2];
   virtual pre_bench_if bus;
 
   function new(virtual pre_bench_if bus);
@@ -54,6 +58,8 @@
     live = new();
     shadow = new();
     spare = new();
+    rule_view[EARLY] = new();
+    rule_view[LATE] = new();
     solver_init();
   endfunction
 
@@ -150,6 +156,13 @@
   function void report_side_checks();
     if (rpt_low_from >= 0 && rpt_edges >= rpt_low_from && (rpt_low_until < 0 || rpt_edges <= rpt_low_until) && bus.rpt_ready !== 1'b0)
       fail($sformatf("rpt_ready is %b at report edge %0d, %s", bus.rpt_ready, rpt_edges, rpt_low_reason));
+    if (drop_at_rise && bus.rpt_ready === 1'b1 && bus.rst_rpt_n === 1'b1) begin
+      skip_dropped(LATE);
+      drop_unissued(arbiter_head[LATE], 1);
+      kept_from = report_log.size();
+      drop_at_rise = 0;
+      close_flush_window();
+    end
     if (bus.rpt_ready === 1'b1 && !rpt_seen_high) rpt_rise_edges = rpt_edges;
     if (bus.rpt_ready === 1'b1) rpt_seen_high = 1;
     if (rpt_rise_by >= 0 && rpt_edges > rpt_rise_by && !rpt_seen_high) begin
@@ -185,7 +198,8 @@
 
     // Drop every earlier report at the first rise after the last reset
     if (bus.rpt_ready === 1'b1 && !flush_was_high && flush_pending && !pins_low) begin
-      drop_unissued(flush_log_start);
+      drop_unissued(flush_log_start, 1);
+      close_flush_window();
       flush_pending = 0;
       flush_risen = 1;
       phase($sformatf("rpt_ready rose at report edge %0d, %0d reports of the case dropped", rpt_edges, report_log.size() - flush_log_start));
@@ -210,6 +224,7 @@
     if (report_take) begin
       report_log.push_back('{bus.rpt_data, edges, 1'b0});
       report_taken = 1;
+      for (int which = 0; which < 2; which++) rule_view[which].fifo_accept(edges);
     end
   endfunction
 
@@ -228,8 +243,15 @@
   endfunction
 
   // Drop every report not yet issued, as a reset of either domain does
-  function void drop_unissued(int from);
+  // The edge at which a report flush empties the head register is not seen
+  // at the ports. The views take the rise of rpt_ready as that edge, so the
+  // counts before it stand for the three slots after it.
+  function void drop_unissued(int from, bit report_domain = 0);
     for (int number = from; number < report_log.size(); number++) report_log[number].dropped = 1;
+    for (int which = 0; which < 2; which++) begin
+      if (report_domain) rule_view[which].fifo_flush_at(edges);
+      else rule_view[which].fifo_flush();
+    end
   endfunction
 
   // Early and late bounds of the report arbiter
@@ -248,10 +270,11 @@
     skip_dropped(which);
     if (slot <= arbiter_owned[which]) return 0;
     if (arbiter_head[which] >= report_log.size()) return 0;
-    if (slot < arbiter_last[which] + 4) return 0;
+    if (!rule_view[which].report_allowed(slot, arbiter_last[which], which == LATE)) return 0;
     if (slot < report_log[arbiter_head[which]].seen + arbiter_delay[which]) return 0;
     arbiter_head[which]++;
     arbiter_last[which] = slot;
+    rule_view[which].fifo_issue(slot);
     return 1;
   endfunction
 
@@ -271,12 +294,68 @@
 
   function void apply_next();
     while (applied < report_log.size() && report_log[applied].dropped) applied++;
+    if (applied == provisional) return;
     if (applied < report_log.size()) begin
       live.report(report_log[applied].data);
       applied++;
     end
   endfunction
 
+  // Report slot bookkeeping
+  // During a report reset the last report that an idle slot takes stays in
+  // doubt, because the flush empties the head register at an edge that the
+  // ports do not show. It is applied once a STAT_REPORTS read tells.
+  int provisional = -1;
+  bit rpt_flush_window = 0;
+  longint rpt_flush_until = -1;
+
+  // Keep the rule checks loose for the three slots that the old counts still govern
+  function void close_flush_window();
+    rpt_flush_window = 0;
+    rpt_flush_until = edges + 3;
+  endfunction
+
+  function bit flush_window();
+    return rpt_flush_window || edges <= rpt_flush_until;
+  endfunction
+  bit drop_at_rise = 0;
+  longint closed_slots = 0;
+  longint closed_first = -1;
+  longint closed_last = -1;
+
+  function void hold_provisional();
+    if (provisional >= 0) begin
+      provisional = -1;
+      apply_next();
+    end
+    while (applied < report_log.size() && report_log[applied].dropped) applied++;
+    provisional = applied;
+  endfunction
+
+  function void resolve_provisional(bit issued);
+    int number;
+    number = provisional;
+    provisional = -1;
+    if (issued) apply_next();
+    else report_log[number].dropped = 1;
+  endfunction
+
+  // Expect either outcome of the provisional report in a lookup or a STAT_REPORTS read
+  function void provisional_entry(bit [95:0] data, inout expected_t entry);
+    if (data[95:94] == KIND_LOOKUP) begin
+      spare.copy(live);
+      spare.report(report_log[provisional].data);
+      entry.classes = 0;
+      entry.classes[entry.word[29:28]] = 1;
+      entry.classes[spare.lookup_class(data[93], data[63:0], live.tenant[data[92:85]])] = 1;
+      entry.kind = CHECK_SET;
+    end else if (data[95:94] == KIND_READ && data[75:64] == ADDR_STAT_REPORTS) begin
+      entry.kind = CHECK_RANGE;
+      entry.low = int'(entry.word[15:0]);
+      entry.high = int'(entry.word[15:0]) + 1;
+    end
+  endfunction
+
   // Reports the core has issued, counted as STAT_REPORTS does
   int issued_base = 0;
   int applied_base = 0;
@@ -479,28 +558,60 @@
     return 12'h800 | 12'(level << 8) | 12'(register_number);
   endfunction
 
-  // Reports the core has seen in the FIFO at a slot, or -1 while the synchronizer may still be moving
+  // Reports the core counts at a slot's edge, or -1 while the two bounds differ or a flush may be under way
   function int occupancy_at(longint slot);
     int count;
-    count = 0;
-    if (arbiter_head[EARLY] != arbiter_head[LATE]) return -1;
-    if (report_queue.size() > 0) return -1;
-    for (int number = arbiter_head[LATE]; number < report_log.size(); number++) begin
-      if (report_log[number].dropped) continue;
-      if (slot >= report_log[number].seen + 3 && slot < report_log[number].seen + 8) return -1;
-      if (slot >= report_log[number].seen + 8) count++;
-    end
+    count = rule_view[EARLY].occupancy(slot, 0);
+    if (flush_window() || count != rule_view[LATE].occupancy(slot, 1)) return -1;
     return count;
   endfunction
 
+  // Slots after which the early bound had issued a report that the late bound had not
+  bit split_heads [longint];
+
+  // Whether both bounds close desc_ready for a slot's descriptor
+  // A report that the early bound issued and the late bound still holds may
+  // have been issued in slot - 3 by the design, which keeps desc_ready up,
+  // so such a slot is not required to close.
+  function bit rule_closes(longint slot);
+    if (split_heads.exists(slot - 3)) return 0;
+    return !rule_view[EARLY].desc_ready_open(slot, 0) && !rule_view[LATE].desc_ready_open(slot, 1);
+  endfunction
+
+  function bit rule_may_close(longint slot);
+    return !rule_view[EARLY].desc_ready_open(slot, 0) || !rule_view[LATE].desc_ready_open(slot, 1);
+  endfunction
+
+  // Forget reports whose acceptance and issue no longer move the count
+  function void trim_views(longint slot);
+    longint oldest;
+    if (split_heads.size() > 0 && split_heads.first(oldest) && oldest < slot - 16) split_heads.delete(oldest);
+    for (int which = 0; which < 2; which++)
+      while (rule_view[which].fifo_seen.size() > 0 && rule_view[which].fifo_issued.size() > 0 &&
+             rule_view[which].fifo_seen[0] + 4 < slot - 16 && rule_view[which].fifo_issued[0] < slot - 16) begin
+        void'(rule_view[which].fifo_seen.pop_front());
+        void'(rule_view[which].fifo_issued.pop_front());
+      end
+  endfunction
+
+  // Heads of the two bounds, which can cross by one report for a few slots where the rule starts or stops
+  function int head_low();
+    return (arbiter_head[EARLY] < arbiter_head[LATE]) ? arbiter_head[EARLY] : arbiter_head[LATE];
+  endfunction
+
+  function int head_high();
+    return (arbiter_head[EARLY] > arbiter_head[LATE]) ? arbiter_head[EARLY] : arbiter_head[LATE];
+  endfunction
+
   // Classes a lookup can give for each report count the timing allows
   function window_event_t window_lookup(bit [95:0] data);
     window_event_t item;
     bit [63:0] entry;
     entry = live.tenant[data[92:85]];
     skip_dropped(LATE);
-    while (applied < arbiter_head[LATE]) apply_next();
-    item = '{kind: EVENT_LOOKUP, low: applied, high: arbiter_head[EARLY], classes: 0, actual: 0, anchor: 0, ready: 0, skip: 0};
+    skip_dropped(EARLY);
+    while (applied < head_low()) apply_next();
+    item = '{kind: EVENT_LOOKUP, low: applied, high: head_high(), classes: 0, actual: 0, anchor: 0, ready: 0, skip: 0};
     if (item.high > item.low + 7) begin
       fail("bench: more than eight reports may or may not precede a lookup");
       item.high = item.low + 7;
@@ -530,6 +641,7 @@
     errors_before = live.config_errors;
     if (check_mode == MODE_STRICT) begin
       entry.word = live.descriptor(data);
+      if (provisional >= 0) provisional_entry(data, entry);
     end else if (kind == KIND_LOOKUP) begin
       live.stat[STAT_LOOKUPS]++;
       entry.word = lookup_word(0, data[92:85], data[83:64]);
@@ -545,7 +657,7 @@
       if (kind == KIND_READ && address >= ADDR_STAT_LOOKUPS && address < 12'h41A) begin
         if (check_mode == MODE_FORMAT) entry.mask[15:0] = 0;
         if (check_mode == MODE_WINDOW && address == ADDR_STAT_REPORTS) begin
-          item = '{kind: EVENT_ANCHOR, low: arbiter_head[LATE], high: arbiter_head[EARLY], classes: 0, actual: 0, anchor: 0,
+          item = '{kind: EVENT_ANCHOR, low: head_low(), high: head_high(), classes: 0, actual: 0, anchor: 0,
                    ready: 0, skip: 0};
           entry.kind = CHECK_ANCHOR;
           entry.event_number = add_event(item);
@@ -596,7 +708,14 @@
       content = SLOT_WALK;
       return;
     end
-    if (walk_request >= 0 && slot == walk_request + 1 && !accepted) fail("bench: no descriptor right after the clear command");
+    trim_views(slot);
+
+    // Start the walk in the slot after the clear command unless a descriptor holds it
+    if (walk_request >= 0 && slot == walk_request + 1 && !accepted) begin
+      start_walk(slot + 127);
+      content = SLOT_WALK;
+      return;
+    end
     if (accepted) begin
       content = SLOT_DESCRIPTOR;
       descriptors_accepted++;
@@ -604,6 +723,7 @@
     end else begin
       early = arbiter_offer(EARLY, slot);
       late = arbiter_offer(LATE, slot);
+      if (arbiter_head[EARLY] > arbiter_head[LATE] && !late) split_heads[slot] = 1;
       if (slot <= walk_end) content = SLOT_WALK;
       else if (early && late) content = SLOT_REPORT;
       else if (early || late) content = SLOT_UNSURE;
@@ -611,18 +731,21 @@
       if (check_mode == MODE_STRICT) begin
         if (content == SLOT_UNSURE && allow_unsure == 0) fail($sformatf("bench: slot %0d may or may not take a report", slot));
         if (content == SLOT_UNSURE && live.sweep_pending()) fail($sformatf("bench: slot %0d may or may not take a sweep step", slot));
-        if (late) apply_next();
+        if (late && rpt_flush_window) hold_provisional();
+        else if (late) apply_next();
         if (content == SLOT_SWEEP) live.sweep_step();
       end
     end
-    if (walk_request >= 0 && slot == walk_request + 1) begin
-      for (int word = 0; word < WORDS; word++) live.clear_step(word);
-      walk_end = slot + 128;
-      walk_watch = walk_end;
-      arbiter_owned[EARLY] = walk_end;
-      arbiter_owned[LATE] = walk_end;
-      walk_request = -1;
-    end
+    if (walk_request >= 0 && slot == walk_request + 1) start_walk(slot + 128);
+  endfunction
+
+  function void start_walk(longint last);
+    for (int word = 0; word < WORDS; word++) live.clear_step(word);
+    walk_end = last;
+    walk_watch = walk_end;
+    arbiter_owned[EARLY] = walk_end;
+    arbiter_owned[LATE] = walk_end;
+    walk_request = -1;
   endfunction
 
   // Walk checks on desc_ready, from the edge of the clear command's slot
@@ -635,7 +758,22 @@
       walk_watch = -1;
     end
     core_reset_checks();
-    if (ready_required && bus.desc_ready !== 1'b1) fail($sformatf("desc_ready is %b in normal operation", bus.desc_ready));
+    rule_checks(edges + 2);
+  endfunction
+
+  // Check desc_ready against the governed report slots
+  // A report reset may have emptied the count already, so a slot that both
+  // bounds govern may then stay open.
+  function void rule_checks(longint slot);
+    if (rule_may_close(slot) && bus.desc_ready === 1'b0) begin
+      closed_slots++;
+      if (closed_first < 0) closed_first = slot;
+      closed_last = slot;
+    end
+    if (rule_closes(slot) && !flush_window() && bus.desc_ready === 1'b1)
+      fail($sformatf("desc_ready is 1 at edge %0d, before the governed report slot %0d", edges + 1, slot));
+    if (ready_required && bus.desc_ready !== 1'b1 && !rule_may_close(slot))
+      fail($sformatf("desc_ready is %b in normal operation, before slot %0d", bus.desc_ready, slot));
   endfunction
 
   task drive(input bit valid, input bit [95:0] data, output bit accepted, output int content);
@@ -665,14 +803,14 @@
   endfunction
 
   // Results due up to eight cycles after desc_ready fell must appear, later ones must not
-  function void apply_drop_rule(longint fall);
+  function void apply_drop_rule(longint fall, longint fall_late);
     expected_t kept[$];
     expected_t entry;
     int removed;
     removed = 0;
     while (expected.size() > 0) begin
       entry = expected.pop_front();
-      if (entry.accepted + 15 >= fall + 11) begin
+      if (entry.accepted + 15 >= fall_late + 11) begin
         if (entry.kind == CHECK_WINDOW || entry.kind == CHECK_ANCHOR) skip_event(entry.event_number);
         removed++;
         continue;
@@ -685,7 +823,9 @@
   endfunction
 
   function void wake_up();
+    int content;
     live.reset();
+    for (int which = 0; which < 2; which++) rule_view[which].walk_begin(edges - 255);
     arbiter_owned[LATE] = edges;
     issued_base = 0;
     applied_base = applied;
@@ -694,16 +834,26 @@
     last_slot = -1;
     wake_edges = edges;
     phase($sformatf("desc_ready rose %0d cycles after rst_core_n rose", edges - core_release_edges));
+
+    // Give the slot right after the init walk to the arbiter, since no descriptor can reach it
+    allow_unsure++;
+    process_slot(edges + 1, 0, 0, content);
+    allow_unsure--;
   endfunction
 
   function void core_reset_checks();
     if (!core_reset_active) return;
+    // Find the reset's fall of desc_ready
+    // A low before a governed report slot is taken as the reset's only from
+    // the fourth edge after rst_core_n fell. desc_ready may have fallen for
+    // the rule an edge before the reset reached it, so the fall is known to
+    // lie between two edges.
     if (desc_fall_seen < 0) begin
-      if (bus.desc_ready === 1'b0 && desc_fall_edges > core_fall_edges) begin
-        desc_fall_seen = desc_fall_edges;
-        if (desc_fall_edges > core_fall_edges + 4) fail($sformatf("desc_ready fell %0d edges after rst_core_n", desc_fall_edges - core_fall_edges));
-        apply_drop_rule(desc_fall_edges);
-        rpt_low_from = desc_fall_rpt_edges + 4;
+      if (bus.desc_ready === 1'b0 && edges > core_fall_edges && (!rule_may_close(edges + 2) || edges >= core_fall_edges + 4)) begin
+        desc_fall_seen = (desc_fall_edges > core_fall_edges) ? desc_fall_edges : core_fall_edges + 1;
+        if (desc_fall_seen > core_fall_edges + 4) fail($sformatf("desc_ready fell %0d edges after rst_core_n", desc_fall_seen - core_fall_edges));
+        apply_drop_rule(desc_fall_seen, edges);
+        rpt_low_from = ((desc_fall_seen == edges) ? desc_fall_rpt_edges : rpt_edges) + 4;
         if (core_release_edges < 0) rpt_low_until = -1;
         rpt_low_reason = "after the core reset began";
       end else if (edges >= core_fall_edges + 4) begin
@@ -851,6 +1001,22 @@
     end
   endtask
 
+  // Read STAT_REPORTS to learn whether the report in doubt was issued
+  task settle_provisional();
+    int certain;
+    if (provisional < 0) return;
+    certain = int'(live.stat[STAT_REPORTS][15:0]);
+    capture_next = CAPTURE_PROVISIONAL;
+    override_entry = '{accepted: 0, word: answer_word(KIND_READ, ADDR_STAT_REPORTS, 0), mask: '1, kind: CHECK_RANGE, classes: 0,
+                       low: certain, high: certain + 1, event_number: 0, capture: 0, optional: 0, lookup: 0};
+    override_set = 1;
+    config_read(ADDR_STAT_REPORTS);
+    fill(17);
+    if (int'(captured[CAPTURE_PROVISIONAL][15:0]) != certain) phase($sformatf("report %0d was issued before the flush", provisional));
+    else phase($sformatf("report %0d was dropped by the flush", provisional));
+    resolve_provisional(int'(captured[CAPTURE_PROVISIONAL][15:0]) != certain);
+  endtask
+
   // Let every pushed report issue, with no descriptor between them
   task settle_reports();
     int guard;
@@ -1137,6 +1303,7 @@
   // Reset of both domains at the start of a run
   task initial_reset();
     int guard;
+    longint init_rise;
     bus.rst_core_n = 0;
     bus.rst_rpt_n = 0;
     repeat (20) @(negedge bus.clk_core);
@@ -1154,6 +1321,7 @@
         break;
       end
     end
+    init_rise = edges;
     guard = 0;
     while (bus.rpt_ready !== 1'b1 && guard < 400) begin
       @(negedge bus.clk_core);
@@ -1161,6 +1329,7 @@
     end
     if (bus.rpt_ready !== 1'b1) fail("rpt_ready did not rise after reset");
     live.reset();
+    for (int which = 0; which < 2; which++) rule_view[which].walk_begin(init_rise - 255);
     drop_unissued(0);
     arbiters_reset();
     issued_base = 0;
@@ -1175,8 +1344,8 @@
 
   task finish_run();
     drain();
-    phase($sformatf("done: %0d descriptors, %0d results, %0d reports accepted, %0d errors",
-                    descriptors_accepted, results_seen, report_log.size(), errors));
+    phase($sformatf("done: %0d descriptors, %0d results, %0d reports accepted, %0d governed report slots, %0d errors",
+                    descriptors_accepted, results_seen, report_log.size(), closed_slots, errors));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
diff --git a/tb/pre_tb_revision.svh b/tb/pre_tb_revision.svh
index c7fe7c9..edd815b 100644
--- a/tb/pre_tb_revision.svh
+++ b/tb/pre_tb_revision.svh
@@ -339,3 +339,418 @@
     probe(1, key);
     config_read(ADDR_STAT_CONFIG);
   endtask
+
+  // Report slots
+  bit [63:0] slot_keys[$];
+
+  task push_fresh(int count);
+    bit [63:0] key;
+    for (int number = 0; number < count; number++) begin
+      key = random64();
+      slot_keys.push_back(key);
+      push_report(1, key, 16'(100 + slot_keys.size() % 900));
+    end
+  endtask
+
+  // Fill the slots until every pushed report is in the FIFO and both bounds count it
+  task fill_until_counted();
+    int guard;
+    guard = 0;
+    while (!(reports_all_in() && occupancy_at(last_slot + 1) >= 0 &&
+             (report_log.size() == 0 || report_log[report_log.size() - 1].seen + 4 < last_slot + 1))) begin
+      fill(1);
+      guard++;
+      if (guard > 600) begin
+        fail("bench: the pushed reports were never counted");
+        break;
+      end
+    end
+  endtask
+
+  function void expect_count(int wanted, string where);
+    if (occupancy_at(last_slot + 1) != wanted)
+      fail($sformatf("bench: %0d reports counted %s, not %0d", occupancy_at(last_slot + 1), where, wanted));
+  endfunction
+
+  // The count of the next slot by the late bound, the lower of the two
+  function int lowest_count();
+    return rule_view[LATE].occupancy(last_slot + 1, 1);
+  endfunction
+
+  task status_reads(int count);
+    repeat (count) config_read(ADDR_STATUS);
+  endtask
+
+  // Descriptors of every kind in a cycle of seven, so each kind meets each slot of four
+  int mixed_count = 0;
+
+  task mixed(int count);
+    for (int number = 0; number < count; number++) begin
+      mixed_count++;
+      case (mixed_count % 7)
+        0: config_write(tenant_address(8'(30 + mixed_count % 4), 2'(mixed_count % 4)), random_entry());
+        1: config_read(ADDR_STAT_REPORTS);
+        2: config_read(ADDR_STATUS);
+        3: limit_write(mixed_count % LEVELS, (mixed_count / 7) % 16);
+        4: config_read(limit_address(mixed_count % LEVELS));
+        5: lookup(1, slot_keys[slot_keys.size() - 1 - mixed_count % 8], 8'(30 + mixed_count % 4));
+        default: lookup(1, filler_keys[mixed_count % 4], FILLER_TENANT);
+      endcase
+    end
+  endtask
+
+  // Check the governed report slots and the reports issued since a phase began
+  task expect_governed(longint closed_before, int reports_before, int wanted, string what);
+    phase($sformatf("%s: %0d governed report slots, %0d reports issued", what, closed_slots - closed_before,
+                    int'(live.stat[STAT_REPORTS]) - reports_before));
+    if (closed_slots - closed_before != wanted) fail($sformatf("%s: %0d governed report slots, not %0d", what, closed_slots - closed_before, wanted));
+    if (int'(live.stat[STAT_REPORTS]) - reports_before != wanted)
+      fail($sformatf("%s: %0d reports issued, not %0d", what, int'(live.stat[STAT_REPORTS]) - reports_before, wanted));
+  endtask
+
+  // Hold descriptors until the next slot to drive stands at an offset before a report slot
+  task align_before_report_slot(int offset);
+    int guard;
+    guard = 0;
+    while (!rule_view[LATE].report_slot(last_slot + 1 + offset) || rule_may_close(last_slot + 1)) begin
+      fill(1);
+      guard++;
+      if (guard > 8) break;
+    end
+  endtask
+
+  int walk_held;
+  logic walk_rpt_ready;
+
+  // A clear walk with the FIFO above 96, its command one to three slots before a held report slot
+  task walk_in_rule(int offset, bit follow);
+    longint command;
+    align_before_report_slot(offset);
+    if (lowest_count() < 100) fail($sformatf("bench: %0d reports counted before the walk", lowest_count()));
+    ready_required = 0;
+    config_write(ADDR_CONTROL, 1);
+    command = last_slot;
+    if (follow) fill(1);
+    repeat (128) idle(SLOT_WALK);
+    walk_held = occupancy_at(last_slot + 1);
+    walk_rpt_ready = bus.rpt_ready;
+    phase($sformatf("clear command in slot %0d, walk in slots %0d to %0d, %0d reports counted at its end", command, last_slot - 127,
+                    last_slot, walk_held));
+    idle(SLOT_ANY);
+    ready_required = 1;
+  endtask
+
+  // A report issued three slots before a report slot that the 96th report governs
+  // The 96th report counts from edge seen + 3 or seen + 4, so report slot
+  // seen + 8 is governed while slot seen + 5 still follows the base rules.
+  // The report in seen + 5 must keep desc_ready up for seen + 8, which then
+  // takes the first step of the waiting sweep. Other phases are passed over.
+  task case_spacing();
+    longint seen;
+    longint closed_before;
+    int reports_before;
+    int attempt;
+    attempt = 0;
+    forever begin
+      closed_before = closed_slots;
+      reports_before = int'(live.stat[STAT_REPORTS]);
+      push_fresh(1);
+      while (!reports_all_in()) fill(1);
+      seen = report_log[report_log.size() - 1].seen;
+      if (last_slot + 1 <= seen + 5 && rule_view[LATE].report_slot(seen + 8)) begin
+        while (last_slot + 1 < seen + 5) fill(1);
+        idle(SLOT_REPORT);
+        fill(2);
+        if (!rule_view[EARLY].rule_governs(seen + 8, 0) || !rule_view[LATE].rule_governs(seen + 8, 1))
+          fail($sformatf("bench: report slot %0d is not governed", seen + 8));
+        idle(SLOT_SWEEP);
+        config_read(ADDR_STAT_REPORTS);
+        fill(15);
+        phase($sformatf("report in slot %0d, governed report slot %0d: %0d held, %0d reports issued", seen + 5, seen + 8,
+                        closed_slots - closed_before, int'(live.stat[STAT_REPORTS]) - reports_before));
+        if (closed_slots != closed_before) fail($sformatf("report slot %0d was held after a report in slot %0d", seen + 8, seen + 5));
+        if (int'(live.stat[STAT_REPORTS]) - reports_before != 1) fail("bench: the spacing case issued more than its one report");
+        expect_count(95, "after the spacing case");
+        break;
+      end
+      phase($sformatf("report counted from edge %0d, next slot %0d: passed over", seen + 3, last_slot + 1));
+      fill(17 + attempt % 3);
+      expect_count(95, "after a passed over phase");
+      attempt++;
+      if (attempt == 12) begin
+        fail("bench: no phase of the report slots allowed the spacing case");
+        break;
+      end
+    end
+  endtask
+
+  // A clear walk below 96, with or without a descriptor in the slot after the command
+  // Returns the edge at which desc_ready rose, counted from the command's slot.
+  task walk_plain(bit follow, output longint rise);
+    longint command;
+    longint first_step;
+    string how;
+    ready_required = 0;
+    config_write(ADDR_CONTROL, 1);
+    command = last_slot;
+    if (follow) fill(1);
+    first_step = last_slot + 1;
+    repeat (128) idle(SLOT_WALK);
+    rise = -1;
+    for (int guard = 0; guard < 16 && rise < 0; guard++) begin
+      if (bus.desc_ready === 1'b1) rise = edges - command;
+      else idle(SLOT_ANY);
+    end
+    how = follow ? "with" : "without";
+    phase($sformatf("clear command in slot %0d %s a descriptor after it, walk from slot %0d, desc_ready high at edge w + %0d",
+                    command, how, first_step, rise));
+    if (first_step != command + (follow ? 2 : 1)) fail($sformatf("bench: the walk starts in slot %0d", first_step));
+    ready_required = 1;
+  endtask
+
+  // One report counted per report slot, descriptors in every slot but the one before a report slot
+  // A report pushed some slots ahead of a report slot m must count in both
+  // bounds by edge m + 1, where the one issued in slot m leaves the count.
+  // The lead is trimmed after each report so that it counts from edge m - 1
+  // or m, one edge early, because clk_rpt moves the acceptance by an edge.
+  // Reports accepted but not yet counted by the late bound
+  function int flight();
+    int count;
+    count = 0;
+    foreach (report_log[number]) if (!report_log[number].dropped && report_log[number].seen + 4 > last_slot + 1) count++;
+    return count;
+  endfunction
+
+  task case_steady(int groups, int checked);
+    longint targets[$];
+    longint target;
+    longint closed_before;
+    longint slot;
+    int reports_before;
+    int lead;
+    int logged;
+    int exact;
+    int held;
+    int wrong;
+    bit accepted;
+    int content;
+    lead = 6;
+    logged = report_log.size();
+    exact = 0;
+    held = 0;
+    wrong = 0;
+
+    // Raise the count to 97 behind descriptors
+    push_fresh(97 - lowest_count());
+    fill_until_counted();
+    logged = report_log.size();
+    closed_before = closed_slots;
+    reports_before = int'(live.stat[STAT_REPORTS]);
+    for (int step = 0; step < 4 * groups; step++) begin
+      slot = last_slot + 1;
+
+      // Push the next report and trim the lead from the last one logged
+      // A push is left out while the count with the reports in flight
+      // already stands above 96.
+      if (rule_view[LATE].report_slot(slot + lead) && lowest_count() + flight() <= 96) begin
+        targets.push_back(slot + lead);
+        push_fresh(1);
+      end
+      if (report_log.size() > logged && targets.size() > 0) begin
+        target = targets.pop_front();
+        logged = report_log.size();
+        if (report_log[logged - 1].seen + 4 > target && lead < 12) lead++;
+        else if (report_log[logged - 1].seen + 4 < target - 1 && lead > 1) lead--;
+      end
+
+      // Start the checked groups at a report slot
+      if (step == 4 * (groups - checked)) begin
+        while (!rule_view[LATE].report_slot(last_slot + 1)) begin
+          drive(1, read_descriptor(ADDR_STATUS), accepted, content);
+          step++;
+        end
+        slot = last_slot + 1;
+        closed_before = closed_slots;
+        reports_before = int'(live.stat[STAT_REPORTS]);
+        exact = 0;
+        held = 0;
+        wrong = 0;
+      end
+
+      // Offer no descriptor to the slot before a report slot
+      if (rule_view[LATE].report_slot(slot + 1)) begin
+        drive(0, 0, accepted, content);
+        if (step >= 4 * (groups - checked) && content != SLOT_NONE && content != SLOT_SWEEP)
+          fail($sformatf("bench: slot %0d before a report slot holds %0d", slot, content));
+      end else begin
+        drive(1, read_descriptor(ADDR_STATUS), accepted, content);
+        if (rule_view[LATE].report_slot(slot)) begin
+          if (occupancy_at(slot - 3) == 96) exact++;
+          if (!rule_closes(slot)) wrong++;
+          else held++;
+        end
+      end
+    end
+    phase($sformatf("steady count: %0d report slots held, %0d with the count at exactly 96, %0d not governed, lead %0d slots",
+                    held, exact, wrong, lead));
+    if (held < checked || wrong != 0) fail($sformatf("bench: %0d of %0d report slots held at a steady count", held, held + wrong));
+    expect_governed(closed_before, reports_before, held, "steady count of 96");
+  endtask
+
+  task run_slots();
+    longint closed_before;
+    int reports_before;
+    int first;
+    longint rise_with;
+    longint rise_without;
+    setup_tenants();
+    make_pool(100);
+    ready_required = 1;
+
+    phase("clear walks below 96 with and without a descriptor after the command");
+    walk_plain(1, rise_with);
+    walk_plain(0, rise_without);
+    if (rise_without != rise_with - 1) fail($sformatf("desc_ready rose at edge w + %0d after a walk from slot w + 1, and at w + %0d after one from w + 2",
+                                                     rise_without, rise_with));
+
+    phase("95 reports held behind descriptors at full rate: no slot is governed");
+    push_fresh(95);
+    fill_until_counted();
+    expect_count(95, "after the first burst");
+    closed_before = closed_slots;
+    reports_before = int'(live.stat[STAT_REPORTS]);
+    status_reads(40);
+    expect_governed(closed_before, reports_before, 0, "count 95");
+
+    phase("a 96th report: one governed report slot, then the rule stops at 95");
+    push_fresh(1);
+    status_reads(40);
+    expect_governed(closed_before, reports_before, 1, "count 96");
+    expect_count(95, "after one governed report slot");
+
+    phase("two more reports, 97: two governed report slots four slots apart");
+    closed_before = closed_slots;
+    reports_before = int'(live.stat[STAT_REPORTS]);
+    push_fresh(2);
+    status_reads(40);
+    expect_governed(closed_before, reports_before, 2, "count 97");
+    expect_count(95, "after two governed report slots");
+    for (int number = 0; number < 4; number++) probe(1, slot_keys[number]);
+    probe(1, slot_keys[96]);
+
+    // Leave a sweep waiting, so the blocked report slot takes its first step
+    phase("spacing: a report issued three slots before a governed report slot keeps desc_ready up, and that slot takes a sweep step");
+    config_write(ADDR_PERIOD_LOW, 100);
+    wait_sweep_waiting();
+    config_write(ADDR_PERIOD_LOW, 0);
+    case_spacing();
+    config_read(ADDR_SWEEP_WORD);
+    config_read(ADDR_STATUS);
+
+    phase("one report counted in each group of four, no descriptor before the report slots: every report slot held and issuing");
+    case_steady(24, 16);
+    fill_until_counted();
+    fill(8);
+    config_read(ADDR_STAT_REPORTS);
+    expect_count(95, "after the steady count");
+
+    phase("a burst at the full report rate: reports take one slot in four, accesses keep their order");
+    push_fresh(60);
+    closed_before = closed_slots;
+    reports_before = int'(live.stat[STAT_REPORTS]);
+    closed_first = -1;
+    mixed(280);
+    phase($sformatf("%0d reports issued in %0d governed report slots, the first in slot %0d and the last in slot %0d",
+                    int'(live.stat[STAT_REPORTS]) - reports_before, closed_slots - closed_before, closed_first, closed_last));
+
+    // Check that the governed slots ran unbroken, one in four, until the count fell to 95
+    if (closed_slots - closed_before != (closed_last - closed_first) / 4 + 1 || (closed_last - closed_first) % 4 != 0)
+      fail("the governed report slots of the burst are not one in four");
+    expect_governed(closed_before, reports_before, 60, "burst of 60 on 95");
+
+    phase("the fall below 96: the rule stops in the first slot whose count reads 95");
+    first = 0;
+    while (occupancy_at(last_slot + 1) != 95 && first < 600) begin
+      mixed(1);
+      first++;
+    end
+    closed_before = closed_slots;
+    reports_before = int'(live.stat[STAT_REPORTS]);
+    mixed(60);
+    expect_governed(closed_before, reports_before, 0, "count 95 after the burst");
+    for (int number = 95; number < 110; number++) probe(1, slot_keys[number]);
+
+    phase("clear walks meeting a report slot, and a FIFO that fills during the walk");
+    push_fresh(40);
+    mixed(40);
+    push_fresh(70);
+    walk_in_rule(1, 0);
+    if (walk_held != 128) fail($sformatf("%0d reports counted at the end of the walk, not 128", walk_held));
+    if (walk_rpt_ready !== 1'b0) fail("rpt_ready is high with 128 reports in the FIFO");
+    status_reads(4);
+    mixed(8);
+    walk_in_rule(3, 1);
+    mixed(8);
+    walk_in_rule(3, 0);
+    mixed(8);
+    walk_in_rule(2, 0);
+    mixed(40);
+    probe(1, slot_keys[slot_keys.size() - 1]);
+
+    phase("report reset with more than 96 reports counted, and a report accepted as rpt_ready rises");
+    push_fresh(10);
+    mixed(30);
+    if (lowest_count() < 100) fail($sformatf("bench: %0d reports counted before the report reset", lowest_count()));
+    rpt_release_edges = -1;
+    first = report_log.size();
+    rpt_dropped = 0;
+    foreach (report_log[number]) rpt_dropped -= report_log[number].dropped;
+    fork
+      rpt_reset_pulse(6, 1);
+    join_none
+    while (rpt_release_edges < 0 || !reports_all_in() || report_log.size() == first) lookup(1, filler_keys[last_slot % 4], FILLER_TENANT);
+    foreach (report_log[number]) rpt_dropped += report_log[number].dropped;
+    phase($sformatf("rpt_ready rose %0d report cycles after release, %0d reports dropped", rpt_rise_edges - rpt_release_edges, rpt_dropped));
+    settle_provisional();
+    closed_before = closed_slots;
+    status_reads(12);
+    if (closed_slots != closed_before) fail("a report slot was governed after the flush");
+    for (int number = kept_from - rpt_dropped - 4; number < kept_from - rpt_dropped + 3; number++)
+      probe(1'b1, report_log[number].data[63:0]);
+    settle_reports();
+    probe(report_log[report_log.size() - 1].data[80], report_log[report_log.size() - 1].data[63:0]);
+    config_read(ADDR_STAT_REPORTS);
+
+    for (int round = 0; round < 2; round++) begin
+      phase($sformatf("round %0d: core reset with more than 96 reports counted, and a descriptor and a report offered through it", round));
+      push_fresh(110);
+      mixed(150);
+      if (lowest_count() < 96) fail($sformatf("bench: %0d reports counted before the core reset", lowest_count()));
+      ready_required = 0;
+      fork
+        core_reset_pulse(10 + 3 * round, MODE_STRICT);
+      join_none
+      while (!core_reset_active) traffic_cycle(1000);
+      while (core_reset_active && core_release_edges < 0) traffic_cycle(1000);
+      push_report(1, random64(), 16'(300 + round));
+      while (core_reset_active || held_valid) traffic_cycle(1000);
+      if (held_accepted != wake_edges + 1) fail($sformatf("the descriptor offered after desc_ready rose was accepted at edge %0d, not %0d",
+                                                          held_accepted, wake_edges + 1));
+      ready_required = 1;
+      setup_tenants();
+      config_read(ADDR_STATUS);
+      config_read(ADDR_STAT_REPORTS);
+      settle_reports();
+      probe(1'b1, report_log[report_log.size() - 1].data[63:0]);
+
+      // Fill past 96 again, so the report slots show the numbering from the init walk
+      closed_before = closed_slots;
+      push_fresh(100);
+      mixed(160);
+      phase($sformatf("round %0d: %0d governed report slots after the init walk", round, closed_slots - closed_before));
+      if (closed_slots == closed_before) fail("no report slot was governed after the core reset");
+      settle_reports();
+    end
+    config_read(ADDR_STAT_REPORTS);
+    config_read(ADDR_STAT_LOOKUPS);
+  endtask
diff --git a/tb/pre_tb_runs.svh b/tb/pre_tb_runs.svh
index 8601f60..af42b0b 100644
--- a/tb/pre_tb_runs.svh
+++ b/tb/pre_tb_runs.svh
@@ -99,9 +99,8 @@
     longint phase_start;
     longint accepted_start;
     int mops;
-    bit [31:0] opening [6];
-    bit [31:0] closing [6];
-    bit [11:0] counters [6] = '{12'h410, 12'h411, 12'h412, 12'h413, 12'h418, 12'h419};
+    longint opening_slot;
+    bit [11:0] counters [3] = '{ADDR_STAT_LOOKUPS, ADDR_STAT_REPORTS, ADDR_STAT_CONFIG};
     phase("set-up: tenants, key pool and 256 reports");
     setup_tenants();
     make_pool(600);
@@ -117,29 +116,29 @@
     report_stream = 1;
     ready_required = 1;
     fill(40);
-    window_slots = 2500;
-    for (int number = 0; number < 6; number++) begin
-      capture_next = CAPTURE_USER + number;
-      config_read(counters[number]);
-    end
-    phase_start = last_slot - 5;
-    while (last_slot < phase_start + window_slots - 1) begin
-      if (random_below(100) < 95) random_lookup(2, 16);
-      else desc(random_read_descriptor());
-    end
-    for (int number = 0; number < 6; number++) begin
-      capture_next = CAPTURE_USER + 6 + number;
-      config_read(counters[number]);
+
+    // Read the low halves in the three slots after a report slot, at the start and at the end
+    // A governed report slot can then split neither group, and both sit at
+    // the same offsets, so the window holds exactly the operations of its
+    // slots. No counter grows by 65,536 in it.
+    for (int group = 0; group < 2; group++) begin
+      while (!rule_view[LATE].report_slot(last_slot + 1)) random_lookup(2, 16);
+      idle(SLOT_ANY);
+      for (int number = 0; number < 3; number++) begin
+        capture_next = CAPTURE_USER + 3 * group + number;
+        config_read(counters[number]);
+        if (number == 0 && group == 0) opening_slot = last_slot;
+      end
+      while (group == 0 && last_slot < opening_slot + 2496) begin
+        if (random_below(100) < 95) random_lookup(2, 16);
+        else desc(random_read_descriptor());
+      end
     end
+    window_slots = last_slot - 2 - opening_slot;
     ready_required = 0;
     drain();
-    for (int number = 0; number < 6; number++) begin
-      opening[number] = captured[CAPTURE_USER + number];
-      closing[number] = captured[CAPTURE_USER + 6 + number];
-    end
     counted = 0;
-    for (int number = 0; number < 3; number++)
-      counted += longint'({closing[2 * number + 1][15:0], closing[2 * number][15:0]}) - longint'({opening[2 * number + 1][15:0], opening[2 * number][15:0]});
+    for (int number = 0; number < 3; number++) counted += longint'(16'(captured[CAPTURE_USER + 3 + number][15:0] - captured[CAPTURE_USER + number][15:0]));
     mops = int'(counted * 1000 / window_slots);
     phase($sformatf("STAT_LOOKUPS + STAT_REPORTS + STAT_CONFIG grew by %0d over %0d slots", counted, window_slots));
     $display("FIGURE mops %0d", mops);
@@ -1276,16 +1275,16 @@
     bus.rst_rpt_n = 0;
     rpt_reset_active = 1;
     rpt_rise_by = -1;
+    rpt_flush_window = 1;
     rpt_low_from = rpt_edges + 4;
     rpt_low_until = -1;
     rpt_low_reason = "after rst_rpt_n fell";
     repeat (hold_cycles) @(posedge bus.clk_rpt);
     #(rpt_period * 0.3);
     if (bus.rpt_ready !== 1'b0) fail("rpt_ready is high during the report reset");
+    // Drop the FIFO's reports when rpt_ready rises, since the rule can still issue some before the core sees the flush
     report_stream = 0;
-    skip_dropped(LATE);
-    drop_unissued(arbiter_head[LATE]);
-    kept_from = report_log.size();
+    drop_at_rise = 1;
     if (refill) report_queue.push_back(make_report(0, 64'h0A424242_00000000 + (64'(report_log.size()) << 32), 16'd91));
     bus.rst_rpt_n = 1;
     rpt_release_edges = rpt_edges;
@@ -1336,6 +1335,7 @@
     foreach (report_log[number]) rpt_dropped += report_log[number].dropped;
     phase($sformatf("%s: rpt_ready rose %0d report cycles after release, %0d reports dropped, the report offered then was accepted",
                     name, rpt_rise_edges - rpt_release_edges, rpt_dropped));
+    settle_provisional();
     random_lookup(2, 8);
     ready_required = 0;
     config_read(ADDR_STAT_REPORTS);
@@ -1359,6 +1359,8 @@
   task run_rst_rpt();
     int start;
     int guard;
+    int issued;
+    int held;
     setup_tenants();
     make_pool(300);
     random_tenants(2, 8);
@@ -1387,21 +1389,29 @@
       report_reset_case($sformatf("partly full FIFO, reset pulsed twice %0d report cycles apart", gap), 1, gap);
     end
 
-    phase("moving both pointers to 127, then filling the FIFO");
+    // Fill the FIFO behind lookups, while the report slots take one report in four
+    // The write side sees an issue a few report cycles late, so the FIFO
+    // counts as full with one or two reports fewer than 128 unissued.
+    phase("moving both pointers to 127, then filling the FIFO with the report slots draining it");
     move_pointers(126);
     ready_required = 1;
     report_stream = 1;
     start = report_log.size();
+    issued = int'(live.stat[STAT_REPORTS]);
     guard = 0;
-    while (guard < 60) begin
+    held = 0;
+    while ((report_log.size() - start < 128 || bus.rpt_ready !== 1'b0) && guard < 1000) begin
       random_lookup(2, 8);
-      if (bus.rpt_ready === 1'b1) guard = 0;
-      else guard++;
+      held = report_log.size() - start - (int'(live.stat[STAT_REPORTS]) - issued);
+      if (held > 128) fail($sformatf("the FIFO holds %0d reports", held));
+      guard++;
     end
-    phase($sformatf("%0d reports accepted before rpt_ready stayed low", report_log.size() - start));
-    if (report_log.size() - start != 128) fail($sformatf("the FIFO took %0d reports, not 128", report_log.size() - start));
+    phase($sformatf("%0d reports accepted and %0d issued when rpt_ready fell for a full FIFO", report_log.size() - start,
+                    int'(live.stat[STAT_REPORTS]) - issued));
+    if (bus.rpt_ready !== 1'b0 || held < 124) fail($sformatf("rpt_ready is %b with %0d reports held", bus.rpt_ready, held));
+    repeat (40) random_lookup(2, 8);
     config_read(ADDR_STATUS);
-    report_reset_case("full FIFO, write pointer at 255", 1);
+    report_reset_case("FIFO full in the report slots", 1);
   endtask
 
   // Run 8: random mixed traffic
@@ -1495,6 +1505,7 @@
     @(posedge bus.clk_rpt);
     #(rpt_period * 0.3);
     bus.rst_rpt_n = 0;
+    rpt_flush_window = 1;
     flush_pending = 1;
     flush_risen = 0;
     fresh_taken = 0;
@@ -1638,6 +1649,7 @@
       "random": watchdog_cycles = 16000;
       "flush": watchdog_cycles = 40000;
       "limit": watchdog_cycles = 20000;
+      "slots": watchdog_cycles = 20000;
       default: watchdog_cycles = 20000;
     endcase
     $display("[%s] seed %0d, clk_core %0.3f ns, clk_rpt %0.3f ns with phase %0.3f ns", test_name, seed_value, core_period, rpt_period, rpt_phase);
@@ -1657,6 +1669,7 @@
       "random": run_random();
       "flush": run_flush();
       "limit": run_limit();
+      "slots": run_slots();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     print_figures();
