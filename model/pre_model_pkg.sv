// Reference model of wolffish_pre

package pre_model_pkg;

  localparam int LEVELS = 4;
  localparam int ROWS = 4;
  localparam int MAX_ROWS = 8;
  localparam int WORDS = 128;
  localparam int COUNTERS = 1024;
  localparam int TENANTS = 256;

  // Revision 1 adds the update limit and the report slots. Build with
  // +define+REVISION_1 to make it the default of every new model.
`ifdef REVISION_1
  localparam bit REVISION = 1;
`else
  localparam bit REVISION = 0;
`endif
  localparam bit [6:0] LIMIT_REGISTER = 7'h10;
  localparam int RULE_OCCUPANCY = 96;

  localparam bit [15:0] GENERATOR [MAX_ROWS] = '{
    16'h8005, 16'h1021, 16'h3D65, 16'h8BB7, 16'hA097, 16'hC867, 16'h0589, 16'h6F63
  };

  // Descriptor kinds and result kinds
  localparam bit [1:0] KIND_LOOKUP = 2'b00;
  localparam bit [1:0] KIND_WRITE = 2'b01;
  localparam bit [1:0] KIND_READ = 2'b10;
  localparam bit [1:0] KIND_ERROR = 2'b11;

  // Register map
  localparam bit [11:0] ADDR_CONTROL = 12'h400;
  localparam bit [11:0] ADDR_STATUS = 12'h401;
  localparam bit [11:0] ADDR_PERIOD_LOW = 12'h402;
  localparam bit [11:0] ADDR_PERIOD_HIGH = 12'h403;
  localparam bit [11:0] ADDR_SWEEP_WORD = 12'h404;
  localparam bit [11:0] ADDR_STAT_LOOKUPS = 12'h410;
  localparam bit [11:0] ADDR_STAT_REPORTS = 12'h412;
  localparam bit [11:0] ADDR_STAT_SWEEPS = 12'h414;
  localparam bit [11:0] ADDR_STAT_OVERRUNS = 12'h416;
  localparam bit [11:0] ADDR_STAT_CONFIG = 12'h418;
  localparam bit [11:0] ADDR_LEVEL = 12'h800;

  localparam int STAT_LOOKUPS = 0;
  localparam int STAT_REPORTS = 1;
  localparam int STAT_SWEEPS = 2;
  localparam int STAT_OVERRUNS = 3;
  localparam int STAT_CONFIG = 4;

  function automatic bit [63:0] key_mask(int level, bit ipv6);
    case ({ipv6, 2'(level)})
      3'b0_00: return 64'hFFFFFFFF_00000000;
      3'b0_01: return 64'hFFFFFF00_00000000;
      3'b0_10: return 64'hFFFFF000_00000000;
      3'b0_11: return 64'hFFFF0000_00000000;
      3'b1_00: return 64'hFFFFFFFF_FFFFFFFF;
      3'b1_01: return 64'hFFFFFFFF_FFFFFF00;
      3'b1_10: return 64'hFFFFFFFF_FFFF0000;
      default: return 64'hFFFFFFFF_00000000;
    endcase
  endfunction

  // CRC-16 of {ipv6, key}, most significant bit first, no reflection
  function automatic bit [15:0] crc16(bit [15:0] generator, bit [15:0] seed, bit ipv6, bit [63:0] key);
    bit [64:0] value;
    bit [15:0] crc;
    bit feedback;
    value = {ipv6, key};
    crc = seed;
    for (int i = 64; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ generator;
    end
    return crc;
  endfunction

  function automatic bit [31:0] lookup_word(bit [1:0] class_value, bit [7:0] tenant, bit [19:0] tag);
    return {KIND_LOOKUP, class_value, tenant, tag};
  endfunction

  function automatic bit [31:0] answer_word(bit [1:0] kind, bit [11:0] address, bit [15:0] data);
    return {kind, 2'b00, address, data};
  endfunction

  // Score of one lookup from its four estimates and its tenant entry
  function automatic bit [17:0] score(bit [15:0] estimate [LEVELS], bit [63:0] entry);
    bit [19:0] weighted;
    bit [17:0] best;
    best = 0;
    for (int level = 0; level < LEVELS; level++) begin
      weighted = 20'(estimate[level]) * 20'(entry[4*level +: 4]);
      if (weighted[19:2] > best) best = weighted[19:2];
    end
    return best;
  endfunction

  function automatic bit [1:0] classify(bit [17:0] score_value, bit [63:0] entry);
    bit [1:0] class_value;
    class_value = 0;
    if (score_value > 18'(entry[31:16])) class_value++;
    if (score_value > 18'(entry[47:32])) class_value++;
    if (score_value > 18'(entry[63:48])) class_value++;
    return class_value;
  endfunction

  class pre_model;

    bit [15:0] counter [LEVELS][ROWS][COUNTERS];
    bit [15:0] seed [LEVELS][MAX_ROWS];
    bit [63:0] tenant [TENANTS];
    bit [31:0] sweep_period;
    bit sweep_active;
    bit sweep_waiting;
    int sweep_word;
    int sweeps_seen;
    bit [31:0] stat [5];
    bit [31:0] config_errors;
    bit [15:0] holding;
    bit walk_started;
    bit revision;
    bit [3:0] limit_exponent [LEVELS];
    longint phase_origin;
    longint fifo_seen [$];
    longint fifo_issued [$];
    longint flush_edge;
    longint flushed_seen [$];
    longint flushed_issued [$];

    function new(bit with_revision = REVISION);
      revision = with_revision;
      reset();
    endfunction

    function void reset();
      foreach (counter[level, row, place]) counter[level][row][place] = 0;
      foreach (seed[level, row]) seed[level][row] = (row < ROWS) ? 16'hFFFF : 16'h0000;
      foreach (tenant[number]) tenant[number] = 0;
      sweep_period = 0;
      sweep_active = 0;
      sweep_waiting = 0;
      sweep_word = 0;
      sweeps_seen = 0;
      foreach (stat[number]) stat[number] = 0;
      config_errors = 0;
      holding = 0;
      walk_started = 0;
      foreach (limit_exponent[level]) limit_exponent[level] = 0;
      phase_origin = 0;
      fifo_flush();
    endfunction

    function void copy(pre_model other);
      counter = other.counter;
      seed = other.seed;
      tenant = other.tenant;
      sweep_period = other.sweep_period;
      sweep_active = other.sweep_active;
      sweep_waiting = other.sweep_waiting;
      sweep_word = other.sweep_word;
      sweeps_seen = other.sweeps_seen;
      stat = other.stat;
      config_errors = other.config_errors;
      holding = other.holding;
      walk_started = other.walk_started;
      revision = other.revision;
      limit_exponent = other.limit_exponent;
      phase_origin = other.phase_origin;
      fifo_seen = other.fifo_seen;
      fifo_issued = other.fifo_issued;
      flush_edge = other.flush_edge;
      flushed_seen = other.flushed_seen;
      flushed_issued = other.flushed_issued;
    endfunction

    // Hash and estimate
    function bit [9:0] index(int level, int row, bit ipv6, bit [63:0] key);
      bit [15:0] crc;
      crc = crc16(GENERATOR[row], seed[level][row], ipv6, key & key_mask(level, ipv6));
      return crc[9:0];
    endfunction

    function bit [15:0] estimate(int level, bit ipv6, bit [63:0] key);
      bit [15:0] smallest;
      smallest = 16'hFFFF;
      for (int row = 0; row < ROWS; row++) begin
        bit [15:0] value;
        value = counter[level][row][index(level, row, ipv6, key)];
        if (value < smallest) smallest = value;
      end
      return smallest;
    endfunction

    function bit [1:0] lookup_class(bit ipv6, bit [63:0] key, bit [63:0] entry);
      bit [15:0] estimates [LEVELS];
      for (int level = 0; level < LEVELS; level++) estimates[level] = estimate(level, ipv6, key);
      return classify(score(estimates, entry), entry);
    endfunction

    // Largest update of a level, 65,535 in the base and for k = 0
    function bit [15:0] update_limit(int level);
      if (!revision || limit_exponent[level] == 0) return 16'hFFFF;
      return 16'((17'd1 << limit_exponent[level]) - 17'd1);
    endfunction

    // Report with conservative update
    function void report(bit [80:0] data);
      bit ipv6;
      bit [15:0] weight;
      bit [63:0] key;
      ipv6 = data[80];
      weight = data[79:64];
      key = data[63:0];
      for (int level = 0; level < LEVELS; level++) begin
        bit [16:0] sum;
        bit [15:0] limit;
        bit [15:0] update;
        sum = 17'(estimate(level, ipv6, key)) + 17'(weight);
        limit = update_limit(level);
        update = (sum > 17'(limit)) ? limit : sum[15:0];
        for (int row = 0; row < ROWS; row++) begin
          bit [9:0] place;
          bit [16:0] doubled;
          bit [15:0] written;
          place = index(level, row, ipv6, key);
          written = update;

          // Take half of the doubled write in an unswept word
          // The doubled value saturates at 65,535, so a limit of 32,767 or less
          // always reads back whole.
          if (sweep_active && int'(place[9:3]) >= sweep_word) begin
            doubled = {update, 1'b0};
            if (doubled > 17'h0FFFF) doubled = 17'h0FFFF;
            written = doubled[16:1];
          end
          if (written > counter[level][row][place]) counter[level][row][place] = written;
        end
      end
      stat[STAT_REPORTS]++;
    endfunction

    // Sweep, counted as an instant halving at its first step
    function void period_elapse();
      if (sweep_active || sweep_waiting) stat[STAT_OVERRUNS]++;
      sweep_waiting = 1;
    endfunction

    function bit sweep_pending();
      return sweep_active || sweep_waiting;
    endfunction

    function void sweep_step();
      if (!sweep_active) begin
        foreach (counter[level, row, place]) counter[level][row][place] = counter[level][row][place] >> 1;
        sweep_active = 1;
        sweep_waiting = 0;
        sweep_word = 0;
      end
      sweep_word++;
      if (sweep_word == WORDS) begin
        sweep_active = 0;
        sweep_word = 0;
        sweeps_seen++;
        stat[STAT_SWEEPS]++;
      end
    endfunction

    function void clear_step(int word);
      for (int level = 0; level < LEVELS; level++)
        for (int row = 0; row < ROWS; row++)
          for (int lane = 0; lane < 8; lane++)
            counter[level][row][8 * word + lane] = 0;
    endfunction

    // Register reads
    function bit [15:0] stat_read(bit [11:0] address);
      int number;
      number = (address - ADDR_STAT_LOOKUPS) >> 1;
      if (address[0]) return holding;
      holding = stat[number][31:16];
      return stat[number][15:0];
    endfunction

    function bit [15:0] level_read(bit [11:0] address);
      int level;
      int register_number;
      level = address[9:8];
      register_number = address[6:0];
      if (register_number < MAX_ROWS) return (register_number < ROWS) ? seed[level][register_number] : 16'h0000;
      if (register_number == 8) return 16'(ROWS);
      if (revision && register_number == int'(LIMIT_REGISTER)) return {12'h000, limit_exponent[level]};
      return 16'h0000;
    endfunction

    function bit address_mapped(bit [11:0] address);
      return address < 12'h420 || (address >= 12'h800 && address < 12'hC00);
    endfunction

    // Anchor the slot phase at the first step of the init walk
    function void walk_begin(longint slot);
      phase_origin = slot;
    endfunction

    // Log a report by the last clk_core edge before the clk_rpt edge that accepted it
    function void fifo_accept(longint core_edge);
      fifo_seen.push_back(core_edge);
    endfunction

    // Log a report issued in a slot, numbered by the edge that launches it
    // The slot of the flush edge can still issue the head, which belongs to the old log.
    function void fifo_issue(longint slot);
      if (slot <= flush_edge) flushed_issued.push_back(slot);
      else fifo_issued.push_back(slot);
    endfunction

    // Forget the reports of a core reset
    function void fifo_flush();
      fifo_seen.delete();
      fifo_issued.delete();
      flushed_seen.delete();
      flushed_issued.delete();
      flush_edge = -64'sd1 <<< 62;
    endfunction

    // Forget the reports of a report domain flush from the edge that empties the head register
    // The counts loaded before that edge stand, so the three slots after it can still be governed.
    function void fifo_flush_at(longint core_edge);
      flushed_seen = fifo_seen;
      flushed_issued = fifo_issued;
      flush_edge = core_edge;
      fifo_seen.delete();
      fifo_issued.delete();
    endfunction

    function bit report_issued(longint slot);
      foreach (fifo_issued[number]) if (fifo_issued[number] == slot) return 1;
      foreach (flushed_issued[number]) if (flushed_issued[number] == slot) return 1;
      return 0;
    endfunction

    // Count the occupancy loaded at a clk_core edge
    // A report counts from the third clk_core edge after the clk_rpt edge that
    // accepted it, or the fourth when its pointer bit lands late, and it still
    // counts at the edge that launches its own slot.
    function int occupancy(longint core_edge, bit late);
      int count;
      count = 0;
      if (core_edge < flush_edge) begin
        foreach (flushed_seen[number]) if (core_edge >= flushed_seen[number] + (late ? 4 : 3)) count++;
        foreach (flushed_issued[number]) if (flushed_issued[number] < core_edge) count--;
        return count;
      end
      foreach (fifo_seen[number]) if (core_edge >= fifo_seen[number] + (late ? 4 : 3)) count++;
      foreach (fifo_issued[number]) if (fifo_issued[number] < core_edge) count--;
      return count;
    endfunction

    function bit report_slot(longint slot);
      return ((slot - phase_origin) & 64'd3) == 0;
    endfunction

    // Slot m follows the report slot rule when the occupancy of edge m - 3 is 96 or more
    function bit rule_governs(longint slot, bit late);
      return revision && occupancy(slot - 3, late) >= RULE_OCCUPANCY;
    endfunction

    // Give desc_ready at edge slot - 1, which would accept the slot's descriptor
    // A report issued in slot - 3 already rules out one in this slot, so desc_ready stays up.
    function bit desc_ready_open(longint slot, bit late);
      return !(rule_governs(slot, late) && report_slot(slot) && !report_issued(slot - 3));
    endfunction

    // Decide whether a slot without a descriptor may take the head report
    // The two slots before a governed report slot are kept free of reports.
    function bit report_allowed(longint slot, longint last_report, bit late);
      if (slot < last_report + 4) return 0;
      if (rule_governs(slot, late) && !report_slot(slot)) return 0;
      if (rule_governs(slot + 1, late) && report_slot(slot + 1)) return 0;
      if (rule_governs(slot + 2, late) && report_slot(slot + 2)) return 0;
      return 1;
    endfunction

    // One descriptor in its slot, giving its result word
    function bit [31:0] descriptor(bit [95:0] data);
      bit [1:0] kind;
      bit [11:0] address;
      bit [63:0] value;
      kind = data[95:94];
      address = data[75:64];
      value = data[63:0];
      walk_started = 0;
      case (kind)
        KIND_LOOKUP: begin
          bit [7:0] number;
          number = data[92:85];
          stat[STAT_LOOKUPS]++;
          return lookup_word(lookup_class(data[93], data[63:0], tenant[number]), number, data[83:64]);
        end
        KIND_WRITE: begin
          if (!address_mapped(address)) begin
            config_errors++;
            return answer_word(KIND_ERROR, address, 0);
          end
          stat[STAT_CONFIG]++;
          if (address < 12'h400) tenant[address[9:2]] = value;
          else if (address == ADDR_CONTROL) walk_started = value[0];
          else if (address == ADDR_PERIOD_LOW) sweep_period[15:0] = value[15:0];
          else if (address == ADDR_PERIOD_HIGH) sweep_period[31:16] = value[15:0];
          else if (address >= ADDR_LEVEL && address[6:0] < 7'(ROWS)) seed[address[9:8]][address[6:0]] = value[15:0];
          else if (revision && address >= ADDR_LEVEL && address[6:0] == LIMIT_REGISTER) limit_exponent[address[9:8]] = value[3:0];
          return answer_word(KIND_WRITE, address, 0);
        end
        KIND_READ: begin
          bit [15:0] read_data;
          if (!address_mapped(address)) begin
            config_errors++;
            return answer_word(KIND_ERROR, address, 0);
          end
          read_data = 0;
          if (address < 12'h400) read_data = tenant[address[9:2]][16 * address[1:0] +: 16];
          // The FIFO occupancy is left to the testbench, which sees the report port
          else if (address == ADDR_STATUS) read_data = {8'h00, 6'b0, sweep_waiting, sweep_active};
          else if (address == ADDR_PERIOD_LOW) read_data = sweep_period[15:0];
          else if (address == ADDR_PERIOD_HIGH) read_data = sweep_period[31:16];
          else if (address == ADDR_SWEEP_WORD) read_data = 16'(sweep_word);
          else if (address >= ADDR_STAT_LOOKUPS && address < 12'h41A) read_data = stat_read(address);
          else if (address >= ADDR_LEVEL) read_data = level_read(address);
          stat[STAT_CONFIG]++;
          return answer_word(KIND_READ, address, read_data);
        end
        default: begin
          config_errors++;
          return answer_word(KIND_ERROR, address, 0);
        end
      endcase
    endfunction

  endclass

endpackage
