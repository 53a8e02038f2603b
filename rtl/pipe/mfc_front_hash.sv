// Hash stage: CRC-32C and CRC-32 of the key, registered as the lookup request
//
// Both CRCs are affine in the 44 key bytes, so every CRC bit is one balanced
// XOR of the key bits it depends on, plus a constant from the initial value
// and the final XOR. The masks come from a constant function that runs the
// reflected CRC over the key length. Only the CRC bits that the indices and
// the signature use are built.
module mfc_front_hash
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic key_valid,
  input  logic [3:0] key_class,
  input  logic [63:0] key_ts,
  input  logic [KEY_BITS-1:0] key,
  output logic lookup_valid,
  output lookup_t lookup
);

  localparam logic [31:0] CASTAGNOLI = 32'h82F6_3B78;
  localparam logic [31:0] ETHERNET = 32'hEDB8_8320;

  // key bits that flip each CRC bit
  function automatic logic [31:0][KEY_BITS-1:0] crc_masks(input logic [31:0] polynomial);
    logic [31:0] column;
    column = polynomial;
    for (int j = KEY_BITS - 1; j >= 0; j--) begin
      for (int i = 0; i < 32; i++) begin
        crc_masks[i][j] = column[i];
      end
      column = {1'b0, column[31:1]} ^ (column[0] ? polynomial : 32'd0);
    end
  endfunction

  // CRC of an all-zero key
  function automatic logic [31:0] crc_constant(input logic [31:0] polynomial);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int j = 0; j < KEY_BITS; j++) begin
      state = {1'b0, state[31:1]} ^ (state[0] ? polynomial : 32'd0);
    end
    return ~state;
  endfunction

  localparam logic [31:0][KEY_BITS-1:0] CASTAGNOLI_MASKS = crc_masks(CASTAGNOLI);
  localparam logic [31:0][KEY_BITS-1:0] ETHERNET_MASKS = crc_masks(ETHERNET);
  localparam logic [31:0] CASTAGNOLI_CONSTANT = crc_constant(CASTAGNOLI);
  localparam logic [31:0] ETHERNET_CONSTANT = crc_constant(ETHERNET);

  // CRC bits in use
  logic [31:0] hash_one;
  logic [7:0] hash_two_low;
  logic [7:0] hash_two_high;

  for (genvar i = 0; i < 32; i++) begin : g_hash_one
    assign hash_one[i] = ^(key & CASTAGNOLI_MASKS[i]) ^ CASTAGNOLI_CONSTANT[i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_hash_two
    assign hash_two_low[i] = ^(key & ETHERNET_MASKS[i]) ^ ETHERNET_CONSTANT[i];
    assign hash_two_high[i] = ^(key & ETHERNET_MASKS[24+i]) ^ ETHERNET_CONSTANT[24+i];
  end

  // hash register
  logic hash_clk;

  clock_gate u_hash_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_en),
    .gated_clk(hash_clk)
  );

  logic [31:0] raw_signature;

  always_ff @(posedge hash_clk) begin
    lookup.class_code <= key_class;
    lookup.ts <= key_ts;
    lookup.index1 <= hash_one[7:0];
    lookup.index2 <= hash_two_low;
    raw_signature <= {hash_one[31:8], hash_two_high};
  end

  // A zero signature would read as an empty entry, so it is sent as one. The
  // test sits behind the hash register, since it would otherwise add four
  // levels to the XOR trees, whose slack the flow-label change needs.
  assign lookup.signature = {raw_signature[31:1], raw_signature[0] | (raw_signature == '0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= key_valid;
    end
  end

endmodule
