// Bucket of one session table: the low key byte XOR a sparse linear hash of the session tag. Tag bit b goes into
// bucket bit b mod 8, and in table 1 each tag byte q is first rotated left by q + 1, so no two key bits share a
// bucket bit in both tables. Each bucket bit is the XOR of at most eight key bits, three XOR2 levels from the pins.
module dacl_hash
  import dacl_pkg::*;
#(
  parameter int TABLE = 0
) (
  input  logic [SESSION_KEY_BITS-1:0] key,
  output logic [BUCKET_BITS-1:0]      bucket
);

  // Tag bits that feed one bucket bit
  function automatic logic [TAG_BITS-1:0] hash_terms(int table_index, int bucket_bit);
    logic [TAG_BITS-1:0] terms;
    terms = '0;
    for (int tag_bit = 0; tag_bit < TAG_BITS; tag_bit++) begin
      int rotation;
      rotation = table_index == 0 ? 0 : tag_bit / BUCKET_BITS + 1;
      if ((tag_bit % BUCKET_BITS + rotation) % BUCKET_BITS == bucket_bit)
        terms[tag_bit] = 1'b1;
    end
    return terms;
  endfunction

  logic [TAG_BITS-1:0] tag;

  assign tag = key[SESSION_KEY_BITS-1:BUCKET_BITS];

  for (genvar bucket_bit = 0; bucket_bit < BUCKET_BITS; bucket_bit++) begin : g_bucket
    localparam logic [TAG_BITS-1:0] TERMS = hash_terms(TABLE, bucket_bit);

    assign bucket[bucket_bit] = key[bucket_bit] ^ (^(tag & TERMS));
  end

endmodule
