// Session lookup, edges 0 and 1 of the lookup pipeline. At the edge that accepts a request, the request register
// takes it and the session macros sample the two buckets hashed straight from the pins. In the next cycle all eight
// ways are checked for parity and compared with the session tag, and the first hit in the order table 0 way 0 to 3,
// then table 1 way 0 to 3, gives the block pointer. The macros also serve register-port session accesses in their
// slots, and a clear sweep writes every way invalid after reset. At five lanes two ways share a macro, and a way
// write takes two slots, one to read the pair and one to write it back with the new way.
module dacl_session_lookup
  import dacl_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  // scan_en and access_update serve only the partner way at five lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [REQ_BITS-1:0]    req_data,
  input  logic                   accept,

  input  logic                   slot_session,
  input  logic                   slot_rule,
  input  logic                   access_table,
  input  logic [BUCKET_BITS-1:0] access_bucket,
  input  logic [1:0]             access_way,
  input  logic                   access_half,
  input  logic                   access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   access_update,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WAY_BITS-1:0]    access_data,
  output logic [31:0]            session_data,

  output logic                   sweep_done,

  output logic                   request_valid,
  output logic                   request_rule,

  output logic                   item_valid,
  output logic                   item_rule,
  output logic                   item_hit,
  output logic                   item_parity,
  output logic [5:0]             item_block,
  output logic [5:0]             item_port,
  output logic [KEY_BITS-1:0]    item_key,
  output logic [7:0]             item_tag
);

  // Way fields
  localparam int WAY_VALID = 0;
  localparam int WAY_TAG_LSB = 1;
  localparam int WAY_POINTER_LSB = 53;
  localparam int WAY_PARITY = 59;

  // Clear sweep
  logic [BUCKET_BITS-1:0] sweep_bucket;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_bucket <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_bucket <= sweep_bucket + 1'b1;
      sweep_done <= &sweep_bucket;
    end
  end

  // Bucket hashes from the pins
  logic [SESSION_KEY_BITS-1:0] session_key;
  logic [BUCKET_BITS-1:0]      hash_bucket [TABLES];

  assign session_key = {req_data[REQ_VLAN_LSB +: 12], req_data[REQ_MAC_LSB +: 48]};

  dacl_hash #(
    .TABLE (0)
  ) u_hash0 (
    .key    (session_key),
    .bucket (hash_bucket[0])
  );

  dacl_hash #(
    .TABLE (1)
  ) u_hash1 (
    .key    (session_key),
    .bucket (hash_bucket[1])
  );

  // Macro controls. Macro m of a table holds ways m * WAYS_PER_MACRO and up, way 0 of the pair in the low bits.
  logic                   macro_enable [TABLES][TABLE_MACROS];
  logic                   macro_write [TABLES][TABLE_MACROS];
  logic [BUCKET_BITS-1:0] macro_bucket [TABLES];
  logic [MACRO_BITS-1:0]  macro_write_data;
  logic [MACRO_BITS-1:0]  macro_read_data [TABLES][TABLE_MACROS];
  logic [WAY_BITS-1:0]    way_read_data [TABLES][WAYS];

  // The hash from the pins goes through one mux only; the other buckets are chosen from registers beforehand.
  logic                   use_hash;
  logic [BUCKET_BITS-1:0] other_bucket;

  assign use_hash = sweep_done && !slot_session;
  assign other_bucket = sweep_done ? access_bucket : sweep_bucket;

  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      macro_bucket[table_index] = use_hash ? hash_bucket[table_index] : other_bucket;

      for (int macro = 0; macro < TABLE_MACROS; macro++) begin
        logic target;
        target = slot_session && access_table == 1'(table_index) && int'(access_way) / WAYS_PER_MACRO == macro;
        macro_enable[table_index][macro] = !sweep_done || accept || target;
        macro_write[table_index][macro] = !sweep_done || (target && access_write);
      end
    end
  end

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    for (genvar macro = 0; macro < TABLE_MACROS; macro++) begin : g_macro
      dacl_session_way u_ways (
        .clk        (clk),
        .enable     (macro_enable[table_index][macro]),
        .write      (macro_write[table_index][macro]),
        .bucket     (macro_bucket[table_index]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[table_index][macro])
      );

      for (genvar way = 0; way < WAYS_PER_MACRO; way++) begin : g_way
        assign way_read_data[table_index][macro * WAYS_PER_MACRO + way] = macro_read_data[table_index][macro][way * WAY_BITS +: WAY_BITS];
      end
    end
  end

  // Way read for the register port, in the cycle after its slot. At two ways a macro, the read slot of a way write
  // reads the pair, and this read picks the partner way, which is held and written back with the new way in the
  // write slot.
  logic                read_partner;
  logic [WAY_BITS-1:0] access_word;

  assign access_word = way_read_data[access_table][access_way ^ {1'b0, read_partner}];
  assign session_data = access_half ? access_word[63:32] : access_word[31:0];

  if (WAYS_PER_MACRO == 2) begin : g_partner
    logic                partner_clock;
    logic [WAY_BITS-1:0] partner;

    always_ff @(posedge clk) begin
      if (!reset_n)
        read_partner <= 1'b0;
      else
        read_partner <= slot_session && access_update && !access_write;
    end

    dacl_clock_gate u_partner_gate (
      .clk       (clk),
      .enable    (read_partner),
      .scan_en   (scan_en),
      .clk_gated (partner_clock)
    );

    always_ff @(posedge partner_clock) begin
      partner <= access_word;
    end

    // Write data, all zero during the clear sweep
    logic take_new [WAYS_PER_MACRO];
    logic take_partner [WAYS_PER_MACRO];

    for (genvar way = 0; way < WAYS_PER_MACRO; way++) begin : g_half
      assign take_new[way] = sweep_done && access_way[0] == 1'(way);
      assign take_partner[way] = sweep_done && access_way[0] != 1'(way);
      assign macro_write_data[way * WAY_BITS +: WAY_BITS] = (access_data & {WAY_BITS{take_new[way]}})
                                                          | (partner & {WAY_BITS{take_partner[way]}});
    end
  end else begin : g_single
    assign read_partner = 1'b0;
    assign macro_write_data = access_data & {WAY_BITS{sweep_done}};
  end

  // Request register
  logic [TAG_BITS-1:0] request_session_tag;
  logic [5:0]          request_port;
  logic [KEY_BITS-1:0] request_key;
  logic [7:0]          request_tag;
  logic                request_lookup;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_rule <= 1'b0;
    end else begin
      request_valid <= accept || slot_rule;
      request_rule <= slot_rule;
    end
  end

  always_ff @(posedge clk) begin
    request_session_tag <= session_key[SESSION_KEY_BITS-1:BUCKET_BITS];
    request_port <= req_data[REQ_PORT_LSB +: 6];
    request_key <= req_data[REQ_KEY_LSB +: KEY_BITS];
    request_tag <= req_data[REQ_TAG_LSB +: 8];
  end

  assign request_lookup = request_valid && !request_rule;

  // Tag compare, parity and way select
  logic [TABLES*WAYS-1:0] way_hit;
  logic [TABLES*WAYS-1:0] way_parity_error;
  logic [TABLES*WAYS-1:0] way_first;
  logic [5:0]             hit_block;

  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic [WAY_BITS-1:0] word;
        word = way_read_data[table_index][way];
        way_parity_error[table_index*WAYS + way] = ^word[WAY_PARITY:0];
        way_hit[table_index*WAYS + way] = word[WAY_VALID] && !way_parity_error[table_index*WAYS + way] && word[WAY_TAG_LSB +: TAG_BITS] == request_session_tag;
      end
    end
  end

  always_comb begin
    logic earlier_hit;
    earlier_hit = 1'b0;
    hit_block = '0;
    for (int index = 0; index < TABLES*WAYS; index++) begin
      way_first[index] = way_hit[index] && !earlier_hit;
      earlier_hit = earlier_hit || way_hit[index];
      hit_block = hit_block | (way_read_data[index / WAYS][index % WAYS][WAY_POINTER_LSB +: 6] & {6{way_first[index]}});
    end
  end

  // Stage 1 register
  always_ff @(posedge clk) begin
    if (!reset_n)
      item_valid <= 1'b0;
    else
      item_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    item_rule <= request_rule;
    item_hit <= request_lookup && |way_hit;
    item_parity <= request_lookup && |way_parity_error;
    item_block <= hit_block;
    item_port <= request_port;
    item_key <= request_key;
    item_tag <= request_tag;
  end

endmodule
