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

  initial begin
    pre_model base;
    pre_model model;
    bit [31:0] word;
    bit [63:0] key;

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
