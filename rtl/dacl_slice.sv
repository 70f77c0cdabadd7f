// Rule slice: LANES lanes, each reading one rule a cycle from its bank, correcting it and comparing it with the key.
// A row command is registered at the pins and reaches the banks at the next edge, and the lane results land in the
// lane match registers three edges after that. The first event of a lookup (a match or an uncorrectable rule, lowest
// row first, then lowest lane) is gathered over its rows and loaded into the response register at its last row.
// Rule writes and reads go through the staging and read-back registers on the reg_* port.
module dacl_slice
  import dacl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = dacl_pkg::LANES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  input  logic                     cmd_valid,
  input  logic [1:0]               cmd_op,
  input  logic [ROW_BITS-1:0]      cmd_row,
  input  logic [LANE_BITS-1:0]     cmd_lanes,
  input  logic                     cmd_first,
  input  logic                     cmd_last,
  input  logic [KEY_BITS-1:0]      cmd_key,

  input  logic                     reg_valid,
  input  logic [REG_WORD_BITS-1:0] reg_word,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,

  output logic                     rsp_valid,
  output logic                     rsp_hit,
  output logic                     rsp_error,
  output logic [OFFSET_BITS-1:0]   rsp_row,
  output logic [LANE_BITS-1:0]     rsp_lane,
  output logic [7:0]               rsp_action,
  output logic                     rsp_corrected,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Command register
  logic                 command_valid;
  logic [1:0]           command_op;
  logic [ROW_BITS-1:0]  command_row;
  logic [LANE_BITS-1:0] command_lanes;
  logic                 command_first;
  logic                 command_last;
  logic [KEY_BITS-1:0]  command_key;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      command_valid <= 1'b0;
    else
      command_valid <= cmd_valid;
  end

  always_ff @(posedge clk_core) begin
    command_op <= cmd_op;
    command_row <= cmd_row;
    command_lanes <= cmd_lanes;
    command_first <= cmd_first;
    command_last <= cmd_last;
    command_key <= cmd_key;
  end

  logic command_lookup;
  logic command_write;
  logic command_read;

  assign command_lookup = command_valid && command_op == OP_LOOKUP;
  assign command_write = command_valid && command_op == OP_RULE_WRITE;
  assign command_read = command_valid && command_op == OP_RULE_READ;

  // Register-port pins
  // reg_* are registered at the pins like cmd_*, because the word decode behind them does not fit in the slice's
  // share of the cycle. A staging write therefore lands one edge later than it is presented.
  logic                     port_valid;
  logic [REG_WORD_BITS-1:0] port_word;
  logic [31:0]              port_wdata;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      port_valid <= 1'b0;
    else
      port_valid <= reg_valid;
  end

  always_ff @(posedge clk_core) begin
    port_word <= reg_word;
    port_wdata <= reg_wdata;
  end

  // Staging registers
  logic [RULE_BITS-1:0] staging_rule;

  for (genvar word = 0; word < RULE_WORDS; word++) begin : g_staging
    localparam int WIDTH = word == RULE_WORDS - 1 ? RULE_BITS - 32 * word : 32;

    logic             staging_clock;
    logic [WIDTH-1:0] staging_word;

    dacl_clock_gate u_staging_gate (
      .clk       (clk_core),
      .enable    (port_valid && port_word == REG_WORD_BITS'(word)),
      .scan_en   (scan_en),
      .clk_gated (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      staging_word <= port_wdata[WIDTH-1:0];
    end

    assign staging_rule[32*word +: WIDTH] = staging_word;
  end

  // ECC inject control
  logic       inject_write;
  logic [7:0] inject_position_a;
  logic [7:0] inject_position_b;
  logic       inject_enable_a;
  logic       inject_enable_b;

  assign inject_write = port_valid && port_word == REG_WORD_BITS'(INJECT_WORD);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
    end else if (inject_write) begin
      inject_enable_a <= port_wdata[8];
      inject_enable_b <= port_wdata[24];
    end
  end

  always_ff @(posedge clk_core) begin
    if (inject_write) begin
      inject_position_a <= port_wdata[7:0];
      inject_position_b <= port_wdata[23:16];
    end
  end

  // Write word: encoded staging rule with the inject flips
  // A staging word must be presented at the pins at least one cycle before the write command, because the bank
  // samples write_word one edge after the command register and the staging registers load two edges after the pins.
  logic [WORD_BITS-1:0] encoded_word;
  logic [WORD_BITS-1:0] inject_flips;
  logic [WORD_BITS-1:0] write_word;

  for (genvar code = 0; code < CODES; code++) begin : g_encode
    dacl_secded_encode u_encode (
      .data (staging_rule[code*CODE_DATA_BITS +: CODE_DATA_BITS]),
      .code (encoded_word[code*CODE_BITS +: CODE_BITS])
    );
  end

  // Equal positions with both enables set cancel, as two flips of one bit would.
  always_comb begin
    for (int position = 0; position < WORD_BITS; position++)
      inject_flips[position] = (inject_enable_a && inject_position_a == 8'(position))
                             ^ (inject_enable_b && inject_position_b == 8'(position));
  end

  assign write_word = encoded_word ^ inject_flips;

  // Lanes
  logic [LANES-1:0]     lane_fetched;
  logic [RULE_BITS-1:0] lane_rule [LANES];
  logic [LANES-1:0]     lane_rule_corrected;
  logic [LANES-1:0]     lane_rule_uncorrectable;
  logic [LANES-1:0]     lane_match;
  logic [LANES-1:0]     lane_error;
  logic [LANES-1:0]     lane_corrected;
  logic [7:0]           lane_action [LANES];
  logic [KEY_BITS-1:0]  key_rule;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dacl_lane u_lane (
      .clk_core              (clk_core),
      .rst_core_n            (rst_core_n),
      .scan_en               (scan_en),
      .bank_lookup           (command_lookup && LANE_BITS'(lane) < command_lanes),
      .bank_fetch            (command_read && LANE_BITS'(lane) == command_lanes),
      .bank_write            (command_write && LANE_BITS'(lane) == command_lanes),
      .bank_row              (command_row),
      .bank_write_data       (write_word),
      .key                   (key_rule),
      .fetched               (lane_fetched[lane]),
      .decoded_rule          (lane_rule[lane]),
      .decoded_corrected     (lane_rule_corrected[lane]),
      .decoded_uncorrectable (lane_rule_uncorrectable[lane]),
      .match                 (lane_match[lane]),
      .error                 (lane_error[lane]),
      .corrected             (lane_corrected[lane]),
      .action                (lane_action[lane])
    );
  end

  // Row pipeline
  logic lookup_bank;
  logic lookup_raw;
  logic lookup_rule;
  logic lookup_result;
  logic first_bank;
  logic first_raw;
  logic first_rule;
  logic first_result;
  logic last_bank;
  logic last_raw;
  logic last_rule;
  logic last_result;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lookup_bank <= 1'b0;
      lookup_raw <= 1'b0;
      lookup_rule <= 1'b0;
      lookup_result <= 1'b0;
    end else begin
      lookup_bank <= command_lookup;
      lookup_raw <= lookup_bank;
      lookup_rule <= lookup_raw;
      lookup_result <= lookup_rule;
    end
  end

  always_ff @(posedge clk_core) begin
    first_bank <= command_first;
    first_raw <= first_bank;
    first_rule <= first_raw;
    first_result <= first_rule;
    last_bank <= command_last;
    last_raw <= last_bank;
    last_rule <= last_raw;
    last_result <= last_rule;
  end

  // Key pipeline
  logic                key_bank_clock;
  logic                key_raw_clock;
  logic                key_rule_clock;
  logic [KEY_BITS-1:0] key_bank;
  logic [KEY_BITS-1:0] key_raw;

  dacl_clock_gate u_key_bank_gate (
    .clk       (clk_core),
    .enable    (command_lookup),
    .scan_en   (scan_en),
    .clk_gated (key_bank_clock)
  );

  dacl_clock_gate u_key_raw_gate (
    .clk       (clk_core),
    .enable    (lookup_bank),
    .scan_en   (scan_en),
    .clk_gated (key_raw_clock)
  );

  dacl_clock_gate u_key_rule_gate (
    .clk       (clk_core),
    .enable    (lookup_raw),
    .scan_en   (scan_en),
    .clk_gated (key_rule_clock)
  );

  always_ff @(posedge key_bank_clock) begin
    key_bank <= command_key;
  end

  always_ff @(posedge key_raw_clock) begin
    key_raw <= key_bank;
  end

  always_ff @(posedge key_rule_clock) begin
    key_rule <= key_raw;
  end

  // Read-back register
  logic                 readback_load;
  logic                 readback_clock;
  logic [RULE_BITS-1:0] fetched_rule;
  logic                 fetched_corrected;
  logic                 fetched_uncorrectable;
  logic [RULE_BITS-1:0] readback_rule;
  logic                 readback_corrected;
  logic                 readback_uncorrectable;

  assign readback_load = |lane_fetched;

  // The fetched word is an OR of the lanes' words, each gated by its fetch bit, taken in the order of the banks'
  // heights in the slice floorplan (Pewsey-DACL specification, Floorplan): the west bank of each level, then the east bank beside
  // it. Each partial is kept through synthesis, so one rule-wide partial climbs the lane column past each level rather
  // than a word from every lane below it.
  localparam int WEST_LANES = (LANES + 1) / 2;

  function automatic int readback_lane(int position);
    return (position % 2 == 0) ? position / 2 : WEST_LANES + position / 2;
  endfunction

  for (genvar position = 0; position < LANES; position++) begin : g_readback
    localparam int LANE = readback_lane(position);
    logic [RULE_BITS+1:0] term;
    (* keep *) logic [RULE_BITS+1:0] partial;

    assign term = {lane_rule_uncorrectable[LANE], lane_rule_corrected[LANE], lane_rule[LANE]}
                & {(RULE_BITS + 2){lane_fetched[LANE]}};
    if (position == 0) begin : g_first
      assign partial = term;
    end else begin : g_next
      assign partial = g_readback[position - 1].partial | term;
    end
  end

  assign {fetched_uncorrectable, fetched_corrected, fetched_rule} = g_readback[LANES - 1].partial;

  dacl_clock_gate u_readback_gate (
    .clk       (clk_core),
    .enable    (readback_load),
    .scan_en   (scan_en),
    .clk_gated (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    readback_rule <= fetched_rule;
    readback_corrected <= fetched_corrected;
    readback_uncorrectable <= fetched_uncorrectable;
  end

  // Register read data
  always_ff @(posedge clk_core) begin
    if (port_word < REG_WORD_BITS'(RULE_WORDS - 1))
      reg_rdata <= readback_rule[32*port_word[2:0] +: 32];
    else if (port_word == REG_WORD_BITS'(RULE_WORDS - 1))
      reg_rdata <= {readback_uncorrectable, readback_corrected, 26'd0, readback_rule[RULE_BITS-1 -: 4]};
    else if (port_word == REG_WORD_BITS'(INJECT_WORD))
      reg_rdata <= {7'd0, inject_enable_b, inject_position_b, 7'd0, inject_enable_a, inject_position_a};
    else
      reg_rdata <= '0;
  end

  // First event over lanes
  logic [LANES-1:0]     lane_event;
  logic                 row_event;
  logic                 row_hit;
  logic [LANE_BITS-1:0] row_lane;
  logic [7:0]           row_action;

  assign lane_event = lane_match | lane_error;
  assign row_event = |lane_event;

  // The loop runs downwards so the lowest lane with an event is assigned last and wins.
  always_comb begin
    row_hit = 1'b0;
    row_lane = '0;
    row_action = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_event[lane]) begin
        row_hit = lane_match[lane];
        row_lane = LANE_BITS'(lane);
        row_action = lane_action[lane];
      end
    end
  end

  // Lookup accumulator
  logic                   event_seen;
  logic                   seen_hit;
  logic [OFFSET_BITS-1:0] seen_row;
  logic [LANE_BITS-1:0]   seen_lane;
  logic [7:0]             seen_action;
  logic                   seen_corrected;
  logic [OFFSET_BITS-1:0] row_count;

  logic                   earlier_event;
  logic [OFFSET_BITS-1:0] row_offset;
  logic                   next_event;
  logic                   next_hit;
  logic [OFFSET_BITS-1:0] next_row;
  logic [LANE_BITS-1:0]   next_lane;
  logic [7:0]             next_action;
  logic                   next_corrected;

  assign earlier_event = !first_result && event_seen;
  assign row_offset = first_result ? '0 : row_count;
  assign next_event = earlier_event || row_event;
  assign next_hit = earlier_event ? seen_hit : row_hit;
  assign next_row = earlier_event ? seen_row : row_offset;
  assign next_lane = earlier_event ? seen_lane : row_lane;
  assign next_action = earlier_event ? seen_action : row_action;
  assign next_corrected = (!first_result && seen_corrected) || |lane_corrected;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      event_seen <= 1'b0;
    else if (lookup_result)
      event_seen <= next_event;
  end

  always_ff @(posedge clk_core) begin
    if (lookup_result) begin
      seen_hit <= next_hit;
      seen_row <= next_row;
      seen_lane <= next_lane;
      seen_action <= next_action;
      seen_corrected <= next_corrected;
      row_count <= row_offset + 1'b1;
    end
  end

  // Response register
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= lookup_result && last_result;
  end

  always_ff @(posedge clk_core) begin
    if (lookup_result && last_result) begin
      rsp_hit <= next_hit;
      rsp_error <= next_event && !next_hit;
      rsp_row <= next_row;
      rsp_lane <= next_lane;
      rsp_action <= next_action;
      rsp_corrected <= next_corrected;
    end
  end

endmodule
