// Testbench runs

  // Common set-up
  task setup_tenants();
    config_write(tenant_address(FILLER_TENANT, 0), {16'd1000, 16'd100, 16'd0, 16'h4444});
  endtask

  // Keys under a few short prefixes, so the coarse levels collide
  task make_pool(int count);
    bit [63:0] key;
    pool_key.delete();
    pool_ipv6.delete();
    for (int number = 0; number < count; number++) begin
      if (number % 2 == 0) begin
        key = {8'h0A, 8'(number % 8), 16'(random64()), 32'h0};
        pool_ipv6.push_back(0);
      end else begin
        key = {16'h2001, 8'(number % 8), 8'(random64()), 32'(random64())};
        pool_ipv6.push_back(1);
      end
      pool_key.push_back(key);
    end
  endtask

  function bit [63:0] random_entry();
    bit [15:0] low;
    low = 16'(random_below(3000));
    return {16'(low + 2 * random_below(3000)), 16'(low + random_below(3000)), low, 16'(random64())};
  endfunction

  task random_tenants(int first, int count);
    for (int number = first; number < first + count; number++)
      config_write(tenant_address(8'(number), 2'(random_below(4))), random_entry());
  endtask

  task random_lookup(int first_tenant, int tenants);
    int pick;
    pick = random_below(pool_key.size());
    lookup(pool_ipv6[pick], pool_key[pick], 8'(first_tenant + random_below(tenants)));
  endtask

  function bit [95:0] random_lookup_descriptor(int first_tenant, int tenants);
    int pick;
    pick = random_below(pool_key.size());
    tag_next++;
    return lookup_descriptor(pool_ipv6[pick], pool_key[pick], 8'(first_tenant + random_below(tenants)), tag_next);
  endfunction

  // A read whose answer the slot order fixes
  function bit [95:0] random_read_descriptor();
    case (random_below(6))
      0: return read_descriptor(tenant_address(8'(2 + random_below(16)), 2'(random_below(4))));
      1: return read_descriptor(level_address(random_below(4), random_below(9)));
      2: return read_descriptor(12'(ADDR_STAT_LOOKUPS + 2 * random_below(5)));
      3: return read_descriptor(ADDR_STAT_REPORTS);
      4: return read_descriptor(ADDR_PERIOD_LOW);
      default: return read_descriptor(ADDR_STAT_CONFIG);
    endcase
  endfunction

  // Offer one descriptor with a given probability, else leave the slot idle
  task offer(int per_thousand, bit [95:0] data);
    if (random_below(1000) < per_thousand) desc(data);
    else idle(SLOT_ANY);
  endtask

  task read_expect_range(bit [11:0] address, int low, int high);
    override_entry = '{accepted: 0, word: answer_word(KIND_READ, address, 0), mask: '1, kind: CHECK_RANGE, classes: 0,
                       low: low, high: high, event_number: 0, capture: 0, optional: 0, lookup: 0};
    override_set = 1;
    config_read(address);
  endtask

  // Let the reports drain and the window checks settle, then return to exact checks
  task quiesce();
    int guard;
    report_stream = 0;
    guard = 0;
    while (!(reports_all_in() && arbiter_done(EARLY) && arbiter_done(LATE)) && guard < 3000) begin
      idle(SLOT_ANY);
      guard++;
    end
    drain();
    while (applied < report_log.size()) apply_next();
    check_mode = MODE_STRICT;
  endtask

  task enter_window();
    issued_base = int'(live.stat[STAT_REPORTS]);
    applied_base = applied;
    window_position = applied;
    check_mode = MODE_WINDOW;
  endtask

  // Run 1: sustained workload
  task run_workload();
    longint window_slots;
    longint counted;
    longint phase_start;
    longint accepted_start;
    int mops;
    bit [31:0] opening [6];
    bit [31:0] closing [6];
    bit [11:0] counters [6] = '{12'h410, 12'h411, 12'h412, 12'h413, 12'h418, 12'h419};
    phase("set-up: tenants, key pool and 256 reports");
    setup_tenants();
    make_pool(600);
    random_tenants(2, 16);
    for (int number = 0; number < 256; number++) begin
      int pick;
      pick = random_below(pool_key.size());
      push_report(pool_ipv6[pick], pool_key[pick], 16'(1 + random_below(500)));
    end
    settle_reports();

    phase("full rate: a descriptor offered in every cycle, rpt_valid held high");
    report_stream = 1;
    ready_required = 1;
    fill(40);
    window_slots = 2500;
    for (int number = 0; number < 6; number++) begin
      capture_next = CAPTURE_USER + number;
      config_read(counters[number]);
    end
    phase_start = last_slot - 5;
    while (last_slot < phase_start + window_slots - 1) begin
      if (random_below(100) < 95) random_lookup(2, 16);
      else desc(random_read_descriptor());
    end
    for (int number = 0; number < 6; number++) begin
      capture_next = CAPTURE_USER + 6 + number;
      config_read(counters[number]);
    end
    ready_required = 0;
    drain();
    for (int number = 0; number < 6; number++) begin
      opening[number] = captured[CAPTURE_USER + number];
      closing[number] = captured[CAPTURE_USER + 6 + number];
    end
    counted = 0;
    for (int number = 0; number < 3; number++)
      counted += longint'({closing[2 * number + 1][15:0], closing[2 * number][15:0]}) - longint'({opening[2 * number + 1][15:0], opening[2 * number][15:0]});
    mops = int'(counted * 1000 / window_slots);
    phase($sformatf("STAT_LOOKUPS + STAT_REPORTS + STAT_CONFIG grew by %0d over %0d slots", counted, window_slots));
    $display("FIGURE mops %0d", mops);
    if (mops < 1000) fail($sformatf("%0d Mops at full rate, below 1,000", mops));

    phase("595 Mpps of lookups, reports at full rate, sweep period 1000 cycles");
    check_mode = MODE_FORMAT;
    config_write(ADDR_PERIOD_LOW, 1000);
    phase_start = last_slot;
    accepted_start = descriptors_accepted;
    capture_next = CAPTURE_USER + 20;
    config_read(ADDR_STAT_REPORTS);
    while (last_slot < phase_start + 3200) offer(595, random_lookup_descriptor(2, 16));
    capture_next = CAPTURE_USER + 21;
    config_read(ADDR_STAT_REPORTS);
    read_expect_range(ADDR_STAT_OVERRUNS, 0, 0);
    read_expect_range(ADDR_STAT_SWEEPS, 2, 3);
    config_write(ADDR_PERIOD_LOW, 0);
    report_stream = 0;
    drain();
    counted = longint'(captured[CAPTURE_USER + 21][15:0]) - longint'(captured[CAPTURE_USER + 20][15:0]);
    phase($sformatf("%0d descriptors and %0d reports issued in %0d slots (%0d Mops)", descriptors_accepted - accepted_start, counted,
                    last_slot - phase_start, (descriptors_accepted - accepted_start + counted) * 1000 / (last_slot - phase_start)));
    if (counted * 1000 / (last_slot - phase_start) < 150) fail("reports took fewer than 150 slots in 1000 at the full report rate");
  endtask

  // Run 2: DR-1, the sweep keeps its slots while reports arrive at the full rate
  task run_dr1();
    bit [63:0] key;
    bit [15:0] start;
    longint period;
    longint origin;
    longint slot;
    int low_n;
    int high_n;
    int lookups;
    int seen [8];
    bit [3:0] classes;
    phase("set-up: preload one key with 48000");
    setup_tenants();
    make_pool(600);
    key = 64'h0A0B0C0D_00000000;
    start = 16'd48000;
    protect_key = key;
    protect_ipv6 = 0;
    push_report(0, key, start);
    settle_reports();
    probe(0, key);
    for (int n = 0; n < 8; n++) begin
      seen[n] = 0;
      config_write(tenant_address(8'(20 + n), 0), {start >> n, start >> (n + 1), start >> (n + 2), 16'h4444});
    end

    phase("rpt_valid held high, 595 Mpps of lookups, sweep period 1500 cycles");
    period = 1500;
    protect_on = 1;
    report_stream = 1;
    check_mode = MODE_FORMAT;
    config_write(ADDR_PERIOD_LOW, 64'(period));
    origin = last_slot;
    lookups = 0;
    while (last_slot < origin + 3 * period + 1100) begin
      slot = last_slot + 1;
      if (random_below(1000) >= 595) begin
        idle(SLOT_ANY);
        continue;
      end
      if (random_below(100) < 4) begin
        // The sweep starts between the period's end and the first idle slot after it
        high_n = int'((slot - origin + 2) / period);
        low_n = (slot - origin - 60 < 0) ? 0 : int'((slot - origin - 60) / period);
        if (high_n > 6) high_n = 6;
        classes = 0;
        for (int n = low_n; n <= high_n; n++) classes[(n == low_n) ? 2 : 1] = 1;
        override_entry = '{accepted: 0, word: lookup_word(0, 8'(20 + low_n), tag_next), mask: '1, kind: CHECK_SET,
                           classes: classes, low: 0, high: 0, event_number: 0, capture: 1000 + lookups, optional: 0, lookup: 1};
        override_set = 1;
        lookup(0, key, 8'(20 + low_n));
        lookups++;
      end else if (random_below(100) < 2) begin
        read_expect_range(ADDR_STAT_OVERRUNS, 0, 0);
      end else begin
        desc(random_lookup_descriptor(1, 1));
      end
    end
    report_stream = 0;
    read_expect_range(ADDR_STAT_OVERRUNS, 0, 0);
    read_expect_range(ADDR_STAT_SWEEPS, 3, 3);
    config_write(ADDR_PERIOD_LOW, 0);
    drain();

    // Count the halvings that the lookups saw
    for (int number = 0; number < lookups; number++) begin
      bit [31:0] word;
      int tenant;
      if (!captured.exists(1000 + number)) continue;
      word = captured[1000 + number];
      tenant = word[27:20] - 20;
      if (word[29:28] == 2) seen[tenant]++;
      if (word[29:28] == 1 && tenant + 1 < 8) seen[tenant + 1]++;
    end
    phase($sformatf("%0d lookups of the key saw 48000, 24000, 12000, 6000 %0d, %0d, %0d, %0d times", lookups, seen[0], seen[1], seen[2], seen[3]));
    for (int n = 0; n < 4; n++) if (seen[n] == 0) fail($sformatf("no lookup saw the key halved %0d times", n));
    protect_on = 0;
  endtask

  // Run 3 cases, each run once on the model copy and once on the design
  task case_report_lookup(bit [63:0] key, int level, int distance);
    push_report(1, key, 16'(100 + distance));
    wait_report();
    idle(SLOT_REPORT);
    fill(distance - 1);
    check_lookup(1, key, level);
  endtask

  // One report, then a lookup in each of the next seven slots, so every history entry forwards it once
  task case_report_chain(bit [63:0] key, int level);
    push_report(1, key, 16'd60);
    wait_report();
    idle(SLOT_REPORT);
    repeat (7) check_lookup(1, key, level);
  endtask

  task case_sweep_chain(bit [63:0] key, int level);
    check_lookup(1, key, level);
    idle(SLOT_SWEEP);
    repeat (7) check_lookup(1, key, level);
  endtask

  task case_report_report(bit [63:0] first, bit [63:0] second, int level, int distance);
    push_report(1, first, 16'd40);
    push_report(1, second, 16'd25);
    wait_report();
    idle(SLOT_REPORT);
    fill(distance - 1);
    idle(SLOT_REPORT);
    check_lookup(1, second, level);
    check_lookup(1, first, level);
  endtask

  task case_lookup_report(bit [63:0] key, int level, int distance);
    push_report(1, key, 16'd77);
    wait_report();
    check_lookup(1, key, level);
    fill(distance - 1);
    idle(SLOT_REPORT);
    check_lookup(1, key, level);
  endtask

  task case_report_statistics(bit [63:0] key, int distance);
    push_report(1, key, 16'd5);
    wait_report();
    idle(SLOT_REPORT);
    fill(distance - 1);
    config_read(ADDR_STAT_REPORTS);
    config_read(ADDR_STAT_REPORTS + 1);
  endtask

  task case_seed_report(bit [63:0] key, int level, int row, bit [15:0] value, int distance);
    push_report(1, key, 16'd50);
    wait_report();
    config_write(level_address(level, row), 64'(value));
    fill(distance - 1);
    idle(SLOT_REPORT);
    check_lookup(1, key, level);
  endtask

  task case_seed_lookup(bit [63:0] key, int level, int row, bit [15:0] value, int distance);
    config_write(level_address(level, row), 64'(value));
    fill(distance - 1);
    check_lookup(1, key, level);
  endtask

  task case_tenant_lookup(bit [63:0] key, int tenant, int distance);
    config_write(tenant_address(8'(tenant), 2'(distance % 4)), {16'd0, 16'd0, 16'd0, 16'h4444});
    fill(distance - 1);
    lookup(1, key, 8'(tenant));
    lookup(1, key, FILLER_TENANT);
  endtask

  task case_report_sweep(bit [63:0] lanes [8], int level, int distance);
    push_report(1, lanes[3], 16'd333);
    wait_report();
    idle(SLOT_REPORT);
    fill(distance - 1);
    idle(SLOT_SWEEP);
    for (int lane = 0; lane < 8; lane++) check_lookup(1, lanes[lane], level);
  endtask

  task case_sweep_report(bit [63:0] key, bit [63:0] blocker, int level, int distance);
    push_report(1, blocker, 16'd11);
    push_report(1, key, 16'd200);
    wait_report();
    idle(SLOT_REPORT);
    fill(2);
    idle(SLOT_SWEEP);
    fill(distance - 1);
    idle(SLOT_REPORT);
    check_lookup(1, key, level);
  endtask

  task case_sweep_lookup(bit [63:0] key, int level, int distance);
    check_lookup(1, key, level);
    idle(SLOT_SWEEP);
    fill(distance - 1);
    check_lookup(1, key, level);
  endtask

  // Two reports on one counter with the sweep step of its word between them
  task case_report_sweep_report(bit [63:0] key, int level, int step_at, int second_at);
    push_report(1, key, 16'd150);
    push_report(1, key, 16'd70);
    wait_report();
    idle(SLOT_REPORT);
    fill(step_at - 1);
    idle(SLOT_SWEEP);
    fill(second_at - step_at - 1);
    idle(SLOT_REPORT);
    check_lookup(1, key, level);
  endtask

  task case_late_report(bit [63:0] key, bit [15:0] weight);
    push_report(1, key, weight);
    wait_report();
    idle(SLOT_REPORT);
    check_lookup(1, key, 0);
  endtask

  // One clear walk with a report to a word just before its clear step and one just after
  task clear_walk(bit before_valid, bit [63:0] before_key, int after_count, bit [63:0] after_key);
    if (before_valid) begin
      push_report(1, before_key, 16'd900);
      wait_report();
      idle(SLOT_REPORT);
    end
    config_write(ADDR_CONTROL, 1);
    fill(1);
    for (int number = 0; number < after_count; number++) push_report(1, after_key, 16'(40 - 15 * number));
    repeat (128) idle(SLOT_WALK);
    for (int number = 0; number < after_count; number++) begin
      idle(SLOT_REPORT);
      if (number + 1 < after_count) repeat (3) idle(SLOT_NONE);
    end
  endtask

  // A fresh key, isolated in one row of one level
  // An isolated counter that already holds a count could sit above the raised
  // rows, and the case would then test another row, so it stops the run.
  task isolated_key(output bit [63:0] key, input int level, input int row, input int word = -1, input int lane = 0,
                    input bit ipv6 = 1);
    bit [63:0] chosen;
    bit [9:0] place;
    bit clean;

    // Keep each candidate inside the loop, as in key_in_row
    clean = 0;
    for (int attempt = 0; attempt < 40 && !clean; attempt++) begin
      bit [63:0] candidate;
      bit [9:0] candidate_place;
      if (word >= 0) candidate = key_in_row(level, row, word, lane);
      else if (ipv6) candidate = random64();
      else candidate = {random64() >> 32, 32'h0};
      candidate_place = live.index(level, row, ipv6, candidate);
      clean = word >= 0 || (live.counter[level][row][candidate_place] == 0 &&
                            !touches_reserved(ipv6, candidate, counter_code(level, row, candidate_place)));
      chosen = candidate;
      place = candidate_place;
    end
    if (live.counter[level][row][place] != 0)
      fail($sformatf("bench: counter %0d of row %0d, level %0d, is in use before its key is isolated", place, row, level));
    isolate(chosen, level, row, 16'd20000, ipv6);
    key = chosen;
  endtask

  // Pairs of keys 0 to 63 differ in that bit of an IPv6 key, 64 to 95 in bits 32 to 63 of an IPv4 key, 96 in the IPv6 flag
  task bit_pair(input int number, output bit pair_ipv6, output bit [63:0] key, output bit [63:0] pair);
    key = random64();
    if (number >= 64) key[31:0] = 0;
    pair_ipv6 = number < 64 || number == 96;
    if (number < 64) pair = key ^ (64'd1 << number);
    else if (number < 96) pair = key ^ (64'd1 << (number - 32));
    else pair = key;
  endtask

  // Clear the sketch between groups, so that earlier keys do not crowd the counters
  task clear_sketch();
    reserved.delete();
    config_write(ADDR_CONTROL, 1);
    fill(1);
    repeat (128) idle(SLOT_WALK);
    while (bus.desc_ready !== 1'b1) idle(SLOT_ANY);
  endtask

  // Sweep cases with one row of one level alone, at levels 0 to 2
  // Keys here are placed on all four rows of their level, so no other key of
  // the batch writes that level by chance. The rows that are not tested sit
  // on the high counters in word 0, lanes 0 to 3.
  bit [63:0] window_alone [16][8][ROWS];
  bit [63:0] window_across [16][8];
  bit [63:0] run_alone [8][ROWS];
  bit [63:0] step_keys [28];
  bit [63:0] doubled_keys [8];
  bit [63:0] limit_keys [2][ROWS];
  bit [63:0] high_key;

  task start_sweep();
    config_write(ADDR_PERIOD_LOW, 100);
    wait_sweep_waiting();
    idle(SLOT_SWEEP);
    config_write(ADDR_PERIOD_LOW, 0);
  endtask

  // Issue one report at once, holding the slots with descriptors until it is at the head
  task report_now(bit [63:0] key, bit [15:0] weight);
    push_report(1, key, weight);
    wait_report();
    idle(SLOT_REPORT);
  endtask

  // Plan the reports of one window case
  // Position 0 is the slot right before the sweep step. A second report, when
  // there is one, sits four positions further back on the same lane.
  function void window_plan(int number, output int lane, output int first, output bit twice);
    twice = number < 10;
    if (number < 8) begin
      lane = number;
      first = 0;
    end else if (number < 10) begin
      lane = 3 * number - 22;
      first = 1;
    end else begin
      lane = (number % 2 == 0) ? 1 : 6;
      first = number / 2 - 3;
    end
  endfunction

  // Reports and lookups on one word in the six slots before its sweep step, then every lane of every row read alone
  task case_sweep_window(int level, int number);
    int lane;
    int first;
    bit twice;
    window_plan(number, lane, first, twice);
    for (int row = 0; row < ROWS; row++)
      for (int other_lane = 0; other_lane < 8; other_lane++) expect_alone(1, window_alone[number][other_lane][row], level, row);

    // Choose weights whose updates carry out of their low bits, so an OR of two entries shows
    if (twice) begin
      push_report(1, window_across[number][lane], 16'(3071 - live.estimate(level, 1'b1, window_across[number][lane])));
      push_report(1, window_across[number][lane], 16'd1);
    end else begin
      push_report(1, window_across[number][lane], 16'(2500 - live.estimate(level, 1'b1, window_across[number][lane])));
    end
    wait_report();
    for (int position = 5; position >= 0; position--) begin
      if (position == first || (twice && position == first + 4)) idle(SLOT_REPORT);
      else lookup(1, window_across[number][(3 * number + position) % 8], FILLER_TENANT);
    end
    idle(SLOT_SWEEP);
    for (int row = 0; row < ROWS; row++)
      for (int other_lane = 0; other_lane < 8; other_lane++) probe(1, window_alone[number][other_lane][row], 4'(1 << level));
  endtask

  task sweep_batch(int level);
    bit [9:0] target [ROWS];
    int lane;

    // Preload the high counters and every key that a case reads alone
    phase($sformatf("level %0d: preload for sweep cases with one row alone", level));
    clear_sketch();
    foreach (high_place[row]) high_place[row] = 10'(row);
    foreach (target[row]) target[row] = high_place[row];
    high_key = place_key(target, level);
    push_report(1, high_key, 16'd20000);
    for (int number = level; number < 16; number += 3) begin
      for (int row = 0; row < ROWS; row++)
        for (lane = 0; lane < 8; lane++) begin
          window_alone[number][lane][row] = key_beside_high(level, row, 10'(8 * (8 + 8 * (number / 3)) + lane));
          push_report(1, window_alone[number][lane][row], 16'(1000 + 97 * lane + 23 * row + 7 * number));
        end
      for (lane = 0; lane < 8; lane++) window_across[number][lane] = key_across(level, 10'(8 * (8 + 8 * (number / 3)) + lane));
    end
    for (int row = 0; row < ROWS; row++)
      for (lane = 0; lane < 8; lane++) begin
        run_alone[lane][row] = key_beside_high(level, row, 10'(8 * 56 + lane));
        push_report(1, run_alone[lane][row], 16'(1200 + 61 * lane + 29 * row));
      end
    for (int number = level; number < 28; number += 3) begin
      step_keys[number] = key_beside_high(level, number % ROWS, 10'(8 * (60 + 2 * (number / 3)) + number % 8));
      push_report(1, step_keys[number], 16'(1500 + 10 * number));
    end
    settle_reports();

    phase($sformatf("level %0d: reports that double an unswept counter, each row alone", level));
    // Use alternating bit patterns, so a stuck bit of the doubled value shows in one of them
    start_sweep();
    for (int number = 0; number < 8; number++) begin
      doubled_keys[number] = key_beside_high(level, number % ROWS, 10'(8 * (100 + number) + number % 8));
      report_now(doubled_keys[number], (number < ROWS) ? 16'h1555 : 16'h0AAA);
    end
    for (int number = 0; number < 8; number++) begin
      expect_alone(1, doubled_keys[number], level, number % ROWS);
      probe(1, doubled_keys[number], 4'(1 << level));
    end

    phase($sformatf("level %0d: reports and lookups of a word in the six slots before its sweep step", level));
    for (int number = level; number < 16; number += 3) begin
      advance_sweep_to(8 + 8 * (number / 3));
      case_sweep_window(level, number);
    end

    // Let the six slots before word 56 take the steps of words 50 to 55
    phase($sformatf("level %0d: a word swept right after six other steps, every lane of every row alone", level));
    advance_sweep_to(56);
    for (int row = 0; row < ROWS; row++)
      for (lane = 0; lane < 8; lane++) expect_alone(1, run_alone[lane][row], level, row);
    idle(SLOT_SWEEP);
    for (int row = 0; row < ROWS; row++)
      for (lane = 0; lane < 8; lane++) probe(1, run_alone[lane][row], 4'(1 << level));

    phase($sformatf("level %0d: sweep step then report, distances 1 to 7, each row alone", level));
    for (int number = level; number < 28; number += 3) begin
      bit [63:0] blocker;
      foreach (target[row]) target[row] = 10'(8 * 125 + number % 8);
      blocker = place_key(target, level);
      advance_sweep_to(60 + 2 * (number / 3));
      expect_alone(1, step_keys[number], level, number % ROWS);
      begin_dry();
      case_sweep_report(step_keys[number], blocker, level, number / ROWS + 1);
      end_dry();
      case_sweep_report(step_keys[number], blocker, level, number / ROWS + 1);
    end

    // Raise the high counters above 40,000 in their swept word first, so the rows stay alone
    phase($sformatf("level %0d: reports above 32,767 to the last swept and the first unswept word, each row alone", level));
    advance_sweep_to(127);
    report_now(high_key, 16'd50000);
    for (int row = 0; row < ROWS; row++)
      for (int side = 0; side < 2; side++) begin
        limit_keys[side][row] = key_beside_high(level, row, 10'(8 * (126 + side) + 4 + row));
        report_now(limit_keys[side][row], 16'd40000);
      end
    for (int row = 0; row < ROWS; row++)
      for (int side = 0; side < 2; side++) probe(1, limit_keys[side][row], 4'(1 << level));
    while (live.sweep_active) idle(SLOT_SWEEP);
    for (int row = 0; row < ROWS; row++) begin
      for (int side = 0; side < 2; side++) probe(1, limit_keys[side][row], 4'(1 << level));
      probe(1, doubled_keys[row], 4'(1 << level));
    end
    config_read(ADDR_STAT_SWEEPS);
  endtask

  // Level 3 keeps too few key bits to place every row, so only the tested row's counter is chosen
  // The key's other rows must lie in swept words, where a report of 40,000
  // stays 40,000, so the tested row holds the minimum on the unswept side.
  function bit [63:0] key_swept_beside(int row, int word, int lane);
    bit [9:0] target [ROWS];
    bit [63:0] chosen;
    bit clean;
    foreach (target[number]) target[number] = 10'(8 * word + lane);

    // Keep each candidate inside the loop, as in key_in_row
    clean = 0;
    for (int attempt = 0; attempt < 200 && !clean; attempt++) begin
      bit [63:0] candidate;
      candidate = place_key(target, 3, ROWS'(1) << row);
      clean = !touches_reserved(1'b1, candidate);
      for (int other = 0; other < ROWS; other++) begin
        if (live.counter[3][other][live.index(3, other, 1'b1, candidate)] != 0) clean = 0;
        if (other != row && live.index(3, other, 1'b1, candidate) >= 10'(8 * live.sweep_word)) clean = 0;
      end
      chosen = candidate;
    end
    if (!clean) fail($sformatf("bench: no key on counter %0d of row %0d, level 3, has its other rows swept", 8 * word + lane, row));
    for (int other = 0; other < ROWS; other++) reserve(3, other, live.index(3, other, 1'b1, chosen));
    return chosen;
  endfunction

  // Report above 32,767 on both sides of the sweep, each row of level 3 in turn
  // Words 95 and 96 sit on either side of the stopped sweep, and a wrong
  // index bit 8 moves either of them 32 words, to the other side.
  task sweep_limit_level3();
    bit [63:0] keys [ROWS][2];
    phase("level 3: reports above 32,767 to the last swept and the first unswept word, each row in turn");
    clear_sketch();
    start_sweep();
    advance_sweep_to(96);
    for (int row = 0; row < ROWS; row++)
      for (int side = 0; side < 2; side++) keys[row][side] = key_swept_beside(row, 95 + side, row + 4 * side);
    for (int row = 0; row < ROWS; row++)
      for (int side = 0; side < 2; side++) report_now(keys[row][side], 16'd40000);
    for (int row = 0; row < ROWS; row++)
      for (int side = 0; side < 2; side++) probe(1, keys[row][side], 4'b1000);

    // Check again once the sweep has passed, where the unswept side's row is alone at 32,767
    while (live.sweep_active) idle(SLOT_SWEEP);
    for (int row = 0; row < ROWS; row++) begin
      expect_alone(1, keys[row][1], 3, row);
      for (int side = 0; side < 2; side++) probe(1, keys[row][side], 4'b1000);
    end
    config_read(ADDR_STAT_SWEEPS);
  endtask

  task run_collide();
    bit [63:0] key;
    bit [63:0] other;
    bit [63:0] shared;
    bit [63:0] lane_keys [8][8];
    bit [63:0] report_keys [8];
    bit [63:0] lookup_keys [8];
    bit [63:0] chain_keys [6];
    bit [63:0] slice_keys [LEVELS * ROWS];
    bit [63:0] pairs [8];
    bit pair_ipv6 [8];
    bit [63:0] scale_key;
    bit [63:0] limit_key;
    bit [9:0] target [ROWS];
    bit key_ipv6;
    int word;
    int level;
    int row;
    setup_tenants();

    phase("each row of each level written and read alone");
    for (int number = 0; number < LEVELS * ROWS; number++) begin
      level = number / ROWS;
      row = number % ROWS;
      isolated_key(key, level, row);
      foreach (target[place]) target[place] = live.index(level, place, 1'b1, key);
      push_report(1, place_key(target, level, ROWS'(1) << row), 16'(1000 + 37 * row + 211 * level));
      settle_reports();
      expect_alone(1, key, level, row);
      probe(1, key, 4'(1 << level));
    end
    clear_sketch();

    phase("every row of every level: report then lookups at distances 1 to 7, and report then report");
    for (int number = 0; number < LEVELS * ROWS; number++) begin
      level = number / ROWS;
      row = number % ROWS;
      isolated_key(key, level, row);
      settle_reports();
      expect_alone(1, key, level, row);
      begin_dry();
      case_report_chain(key, level);
      end_dry();
      case_report_chain(key, level);
      begin_dry();
      case_report_report(key, key, level, 4 + number % 3);
      end_dry();
      case_report_report(key, key, level, 4 + number % 3);
    end
    clear_sketch();

    phase("keys that differ in one bit, at every level's mask");
    for (int first = 0; first < 97; first += 8) begin
      for (int number = first; number < first + 8 && number < 97; number++) begin
        bit_pair(number, pair_ipv6[number - first], key, pairs[number - first]);
        push_report(number < 64, key, 16'(500 + number));
      end
      settle_reports();
      for (int number = first; number < first + 8 && number < 97; number++) probe(pair_ipv6[number - first], pairs[number - first]);
    end
    clear_sketch();

    // Flip every bit the level keeps, so the pair differs in each CRC input that the solver leaves free
    phase("keys on one counter that differ in every other kept bit, or in the IPv6 flag, one row of one level alone");
    for (int number = 0; number < 2 * LEVELS * ROWS; number++) begin
      level = number / ROWS % LEVELS;
      row = number % ROWS;
      key_ipv6 = number < LEVELS * ROWS;
      isolated_key(key, level, row, -1, 0, key_ipv6);
      foreach (target[place]) target[place] = live.index(level, place, key_ipv6, key);
      if (key_ipv6) other = place_key(target, level, ROWS'(1) << row, key ^ key_mask(level, 1'b1), 1);
      else other = place_key(target, level, ROWS'(1) << row);
      push_report(1, other, 16'(2000 + 37 * number));
      settle_reports();
      expect_alone(key_ipv6, key, level, row);
      probe(key_ipv6, key, 4'(1 << level));
    end
    clear_sketch();

    phase("report then lookup, distances 1 to 7, one row of one level alone");
    for (int distance = 1; distance <= 7; distance++) begin
      isolated_key(key, distance % LEVELS, distance % ROWS);
      settle_reports();
      expect_alone(1, key, distance % LEVELS, distance % ROWS);
      begin_dry();
      case_report_lookup(key, distance % LEVELS, distance);
      end_dry();
      case_report_lookup(key, distance % LEVELS, distance);
    end

    phase("report then report on one counter, distances 4 to 7");
    for (int distance = 4; distance <= 7; distance++) begin
      isolated_key(key, distance % LEVELS, (distance + 1) % ROWS);
      settle_reports();
      expect_alone(1, key, distance % LEVELS, (distance + 1) % ROWS);
      begin_dry();
      case_report_report(key, key, distance % LEVELS, distance);
      end_dry();
      case_report_report(key, key, distance % LEVELS, distance);

      // Second key shares row 0 only; its other rows sit at 1000
      word = 50 + distance;
      foreach (target[place]) target[place] = (place == 0) ? 10'(8 * (word + 10) + 3) : 10'(8 * (word + 20) + 3);
      shared = place_key(target);
      foreach (target[place]) target[place] = (place == 0) ? 10'(8 * (word + 30) + 3) : 10'(8 * (word + 20) + 3);
      other = place_key(target);
      push_report(1, other, 16'd1000);
      settle_reports();
      key = key_at(word + 10, 3);
      begin_dry();
      case_report_report(key, shared, 0, distance);
      end_dry();
      case_report_report(key, shared, 0, distance);
    end

    phase("lookup then report, distances 1 to 7");
    for (int distance = 1; distance <= 7; distance++) begin
      isolated_key(key, (distance + 1) % LEVELS, (distance + 2) % ROWS);
      push_report(1, key, 16'd120);
      settle_reports();
      expect_alone(1, key, (distance + 1) % LEVELS, (distance + 2) % ROWS);
      begin_dry();
      case_lookup_report(key, (distance + 1) % LEVELS, distance);
      end_dry();
      case_lookup_report(key, (distance + 1) % LEVELS, distance);
    end

    phase("report then statistics read, distances 1 to 7");
    for (int distance = 1; distance <= 7; distance++) case_report_statistics(random64(), distance);

    phase("seed write then report, and seed write then lookup, distances 1 to 7");
    for (int distance = 1; distance <= 7; distance++) begin
      level = distance % LEVELS;
      row = (distance + 3) % ROWS;
      isolated_key(key, level, row);
      push_report(1, key, 16'd500);
      settle_reports();
      expect_alone(1, key, level, row);
      begin_dry();
      case_seed_report(key, level, row, 16'(random64()), distance);
      end_dry();
      case_seed_report(key, level, row, 16'(shadow.seed[level][row]), distance);
      level = (distance + 2) % LEVELS;
      row = (distance + 4) % ROWS;
      isolated_key(key, level, row);
      push_report(1, key, 16'd500);
      settle_reports();
      expect_alone(1, key, level, row);
      begin_dry();
      case_seed_lookup(key, level, row, 16'(random64()), distance);
      end_dry();
      case_seed_lookup(key, level, row, 16'(shadow.seed[level][row]), distance);
    end
    for (int seed_level = 0; seed_level < LEVELS; seed_level++)
      for (int seed_row = 0; seed_row < ROWS; seed_row++) config_write(level_address(seed_level, seed_row), 64'hFFFF);

    phase("tenant write then lookup of that tenant, distances 1 to 7");
    key = key_at(20, 0);
    push_report(1, key, 16'd500);
    settle_reports();
    for (int distance = 1; distance <= 7; distance++) begin
      config_write(tenant_address(8'(40 + distance), 0), {16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h4444});
      fill(8);
      case_tenant_lookup(key, 40 + distance, distance);
    end
    clear_sketch();

    phase("preload for the sweep cases");
    for (int distance = 1; distance <= 7; distance++) begin
      for (int lane = 0; lane < 8; lane++) reserve(distance % LEVELS, (distance + 5) % ROWS, 10'(8 * (3 + distance) + lane));
      reserve(distance % LEVELS, (distance + 2) % ROWS, 10'(8 * (12 + distance) + 3));
      reserve((distance + 1) % LEVELS, (distance + 3) % ROWS, 10'(8 * (22 + distance) + 6));
    end
    for (int number = 0; number < 6; number++) reserve(number % LEVELS, (number + 1) % ROWS, 10'(8 * ((number < 3) ? 31 + number : 34 + number) + 5));
    for (int number = 0; number < LEVELS * ROWS; number++) reserve(number / ROWS, number % ROWS, 10'(8 * (42 + number) + number % 8));
    for (int distance = 1; distance <= 7; distance++) begin
      for (int lane = 0; lane < 8; lane++) begin
        isolated_key(lane_keys[distance][lane], distance % LEVELS, (distance + 5) % ROWS, 3 + distance, lane);
        push_report(1, lane_keys[distance][lane], 16'(1000 * (lane + 1) + 10 * distance));
      end
      settle_reports();
    end
    for (int distance = 1; distance <= 7; distance++) begin
      isolated_key(report_keys[distance], distance % LEVELS, (distance + 2) % ROWS, 12 + distance, 3);
      isolated_key(lookup_keys[distance], (distance + 1) % LEVELS, (distance + 3) % ROWS, 22 + distance, 6);
      push_report(1, report_keys[distance], 16'd800);
      push_report(1, lookup_keys[distance], 16'(600 + distance));
    end
    for (int number = 0; number < 6; number++) begin
      isolated_key(chain_keys[number], number % LEVELS, (number + 1) % ROWS, (number < 3) ? 31 + number : 34 + number, 5);
      push_report(1, chain_keys[number], 16'(400 + number));
    end
    for (int number = 0; number < LEVELS * ROWS; number++) begin
      isolated_key(slice_keys[number], number / ROWS, number % ROWS, 42 + number, number % 8);
      push_report(1, slice_keys[number], 16'(700 + number));
      settle_reports();
    end
    for (int distance = 1; distance <= 7; distance++) begin
      for (int lane = 0; lane < 8; lane++) expect_alone(1, lane_keys[distance][lane], distance % LEVELS, (distance + 5) % ROWS);
      expect_alone(1, report_keys[distance], distance % LEVELS, (distance + 2) % ROWS);
      expect_alone(1, lookup_keys[distance], (distance + 1) % LEVELS, (distance + 3) % ROWS);
    end
    for (int number = 0; number < 6; number++) expect_alone(1, chain_keys[number], number % LEVELS, (number + 1) % ROWS);
    for (int number = 0; number < LEVELS * ROWS; number++) expect_alone(1, slice_keys[number], number / ROWS, number % ROWS);
    foreach (target[place]) target[place] = (place == 0) ? 10'(8 * 34 + 1) : 10'(8 * 127 + 1);
    scale_key = place_key(target);
    push_report(1, scale_key, 16'd100);
    foreach (target[place]) target[place] = (place == 0) ? 10'(8 * 36 + 2) : 10'(8 * 126 + 2);
    limit_key = place_key(target);
    push_report(1, limit_key, 16'd40000);
    settle_reports();
    probe(1, scale_key, 4'b0001);
    probe(1, limit_key, 4'b0001);

    phase("sweep started; report then sweep step on all eight lanes, distances 1 to 7");
    config_write(ADDR_PERIOD_LOW, 100);
    wait_sweep_waiting();
    idle(SLOT_SWEEP);
    config_write(ADDR_PERIOD_LOW, 0);
    config_read(ADDR_STATUS);
    for (int distance = 1; distance <= 7; distance++) begin
      advance_sweep_to(3 + distance);
      begin_dry();
      case_report_sweep(lane_keys[distance], distance % LEVELS, distance);
      end_dry();
      case_report_sweep(lane_keys[distance], distance % LEVELS, distance);
    end

    phase("sweep step then report, distances 1 to 7 (6 is the same-edge read)");
    for (int distance = 1; distance <= 7; distance++) begin
      advance_sweep_to(12 + distance);
      other = key_at(70 + distance, 0);
      begin_dry();
      case_sweep_report(report_keys[distance], other, distance % LEVELS, distance);
      end_dry();
      case_sweep_report(report_keys[distance], other, distance % LEVELS, distance);
    end

    phase("sweep step then lookup, distances 1 to 7 (6 is the same-edge read)");
    for (int distance = 1; distance <= 7; distance++) begin
      advance_sweep_to(22 + distance);
      begin_dry();
      case_sweep_lookup(lookup_keys[distance], (distance + 1) % LEVELS, distance);
      end_dry();
      case_sweep_lookup(lookup_keys[distance], (distance + 1) % LEVELS, distance);
      config_read(ADDR_SWEEP_WORD);
    end

    phase("report, sweep step of its word, report on one counter");
    for (int number = 0; number < 6; number++) begin
      advance_sweep_to((number < 3) ? 31 + number : 34 + number);
      begin_dry();
      case_report_sweep_report(chain_keys[number], number % LEVELS, 1 + number % 3, (number < 3) ? 4 : 6);
      end_dry();
      case_report_sweep_report(chain_keys[number], number % LEVELS, 1 + number % 3, (number < 3) ? 4 : 6);
    end

    phase("every row of every level: sweep step then lookups at distances 1 to 7");
    for (int number = 0; number < LEVELS * ROWS; number++) begin
      advance_sweep_to(42 + number);
      begin_dry();
      case_sweep_chain(slice_keys[number], number / ROWS);
      end_dry();
      case_sweep_chain(slice_keys[number], number / ROWS);
    end

    phase("report during the sweep to a key with swept and unswept rows");
    begin_dry();
    case_late_report(scale_key, 16'd20);
    end_dry();
    case_late_report(scale_key, 16'd20);
    begin_dry();
    case_late_report(limit_key, 16'd20000);
    end_dry();
    case_late_report(limit_key, 16'd20000);
    while (live.sweep_active) idle(SLOT_SWEEP);
    config_read(ADDR_STATUS);
    config_read(ADDR_STAT_SWEEPS);
    probe(1, scale_key, 4'b0001);
    probe(1, limit_key, 4'b0001);
    for (int lane = 0; lane < 8; lane++) probe(1, lane_keys[1][lane], 4'b0010);

    phase("clear step then report, distances 1 to 7; report then clear step, distances 3 to 7");
    for (int distance = 1; distance <= 7; distance++) begin
      key = key_at(128 - distance, 0);
      other = key_at(128 - distance, 4);
      push_report(1, key, 16'd5000);
      push_report(1, other, 16'd7000);
      settle_reports();
      shared = key_at((distance >= 3) ? distance - 3 : 0, 2);
      clear_walk(distance >= 3, shared, 1, key);
      probe(1, key);
      probe(1, other, 4'b0001);
      probe(1, shared, 4'b0001);
    end

    for (level = 0; level < 3; level++) sweep_batch(level);
    sweep_limit_level3();
    config_read(ADDR_STAT_REPORTS);
    config_read(ADDR_STAT_LOOKUPS);
  endtask

  // Run 4: DR-2 and the register map
  task run_config();
    bit [63:0] key;
    bit [63:0] entry;
    bit [95:0] data;
    setup_tenants();
    phase("reset values of every register kind");
    for (int field = 0; field < 4; field++) config_read(tenant_address(8'd77, 2'(field)));
    for (int address = 12'h400; address < 12'h420; address++) config_read(12'(address));
    for (int level = 0; level < LEVELS; level++) begin
      for (int register_number = 0; register_number < 32; register_number++) config_read(level_address(level, register_number));
      config_read(level_address(level, 8) | 12'h080);
      config_read(level_address(level, 0) | 12'h080);
      config_read(level_address(level, 7'h45));
    end

    phase("tenant entries written through each field address");
    for (int field = 0; field < 4; field++) begin
      entry = random64();
      config_write(tenant_address(8'(60 + field), 2'(field)), entry);
      for (int read_field = 0; read_field < 4; read_field++) config_read(tenant_address(8'(60 + field), 2'(read_field)));
    end

    phase("DR-2: tenant write, then a lookup of another tenant, then of the same one");
    key = 64'h0A141E28_00000000;
    push_report(0, key, 16'd2000);
    settle_reports();
    config_write(tenant_address(8'd90, 0), {16'd100, 16'd50, 16'd10, 16'h4444});
    config_write(tenant_address(8'd91, 0), {16'd5000, 16'd4000, 16'd3000, 16'h4444});
    fill(4);
    ready_required = 1;
    config_write(tenant_address(8'd90, 3), {16'd3000, 16'd1999, 16'd1000, 16'h4321});
    lookup(0, key, 8'd91);
    lookup(0, key, 8'd90);
    config_write(tenant_address(8'd91, 1), {16'd1, 16'd1, 16'd1, 16'h0001});
    lookup(0, key, 8'd91);
    lookup(0, key, 8'd91);
    ready_required = 0;
    for (int field = 0; field < 4; field++) begin
      config_read(tenant_address(8'd90, 2'(field)));
      config_read(tenant_address(8'd91, 2'(field)));
    end

    phase("scoring: random weights and thresholds at all four levels");
    for (int number = 0; number < 6; number++) push_report(0, {key[63:40], 8'(number * 37), 32'h0}, 16'(500 * number + 100));
    for (int number = 0; number < 6; number++) push_report(0, {key[63:48], 8'(number * 11), 8'd0, 32'h0}, 16'(300 * number + 50));
    settle_reports();
    for (int number = 0; number < 60; number++) begin
      entry = random64();
      entry[63:16] = {16'(random_below(9000)), 16'(random_below(6000)), 16'(random_below(4000))};
      config_write(tenant_address(8'd92, 0), entry);
      lookup(0, key, 8'd92);
      lookup(0, {key[63:40], 8'(number % 6 * 37), 32'h0}, 8'd92);
      lookup(0, {key[63:48], 8'(number % 6 * 11), 8'(number), 32'h0}, 8'd92);
    end

    phase("SWEEP_PERIOD halves, read-only and reserved registers");
    config_write(ADDR_PERIOD_HIGH, 64'h5A5A);
    config_write(ADDR_PERIOD_LOW, 64'hFFFF_FFFF_0000_1234);
    config_read(ADDR_PERIOD_LOW);
    config_read(ADDR_PERIOD_HIGH);
    config_write(ADDR_PERIOD_HIGH, 0);
    config_write(ADDR_PERIOD_LOW, 0);
    config_read(ADDR_PERIOD_LOW);
    config_read(ADDR_PERIOD_HIGH);
    ready_required = 1;
    config_write(ADDR_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
    fill(3);
    ready_required = 0;
    for (int address = 12'h401; address < 12'h420; address++) if (address != 12'h402 && address != 12'h403) config_write(12'(address), 64'hFFFF);
    for (int address = 12'h400; address < 12'h420; address++) config_read(12'(address));

    phase("partition registers of every level");
    for (int level = 0; level < LEVELS; level++) begin
      for (int register_number = 0; register_number < 32; register_number++)
        config_write(level_address(level, register_number), 64'(16'h1000 * level + 16'h0100 * register_number + 16'h0033));
      config_write(level_address(level, 8'h60), 64'h7777);
      for (int register_number = 0; register_number < 32; register_number++) config_read(level_address(level, register_number));
      config_read(level_address(level, 3) | 12'h080);
      config_read(level_address(level, 8'h60));
    end
    key = 64'h20010DB8_00AA0001;
    push_report(1, key, 16'd700);
    settle_reports();
    probe(1, key);
    for (int level = 0; level < LEVELS; level++)
      for (int row = 0; row < ROWS; row++) config_write(level_address(level, row), 64'hFFFF);

    phase("unmapped addresses and kind 11 give error words and change nothing");
    config_read(ADDR_STAT_CONFIG);
    config_write(12'h420, 64'h1111_2222_3333_4444);
    config_write(12'h7FF, 64'h1111_2222_3333_4444);
    config_write(12'hC00, 64'h1234);
    config_write(12'hC08, 64'h1234);
    config_write(12'hFFF, 64'h1234);
    config_read(12'h5A5);
    config_read(12'hC01);
    config_read(12'h420);
    for (int number = 0; number < 4; number++) begin
      data = {2'b11, 82'(random64()) ^ 82'(random64() << 20), 12'(random64())};
      desc(data);
    end
    config_read(tenant_address(8'd8, 0));
    config_read(tenant_address(8'd255, 3));
    config_read(level_address(0, 0));
    config_read(level_address(0, 8));
    config_read(ADDR_STAT_CONFIG);
    config_read(ADDR_STAT_CONFIG + 1);

    phase("reserved descriptor bits are ignored");
    key = 64'h0A141E28_00000000;
    for (int number = 0; number < 4; number++) begin
      data = lookup_descriptor(0, key, 8'd90, tag_next);
      data[84] = 1;
      desc(data);
      tag_next++;
      data = write_descriptor(tenant_address(8'd93, 2'(number)), random64());
      data[93:76] = 18'(random64());
      desc(data);
      data = read_descriptor(tenant_address(8'd93, 2'(number)));
      data[93:76] = 18'(random64());
      data[63:0] = random64();
      desc(data);
    end

    phase("statistics read while counting, low then high");
    ready_required = 1;
    for (int number = 0; number < 40; number++) begin
      lookup(0, key, FILLER_TENANT);
      if (number % 3 == 0) config_read(ADDR_STAT_LOOKUPS);
      if (number % 5 == 0) config_read(ADDR_STAT_CONFIG + 1);
      if (number % 7 == 0) config_read(ADDR_STAT_CONFIG);
    end
    for (int address = 12'h410; address < 12'h41A; address += 2) begin
      config_read(12'(address));
      config_read(12'(address + 1));
      config_read(12'h419 - 12'(address - 12'h410));
    end

    // Run sweeps back to back with every slot idle, so both sweep counters pass 15
    phase("sweeps back to back for 2,200 idle slots with a period of 100 cycles");
    check_mode = MODE_FORMAT;
    config_write(ADDR_PERIOD_LOW, 100);
    repeat (2200) idle(SLOT_ANY);
    config_write(ADDR_PERIOD_LOW, 0);
    capture_next = CAPTURE_USER + 30;
    read_expect_range(ADDR_STAT_SWEEPS, 15, 17);
    capture_next = CAPTURE_USER + 31;
    read_expect_range(ADDR_STAT_OVERRUNS, 19, 22);
    repeat (300) idle(SLOT_ANY);
    capture_next = CAPTURE_USER + 32;
    config_read(ADDR_STATUS);
    capture_next = CAPTURE_USER + 33;
    config_read(ADDR_STAT_SWEEPS);
    drain();

    phase($sformatf("%0d sweeps and %0d overruns counted", captured[CAPTURE_USER + 30][15:0], captured[CAPTURE_USER + 31][15:0]));

    // Take the counts over; sixteen halvings leave every counter at zero
    if (captured[CAPTURE_USER + 32][1:0] != 0) fail("the sweep did not stop after the period was set to 0");
    foreach (live.counter[counter_level, counter_row, place]) live.counter[counter_level][counter_row][place] = 0;
    live.stat[STAT_SWEEPS] = 32'(captured[CAPTURE_USER + 33][15:0]);
    live.stat[STAT_OVERRUNS] = 32'(captured[CAPTURE_USER + 31][15:0]);
    live.sweep_active = 0;
    live.sweep_waiting = 0;
    live.sweeps_seen++;
    check_mode = MODE_STRICT;
    config_read(ADDR_STAT_SWEEPS);
    config_read(ADDR_STAT_OVERRUNS);
    probe(0, key);

    // Carry STAT_LOOKUPS into its high half, so the holding register holds a nonzero value
    phase("65,536 lookups, then the holding register across counters");
    while (live.stat[STAT_LOOKUPS] < 32'h0001_0010) lookup(0, key, FILLER_TENANT);
    config_read(ADDR_STAT_LOOKUPS);
    config_read(ADDR_STAT_REPORTS + 1);
    config_read(ADDR_STAT_LOOKUPS + 1);
    config_read(ADDR_STAT_REPORTS);
    config_read(ADDR_STAT_LOOKUPS + 1);
    config_read(ADDR_STAT_LOOKUPS);
    config_read(ADDR_STAT_CONFIG + 1);
    ready_required = 0;
    drain();

    sweep_period_cases();
  endtask

  // Run 5: DR-7 and clear walks
  task run_clear();
    bit [63:0] key;
    bit [63:0] other;
    bit [63:0] kept;
    bit [9:0] target [ROWS];
    setup_tenants();

    phase("DR-7: count a key high, clear, report to it just after each row's word is cleared");
    foreach (target[row]) target[row] = 10'(8 * (127 - row) + 0);
    key = place_key(target);
    foreach (target[row]) target[row] = 10'(8 * (127 - row) + 5);
    other = place_key(target);
    push_report(1, key, 16'd30000);
    push_report(1, other, 16'd20000);
    settle_reports();
    probe(1, key);
    clear_walk(0, 0, 2, key);
    probe(1, key);
    probe(1, other);
    config_read(ADDR_STAT_REPORTS);

    phase("a sweep under way resumes after a clear walk where it stopped");
    key = key_at(64, 1);
    push_report(1, key, 16'd3000);
    settle_reports();
    config_write(ADDR_PERIOD_LOW, 100);
    wait_sweep_waiting();
    idle(SLOT_SWEEP);
    config_write(ADDR_PERIOD_LOW, 0);
    repeat (19) idle(SLOT_SWEEP);
    config_read(ADDR_SWEEP_WORD);
    config_read(ADDR_STATUS);
    probe(1, key);
    clear_walk(0, 0, 0, 0);
    fill(2);
    config_read(ADDR_SWEEP_WORD);
    config_read(ADDR_STATUS);
    push_report(1, key, 16'd40000);
    wait_report();
    idle(SLOT_REPORT);
    probe(1, key);
    while (live.sweep_active) idle(SLOT_SWEEP);
    config_read(ADDR_STAT_SWEEPS);
    config_read(ADDR_STATUS);
    probe(1, key);

    phase("init walk after a core reset, with a report as soon as rpt_ready rises");
    key = key_at(120, 2);
    kept = key_at(121, 3);
    push_report(1, key, 16'd25000);
    config_write(level_address(2, 3), 64'h1234);
    config_write(tenant_address(8'd70, 0), random64());
    settle_reports();
    fork
      core_reset_pulse(24, MODE_STRICT);
    join_none
    repeat (24) idle(SLOT_ANY);
    push_report(1, key, 16'd33);
    while (core_reset_active) idle(SLOT_ANY);
    allow_unsure++;
    setup_tenants();
    config_read(level_address(2, 3));
    config_read(tenant_address(8'd70, 0));
    config_read(ADDR_STAT_LOOKUPS);
    settle_reports();
    allow_unsure--;
    probe(1, key);
    probe(1, kept);
    config_read(ADDR_STAT_REPORTS);
  endtask

  // Traffic that keeps flowing through a reset; a refused descriptor stays offered
  bit held_valid = 0;
  bit [95:0] held_data = 0;
  longint held_accepted = -1;

  task traffic_cycle(int per_thousand);
    bit accepted;
    int content;
    if (!held_valid && random_below(1000) < per_thousand) begin
      held_data = random_lookup_descriptor(2, 8);
      held_valid = 1;
    end
    drive(held_valid, held_data, accepted, content);
    if (accepted) begin
      held_valid = 0;
      held_accepted = edges + 1;
    end
  endtask

  // The first report accepted after the last drop
  function int first_kept();
    for (int number = kept_from; number < report_log.size(); number++) if (!report_log[number].dropped) return number;
    return -1;
  endfunction

  // Run 6: core reset alone, in mid-traffic
  task run_rst_core();
    int first;
    longint start;
    setup_tenants();
    make_pool(400);
    random_tenants(2, 8);
    for (int round = 0; round < 2; round++) begin
      phase($sformatf("round %0d: lookups and reports flowing", round));
      enter_window();
      report_stream = 1;
      start = last_slot;
      while (last_slot < start + 400 + 37 * round) traffic_cycle(800);
      fork
        core_reset_pulse(30 + 7 * round, MODE_STRICT);
      join_none
      while (!core_reset_active) traffic_cycle(800);

      // Keep one descriptor and one report offered through the reset
      report_stream = 0;
      while (core_reset_active && core_release_edges < 0) traffic_cycle(1000);
      if (report_queue.size() == 0 && !bus.rpt_valid) push_report(0, 64'h0A636300_00000000 | (64'(round) << 32), 16'(77 + round));
      while (core_reset_active || held_valid) traffic_cycle(1000);
      if (held_accepted != wake_edges + 1) fail($sformatf("the descriptor offered after desc_ready rose was accepted at edge %0d, not %0d",
                                                          held_accepted, wake_edges + 1));
      allow_unsure++;
      config_read(ADDR_STAT_LOOKUPS);
      config_read(level_address(round, 0));
      config_read(tenant_address(8'd2, 0));
      setup_tenants();
      settle_reports();
      allow_unsure--;
      first = first_kept();
      if (first < 0) fail("no report was accepted after the reset");
      else probe(report_log[first].data[80], report_log[first].data[63:0]);
      config_read(ADDR_STAT_REPORTS);
      random_tenants(2, 8);
    end
  endtask

  // Run 7: report domain reset alone, in mid-traffic
  bit rpt_reset_active = 0;
  longint rpt_release_edges = -1;
  int rpt_dropped = 0;

  task rpt_reset_pulse(int hold_cycles, bit refill);
    @(posedge bus.clk_rpt);
    #(rpt_period * 0.3);
    bus.rst_rpt_n = 0;
    rpt_reset_active = 1;
    rpt_rise_by = -1;
    rpt_low_from = rpt_edges + 4;
    rpt_low_until = -1;
    rpt_low_reason = "after rst_rpt_n fell";
    repeat (hold_cycles) @(posedge bus.clk_rpt);
    #(rpt_period * 0.3);
    if (bus.rpt_ready !== 1'b0) fail("rpt_ready is high during the report reset");
    report_stream = 0;
    skip_dropped(LATE);
    drop_unissued(arbiter_head[LATE]);
    kept_from = report_log.size();
    if (refill) report_queue.push_back(make_report(0, 64'h0A424242_00000000 + (64'(report_log.size()) << 32), 16'd91));
    bus.rst_rpt_n = 1;
    rpt_release_edges = rpt_edges;

    // The flush handshake crosses two synchronizers both ways before rpt_ready can rise
    rpt_low_until = rpt_edges + 3;
    rpt_low_reason = "in the first three report cycles of the flush";
    rpt_seen_high = 0;
    rpt_rise_by = rpt_edges + 24;
    rpt_reset_active = 0;
  endtask

  // A second pulse starts the given number of clk_rpt cycles after the first ends
  bit rpt_pulses_done = 0;

  task report_reset_case(string name, bit streaming, int second_gap = -1);
    int log_start;
    int first;
    int guard;
    phase($sformatf("%s: rst_rpt_n falls while lookups run", name));
    ready_required = 1;
    log_start = report_log.size();
    rpt_release_edges = -1;
    rpt_pulses_done = 0;
    rpt_dropped = 0;
    foreach (report_log[number]) rpt_dropped -= report_log[number].dropped;
    fork
      begin
        rpt_reset_pulse(6, !streaming && second_gap < 0);
        if (second_gap >= 0) begin
          repeat (second_gap) @(posedge bus.clk_rpt);
          phase($sformatf("%s: rst_rpt_n falls again", name));
          rpt_reset_pulse(4, 1);
        end
        rpt_pulses_done = 1;
      end
    join_none
    guard = 0;
    while (!rpt_pulses_done || !reports_all_in() || report_log.size() == kept_from) begin
      random_lookup(2, 8);
      guard++;
      if (guard > 200) begin
        fail("no report was accepted after the report reset");
        break;
      end
    end
    first = first_kept();
    foreach (report_log[number]) rpt_dropped += report_log[number].dropped;
    phase($sformatf("%s: rpt_ready rose %0d report cycles after release, %0d reports dropped, the report offered then was accepted",
                    name, rpt_rise_edges - rpt_release_edges, rpt_dropped));
    random_lookup(2, 8);
    ready_required = 0;
    config_read(ADDR_STAT_REPORTS);
    settle_reports();
    config_read(ADDR_STAT_REPORTS);
    config_read(ADDR_STATUS);
    if (first >= 0) probe(report_log[first].data[80], report_log[first].data[63:0], 4'b0011);
  endtask

  // Push reports and let them all issue, to move both pointers
  task move_pointers(int count);
    int pick;
    for (int number = 0; number < count; number++) begin
      pick = random_below(pool_key.size());
      push_report(pool_ipv6[pick], pool_key[pick], 16'(1 + random_below(100)));
    end
    settle_reports();
    config_read(ADDR_STATUS);
  endtask

  task run_rst_rpt();
    int start;
    int guard;
    setup_tenants();
    make_pool(300);
    random_tenants(2, 8);

    report_reset_case("empty FIFO, pointers at 0", 0);

    phase("moving both pointers to 128");
    move_pointers(127);
    report_reset_case("empty FIFO, both pointers at 128", 0);

    phase("filling 60 reports behind lookups");
    ready_required = 1;
    report_stream = 1;
    start = report_log.size();
    while (report_log.size() < start + 60) random_lookup(2, 8);
    config_read(ADDR_STATUS);
    report_reset_case("partly full FIFO, reports flowing", 1);

    // Let the second reset meet the write side in each step of the first flush
    for (int gap = 1; gap <= 7; gap += 2) begin
      phase($sformatf("filling 30 reports behind lookups, for two resets %0d report cycles apart", gap));
      ready_required = 1;
      report_stream = 1;
      start = report_log.size();
      while (report_log.size() < start + 30) random_lookup(2, 8);
      report_reset_case($sformatf("partly full FIFO, reset pulsed twice %0d report cycles apart", gap), 1, gap);
    end

    phase("moving both pointers to 127, then filling the FIFO");
    move_pointers(126);
    ready_required = 1;
    report_stream = 1;
    start = report_log.size();
    guard = 0;
    while (guard < 60) begin
      random_lookup(2, 8);
      if (bus.rpt_ready === 1'b1) guard = 0;
      else guard++;
    end
    phase($sformatf("%0d reports accepted before rpt_ready stayed low", report_log.size() - start));
    if (report_log.size() - start != 128) fail($sformatf("the FIFO took %0d reports, not 128", report_log.size() - start));
    config_read(ADDR_STATUS);
    report_reset_case("full FIFO, write pointer at 255", 1);
  endtask

  // Run 8: random mixed traffic
  task random_traffic(longint cycles, int per_thousand);
    longint start;
    int choice;
    start = last_slot;
    while (last_slot < start + cycles) begin
      if (random_below(400) == 0) report_stream = !report_stream;
      if (random_below(1000) >= per_thousand) begin
        idle(SLOT_ANY);
        continue;
      end
      choice = random_below(100);
      if (choice < 10) targeted_probe();
      else if (choice < 80) desc(random_lookup_descriptor(2, 16));
      else if (choice < 88) config_write(tenant_address(8'(2 + random_below(16)), 2'(random_below(4))), random_entry());
      else desc(random_read_descriptor());
    end
  endtask

  // A tenant whose thresholds sit at a pool key's current estimate, then a lookup of that key
  task targeted_probe();
    int pick;
    int level;
    int tenant;
    pick = random_below(pool_key.size());
    level = random_below(4);
    tenant = 20 + random_below(8);
    skip_dropped(LATE);
    while (applied < arbiter_head[LATE]) apply_next();
    config_write(tenant_address(8'(tenant), 0), probe_entry(level, live.estimate(level, pool_ipv6[pick], pool_key[pick])));
    if (random_below(2) == 0) desc(random_lookup_descriptor(2, 16));
    lookup(pool_ipv6[pick], pool_key[pick], 8'(tenant));
  endtask

  task exact_probes(int count);
    int pick;
    for (int number = 0; number < count; number++) begin
      pick = random_below(pool_key.size());
      probe(pool_ipv6[pick], pool_key[pick], 4'(1 << random_below(4)));
    end
    config_read(ADDR_STAT_REPORTS);
    config_read(ADDR_STAT_LOOKUPS);
  endtask

  task run_random();
    setup_tenants();
    make_pool(160);
    random_tenants(2, 16);

    phase("random lookups, reports and configuration, checked against every report order the timing allows");
    stream_weight_limit = 3000;
    enter_window();
    random_traffic(3000, 700);
    quiesce();
    phase($sformatf("%0d lookups resolved, %0d with more than one possible report count", window_lookups, window_wide));
    exact_probes(40);

    phase("clear walk, then a sweep started at a known slot under random traffic");
    config_write(ADDR_CONTROL, 1);
    fill(1);
    repeat (140) idle(SLOT_ANY);
    for (int number = 0; number < 40; number++) begin
      int pick;
      pick = random_below(pool_key.size());
      push_report(pool_ipv6[pick], pool_key[pick], 16'(1 + random_below(400)));
    end
    settle_reports();
    config_write(ADDR_PERIOD_LOW, 150);
    wait_sweep_waiting();
    idle(SLOT_SWEEP);
    config_write(ADDR_PERIOD_LOW, 0);
    stream_weight_limit = 60;
    sweep_in_window = 1;
    enter_window();
    random_traffic(1500, 600);
    quiesce();
    while (live.sweep_active) live.sweep_step();
    sweep_in_window = 0;
    config_read(ADDR_STAT_SWEEPS);
    config_read(ADDR_STATUS);
    exact_probes(40);
  endtask

  // Runs 9 to 12: reset sequences of the FIFO flush
  bit flush_pins_done = 0;
  int flush_pointer = 0;

  task flush_rpt_pulse(int hold_cycles);
    @(posedge bus.clk_rpt);
    #(rpt_period * 0.3);
    bus.rst_rpt_n = 0;
    flush_pending = 1;
    flush_risen = 0;
    fresh_taken = 0;
    rpt_hold_from = rpt_edges + 4;
    rpt_hold_until = -1;
    phase("rst_rpt_n falls");
    repeat (hold_cycles) @(posedge bus.clk_rpt);
    #(rpt_period * 0.3);
    bus.rst_rpt_n = 1;

    // The flush handshake crosses two synchronizers both ways before rpt_ready can rise
    rpt_hold_until = rpt_edges + 3;
    if (!flush_core) flush_rise_by = rpt_edges + 24;
    phase("rst_rpt_n rises");
  endtask

  // Drive the reset pins at offsets counted in clk_core edges from the call
  task flush_pins(int rpt_at, int rpt_hold, int rpt_gap, int core_at, int core_hold);
    fork
      if (rpt_at >= 0) begin
        repeat (rpt_at) @(posedge bus.clk_core);
        flush_rpt_pulse(rpt_hold);
        if (rpt_gap >= 0) begin
          repeat (rpt_gap) @(posedge bus.clk_rpt);
          flush_rpt_pulse(rpt_hold);
        end
      end
      if (core_at >= 0) begin
        repeat (core_at) @(posedge bus.clk_core);
        core_reset_pulse(core_hold, MODE_STRICT);
      end
    join
    flush_pins_done = 1;
  endtask

  // One reset sequence with two reports held in the FIFO and reports offered in every report cycle
  // Descriptors hold every slot until the sequence has ended, so no report
  // is issued before the resets and the bench knows which ones are dropped.
  task flush_case(string name, int rpt_at, int rpt_hold, int rpt_gap, int core_at, int core_hold);
    int guard;
    int kept;
    phase(name);
    flush_log_start = report_log.size();
    push_report(1, random64(), 16'd61);
    push_report(1, random64(), 16'd62);
    guard = 0;
    while (report_log.size() < flush_log_start + 2 && guard < 100) begin
      fill(1);
      guard++;
    end
    if (report_log.size() != flush_log_start + 2) fail("the two held reports were not accepted");

    // Run the resets and keep every slot busy
    flush_core = core_at >= 0;
    ready_required = !flush_core;
    flush_pins_done = 0;
    flush_rise_by = -1;
    flush_risen = 0;
    fresh_taken = 0;
    fork
      flush_pins(rpt_at, rpt_hold, rpt_gap, core_at, core_hold);
    join_none
    fresh_reports = 1;
    guard = 0;
    while (!(flush_pins_done && !flush_pending && !fresh_reports && !core_reset_active) && guard < 1000) begin
      fill(1);
      guard++;
    end
    if (guard >= 1000) fail("the reset sequence did not end");
    fresh_reports = 0;
    ready_required = 1;

    // Issue what was kept, then read every report's key alone
    settle_reports();
    config_read(ADDR_STAT_REPORTS);
    kept = 0;
    for (int number = flush_log_start; number < report_log.size(); number++) begin
      if (!report_log[number].dropped) kept++;
      probe(1'b1, report_log[number].data[63:0], 4'b0001);
    end
    if (kept == 0) fail("no report was kept after the flush");
    flush_pointer = kept;
    phase($sformatf("%0d reports accepted, %0d kept and issued once, the others never issued", report_log.size() - flush_log_start, kept));
    ready_required = 0;
  endtask

  task run_flush();
    setup_tenants();
    make_pool(64);
    flush_watch = 1;

    phase("F2, F3, F4: short core reset pulses");
    for (int hold = 2; hold <= 7; hold++)
      flush_case($sformatf("core reset of %0d cycles", hold), -1, 0, -1, 0, hold);

    phase("F5: report and core resets asserted close together");
    for (int apart = -3; apart <= 3; apart++)
      flush_case($sformatf("core reset %0d clk_core edges after the report reset", apart), 3, 4, -1, 3 + apart, 6);

    phase("F6: report reset pulsed twice");
    for (int gap = 0; gap <= 10; gap++)
      flush_case($sformatf("two report resets %0d clk_rpt cycles apart", gap), 0, 4, gap, -1, 0);

    phase("F7: core reset during a report domain flush");
    for (int apart = -8; apart <= 9; apart++)
      flush_case($sformatf("core reset %0d clk_core edges after the report reset", apart), 8, 4, -1, 8 + apart, 4);

    phase("F1: report reset with two reports held, pointers at 3 and at 126");
    for (int offset = 0; offset < 5; offset++) begin
      move_pointers((259 - flush_pointer) % 256);
      flush_case($sformatf("report reset at offset %0d, read pointer at 3", offset), offset, 4 + offset % 3, -1, -1, 0);
    end
    for (int offset = 0; offset < 2; offset++) begin
      move_pointers((382 - flush_pointer) % 256);
      flush_case($sformatf("report reset at offset %0d, read pointer at 126", offset), offset, 4, -1, -1, 0);
    end
    flush_watch = 0;
  endtask

  // Restart of the sweep period count by a write in the slot before an elapse
  task sweep_period_cases();
    bit [63:0] key;
    int multiple;
    int sweeps;
    int sweeps_added;
    int overruns_added;

    // Count a key high, so that a sweep shows in its estimate
    phase("set-up: one key counted to 60,000");
    key = 64'h20010DB8_00770001;
    push_report(1, key, 16'd60000);
    settle_reports();
    probe(1, key);

    // Stop a period of 8 in the slot before its first elapse
    phase("period 8, then 0 written in the slot before the period elapses");
    ready_required = 1;
    config_write(ADDR_PERIOD_LOW, 8);
    repeat (7) idle(SLOT_ANY);
    config_write(ADDR_PERIOD_LOW, 0);
    repeat (3) config_read(ADDR_STATUS);
    ready_required = 0;
    repeat (400) idle(SLOT_ANY);
    config_read(ADDR_STAT_SWEEPS);
    config_read(ADDR_STATUS);
    probe(1, key);

    // Restart each period in the slot before its last elapse
    // The elapses after the first fall inside the first sweep. The model does
    // not count period cycles, so the counts are read in the format mode before
    // and after each case, and their increase is checked here.
    for (int period = 8; period <= 13; period++) begin
      multiple = 2 + period % 3;
      phase($sformatf("period %0d, 5,000 written in the slot before elapse %0d", period, multiple));
      check_mode = MODE_FORMAT;
      capture_next = CAPTURE_USER + 43;
      config_read(ADDR_STAT_SWEEPS);
      capture_next = CAPTURE_USER + 44;
      config_read(ADDR_STAT_OVERRUNS);
      ready_required = 1;
      config_write(ADDR_PERIOD_LOW, 64'(period));
      repeat (multiple * period - 1) idle(SLOT_ANY);
      config_write(ADDR_PERIOD_LOW, 5000);
      ready_required = 0;

      // Let both sweeps end, then stop the count
      repeat (300) idle(SLOT_ANY);
      config_write(ADDR_PERIOD_LOW, 0);
      capture_next = CAPTURE_USER + 40;
      config_read(ADDR_STAT_SWEEPS);
      capture_next = CAPTURE_USER + 41;
      config_read(ADDR_STAT_OVERRUNS);
      capture_next = CAPTURE_USER + 42;
      config_read(ADDR_STATUS);
      drain();

      // Compare the increase of each count
      sweeps_added = int'(captured[CAPTURE_USER + 40][15:0]) - int'(captured[CAPTURE_USER + 43][15:0]);
      overruns_added = int'(captured[CAPTURE_USER + 41][15:0]) - int'(captured[CAPTURE_USER + 44][15:0]);
      if (sweeps_added != ((multiple == 2) ? 1 : 2))
        fail($sformatf("period %0d restarted before elapse %0d: STAT_SWEEPS rose by %0d, expected %0d", period, multiple,
                       sweeps_added, (multiple == 2) ? 1 : 2));
      if (overruns_added != multiple - 2)
        fail($sformatf("period %0d restarted before elapse %0d: STAT_OVERRUNS rose by %0d, expected %0d", period, multiple,
                       overruns_added, multiple - 2));
      if (captured[CAPTURE_USER + 42][1:0] != 0)
        fail($sformatf("STATUS reads %h after the period was set to 0", captured[CAPTURE_USER + 42][15:0]));

      // Take the counts over and halve the counters once per sweep
      sweeps = int'(captured[CAPTURE_USER + 40][15:0]) - int'(live.stat[STAT_SWEEPS]);
      for (int number = 0; number < sweeps && number < 16; number++)
        foreach (live.counter[counter_level, counter_row, place])
          live.counter[counter_level][counter_row][place] = live.counter[counter_level][counter_row][place] >> 1;
      live.stat[STAT_SWEEPS] = 32'(captured[CAPTURE_USER + 40][15:0]);
      live.stat[STAT_OVERRUNS] = 32'(captured[CAPTURE_USER + 41][15:0]);
      live.sweep_active = 0;
      live.sweep_waiting = 0;
      live.sweeps_seen += sweeps;
      check_mode = MODE_STRICT;
      config_read(ADDR_STAT_SWEEPS);
      config_read(ADDR_STAT_OVERRUNS);
      config_read(ADDR_STATUS);
      probe(1, key);
    end
    phase($sformatf("%0d sweeps and %0d overruns counted", live.stat[STAT_SWEEPS], live.stat[STAT_OVERRUNS]));
  endtask

  // Run selection
  function void configure();
    int number;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("errors=%d", errors_shown)) errors_shown = 30;
    random_state = random_state ^ (64'(seed_value) * 64'h2545F4914F6CDD1D);
    for (int position = 0; position < test_name.len(); position++) random_state = random_state * 64'd31 + 64'(test_name[position]);
    if (random_state == 0) random_state = 1;
    number = random_below(40);
    rpt_phase = 0.013 + 0.023 * number;
    case (test_name)
      "workload": watchdog_cycles = 20000;
      "dr1": watchdog_cycles = 16000;
      "collide": watchdog_cycles = 40000;
      "config": watchdog_cycles = 80000;
      "clear": watchdog_cycles = 8000;
      "rst_core": watchdog_cycles = 8000;
      "rst_rpt": watchdog_cycles = 10000;
      "random": watchdog_cycles = 16000;
      "flush": watchdog_cycles = 40000;
      default: watchdog_cycles = 20000;
    endcase
    $display("[%s] seed %0d, clk_core %0.3f ns, clk_rpt %0.3f ns with phase %0.3f ns", test_name, seed_value, core_period, rpt_period, rpt_phase);
  endfunction

  task main();
    initial_reset();
    phase("reset done");
    case (test_name)
      "workload": run_workload();
      "dr1": run_dr1();
      "collide": run_collide();
      "config": run_config();
      "clear": run_clear();
      "rst_core": run_rst_core();
      "rst_rpt": run_rst_rpt();
      "random": run_random();
      "flush": run_flush();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    print_figures();
    finish_run();
  endtask
