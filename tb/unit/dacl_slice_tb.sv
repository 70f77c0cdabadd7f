// Unit testbench of the rule slice, checked against its own model of the banks
module dacl_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dacl_pkg::*;

  parameter int LANES = dacl_pkg::LANES;

  localparam int LONGEST = (64 + 4 * LANES - 1) / (4 * LANES);

  // Edges from the pins to the response and read data registers
  localparam int RESPONSE_EDGES = 6;
  localparam int READ_EDGES = 2;

  // Clock, reset and cycle count
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  int   cycle = 0;

  always #0.4545 clk_core = !clk_core;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Slice
  logic                     cmd_valid;
  logic [1:0]               cmd_op;
  logic [ROW_BITS-1:0]      cmd_row;
  logic [LANE_BITS-1:0]     cmd_lanes;
  logic                     cmd_first;
  logic                     cmd_last;
  logic [KEY_BITS-1:0]      cmd_key;
  logic                     reg_valid;
  logic [REG_WORD_BITS-1:0] reg_word;
  logic [31:0]              reg_wdata;
  logic [31:0]              reg_rdata;
  logic                     rsp_valid;
  logic                     rsp_hit;
  logic                     rsp_error;
  logic [OFFSET_BITS-1:0]   rsp_row;
  logic [LANE_BITS-1:0]     rsp_lane;
  logic [7:0]               rsp_action;
  logic                     rsp_corrected;
  logic [SLICE_CHAINS-1:0]  scan_out;

  dacl_slice #(.LANES(LANES)) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_row       (cmd_row),
    .cmd_lanes     (cmd_lanes),
    .cmd_first     (cmd_first),
    .cmd_last      (cmd_last),
    .cmd_key       (cmd_key),
    .reg_valid     (reg_valid),
    .reg_word      (reg_word),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_error     (rsp_error),
    .rsp_row       (rsp_row),
    .rsp_lane      (rsp_lane),
    .rsp_action    (rsp_action),
    .rsp_corrected (rsp_corrected),
    .scan_en       (1'b0),
    .scan_in       (4'b1010),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int responses = 0;
  int hits = 0;
  int rule_errors = 0;
  int corrections = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Reference codec: check bits are the XOR of the positions of the set data bits
  function automatic logic [CODE_BITS-1:0] encode_code(logic [CODE_DATA_BITS-1:0] value);
    logic [CODE_BITS-1:0] result;
    logic [5:0]           syndrome;
    int                   index;
    result = '0;
    syndrome = '0;
    index = 0;
    for (int position = 1; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[position] = value[index];
        if (value[index])
          syndrome = syndrome ^ 6'(position);
        index++;
      end
    end
    for (int check = 0; check < 6; check++)
      result[1 << check] = syndrome[check];
    result[0] = ^result[CODE_BITS-1:1];
    return result;
  endfunction

  function automatic logic [WORD_BITS-1:0] encode_rule(logic [RULE_BITS-1:0] rule);
    logic [WORD_BITS-1:0] word;
    for (int code = 0; code < CODES; code++)
      word[code*CODE_BITS +: CODE_BITS] = encode_code(rule[code*CODE_DATA_BITS +: CODE_DATA_BITS]);
    return word;
  endfunction

  typedef struct packed {
    logic [RULE_BITS-1:0] rule;
    logic                 corrected;
    logic                 uncorrectable;
  } decoded_t;

  function automatic decoded_t decode_word(logic [WORD_BITS-1:0] word);
    decoded_t             result;
    logic [RULE_BITS-1:0] rule;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    for (int code = 0; code < CODES; code++) begin
      logic [CODE_BITS-1:0] bits;
      logic [5:0]           syndrome;
      int                   index;
      bits = word[code*CODE_BITS +: CODE_BITS];
      syndrome = '0;
      for (int position = 1; position < CODE_BITS; position++)
        if (bits[position])
          syndrome = syndrome ^ 6'(position);
      if (^bits) begin
        result.corrected = 1'b1;
        bits[syndrome] = !bits[syndrome];
      end else if (syndrome != 0) begin
        result.uncorrectable = 1'b1;
      end
      index = 0;
      for (int position = 1; position < CODE_BITS; position++) begin
        if ((position & (position - 1)) != 0) begin
          rule[code*CODE_DATA_BITS + index] = bits[position];
          index++;
        end
      end
    end
    result.rule = rule;
    return result;
  endfunction

  // Reference match, field by field
  function automatic logic rule_matches(logic [RULE_BITS-1:0] rule, logic [KEY_BITS-1:0] key);
    logic [31:0] source_address;
    logic [31:0] destination_address;
    logic [7:0]  protocol;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [5:0]  dscp;
    source_address = key[31:0];
    destination_address = key[63:32];
    protocol = key[71:64];
    source_port = key[87:72];
    destination_port = key[103:88];
    dscp = key[109:104];
    if (((source_address ^ rule[31:0]) & rule[63:32]) != 0)
      return 1'b0;
    if (((destination_address ^ rule[95:64]) & rule[127:96]) != 0)
      return 1'b0;
    if (((protocol ^ rule[135:128]) & rule[143:136]) != 0)
      return 1'b0;
    if (((dscp ^ rule[149:144]) & rule[155:150]) != 0)
      return 1'b0;
    if (source_port < rule[171:156] || source_port > rule[187:172])
      return 1'b0;
    if (destination_port < rule[203:188] || destination_port > rule[219:204])
      return 1'b0;
    return 1'b1;
  endfunction

  // Rule and key builders
  function automatic logic [31:0] random_address();
    case ($urandom_range(3))
      0: return 32'h0a000001;
      1: return 32'h0a000002;
      2: return 32'h0a000102;
      default: return 32'hc0a80001;
    endcase
  endfunction

  function automatic logic [15:0] random_port();
    case ($urandom_range(3))
      0: return 16'd80;
      1: return 16'd443;
      2: return 16'd1000;
      default: return 16'd1001;
    endcase
  endfunction

  function automatic logic [KEY_BITS-1:0] make_key(logic [31:0] source, logic [31:0] destination, logic [7:0] protocol,
                                                 logic [15:0] source_port, logic [15:0] destination_port, logic [5:0] dscp);
    return {dscp, destination_port, source_port, protocol, destination, source};
  endfunction

  function automatic logic [RULE_BITS-1:0] make_rule(logic [31:0] source, logic [31:0] source_mask,
                                                   logic [31:0] destination, logic [31:0] destination_mask,
                                                   logic [7:0] protocol, logic [7:0] protocol_mask,
                                                   logic [5:0] dscp, logic [5:0] dscp_mask,
                                                   logic [15:0] source_low, logic [15:0] source_high,
                                                   logic [15:0] destination_low, logic [15:0] destination_high,
                                                   logic [7:0] action);
    return {action, destination_high, destination_low, source_high, source_low, dscp_mask, dscp,
            protocol_mask, protocol, destination_mask, destination, source_mask, source};
  endfunction

  // Matches every key, or none (low above high)
  function automatic logic [RULE_BITS-1:0] any_rule(logic [7:0] action);
    return make_rule('0, '0, '0, '0, '0, '0, '0, '0, 16'd0, 16'hffff, 16'd0, 16'hffff, action);
  endfunction

  function automatic logic [RULE_BITS-1:0] never_rule(logic [7:0] action);
    return make_rule('0, '0, '0, '0, '0, '0, '0, '0, 16'd5, 16'd4, 16'd0, 16'hffff, action);
  endfunction

  function automatic logic [31:0] random_mask();
    case ($urandom_range(3))
      0: return 32'h0;
      1: return 32'hffffffff;
      2: return 32'hffffff00;
      default: return 32'hffff0000;
    endcase
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return make_key(random_address(), random_address(), $urandom_range(1) ? 8'd6 : 8'd17,
                    random_port(), random_port(), $urandom_range(1) ? 6'd0 : 6'd46);
  endfunction

  function automatic logic [RULE_BITS-1:0] random_rule();
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [15:0] source_low;
    logic [15:0] source_high;
    source_port = random_port();
    destination_port = random_port();
    case ($urandom_range(3))
      0: begin
        source_low = source_port;
        source_high = source_port;
      end
      1: begin
        source_low = source_port - 16'd1;
        source_high = source_port;
      end
      2: begin
        source_low = source_port + 16'd1;
        source_high = 16'hffff;
      end
      default: begin
        source_low = 16'd0;
        source_high = 16'hffff;
      end
    endcase
    return make_rule(random_address(), random_mask(), random_address(), random_mask(),
                     $urandom_range(1) ? 8'd6 : 8'd17, $urandom_range(1) ? 8'hff : 8'h00,
                     $urandom_range(1) ? 6'd0 : 6'd46, $urandom_range(1) ? 6'h3f : 6'h00,
                     source_low, source_high,
                     $urandom_range(3) == 0 ? destination_port : 16'd0, $urandom_range(3) == 0 ? destination_port : 16'hffff,
                     8'($urandom()));
  endfunction

  // Model state
  logic [WORD_BITS-1:0] bank [LANES][ROWS];
  logic [RULE_BITS-1:0] staging;
  logic [7:0]           inject_position_a;
  logic [7:0]           inject_position_b;
  logic                 inject_enable_a;
  logic                 inject_enable_b;

  function automatic logic [WORD_BITS-1:0] flips();
    logic [WORD_BITS-1:0] result;
    result = '0;
    if (inject_enable_a)
      result[inject_position_a] = !result[inject_position_a];
    if (inject_enable_b)
      result[inject_position_b] = !result[inject_position_b];
    return result;
  endfunction

  // Expected responses, due at a cycle
  typedef struct packed {
    logic       hit;
    logic       error;
    logic [2:0] row;
    logic [2:0] lane;
    logic [7:0] action;
    logic       corrected;
  } response_t;

  typedef logic [$bits(response_t)-1:0] response_bits_t;

  response_bits_t expected [$];
  int             due_cycles [$];

  typedef struct {
    int          due;
    int          word;
    logic [31:0] value;
  } read_check_t;

  read_check_t read_checks [$];

  logic reset_seen = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n)
      reset_seen <= 1'b1;

  always @(negedge clk_core)
    if (reset_seen && $isunknown(rsp_valid))
      fail("rsp_valid is unknown after reset");

  always @(negedge clk_core) begin
    if (rsp_valid) begin
      if (expected.size() == 0 || due_cycles[0] != cycle) begin
        fail("response with none due");
      end else begin
        response_t want;
        want = response_t'(expected.pop_front());
        void'(due_cycles.pop_front());
        responses++;
        if (rsp_hit !== want.hit || rsp_error !== want.error || rsp_corrected !== want.corrected)
          fail($sformatf("flags hit %b error %b corrected %b, expected %b %b %b", rsp_hit, rsp_error, rsp_corrected,
                         want.hit, want.error, want.corrected));
        else if ((want.hit || want.error) && (rsp_row !== want.row || rsp_lane !== want.lane))
          fail($sformatf("event at row %0d lane %0d, expected row %0d lane %0d", rsp_row, rsp_lane, want.row, want.lane));
        else if (want.hit && rsp_action !== want.action)
          fail($sformatf("action %h, expected %h", rsp_action, want.action));
        hits += int'(want.hit);
        rule_errors += int'(want.error);
        corrections += int'(want.corrected);
      end
    end else if (expected.size() != 0 && due_cycles[0] <= cycle) begin
      fail($sformatf("response due at cycle %0d is missing", due_cycles[0]));
      void'(expected.pop_front());
      void'(due_cycles.pop_front());
    end

    while (read_checks.size() != 0 && read_checks[0].due <= cycle) begin
      read_check_t check;
      check = read_checks.pop_front();
      if (reg_rdata !== check.value)
        fail($sformatf("reg_rdata word %0d is %h, expected %h", check.word, reg_rdata, check.value));
    end
  end

  // Register-port word presented in the previous cycle
  logic        presented = 1'b0;
  int          presented_word;
  logic [31:0] presented_data;

  // Staging and inject writes are registered at the pins before they load, so a write command or read sees only the
  // words presented at least one cycle ahead of it. We apply each word to the model at the start of the next cycle.
  task automatic take_presented();
    if (presented) begin
      if (presented_word < RULE_WORDS - 1)
        staging[32*presented_word +: 32] = presented_data;
      else if (presented_word == RULE_WORDS - 1)
        staging[RULE_BITS-1 -: 4] = presented_data[3:0];
      else if (presented_word == INJECT_WORD) begin
        inject_position_a = presented_data[7:0];
        inject_enable_a = presented_data[8];
        inject_position_b = presented_data[23:16];
        inject_enable_b = presented_data[24];
      end
    end
    presented = 1'b0;
  endtask

  // Every cycle starts at the falling edge with idle pins and random data on them
  task automatic begin_cycle();
    @(negedge clk_core);
    take_presented();
    cmd_valid = 1'b0;
    cmd_op = 2'($urandom());
    cmd_row = 6'($urandom());
    cmd_lanes = 3'($urandom());
    cmd_first = 1'($urandom());
    cmd_last = 1'($urandom());
    cmd_key = {$urandom(), $urandom(), $urandom(), $urandom()};
    reg_valid = 1'b0;
    reg_word = 4'($urandom());
    reg_wdata = $urandom();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      begin_cycle();
  endtask

  // Register port actions within the current cycle
  task automatic put_reg(int word, logic [31:0] data);
    reg_valid = 1'b1;
    reg_word = 4'(word);
    reg_wdata = data;
    presented = 1'b1;
    presented_word = word;
    presented_data = data;
  endtask

  task automatic get_reg(int word, logic [31:0] data);
    read_check_t check;
    reg_word = 4'(word);
    check.due = cycle + READ_EDGES;
    check.word = word;
    check.value = data;
    read_checks.push_back(check);
  endtask

  // Row commands within the current cycle
  task automatic put_write(int lane, int row);
    cmd_valid = 1'b1;
    cmd_op = OP_RULE_WRITE;
    cmd_row = 6'(row);
    cmd_lanes = 3'(lane);
    if (lane < LANES)
      bank[lane][row] = encode_rule(staging) ^ flips();
  endtask

  task automatic put_read(int lane, int row);
    cmd_valid = 1'b1;
    cmd_op = OP_RULE_READ;
    cmd_row = 6'(row);
    cmd_lanes = 3'(lane);
  endtask

  // Lookup accumulation in the model
  logic       seen;
  response_t  running;
  int         offset;

  task automatic put_lookup_row(int row, int lanes, logic first, logic last, logic [KEY_BITS-1:0] key);
    cmd_valid = 1'b1;
    cmd_op = OP_LOOKUP;
    cmd_row = 6'(row);
    cmd_lanes = 3'(lanes);
    cmd_first = first;
    cmd_last = last;
    cmd_key = key;
    if (first) begin
      seen = 1'b0;
      offset = 0;
      running.hit = 1'b0;
      running.error = 1'b0;
      running.corrected = 1'b0;
    end
    for (int lane = 0; lane < LANES && lane < lanes; lane++) begin
      decoded_t stored;
      stored = decode_word(bank[lane][row]);
      running.corrected = running.corrected | stored.corrected;
      if (!seen && (stored.uncorrectable || rule_matches(stored.rule, key))) begin
        seen = 1'b1;
        running.hit = !stored.uncorrectable;
        running.error = stored.uncorrectable;
        running.row = 3'(offset);
        running.lane = 3'(lane);
        running.action = stored.rule[RULE_ACTION_LSB +: 8];
      end
    end
    offset++;
    if (last) begin
      expected.push_back(response_bits_t'(running));
      due_cycles.push_back(cycle + RESPONSE_EDGES);
    end
  endtask

  // Whole operations, one cycle per step
  task automatic write_rule(int lane, int row, logic [RULE_BITS-1:0] rule);
    for (int word = 0; word < RULE_WORDS; word++) begin
      begin_cycle();
      put_reg(word, word == RULE_WORDS - 1 ? {28'($urandom()), rule[RULE_BITS-1 -: 4]} : rule[32*word +: 32]);
    end

    // We send the write command in the cycle right after word 7, the closest that the register pins allow.
    begin_cycle();
    put_write(lane, row);
  endtask

  task automatic set_inject(int position_a, logic enable_a, int position_b, logic enable_b);
    begin_cycle();
    put_reg(INJECT_WORD, {7'($urandom()), enable_b, 8'(position_b), 7'($urandom()), enable_a, 8'(position_a)});
  endtask

  // Read a rule and check every read-back word, with lookups of random rows running beside it
  task automatic read_rule(int lane, int row);
    decoded_t             stored;
    logic [RULE_BITS-1:0] rule;
    stored = decode_word(bank[lane][row]);
    rule = stored.rule;
    begin_cycle();
    put_read(lane, row);
    repeat (3) begin
      begin_cycle();
      put_lookup_row($urandom_range(ROWS - 1), $urandom_range(LANES), 1'b1, 1'b1, random_key());
    end
    for (int word = 0; word < 16; word++) begin
      logic [31:0] value;
      if (word < RULE_WORDS - 1)
        value = rule[32*word +: 32];
      else if (word == RULE_WORDS - 1)
        value = {stored.uncorrectable, stored.corrected, 26'd0, rule[RULE_BITS-1 -: 4]};
      else if (word == INJECT_WORD)
        value = {7'd0, inject_enable_b, inject_position_b, 7'd0, inject_enable_a, inject_position_a};
      else
        value = '0;
      begin_cycle();
      get_reg(word, value);
    end
  endtask

  task automatic lookup(int first_row, int rows, int lanes, logic [KEY_BITS-1:0] key);
    for (int index = 0; index < rows; index++) begin
      begin_cycle();
      put_lookup_row(first_row + index, lanes, index == 0, index == rows - 1, key);
    end
  endtask

  // Row commands and register words offered during the reset must all be ignored, so the model takes none of them.
  task automatic apply_reset(int cycles);
    begin_cycle();
    rst_core_n = 1'b0;
    while (expected.size() != 0 && due_cycles[due_cycles.size() - 1] > cycle) begin
      void'(expected.pop_back());
      void'(due_cycles.pop_back());
    end
    inject_enable_a = 1'b0;
    inject_enable_b = 1'b0;
    cmd_valid = 1'b1;
    reg_valid = 1'b1;
    repeat (cycles - 1) begin
      begin_cycle();
      cmd_valid = 1'b1;
      reg_valid = 1'b1;
    end
    begin_cycle();
    rst_core_n = 1'b1;
  endtask

  // Random traffic: lookups back to back, with rule writes taking single row slots between them
  task automatic random_traffic(int lookups);
    int   rows_left;
    int   row;
    int   lanes;
    int   first;
    logic [KEY_BITS-1:0] key;
    int   staged;
    logic [RULE_BITS-1:0] rule;
    rows_left = 0;
    staged = -1;
    while (lookups > 0 || rows_left > 0) begin
      begin_cycle();
      if (rows_left == 0 && staged == RULE_WORDS) begin
        put_write($urandom_range(LANES - 1), $urandom_range(ROWS - 1));
        staged = -1;
        continue;
      end
      if (staged < 0 && $urandom_range(9) == 0) begin
        rule = $urandom_range(3) == 0 ? never_rule(8'($urandom())) : random_rule();
        staged = 0;
        if ($urandom_range(4) == 0)
          put_reg(INJECT_WORD, {7'd0, 1'($urandom_range(7) == 0), 8'($urandom()), 7'd0, 1'($urandom_range(3) == 0), 8'($urandom())});
      end else if (staged >= 0 && staged < RULE_WORDS - 1) begin
        put_reg(staged, rule[32*staged +: 32]);
        staged++;
      end else if (staged == RULE_WORDS - 1) begin
        put_reg(staged, {28'($urandom()), rule[RULE_BITS-1 -: 4]});
        staged++;
      end
      if (rows_left == 0 && $urandom_range(15) == 0) begin
        continue;
      end else begin
        if (rows_left == 0) begin
          rows_left = $urandom_range(LONGEST, 1);
          row = $urandom_range(ROWS - rows_left);
          first = 1;
          key = random_key();
          lookups--;
        end
        case ($urandom_range(7))
          0: lanes = 0;
          1: lanes = $urandom_range(7);
          2, 3: lanes = $urandom_range(LANES);
          default: lanes = LANES;
        endcase
        put_lookup_row(row, lanes, first == 1, rows_left == 1, key);
        row++;
        rows_left--;
        first = 0;
      end
    end
  endtask

  logic [KEY_BITS-1:0]  key_one;
  logic [KEY_BITS-1:0]  key_two;
  logic [RULE_BITS-1:0] rule_new;
  int                   seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("dacl_slice unit bench, LANES %0d, seed %0d", LANES, seed);
    void'($urandom(seed));

    // Reset with commands on the pins, then clear every bank word to a rule that never matches
    apply_reset(4);
    inject_enable_a = 1'b0;
    inject_enable_b = 1'b0;
    for (int word = 0; word < RULE_WORDS; word++) begin
      logic [RULE_BITS-1:0] empty;
      empty = never_rule(8'hee);
      begin_cycle();
      put_reg(word, word == RULE_WORDS - 1 ? {28'd0, empty[RULE_BITS-1 -: 4]} : empty[32*word +: 32]);
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        begin_cycle();
        put_write(lane, row);
      end
    end
    idle(4);

    key_one = make_key(32'h0a000001, 32'hc0a80001, 8'd6, 16'd1000, 16'd443, 6'd46);
    key_two = make_key(32'h0a000002, 32'hc0a80001, 8'd17, 16'd53, 16'd53, 6'd0);

    // One row: lanes 1 and the last match, lane 1 is first
    write_rule(1, 10, make_rule(32'h0a000000, 32'hffffff00, '0, '0, 8'd6, 8'hff, '0, '0, 16'd1000, 16'd1000, 16'd0, 16'hffff, 8'h11));
    write_rule(LANES - 1, 10, any_rule(8'h12));
    lookup(10, 1, LANES, key_one);
    lookup(10, 1, LANES, key_two);
    lookup(10, 1, 0, key_one);
    lookup(10, 1, 1, key_one);

    // Four rows: a match in row 1 on the last lane and in row 2 on lane 0
    write_rule(LANES - 1, 21, make_rule('0, '0, 32'hc0a80001, 32'hffffffff, '0, '0, 6'd46, 6'h3f, 16'd0, 16'hffff, 16'd443, 16'd443, 8'h21));
    write_rule(0, 22, make_rule(32'h0a000001, 32'hffffffff, '0, '0, '0, '0, '0, '0, 16'd999, 16'd1001, 16'd0, 16'hffff, 8'h22));
    lookup(20, 4, LANES, key_one);
    lookup(20, 4, LANES - 1, key_one);
    lookup(20, 4, LANES, key_two);
    lookup(20, 1, 0, key_two);
    lookup(21, 1, LANES, key_one);
    read_rule(LANES - 1, 21);
    read_rule(0, 22);

    // Port range edges
    write_rule(0, 40, make_rule('0, '0, '0, '0, '0, '0, '0, '0, 16'd1000, 16'd1000, 16'd443, 16'd444, 8'h40));
    write_rule(1, 40, make_rule('0, '0, '0, '0, '0, '0, '0, '0, 16'd1001, 16'd2000, 16'd0, 16'hffff, 8'h41));
    write_rule(2, 40, make_rule('0, '0, '0, '0, '0, '0, '0, '0, 16'd0, 16'd999, 16'd0, 16'hffff, 8'h42));
    lookup(40, 1, LANES, key_one);
    lookup(40, 1, LANES, key_two);
    lookup(40, 1, LANES, make_key('0, '0, '0, 16'd1001, 16'd445, '0));

    // A single flip is corrected, a double flip in one codeword is uncorrectable and stops the lookup
    set_inject(70, 1'b1, 0, 1'b0);
    write_rule(0, 30, any_rule(8'h30));
    set_inject(5, 1'b1, 9, 1'b1);
    write_rule(1, 31, any_rule(8'h31));
    set_inject(0, 1'b0, 0, 1'b0);
    write_rule(2, 31, any_rule(8'h32));
    lookup(30, 1, LANES, key_one);
    lookup(31, 1, LANES, key_one);
    lookup(30, 2, 1, key_one);
    lookup(31, 1, 1, key_one);
    read_rule(0, 30);
    read_rule(1, 31);
    set_inject(200, 1'b1, 200, 1'b1);
    write_rule(0, 32, any_rule(8'h33));
    set_inject(3, 1'b1, 255, 1'b1);
    write_rule(1, 32, never_rule(8'h34));
    read_rule(0, 32);
    read_rule(1, 32);
    set_inject(0, 1'b0, 0, 1'b0);

    // A correction after the first hit still counts
    write_rule(0, 33, any_rule(8'h35));
    set_inject(130, 1'b1, 0, 1'b0);
    write_rule(LANES - 1, 34, never_rule(8'h36));
    set_inject(0, 1'b0, 0, 1'b0);
    lookup(33, 2, LANES, key_one);

    // A lookup just before a write sees the old rule, one just after sees the new
    rule_new = any_rule(8'h50);
    for (int word = 0; word < RULE_WORDS; word++) begin
      begin_cycle();
      put_reg(word, word == RULE_WORDS - 1 ? {28'd0, rule_new[RULE_BITS-1 -: 4]} : rule_new[32*word +: 32]);
      put_lookup_row(50, LANES, 1'b1, 1'b1, key_two);
    end
    begin_cycle();
    put_write(LANES - 1, 50);
    lookup(50, 1, LANES, key_two);
    idle(8);

    // Reset in mid-traffic with words 0 to 6 of a rule staged ahead of it
    rule_new = make_rule(32'h0a000001, 32'hffffffff, 32'hc0a80001, 32'hffffffff, 8'd6, 8'hff, 6'd46, 6'h3f,
                         16'd1000, 16'd1000, 16'd443, 16'd443, 8'h6a);
    for (int word = 0; word < RULE_WORDS - 1; word++) begin
      begin_cycle();
      put_reg(word, rule_new[32*word +: 32]);
    end
    lookup(20, 4, LANES, key_one);
    lookup(10, 1, LANES, key_one);
    lookup(21, 1, LANES, key_one);
    apply_reset(3);

    // First cycle after the reset: a lookup and word 7
    put_lookup_row(10, LANES, 1'b1, 1'b1, key_one);
    put_reg(RULE_WORDS - 1, {28'd0, rule_new[RULE_BITS-1 -: 4]});
    begin_cycle();
    put_write(2, 60);
    lookup(60, 1, LANES, key_one);
    lookup(20, 4, LANES, key_one);
    read_rule(2, 60);
    idle(8);
    if (responses == 0 || expected.size() != 0 || read_checks.size() != 0)
      fail("directed part left responses or read data unchecked");

    random_traffic(3000);
    for (int check = 0; check < 8; check++)
      read_rule($urandom_range(LANES - 1), $urandom_range(ROWS - 1));
    idle(10);

    $display("responses %0d, hits %0d, rule errors %0d, corrected %0d, errors %0d", responses, hits, rule_errors, corrections, errors);
    if (errors == 0 && expected.size() == 0 && read_checks.size() == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
