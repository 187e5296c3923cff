// Reference model check of revision 1

module model_revision_tb;

  import pre_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void expect_value(string name, longint actual, longint wanted);
    if (actual == wanted) begin
      passed++;
      $display("model_revision: pass %s = %0d", name, actual);
    end else begin
      failed++;
      $display("model_revision: FAIL %s = %0d, expected %0d", name, actual, wanted);
    end
  endfunction

  function automatic bit [95:0] write_descriptor(bit [11:0] address, bit [63:0] data);
    return {KIND_WRITE, 18'b0, address, data};
  endfunction

  function automatic bit [95:0] read_descriptor(bit [11:0] address);
    return {KIND_READ, 18'b0, address, 64'b0};
  endfunction

  function automatic bit [80:0] report_data(bit [63:0] key, bit [15:0] weight);
    return {1'b1, weight, key};
  endfunction

  // Run slots with one report counted at every edge 4j + 1 and no descriptor offered at
  // edge 4j + 2, and count the governed report slots that lower desc_ready without a report
  function automatic int wasted_report_slots(pre_model model, longint first, longint last);
    longint last_report;
    bit accepted [longint];
    int wasted;
    last_report = first - 100;
    wasted = 0;
    for (longint slot = first; slot <= last; slot++) begin
      bit report;
      report = 0;
      if (!accepted.exists(slot - 1) || !accepted[slot - 1]) begin
        if (model.occupancy(slot - 1, 0) > 0 && model.report_allowed(slot, last_report, 0)) begin
          model.fifo_issue(slot);
          last_report = slot;
          report = 1;
        end
      end
      if (model.report_slot(slot) && !model.desc_ready_open(slot, 0) && !report) wasted++;
      accepted[slot] = ((slot & 3) != 2) && model.desc_ready_open(slot + 1, 0);
      if ((slot & 3) == 0) model.fifo_accept(slot - 2);
    end
    return wasted;
  endfunction

  initial begin
    pre_model base;
    pre_model model;
    bit [31:0] word;
    bit [63:0] key;
    bit [63:0] other_key;

    base = new(0);
    model = new(1);

    // Check the base answers at the limit address
    word = base.descriptor(write_descriptor(12'h810, 64'd4));
    expect_value("base write answer", word, {KIND_WRITE, 2'b00, 12'h810, 16'h0000});
    word = base.descriptor(read_descriptor(12'h810));
    expect_value("base read of 810", word[15:0], 0);
    key = 64'h0123_4567_89AB_CDEF;
    base.report(report_data(key, 16'd100));
    expect_value("base level 0 after a report of 100", base.estimate(0, 1'b1, key), 100);

    // Write and read k of each level, with its alias and the ignored bits
    word = model.descriptor(read_descriptor(12'h810));
    expect_value("reset k of level 0", word[15:0], 0);
    word = model.descriptor(write_descriptor(12'h810, 64'hFFFF_FFFF_FFFF_FFF4));
    expect_value("write answer", word, {KIND_WRITE, 2'b00, 12'h810, 16'h0000});
    word = model.descriptor(read_descriptor(12'h810));
    expect_value("k of level 0", word[15:0], 4);
    word = model.descriptor(read_descriptor(12'h890));
    expect_value("k of level 0 at 890", word[15:0], 4);
    word = model.descriptor(read_descriptor(12'h910));
    expect_value("k of level 1", word[15:0], 0);
    word = model.descriptor(read_descriptor(12'h811));
    expect_value("read of 811", word[15:0], 0);

    // Limit the update at level 0 to 15
    model.report(report_data(key, 16'd100));
    expect_value("level 0 with k = 4", model.estimate(0, 1'b1, key), 15);
    expect_value("level 1 with k = 0", model.estimate(1, 1'b1, key), 100);

    // Keep a counter that already stands above the limit
    void'(model.descriptor(write_descriptor(12'h910, 64'd3)));
    model.report(report_data(key, 16'd1));
    expect_value("level 1 above the limit of 7", model.estimate(1, 1'b1, key), 100);

    // Let a write between two reports govern the later one only
    key = 64'h0FED_CBA9_8765_4321;
    void'(model.descriptor(write_descriptor(12'hA10, 64'd0)));
    model.report(report_data(key, 16'd50));
    void'(model.descriptor(write_descriptor(12'hA10, 64'd3)));
    model.report(report_data(key, 16'd1));
    expect_value("level 2, report of 50, k = 3, report of 1", model.estimate(2, 1'b1, key), 50);

    // Keep the doubled write of an unswept word whole below 32,768
    model.reset();
    key = 64'h1111_2222_3333_4444;
    void'(model.descriptor(write_descriptor(12'h810, 64'd14)));
    model.report(report_data(key, 16'd10000));
    model.period_elapse();
    model.sweep_step();
    expect_value("word of the key not yet swept", model.index(0, 0, 1'b1, key) >= 10'd8, 1);
    model.report(report_data(key, 16'd20000));
    expect_value("level 0 during the sweep, k = 14", model.estimate(0, 1'b1, key), 16383);
    expect_value("level 1 during the sweep, k = 0", model.estimate(1, 1'b1, key), 25000);
    model.report(report_data(key, 16'd40000));
    expect_value("level 1 at the 32,767 exception", model.estimate(1, 1'b1, key), 32767);
    while (model.sweep_active) model.sweep_step();
    expect_value("level 0 after the sweep", model.estimate(0, 1'b1, key), 16383);

    // Take each write's own k across a report between two writes
    model.reset();
    key = 64'h2222_3333_4444_5555;
    model.report(report_data(key, 16'd10));
    void'(model.descriptor(write_descriptor(12'h810, 64'd4)));
    model.report(report_data(key, 16'd20));
    void'(model.descriptor(write_descriptor(12'h810, 64'd12)));
    expect_value("level 0, k = 4, report of 20 on 10, k = 12", model.estimate(0, 1'b1, key), 15);
    model.report(report_data(key, 16'd100));
    expect_value("level 0, then a report of 100 at k = 12", model.estimate(0, 1'b1, key), 115);

    // Limit a key that shares one counter with an earlier key above the limit
    model.reset();
    key = 64'h0000_0000_0000_0001;
    other_key = key;
    for (longint candidate = 2; candidate < 200000; candidate++) begin
      bit [63:0] trial;
      bit apart;
      trial = 64'(candidate) * 64'h9E37_79B9_7F4A_7C15;
      apart = 1;
      for (int row = 1; row < ROWS; row++)
        if (model.index(0, row, 1'b1, trial) == model.index(0, row, 1'b1, key)) apart = 0;
      if (model.index(0, 0, 1'b1, trial) == model.index(0, 0, 1'b1, key) && apart) begin
        other_key = trial;
        break;
      end
    end
    expect_value("key found on the same row 0 counter", other_key != key, 1);
    model.report(report_data(key, 16'd1000));
    void'(model.descriptor(write_descriptor(12'h810, 64'd4)));
    model.report(report_data(other_key, 16'd5));
    expect_value("second key, report of 5 at k = 4", model.estimate(0, 1'b1, other_key), 5);
    expect_value("shared row 0 counter above the limit",
                 model.counter[0][0][model.index(0, 0, 1'b1, key)], 1000);
    expect_value("first key above the limit", model.estimate(0, 1'b1, key), 1000);

    // Phase the report slots from the init walk
    model.reset();
    model.walk_begin(100);
    expect_value("report slot 356", model.report_slot(356), 1);
    expect_value("report slot 357", model.report_slot(357), 0);
    expect_value("report slot 359", model.report_slot(359), 0);
    expect_value("report slot 360", model.report_slot(360), 1);

    // Count the occupancy with the synchronizer early and late
    for (int number = 0; number < 96; number++) model.fifo_accept(400);
    expect_value("occupancy at edge 402", model.occupancy(402, 0), 0);
    expect_value("occupancy at edge 403", model.occupancy(403, 0), 96);
    expect_value("occupancy at edge 403, late", model.occupancy(403, 1), 0);
    expect_value("occupancy at edge 404, late", model.occupancy(404, 1), 96);
    expect_value("rule at slot 406 with 96", model.rule_governs(406, 0), 1);
    expect_value("rule at slot 406 with 96, late", model.rule_governs(406, 1), 0);
    expect_value("desc_ready for report slot 408", model.desc_ready_open(408, 0), 0);
    expect_value("desc_ready for slot 409", model.desc_ready_open(409, 0), 1);
    expect_value("report in slot 409 under the rule", model.report_allowed(409, 300, 0), 0);
    expect_value("report in slot 408 under the rule", model.report_allowed(408, 300, 0), 1);
    expect_value("report in slot 408 after one in 405", model.report_allowed(408, 405, 0), 0);

    // Subtract a report from the edge after its slot
    model.fifo_issue(408);
    expect_value("occupancy at edge 408", model.occupancy(408, 0), 96);
    expect_value("occupancy at edge 409", model.occupancy(409, 0), 95);
    expect_value("rule at slot 412 with 95", model.rule_governs(412, 0), 0);
    expect_value("report in slot 413 with 95", model.report_allowed(413, 408, 0), 1);
    model.fifo_accept(409);
    model.fifo_accept(409);
    expect_value("rule at slot 415 with 97", model.rule_governs(415, 0), 1);

    // Keep desc_ready up for a report slot three slots after a report
    model.fifo_issue(413);
    expect_value("desc_ready for report slot 416 after a report in 413", model.desc_ready_open(416, 0), 1);
    expect_value("desc_ready for report slot 420", model.desc_ready_open(420, 0), 0);

    // Keep the two slots before a governed report slot free of reports
    model.reset();
    model.walk_begin(0);
    for (int number = 0; number < 95; number++) model.fifo_accept(400);
    model.fifo_accept(406);
    expect_value("rule at report slot 412 with 96 at edge 409", model.rule_governs(412, 0), 1);
    expect_value("rule at slot 411 with 95 at edge 408", model.rule_governs(411, 0), 0);
    expect_value("rule at slot 409 with 95 at edge 406", model.rule_governs(409, 0), 0);
    expect_value("report in slot 409 with 95", model.report_allowed(409, 300, 0), 1);
    expect_value("report in slot 410 before report slot 412", model.report_allowed(410, 300, 0), 0);
    expect_value("report in slot 411 before report slot 412", model.report_allowed(411, 300, 0), 0);
    expect_value("report in report slot 412", model.report_allowed(412, 300, 0), 1);

    // Run the case of one report counted every four edges
    model.reset();
    model.walk_begin(0);
    for (int number = 0; number < 95; number++) model.fifo_accept(300);
    expect_value("report slots that lower desc_ready without a report, slots 400 to 799",
                 wasted_report_slots(model, 400, 799), 0);
    expect_value("report in slot 791 before report slot 792", model.report_issued(791), 0);
    expect_value("report in report slot 792", model.report_issued(792), 1);
    expect_value("desc_ready for report slot 796", model.desc_ready_open(796, 0), 0);

    // Let the slots after a report domain flush follow the counts loaded before it
    model.reset();
    model.walk_begin(0);
    for (int number = 0; number < 100; number++) model.fifo_accept(400);
    model.fifo_flush_at(419);
    expect_value("occupancy at edge 418 before the flush", model.occupancy(418, 0), 100);
    expect_value("occupancy at the flush edge 419", model.occupancy(419, 0), 0);
    expect_value("rule at report slot 420 after the flush edge", model.rule_governs(420, 0), 1);
    expect_value("desc_ready for report slot 420", model.desc_ready_open(420, 0), 0);
    expect_value("rule at slot 421 after the flush edge", model.rule_governs(421, 0), 1);
    expect_value("rule at slot 422 from the flush edge", model.rule_governs(422, 0), 0);

    // Issue the head in a governed report slot at the flush edge
    model.reset();
    model.walk_begin(0);
    for (int number = 0; number < 100; number++) model.fifo_accept(400);
    model.fifo_flush_at(420);
    expect_value("report in report slot 420 at the flush edge", model.report_allowed(420, 300, 0), 1);
    model.fifo_issue(420);
    expect_value("occupancy at edge 420 with the flush", model.occupancy(420, 0), 0);
    expect_value("occupancy at edge 421 with the flush", model.occupancy(421, 0), 0);
    expect_value("rule at slot 422 after the flush edge", model.rule_governs(422, 0), 1);

    // Drop the count with a flush, and never apply the rule in the base
    model.fifo_flush();
    expect_value("rule after a flush", model.rule_governs(415, 0), 0);
    for (int number = 0; number < 100; number++) base.fifo_accept(0);
    expect_value("base rule with 100", base.rule_governs(20, 0), 0);

    $display("model_revision: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model_revision: FAIL");
    $finish;
  end

endmodule
