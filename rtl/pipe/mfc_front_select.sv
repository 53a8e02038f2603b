// Select stage: picks one decode and forms the key register
//
// The walker's one-hot payload offset picks the chosen candidate's bytes out
// of the parse buffer (a 14-way AND-OR). The inner stage has already
// registered that candidate's two decoded classes, so the pseudowire flag
// picks between them and the class steers each key byte to its field, while
// the header's override, the outer checks and the stack checks decide the
// class reported for headers that are not looked up.
module mfc_front_select
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic labels_valid,
  input  logic header_parse,
  input  logic [3:0] header_override,
  input  logic [63:0] header_ts,
  input  logic [7:0] header_length,
  input  logic [MAX_VLANS:0] header_vlans,
  input  logic header_mpls,
  input  logic [WINDOW_BYTES*8-1:112] parse_bytes,
  input  logic [MAX_VLANS+LABEL_SLOTS-1:0] payload_select,
  input  logic no_bottom,
  input  logic [19:0] top_label,
  input  logic pseudowire,
  input  logic [19:0] service_label,
  input  logic [19:0] flow_label,
  input  logic flow_present,
  input  logic [3:0] direct_class,
  input  logic [3:0] pseudowire_class,
  input  logic direct_ports,
  input  logic pseudowire_ports,
  output logic key_valid,
  output logic [3:0] key_class,
  output logic [63:0] key_ts,
  output logic [KEY_BITS-1:0] key,
  output logic [19:0] key_flow_label,
  output logic key_flow_present
);

  localparam int CANDIDATES = MAX_VLANS + LABEL_SLOTS;
  localparam int FIRST_OFFSET = 18;
  localparam int SPAN_BYTES = (WINDOW_BYTES > 132) ? WINDOW_BYTES : 132;
  localparam int FIELD_FIRST = 7;
  localparam int PAYLOAD_FIRST = 4;
  localparam int PAYLOAD_LAST = 61;

  // payload offset of each key byte, -1 for a zero byte
  function automatic int field_offset(input int code, input int key_byte);
    int inner;
    inner = (code == int'(CLASS_PW_IPV4) || code == int'(CLASS_PW_IPV6)) ? 18 : 0;
    if (code == int'(CLASS_IPV4) || code == int'(CLASS_PW_IPV4)) begin
      if (key_byte >= 19 && key_byte <= 22) begin
        return inner + key_byte - 7;
      end
      if (key_byte >= 35 && key_byte <= 38) begin
        return inner + key_byte - 19;
      end
      if (key_byte == 39) begin
        return inner + 9;
      end
      if (key_byte >= 40) begin
        return inner + key_byte - 20;
      end
    end
    if (code == int'(CLASS_IPV6) || code == int'(CLASS_PW_IPV6)) begin
      if (key_byte <= 38) begin
        return inner + key_byte + 1;
      end
      if (key_byte == 39) begin
        return inner + 6;
      end
      return inner + key_byte;
    end
    if (code == int'(CLASS_PW_ETH)) begin
      if (key_byte >= 17 && key_byte <= 22) begin
        return key_byte - 7;
      end
      if (key_byte >= 33 && key_byte <= 38) begin
        return key_byte - 29;
      end
    end
    return -1;
  endfunction

  // header bytes, zero past the window
  logic [SPAN_BYTES-1:0][7:0] span;

  always_comb begin
    span = '0;
    span[WINDOW_BYTES-1:14] = parse_bytes;
  end

  // class of the chosen decode
  logic [3:0] payload_class;
  logic ports_present;
  logic [CLASS_PW_ETH:CLASS_IPV4] use_class;

  assign payload_class = pseudowire ? pseudowire_class : direct_class;
  assign ports_present = pseudowire ? pseudowire_ports : direct_ports;

  always_comb begin
    for (int c = int'(CLASS_IPV4); c <= int'(CLASS_PW_ETH); c++) begin
      use_class[c] = (payload_class == 4'(c));
    end
  end

  // reported class
  logic fits_outer;
  logic fits_stack;
  logic [3:0] class_next;

  assign fits_outer = (header_vlans[0] && header_length >= 8'd14)
                    || (header_vlans[1] && header_length >= 8'd18)
                    || (header_vlans[2] && header_length >= 8'd22);
  assign fits_stack = (header_vlans[0] && header_length >= 8'd62)
                    || (header_vlans[1] && header_length >= 8'd66)
                    || (header_vlans[2] && header_length >= 8'd70);

  always_comb begin
    if (header_override != 4'd0) begin
      class_next = header_override;
    end else if (header_length < 8'd14) begin
      class_next = CLASS_TRUNCATED;
    end else if (!header_mpls) begin
      class_next = fits_outer ? CLASS_NOT_MPLS : CLASS_TRUNCATED;
    end else if (no_bottom) begin
      class_next = fits_stack ? CLASS_NO_BOTTOM : CLASS_TRUNCATED;
    end else begin
      class_next = payload_class;
    end
  end

  // chosen candidate's payload bytes, relative to its offset
  logic [PAYLOAD_LAST:PAYLOAD_FIRST][7:0] payload;

  always_comb begin
    payload = '0;
    for (int k = PAYLOAD_FIRST; k <= PAYLOAD_LAST; k++) begin
      for (int m = 0; m < CANDIDATES; m++) begin
        payload[k] |= {8{payload_select[m]}} & span[FIRST_OFFSET + 4 * m + k];
      end
    end
  end

  // address, protocol and port bytes of the key
  logic [KEY_BYTES-1:FIELD_FIRST][7:0] field_next;

  always_comb begin
    field_next = '0;
    for (int n = FIELD_FIRST; n < KEY_BYTES; n++) begin
      for (int c = int'(CLASS_IPV4); c <= int'(CLASS_PW_ETH); c++) begin
        if (field_offset(c, n) >= 0) begin
          field_next[n] |= {8{use_class[c]}} & payload[field_offset(c, n)];
        end
      end
    end
    for (int n = 40; n < KEY_BYTES; n++) begin
      field_next[n] &= {8{ports_present}};
    end
  end

  // class register
  logic class_clk;

  clock_gate u_class_gate (
    .clk(clk),
    .enable(labels_valid),
    .test_enable(scan_en),
    .gated_clk(class_clk)
  );

  always_ff @(posedge class_clk) begin
    key_class <= class_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= labels_valid;
    end
  end

  // key register
  logic key_clk;
  logic [2:0] key_type;
  logic [19:0] key_service;
  logic [19:0] key_top;
  logic [KEY_BYTES-1:FIELD_FIRST][7:0] key_field;

  clock_gate u_key_gate (
    .clk(clk),
    .enable(labels_valid & header_parse),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_type <= payload_class[2:0];
    key_service <= service_label;
    key_top <= top_label;
    key_field <= field_next;
    key_flow_label <= flow_label;
    key_flow_present <= flow_present;
  end

  // labels right-aligned and big-endian, as on the wire
  assign key[7:0] = {5'd0, key_type};
  assign key[15:8] = {4'd0, key_service[19:16]};
  assign key[23:16] = key_service[15:8];
  assign key[31:24] = key_service[7:0];
  assign key[39:32] = {4'd0, key_top[19:16]};
  assign key[47:40] = key_top[15:8];
  assign key[55:48] = key_top[7:0];
  assign key[KEY_BITS-1:8*FIELD_FIRST] = key_field;

  // The header registers are reloaded SLOT_CYCLES after a start, so with
  // three-cycle slots the timestamp needs its own copy to reach the hash.
  if (SLOT_CYCLES < 4) begin : g_ts_register
    always_ff @(posedge class_clk) begin
      key_ts <= header_ts;
    end
  end else begin : g_ts_held
    assign key_ts = header_ts;
  end

endmodule
