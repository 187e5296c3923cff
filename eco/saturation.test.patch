diff --git a/designs/pre_sketch.json b/designs/pre_sketch.json
index dd89d4a..0ac28df 100644
--- a/designs/pre_sketch.json
+++ b/designs/pre_sketch.json
@@ -43,6 +43,9 @@
     ],
     "inc": [],
     "data": [],
+    "defines": [
+      "REVISION_1"
+    ],
     "seconds": 40,
     "instance": "dut.u_sketch_l0",
     "plusargs": [
diff --git a/designs/wolffish_pre.json b/designs/wolffish_pre.json
index a010e18..cb77e03 100644
--- a/designs/wolffish_pre.json
+++ b/designs/wolffish_pre.json
@@ -55,6 +55,9 @@
     ],
     "inc": [],
     "data": [],
+    "defines": [
+      "REVISION_1"
+    ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
diff --git a/signoff/pre_sketch.toml b/signoff/pre_sketch.toml
index 4e15da2..e29f72f 100644
--- a/signoff/pre_sketch.toml
+++ b/signoff/pre_sketch.toml
@@ -38,3 +38,25 @@ hold = { scan_en = 0, scan_mode = 0 }
 ports = ["scan_in*", "scan_out*"]
 stage = "layout"
 reason = "scan flops are swapped in after synthesis and chains are stitched after placement"
+
+# Directed runs of revision 1, beside the twelve runs of the bench itself
+[[extra_bench]]
+top = "wolffish_pre_tb"
+files = [
+  "rtl/pre_sync_cell.sv",
+  "rtl/pre_ram256x64.sv",
+  "rtl/pre_reset_ctrl.sv",
+  "rtl/pre_ingress.sv",
+  "rtl/pre_report_write.sv",
+  "rtl/pre_report_read.sv",
+  "rtl/pre_report_fifo.sv",
+  "rtl/pre_issue.sv",
+  "rtl/pre_config.sv",
+  "rtl/pre_tenant.sv",
+  "rtl/pre_score.sv",
+  "rtl/wolffish_pre.sv",
+  "model/pre_model_pkg.sv",
+  "tb/wolffish_pre_tb.sv",
+]
+defines = ["REVISION_1"]
+plusargs = ["+test=limit"]
diff --git a/signoff/wolffish_pre.toml b/signoff/wolffish_pre.toml
index ad6b15c..49d04ce 100644
--- a/signoff/wolffish_pre.toml
+++ b/signoff/wolffish_pre.toml
@@ -84,3 +84,10 @@ reason = "Gray pointers that move one bit a step, and the levels of the flush ha
 what = "unread_input"
 names = ["desc_data[84]"]
 reason = "a reserved bit of every descriptor kind, which the interface specification says is ignored"
+
+# Directed runs of revision 1, beside the twelve runs of the bench itself
+[[extra_bench]]
+top = "wolffish_pre_tb"
+files = ["model/pre_model_pkg.sv", "tb/wolffish_pre_tb.sv"]
+defines = ["REVISION_1"]
+plusargs = ["+test=limit"]
diff --git a/tb/pre_tb_revision.svh b/tb/pre_tb_revision.svh
new file mode 100644
index 0000000..c7fe7c9
--- /dev/null
+++ b/tb/pre_tb_revision.svh
@@ -0,0 +1,341 @@
+// Revision 1 runs
+
+  // Update limit
+  localparam int LIMIT_CASE_PAIRS = 4;
+  localparam int EXPONENTS [4] = '{0, 1, 15, 9};
+
+  // Old and new exponent, and the two weights, of each case across a write of k
+  // Each pair sets the earlier report apart from the later one: the earlier
+  // update stands above the new limit, or the later one passes the old limit.
+  localparam int PAIR_OLD [LIMIT_CASE_PAIRS] = '{9, 0, 1, 15};
+  localparam int PAIR_NEW [LIMIT_CASE_PAIRS] = '{0, 1, 15, 9};
+  localparam int PAIR_FIRST [LIMIT_CASE_PAIRS] = '{1000, 700, 40000, 1000};
+  localparam int PAIR_SECOND [LIMIT_CASE_PAIRS] = '{1000, 5, 40000, 100};
+
+  // Exponents and weights of the reports to unswept words
+  localparam int SWEEP_EXPONENTS [8] = '{0, 1, 9, 14, 15, 14, 15, 9};
+  localparam int SWEEP_WEIGHTS [8] = '{40000, 300, 40000, 40000, 40000, 9000, 20000, 300};
+
+  function bit [11:0] limit_address(int level, bit alias_address = 0);
+    return level_address(level, int'(LIMIT_REGISTER)) | (alias_address ? 12'h080 : 12'h000);
+  endfunction
+
+  task limit_write(int level, int exponent, bit alias_address = 0);
+    config_write(limit_address(level, alias_address), 64'hFFFF_FFFF_FFFF_FFF0 | 64'(exponent));
+  endtask
+
+  task limit_all(int exponent);
+    for (int level = 0; level < LEVELS; level++) limit_write(level, exponent);
+  endtask
+
+  task limit_read_all();
+    for (int level = 0; level < LEVELS; level++) begin
+      config_read(limit_address(level));
+      config_read(limit_address(level, 1));
+    end
+  endtask
+
+  // A fresh IPv6 key alone in one row of one level, its other rows held at 65,535
+  // A word of -1 takes any free counter of the row, else the key is placed
+  // on the given word and lane.
+  task limited_key(output bit [63:0] key, input int level, input int row, input int word = -1, input int lane = 0);
+    bit [63:0] chosen;
+    bit clean;
+
+    // Keep each candidate inside the loop, as in key_in_row
+    clean = 0;
+    for (int attempt = 0; attempt < 40 && !clean; attempt++) begin
+      bit [63:0] candidate;
+      bit [9:0] place;
+      candidate = (word >= 0) ? key_in_row(level, row, word, lane) : random64();
+      place = live.index(level, row, 1'b1, candidate);
+      clean = live.counter[level][row][place] == 0 && !touches_reserved(1'b1, candidate, counter_code(level, row, place));
+      chosen = candidate;
+    end
+    if (!clean) fail($sformatf("bench: no fresh key for row %0d of level %0d", row, level));
+    isolate(chosen, level, row, 16'hFFFF);
+    settle_reports();
+    key = chosen;
+  endtask
+
+  // A fresh IPv6 key on no counter in use at any level
+  function bit [63:0] fresh_key();
+    bit [63:0] chosen;
+    bit clean;
+    clean = 0;
+    for (int attempt = 0; attempt < 100 && !clean; attempt++) begin
+      bit [63:0] candidate;
+      candidate = random64();
+      clean = !touches_reserved(1'b1, candidate);
+      for (int level = 0; level < LEVELS; level++)
+        for (int row = 0; row < ROWS; row++)
+          if (live.counter[level][row][live.index(level, row, 1'b1, candidate)] != 0) clean = 0;
+      chosen = candidate;
+    end
+    if (!clean) fail("bench: no fresh key");
+    return chosen;
+  endfunction
+
+  // Report, write of k, report, on one counter, with lookups in every other slot
+  task case_limit_between(bit [63:0] key, int level, int pair, int write_at, int second_at);
+    push_report(1, key, 16'(PAIR_FIRST[pair]));
+    push_report(1, key, 16'(PAIR_SECOND[pair]));
+    wait_report();
+    idle(SLOT_REPORT);
+    for (int slot = 1; slot < second_at; slot++) begin
+      if (slot == write_at) limit_write(level, PAIR_NEW[pair], slot % 2);
+      else check_lookup(1, key, level);
+    end
+    idle(SLOT_REPORT);
+    check_lookup(1, key, level);
+  endtask
+
+  // Write of k, then a report on one counter some slots later
+  task case_limit_report(bit [63:0] key, int level, int pair, int distance);
+    push_report(1, key, 16'(PAIR_FIRST[pair]));
+    wait_report();
+    limit_write(level, PAIR_NEW[pair]);
+    repeat (distance - 1) check_lookup(1, key, level);
+    idle(SLOT_REPORT);
+    check_lookup(1, key, level);
+  endtask
+
+  // Write of k in the slot before and after a sweep step of the key's word
+  task case_limit_sweep(bit [63:0] key, int level, int exponent);
+    limit_write(level, exponent);
+    idle(SLOT_SWEEP);
+    limit_write(level, 0);
+    check_lookup(1, key, level);
+  endtask
+
+  function void expect_counter(bit [63:0] key, int level, int row, int wanted, string what);
+    int value;
+    value = int'(live.counter[level][row][live.index(level, row, 1'b1, key)]);
+    if (value != wanted) fail($sformatf("bench: %s holds %0d in the model, not %0d", what, value, wanted));
+  endfunction
+
+  // Writes of k = 4 and 12 in the slots around one report
+  // The report must take L = 15 from the first write, because the second
+  // write reaches P6 only at the report's P7 edge.
+  task case_write_report_write(int level, int row);
+    bit [63:0] key;
+    phase($sformatf("k = 4, a report of 20 on a counter at 10 and k = 12 in three slots at level %0d: 15, then 4,095", level));
+    limited_key(key, level, row);
+    push_report(1, key, 16'd10);
+    settle_reports();
+    expect_alone(1, key, level, row);
+    expect_counter(key, level, row, 10, "the counter before the writes");
+    push_report(1, key, 16'd20);
+    wait_report();
+    limit_write(level, 4);
+    idle(SLOT_REPORT);
+    limit_write(level, 12);
+    expect_counter(key, level, row, 15, "the counter after the report between the writes");
+    probe(1, key, 4'(1 << level));
+
+    // Check that a later report takes the second write's L
+    report_now(key, 16'd5000);
+    expect_counter(key, level, row, 4095, "the counter after the later report");
+    probe(1, key, 4'(1 << level));
+    limit_write(level, 0);
+  endtask
+
+  // A key at 1,000 under k = 0, then a report of 5 under k = 4 on a key that shares one counter with it
+  // The shared counter stands above L and keeps its value, while the new
+  // key's other rows rise to 5.
+  task case_shared_counter(int level);
+    bit [63:0] first;
+    bit [63:0] second;
+    bit [9:0] target [ROWS];
+    bit clean;
+    phase($sformatf("a report under k = 4 on a key that shares row 0 with a key at 1,000, level %0d", level));
+    first = fresh_key();
+    push_report(1, first, 16'd1000);
+    settle_reports();
+    foreach (target[row]) target[row] = live.index(level, row, 1'b1, first);
+
+    // Pick the second key on the first key's row 0 counter and on fresh counters elsewhere
+    clean = 0;
+    for (int attempt = 0; attempt < 40 && !clean; attempt++) begin
+      second = place_key(target, level, ROWS'(1));
+      clean = live.index(level, 0, 1'b1, second) == target[0];
+      for (int row = 1; row < ROWS; row++)
+        if (live.counter[level][row][live.index(level, row, 1'b1, second)] != 0) clean = 0;
+    end
+    if (!clean) fail("bench: no key shares only row 0 with the key at 1,000");
+    limit_write(level, 4);
+    report_now(second, 16'd5);
+    expect_counter(first, level, 0, 1000, "the shared counter");
+    for (int row = 1; row < ROWS; row++) expect_counter(second, level, row, 5, $sformatf("row %0d of the second key", row));
+    if (live.estimate(level, 1'b1, second) != 5) fail("bench: the model does not estimate the second key at 5");
+    if (live.estimate(level, 1'b1, first) != 1000) fail("bench: the model does not estimate the first key at 1,000");
+    probe(1, second, 4'(1 << level));
+    probe(1, first, 4'(1 << level));
+    limit_write(level, 0);
+  endtask
+
+  task run_limit();
+    bit [63:0] key;
+    bit [63:0] keys [16];
+    int level;
+    int row;
+    int pair;
+    setup_tenants();
+
+    phase("LIMIT of every level at its address and alias: reset value, writes, reads 1 to 7 slots later");
+    limit_read_all();
+    for (level = 0; level < LEVELS; level++) begin
+      limit_write(level, 5 + level);
+      config_read(limit_address(level));
+      limit_write(level, 10 + level, 1);
+      config_read(limit_address(level, 1));
+      config_read(limit_address(level));
+      config_read(level_address(level, 17));
+      config_read(level_address(level, 8));
+    end
+    limit_read_all();
+    for (int distance = 1; distance <= 7; distance++) begin
+      level = distance % LEVELS;
+      limit_write(level, distance);
+      limit_write((level + 1) % LEVELS, 15 - distance);
+      fill(distance - 1);
+      config_read(limit_address(level, distance % 2));
+      config_read(limit_address((level + 1) % LEVELS));
+    end
+    limit_all(0);
+    limit_read_all();
+    config_read(ADDR_STAT_CONFIG);
+
+    // Rotate the exponents, so each level limits one report with each of them
+    phase("k = 0, 1, 15 and 9 at each level: one report to fresh counters, then a second one");
+    for (int turn = 0; turn < 4; turn++) begin
+      for (level = 0; level < LEVELS; level++) limit_write(level, EXPONENTS[(level + turn) % 4], turn % 2);
+      key = fresh_key();
+      push_report(1, key, 16'd40000);
+      settle_reports();
+      probe(1, key);
+      push_report(1, key, 16'd30000);
+      settle_reports();
+      probe(1, key);
+    end
+    limit_all(0);
+    clear_sketch();
+
+    phase("a write of k between two reports to one counter, every level and exponent, one row alone");
+    for (int number = 0; number < 16; number++) begin
+      level = number % LEVELS;
+      row = (number / LEVELS + level) % ROWS;
+      pair = number / LEVELS;
+      limited_key(key, level, row);
+      settle_reports();
+      expect_alone(1, key, level, row);
+      limit_write(level, PAIR_OLD[pair]);
+      begin_dry();
+      case_limit_between(key, level, pair, 1 + number % 7, (number % 7 < 3) ? 4 : 2 + number % 7);
+      end_dry();
+      case_limit_between(key, level, pair, 1 + number % 7, (number % 7 < 3) ? 4 : 2 + number % 7);
+      limit_write(level, 0);
+      probe(1, key, 4'(1 << level));
+    end
+    clear_sketch();
+
+    phase("a write of k, then a report on one counter 1 to 7 slots later, one row alone");
+    for (int distance = 1; distance <= 7; distance++) begin
+      level = (distance + 1) % LEVELS;
+      row = (distance + 2) % ROWS;
+      pair = distance % LIMIT_CASE_PAIRS;
+      limited_key(key, level, row);
+      settle_reports();
+      expect_alone(1, key, level, row);
+      limit_write(level, PAIR_OLD[pair]);
+      begin_dry();
+      case_limit_report(key, level, pair, distance);
+      end_dry();
+      case_limit_report(key, level, pair, distance);
+      limit_write(level, 0);
+    end
+    clear_sketch();
+
+    // Reserve the sweep keys' counters first, so no raising report lands on them
+    for (int number = 0; number < 8; number++)
+      reserve(number % 3, number % ROWS, 10'(8 * (40 + number) + number));
+    for (int number = 0; number < 8; number++) limited_key(keys[8 + number], number % 3, number % ROWS, 40 + number, number);
+
+    // Raise one row to 5,000 and one to 100 under k = 0, then lower k
+    phase("counters above the limit: no counter is lowered, and a row below it rises to L");
+    for (level = 0; level < LEVELS; level++) begin
+      limited_key(keys[2 * level], level, level);
+      limited_key(keys[2 * level + 1], level, (level + 1) % ROWS);
+      push_report(1, keys[2 * level], 16'd5000);
+      push_report(1, keys[2 * level + 1], 16'd100);
+    end
+    settle_reports();
+    for (level = 0; level < LEVELS; level++) begin
+      expect_alone(1, keys[2 * level], level, level);
+      expect_alone(1, keys[2 * level + 1], level, (level + 1) % ROWS);
+      limit_write(level, (level % 2 == 0) ? 9 : 1);
+      probe(1, keys[2 * level], 4'(1 << level));
+      push_report(1, keys[2 * level], 16'd1000);
+      push_report(1, keys[2 * level + 1], 16'd1000);
+    end
+    settle_reports();
+    for (level = 0; level < LEVELS; level++) begin
+      probe(1, keys[2 * level], 4'(1 << level));
+      probe(1, keys[2 * level + 1], 4'(1 << level));
+    end
+
+    // Keys 8 to 15 sit in words 40 to 47 of levels 0 to 2, which the sweep reaches late
+    phase("reports during a sweep with k = 0, 1, 9, 14 and 15: the doubled write to an unswept word is not limited");
+    start_sweep();
+    for (int number = 0; number < 8; number++) begin
+      level = number % 3;
+      expect_alone(1, keys[8 + number], level, number % ROWS);
+      limit_write(level, SWEEP_EXPONENTS[number]);
+      report_now(keys[8 + number], 16'(SWEEP_WEIGHTS[number]));
+      probe(1, keys[8 + number], 4'(1 << level));
+      limit_write(level, (level % 2 == 0) ? 9 : 1);
+    end
+
+    // Halved counters of 2,500 still stand above L = 511 and 1
+    for (level = 0; level < LEVELS; level++) report_now(keys[2 * level], 16'd50);
+    for (level = 0; level < LEVELS; level++) probe(1, keys[2 * level], 4'(1 << level));
+
+    phase("a write of k in the slots around a sweep step of the key's word");
+    for (int number = 0; number < 4; number++) begin
+      level = number % 3;
+      advance_sweep_to(40 + number);
+      begin_dry();
+      case_limit_sweep(keys[8 + number], level, 7 - number);
+      end_dry();
+      case_limit_sweep(keys[8 + number], level, 7 - number);
+    end
+    while (live.sweep_active) idle(SLOT_SWEEP);
+    for (int number = 0; number < 16; number++) probe(1, keys[number], 4'(1 << ((number < 8) ? number / 2 : (number - 8) % 3)));
+    config_read(ADDR_STAT_SWEEPS);
+
+    limit_all(0);
+    clear_sketch();
+    case_write_report_write(1, 2);
+    case_shared_counter(2);
+
+    phase("a clear walk keeps k, and a core reset sets it to 0");
+    for (level = 0; level < LEVELS; level++) limit_write(level, EXPONENTS[level]);
+    clear_sketch();
+    limit_read_all();
+    key = fresh_key();
+    push_report(1, key, 16'd40000);
+    settle_reports();
+    probe(1, key);
+    fork
+      core_reset_pulse(24, MODE_STRICT);
+    join_none
+    repeat (24) idle(SLOT_ANY);
+    while (core_reset_active) idle(SLOT_ANY);
+    setup_tenants();
+    limit_read_all();
+    key = fresh_key();
+    push_report(1, key, 16'd40000);
+    settle_reports();
+    probe(1, key);
+    config_read(ADDR_STAT_CONFIG);
+  endtask
diff --git a/tb/pre_tb_runs.svh b/tb/pre_tb_runs.svh
index 962bc11..8601f60 100644
--- a/tb/pre_tb_runs.svh
+++ b/tb/pre_tb_runs.svh
@@ -1637,6 +1637,7 @@
       "rst_rpt": watchdog_cycles = 10000;
       "random": watchdog_cycles = 16000;
       "flush": watchdog_cycles = 40000;
+      "limit": watchdog_cycles = 20000;
       default: watchdog_cycles = 20000;
     endcase
     $display("[%s] seed %0d, clk_core %0.3f ns, clk_rpt %0.3f ns with phase %0.3f ns", test_name, seed_value, core_period, rpt_period, rpt_phase);
@@ -1655,6 +1656,7 @@
       "rst_rpt": run_rst_rpt();
       "random": run_random();
       "flush": run_flush();
+      "limit": run_limit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     print_figures();
diff --git a/tb/wolffish_pre_tb.sv b/tb/wolffish_pre_tb.sv
index ac8c5b5..b8a571d 100644
--- a/tb/wolffish_pre_tb.sv
+++ b/tb/wolffish_pre_tb.sv
@@ -23,6 +23,7 @@ import pre_model_pkg::*;
 class pre_bench;
   `include "tb/pre_tb_engine.svh"
   `include "tb/pre_tb_runs.svh"
+  `include "tb/pre_tb_revision.svh"
 endclass
 
 module wolffish_pre_tb;
