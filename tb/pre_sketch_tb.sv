// pre_sketch partition testbench

`timescale 1ns/1ps

import pre_model_pkg::*;

module pre_sketch_tb;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_REPORT = 3'd1;
  localparam logic [2:0] OP_SWEEP = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_READ = 3'd5;
  localparam int LATENCY = 10;
  localparam int LANES = 8;
  localparam int TESTED_WORD = 37;
  localparam bit [15:0] HIGH = 16'd60000;

  logic        clk_core = 0;
  logic        rst_core_n = 0;
  logic        op_valid = 0;
  logic [2:0]  op_kind = OP_LOOKUP;
  logic        op_ipv6 = 0;
  logic [63:0] op_key = 0;
  logic [15:0] op_value = 0;
  logic [6:0]  op_index = 0;
  logic        op_sweep_active = 0;
  logic [6:0]  op_sweep_next = 0;
  logic [15:0] est_data;
  logic [15:0] scan_out;

  pre_sketch dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_ipv6         (op_ipv6),
    .op_key          (op_key),
    .op_value        (op_value),
    .op_index        (op_index),
    .op_sweep_active (op_sweep_active),
    .op_sweep_next   (op_sweep_next),
    .est_data        (est_data),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  string test_name = "sweep_repeat";
  real core_period = 1.0;
  longint edges = 0;
  longint check_from = 0;
  bit checking = 0;
  int errors = 0;
  int results_checked = 0;
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;
  bit [15:0] expected [longint];
  bit [15:0] in_flight [longint];
  bit [63:0] probe [ROWS][LANES];
  pre_model model;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR edge %0d: %s", edges, text);
  endfunction

  function automatic void phase(string text);
    $display("[%s] edge %0d: %s", test_name, edges, text);
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Run the clock, count edges and guard the run
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) edges++;

  initial begin : watchdog
    repeat (20000) @(posedge clk_core);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Check est_data in every cycle, 0 where no result is due
  // The result of a lookup in flight at a reset is kept for its case to judge.
  always @(negedge clk_core) begin
    if (checking && edges >= check_from) begin
      bit [15:0] want;
      want = expected.exists(edges) ? expected[edges] : 16'd0;
      if (in_flight.exists(edges)) begin
        in_flight[edges] = est_data;
      end else if (est_data !== want) begin
        fail($sformatf("est_data %h, expected %h", est_data, want));
      end
      if (expected.exists(edges)) begin
        results_checked++;
        expected.delete(edges);
      end
    end
  end

  // Drive one slot
  // An operation driven after edge k is captured at edge k + 1 and gives its
  // est_data in the cycle after edge k + 10.
  task automatic slot(bit valid, logic [2:0] kind, bit [63:0] key, bit [15:0] value, bit [6:0] index);
    @(negedge clk_core);
    op_valid = valid;
    op_kind = kind;
    op_ipv6 = 1'b1;
    op_key = key;
    op_value = value;
    op_index = index;
    op_sweep_active = 1'b0;
    op_sweep_next = 7'd0;
  endtask

  task automatic idle(int count = 1);
    repeat (count) slot(1'b0, OP_LOOKUP, 64'd0, 16'd0, 7'd0);
  endtask

  task automatic lookup(bit [63:0] key);
    slot(1'b1, OP_LOOKUP, key, 16'd0, 7'd0);
    expected[edges + LATENCY] = model.estimate(0, 1'b1, key);
  endtask

  task automatic lookup_in_flight(bit [63:0] key);
    slot(1'b1, OP_LOOKUP, key, 16'd0, 7'd0);
    in_flight[edges + LATENCY] = 16'd0;
  endtask

  task automatic report(bit [63:0] key, bit [15:0] weight);
    slot(1'b1, OP_REPORT, key, weight, 7'd0);
    model.report({1'b1, weight, key});
  endtask

  task automatic register_read(bit [6:0] address, bit [15:0] value);
    slot(1'b1, OP_READ, 64'd0, 16'd0, address);
    expected[edges + LATENCY] = value;
  endtask

  task automatic clear_step(int word);
    slot(1'b1, OP_CLEAR, 64'd0, 16'd0, 7'(word));
    model.clear_step(word);
  endtask

  // A sweep step halves every counter of its word in every row
  task automatic sweep_step(int word);
    slot(1'b1, OP_SWEEP, 64'd0, 16'd0, 7'(word));
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++)
        model.counter[0][row][LANES * word + lane] >>= 1;
  endtask

  // Find one key for every row and lane of the tested word
  // Each key's other rows lie outside the word, so the tested row alone
  // can hold the smallest counter of the key.
  task automatic find_probes();
    bit filled [ROWS][LANES];
    int found;
    int tries;
    found = 0;
    tries = 0;
    foreach (filled[row, lane]) filled[row][lane] = 0;
    while (found < ROWS * LANES && tries < 1000000) begin
      bit [63:0] key;
      bit [9:0] place [ROWS];
      int rows_inside;
      int row_inside;
      key = random64();
      rows_inside = 0;
      row_inside = 0;
      tries++;
      for (int row = 0; row < ROWS; row++) begin
        place[row] = model.index(0, row, 1'b1, key);
        if (int'(place[row][9:3]) == TESTED_WORD) begin
          rows_inside++;
          row_inside = row;
        end
      end
      if (rows_inside == 1 && !filled[row_inside][place[row_inside][2:0]]) begin
        probe[row_inside][place[row_inside][2:0]] = key;
        filled[row_inside][place[row_inside][2:0]] = 1;
        found++;
      end
    end
    if (found < ROWS * LANES) fail("bench: no key found for every row and lane");
    phase($sformatf("%0d keys on word %0d found in %0d tries", found, TESTED_WORD, tries));
  endtask

  function automatic bit [15:0] tested_counter(int row, int lane);
    return model.counter[0][row][LANES * TESTED_WORD + lane];
  endfunction

  // Stop on a key whose tested row is not the smallest
  function automatic void check_alone();
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++)
        for (int other = 0; other < ROWS; other++) begin
          bit [9:0] place;
          place = model.index(0, other, 1'b1, probe[row][lane]);
          if (other != row && model.counter[0][other][place] <= tested_counter(row, lane))
            fail($sformatf("bench: row %0d lane %0d is not alone, row %0d holds %0d", row, lane, other, model.counter[0][other][place]));
        end
  endfunction

  // Raise every counter of the word to its own value, four slots apart
  task automatic fill_word(int round);
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++) begin
        bit [15:0] target;
        bit [15:0] now;
        target = 16'(3000 + 400 * round + 37 * (LANES * row + lane));
        now = tested_counter(row, lane);
        if (now < target) begin
          report(probe[row][lane], target - now);
          idle(3);
        end
      end
    idle(3);
    check_alone();
  endtask

  task automatic look_all();
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++)
        lookup(probe[row][lane]);
  endtask

  // Repeat sweep steps of one word
  task automatic sweep_repeat();
    int round;
    round = 0;

    // Find the keys and raise their other rows
    find_probes();
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++) begin
        report(probe[row][lane], HIGH);
        idle(3);
      end
    clear_step(TESTED_WORD);
    idle(3);
    fill_word(round);
    look_all();
    phase("word filled and read back");

    // Sweep the word twice, 1 to 6 slots apart
    // The later step must see the earlier one, so every counter is quartered.
    for (int distance = 1; distance <= 6; distance++) begin
      round++;
      fill_word(round);
      sweep_step(TESTED_WORD);
      idle(distance - 1);
      sweep_step(TESTED_WORD);
      look_all();
      idle(4);
      phase($sformatf("two sweep steps %0d slots apart", distance));
    end

    // Report between two sweep steps of the word
    // The later step halves the reported counter once, and every other counter twice.
    for (int row = 0; row < ROWS; row++)
      for (int lane = 0; lane < LANES; lane++) begin
        int second;
        int first;
        second = 2 + (lane + row) % 5;
        first = 1 + (lane + 2 * row) % (second - 1);
        round++;
        fill_word(round);
        sweep_step(TESTED_WORD);
        idle(first - 1);
        report(probe[row][lane], 16'(500 + 11 * lane));
        idle(second - first - 1);
        sweep_step(TESTED_WORD);
        look_all();
        idle(4);
      end
    phase("sweep step, report and sweep step in every row and lane");
  endtask

  // Look a key up in every slot between a report and a short reset
  // Nothing defines whether the reset drops these lookups or the report, so
  // each result may be 0, the value before the report or the value after it.
  // The lookups all follow the report, so they must not disagree on it.
  task automatic short_reset_case(int length, int gap);
    bit [63:0] key;
    bit [15:0] old_value;
    bit [15:0] new_value;
    int dropped;
    int without_report;
    int with_report;

    // Give a fresh key a value, then report it again
    key = random64();
    report(key, 16'(1000 + 100 * length + gap));
    idle(7);
    old_value = model.estimate(0, 1'b1, key);
    report(key, 16'd500);
    new_value = model.estimate(0, 1'b1, key);
    in_flight.delete();
    for (int count = 1; count < gap; count++) lookup_in_flight(key);

    // Pulse the reset with the bus idle
    idle(1);
    rst_core_n = 0;
    idle(length);
    rst_core_n = 1;

    // Clear every word, then report and look up in the next eight slots
    for (int word = 0; word < 128; word++) clear_step(word);
    lookup(key);
    report(key, 16'd300);
    repeat (8) lookup(key);
    idle(LATENCY + 2);

    // Judge the lookups in flight
    dropped = 0;
    without_report = 0;
    with_report = 0;
    foreach (in_flight[result_edge]) begin
      if (in_flight[result_edge] == 16'd0) dropped++;
      else if (in_flight[result_edge] == old_value) without_report++;
      else if (in_flight[result_edge] == new_value) with_report++;
      else fail($sformatf("est_data %h at edge %0d for a lookup in flight, expected 0, %h or %h", in_flight[result_edge], result_edge, old_value, new_value));
    end
    if (without_report > 0 && with_report > 0)
      fail($sformatf("lookups after one report read %0d times %h without it and %0d times %h with it", without_report, old_value, with_report, new_value));
    phase($sformatf("reset of %0d cycles, report %0d slots ahead: %0d lookups in flight, %0d dropped, %0d without the report, %0d with it",
                    length, gap, in_flight.size(), dropped, without_report, with_report));
    in_flight.delete();
  endtask

  task automatic short_reset();
    for (int length = 1; length <= 7; length++)
      for (int gap = 8; gap <= 10; gap++) short_reset_case(length, gap);
  endtask

  initial begin : run
    model = new(0);
    void'($value$plusargs("test=%s", test_name));

    // Reset the partition
    rst_core_n = 0;
    idle(12);
    @(negedge clk_core);
    rst_core_n = 1;
    check_from = edges + 2;
    checking = 1;
    phase("reset released");
    idle(4);

    // Read the registers' reset values
    for (int row = 0; row < ROWS; row++) register_read(7'(row), 16'hFFFF);
    register_read(7'h08, 16'(ROWS));

    // Clear every word
    for (int word = 0; word < 128; word++) clear_step(word);
    idle(2);
    phase("clear walk done");

    if (test_name == "sweep_repeat") sweep_repeat();
    else if (test_name == "short_reset") short_reset();
    else fail($sformatf("bench: no run named %s", test_name));

    idle(LATENCY + 4);
    checking = 0;
    phase($sformatf("%0d results checked, %0d errors", results_checked, errors));
    if (errors == 0 && results_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
