// Issue stage

module pre_issue (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             held_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]      held_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             walk_busy_next,
  input  logic             head_valid,
  input  logic [80:0]      head_data,
  output logic             report_issue,
  input  logic [31:0]      sweep_period,
  input  logic             period_restart,
  output logic             sweep_running,
  output logic             sweep_waiting,
  output logic [6:0]       sweep_word,
  output logic [3:0]       op_valid,
  output logic [3:0][2:0]  op_kind,
  output logic [3:0]       op_ipv6,
  output logic [3:0][63:0] op_key,
  output logic [3:0][15:0] op_value,
  output logic [3:0][6:0]  op_index,
  output logic [3:0]       op_sweep_active,
  output logic [3:0][6:0]  op_sweep_next,
  output logic             slot_valid,
  output logic [1:0]       slot_code,
  output logic [27:0]      slot_payload,
  output logic             slot_table_read,
  output logic             slot_table_write,
  output logic [47:0]      slot_write_high,
  output logic             slot_read_top,
  output logic             slot_read_tenant,
  output logic             slot_read_level,
  output logic             slot_write_top,
  output logic             event_lookup,
  output logic             event_report,
  output logic             event_config,
  output logic             event_sweep_done,
  output logic             event_overrun
);

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_REPORT = 3'd1;
  localparam logic [2:0] OP_SWEEP = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_READ = 3'd5;

  localparam logic [1:0] CODE_LOOKUP = 2'b00;
  localparam logic [1:0] CODE_WRITE = 2'b01;
  localparam logic [1:0] CODE_READ = 2'b10;
  localparam logic [1:0] CODE_ERROR = 2'b11;

  // Key masks of levels 3 to 0, flat because Icarus takes no packed array
  // parameters
  localparam logic [255:0] MASK_IPV4 = {
    64'hFFFF0000_00000000, 64'hFFFFF000_00000000, 64'hFFFFFF00_00000000, 64'hFFFFFFFF_00000000
  };
  localparam logic [255:0] MASK_IPV6 = {
    64'hFFFFFFFF_00000000, 64'hFFFFFFFF_FFFF0000, 64'hFFFFFFFF_FFFFFF00, 64'hFFFFFFFF_FFFFFFFF
  };

  logic [1:0]  desc_kind;
  logic [11:0] desc_address;
  logic        is_lookup;
  logic        is_write;
  logic        is_read;
  logic        in_tenant;
  logic        in_top;
  logic        in_level;
  logic        is_config;
  logic        clear_start;

  logic        walk_busy;
  logic        walk_init;
  logic [7:0]  walk_count;
  logic        walk_step;
  logic        walk_last;

  logic [1:0]  report_gap;

  logic [31:0] period_cycle;
  logic        period_elapsed;
  logic        sweep_step;
  logic        sweep_start;
  logic        sweep_last;

  logic        bus_common;
  logic [2:0]  bus_kind;
  logic        bus_ipv6;
  logic [63:0] bus_key;
  logic [15:0] bus_value;
  logic [6:0]  bus_index;

  logic [1:0]  code_next;
  logic [27:0] payload_next;
  logic        table_write_next;
  logic        write_clk;

  // Decode the held descriptor
  assign desc_kind = held_data[95:94];
  assign desc_address = held_data[75:64];
  assign is_lookup = held_valid & (desc_kind == CODE_LOOKUP);
  assign is_write = held_valid & (desc_kind == CODE_WRITE);
  assign is_read = held_valid & (desc_kind == CODE_READ);
  assign in_tenant = (desc_address[11:10] == 2'b00);
  assign in_top = (desc_address[11:5] == 7'h20);
  assign in_level = (desc_address[11:10] == 2'b10);
  assign is_config = (is_write | is_read) & (in_tenant | in_top | in_level);
  assign clear_start = is_write & in_top & (desc_address[4:0] == 5'h00) & held_data[0];

  // Arbitrate the slot
  // A held descriptor wins even during a walk, because the one accepted at
  // the edge that issues a clear write must still issue ahead of the walk.
  assign walk_step = walk_busy & ~held_valid;
  assign walk_last = walk_step & (walk_count == (walk_init ? 8'd255 : 8'd127));
  assign walk_busy_next = clear_start | (walk_busy & ~walk_last);
  assign report_issue = ~held_valid & ~walk_busy & head_valid & (report_gap == 2'd0);
  assign sweep_step = ~held_valid & ~walk_busy & ~report_issue & (sweep_running | sweep_waiting);

  // Walk the sketch words, and the tenant entries after a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b1;
      walk_init <= 1'b1;
      walk_count <= 8'd0;
    end else if (clear_start) begin
      walk_busy <= 1'b1;
      walk_init <= 1'b0;
      walk_count <= 8'd0;
    end else if (walk_step) begin
      walk_busy <= ~walk_last;
      walk_count <= walk_count + 8'd1;
    end
  end

  // Space reports four slots apart
  always_ff @(posedge clk) begin
    if (reset) begin
      report_gap <= 2'd0;
    end else if (report_issue) begin
      report_gap <= 2'd3;
    end else if (report_gap != 2'd0) begin
      report_gap <= report_gap - 2'd1;
    end
  end

  // Count the sweep period
  // The count runs from 1 to the period, so a period elapses exactly that
  // many cycles after a restart. A period of zero holds the count.
  // A write of the period in this slot restarts the count at the next edge,
  // so the old count does not elapse at that edge.
  assign period_elapsed = (period_cycle == sweep_period) & ~period_restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      period_cycle <= 32'd1;
    end else if (period_restart || period_elapsed) begin
      period_cycle <= 32'd1;
    end else if (sweep_period != 32'd0) begin
      period_cycle <= period_cycle + 32'd1;
    end
  end

  // Track the sweep
  // A step issued while no sweep runs is the step of word 0. Operations see
  // the sweep as under way from the slot after that step through the slot of
  // the last step.
  assign sweep_start = sweep_step & ~sweep_running;
  assign sweep_last = sweep_step & sweep_running & (sweep_word == 7'd127);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_running <= 1'b0;
      sweep_waiting <= 1'b0;
      sweep_word <= 7'd0;
    end else begin
      sweep_running <= sweep_start | (sweep_running & ~sweep_last);
      sweep_waiting <= (sweep_waiting & ~sweep_start) | period_elapsed;
      sweep_word <= sweep_word + {6'd0, sweep_step};
    end
  end

  // Select the operation
  always_comb begin
    if (held_valid) begin
      if (is_write) begin
        bus_kind = OP_WRITE;
      end else if (is_read) begin
        bus_kind = OP_READ;
      end else begin
        bus_kind = OP_LOOKUP;
      end
    end else if (walk_busy) begin
      bus_kind = OP_CLEAR;
    end else if (report_issue) begin
      bus_kind = OP_REPORT;
    end else begin
      bus_kind = OP_SWEEP;
    end
  end

  assign bus_common = is_lookup | (walk_step & ~walk_count[7]) | report_issue | sweep_step;
  assign bus_ipv6 = held_valid ? held_data[93] : head_data[80];
  assign bus_key = held_valid ? held_data[63:0] : head_data[63:0];
  assign bus_value = held_valid ? held_data[15:0] : head_data[79:64];

  always_comb begin
    if (held_valid) begin
      bus_index = desc_address[6:0];
    end else if (walk_busy) begin
      bus_index = walk_count[6:0];
    end else begin
      bus_index = sweep_word;
    end
  end

  // Launch the op bus of every level
  // A register access reaches only the level that address bits 9:8 name.
  for (genvar l = 0; l < 4; l++) begin : gen_level
    logic access_here;

    assign access_here = is_config & in_level & (desc_address[9:8] == 2'(l));

    always_ff @(posedge clk) begin
      if (reset) begin
        op_valid[l] <= 1'b0;
      end else begin
        op_valid[l] <= bus_common | access_here;
      end
    end

    always_ff @(posedge clk) begin
      op_kind[l] <= bus_kind;
      op_ipv6[l] <= bus_ipv6;
      op_key[l] <= bus_key & (bus_ipv6 ? MASK_IPV6[64 * l +: 64] : MASK_IPV4[64 * l +: 64]);
      op_value[l] <= bus_value;
      op_index[l] <= bus_index;
      op_sweep_active[l] <= sweep_running;
      op_sweep_next[l] <= sweep_word;
    end
  end

  // Form the slot record
  // Lookups carry tenant and tag, configuration accesses the address and
  // the low data half, and walk slots the tenant entry to clear.
  always_comb begin
    if (!held_valid || desc_kind == CODE_LOOKUP) begin
      code_next = CODE_LOOKUP;
    end else if (is_config) begin
      code_next = desc_kind;
    end else begin
      code_next = CODE_ERROR;
    end
  end

  always_comb begin
    if (is_lookup) begin
      payload_next = {held_data[92:85], held_data[83:64]};
    end else if (held_valid) begin
      payload_next = {desc_address, held_data[15:0]};
    end else begin
      payload_next = {walk_count, 20'd0};
    end
  end

  assign table_write_next = (is_write & in_tenant) | (walk_step & walk_init);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_table_read <= 1'b0;
      slot_table_write <= 1'b0;
      slot_read_top <= 1'b0;
      slot_read_tenant <= 1'b0;
      slot_read_level <= 1'b0;
      slot_write_top <= 1'b0;
    end else begin
      slot_valid <= held_valid;
      slot_table_read <= is_lookup | (is_read & in_tenant);
      slot_table_write <= table_write_next;
      slot_read_top <= is_read & in_top;
      slot_read_tenant <= is_read & in_tenant;
      slot_read_level <= is_read & in_level;
      slot_write_top <= is_write & in_top;
    end
  end

  always_ff @(posedge clk) begin
    slot_code <= code_next;
    slot_payload <= payload_next;
  end

  // Load the high data of a tenant write, zero for a walk
  pre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_write_next),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    slot_write_high <= held_valid ? held_data[63:16] : 48'd0;
  end

  // Register the statistics events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_lookup <= 1'b0;
      event_report <= 1'b0;
      event_config <= 1'b0;
      event_sweep_done <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      event_lookup <= is_lookup;
      event_report <= report_issue;
      event_config <= is_config;
      event_sweep_done <= sweep_last;
      event_overrun <= period_elapsed & (sweep_running | sweep_waiting);
    end
  end

endmodule
