// Inner parser: decodes the payload at every candidate offset at once
//
// The payload can start at any of the 14 offsets o = 18 + 4m (m = 0 to 13).
// Each offset is read both as a plain IP payload and as a pseudowire control
// word with an inner Ethernet header, and each reading gives a class, already
// checked against the header length, and whether its ports belong in the key.
// The walker's payload offset then picks one offset, and we register its two
// readings, so that the select stage steers the key bytes from a register.
module mfc_front_inner
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic decode_enable,
  input  logic [WINDOW_BYTES*8-1:112] parse_bytes,
  input  logic [7:0] header_length,
  input  logic [MAX_VLANS+LABEL_SLOTS-1:0] payload_select,
  output logic [3:0] direct_class,
  output logic [3:0] pseudowire_class,
  output logic direct_ports,
  output logic pseudowire_ports
);

  localparam int CANDIDATES = MAX_VLANS + LABEL_SLOTS;
  localparam int FIRST_OFFSET = 18;
  localparam int INNER_IP = 18;
  localparam int SPAN_BYTES = (WINDOW_BYTES > 132) ? WINDOW_BYTES : 132;

  function automatic logic transport(input logic [7:0] protocol);
    return protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132;
  endfunction

  // ports behind a plain IPv4 header
  function automatic logic ipv4_ports(
    input logic [3:0] header_words,
    input logic [5:0] fragment_high,
    input logic [7:0] fragment_low,
    input logic [7:0] protocol
  );
    return header_words == 4'd5 && fragment_high == 6'd0 && fragment_low == 8'd0 && transport(protocol);
  endfunction

  // header bytes, zero past the window
  logic [SPAN_BYTES-1:0][7:0] span;

  always_comb begin
    span = '0;
    span[WINDOW_BYTES-1:14] = parse_bytes;
  end

  // decode at every offset
  logic [CANDIDATES-1:0][3:0] direct_class_next;
  logic [CANDIDATES-1:0][3:0] pseudowire_class_next;
  logic [CANDIDATES-1:0] direct_ports_next;
  logic [CANDIDATES-1:0] pseudowire_ports_next;

  for (genvar m = 0; m < CANDIDATES; m++) begin : g_candidate
    localparam int OFFSET = FIRST_OFFSET + 4 * m;
    localparam int INNER = OFFSET + INNER_IP;

    logic [3:0] nibble;
    logic [15:0] inner_type;
    logic ipv4_with_ports;
    logic ipv6_with_ports;
    logic inner_ipv4_with_ports;
    logic inner_ipv6_with_ports;

    assign nibble = span[OFFSET][7:4];
    assign inner_type = {span[OFFSET+16], span[OFFSET+17]};
    assign ipv4_with_ports = ipv4_ports(span[OFFSET][3:0], span[OFFSET+6][5:0], span[OFFSET+7], span[OFFSET+9]);
    assign ipv6_with_ports = transport(span[OFFSET+6]);
    assign inner_ipv4_with_ports = ipv4_ports(span[INNER][3:0], span[INNER+6][5:0], span[INNER+7], span[INNER+9]);
    assign inner_ipv6_with_ports = transport(span[INNER+6]);

    // plain IP payload
    always_comb begin
      direct_class_next[m] = CLASS_OTHER;
      direct_ports_next[m] = 1'b0;
      if (nibble == 4'd4) begin
        direct_class_next[m] = CLASS_IPV4;
        direct_ports_next[m] = ipv4_with_ports;
        if (header_length < 8'(ipv4_with_ports ? OFFSET + 24 : OFFSET + 20)) begin
          direct_class_next[m] = CLASS_TRUNCATED;
        end
      end else if (nibble == 4'd6) begin
        direct_class_next[m] = CLASS_IPV6;
        direct_ports_next[m] = ipv6_with_ports;
        if (header_length < 8'(ipv6_with_ports ? OFFSET + 44 : OFFSET + 40)) begin
          direct_class_next[m] = CLASS_TRUNCATED;
        end
      end else if (header_length < 8'(OFFSET + 1)) begin
        direct_class_next[m] = CLASS_TRUNCATED;
      end
    end

    // pseudowire payload
    always_comb begin
      pseudowire_class_next[m] = CLASS_OTHER;
      pseudowire_ports_next[m] = 1'b0;
      if (nibble != 4'd0) begin
        if (header_length < 8'(OFFSET + 1)) begin
          pseudowire_class_next[m] = CLASS_TRUNCATED;
        end
      end else if (inner_type == 16'h0800) begin
        pseudowire_class_next[m] = CLASS_PW_IPV4;
        pseudowire_ports_next[m] = inner_ipv4_with_ports;
        if (header_length < 8'(inner_ipv4_with_ports ? INNER + 24 : INNER + 20)) begin
          pseudowire_class_next[m] = CLASS_TRUNCATED;
        end
      end else if (inner_type == 16'h86DD) begin
        pseudowire_class_next[m] = CLASS_PW_IPV6;
        pseudowire_ports_next[m] = inner_ipv6_with_ports;
        if (header_length < 8'(inner_ipv6_with_ports ? INNER + 44 : INNER + 40)) begin
          pseudowire_class_next[m] = CLASS_TRUNCATED;
        end
      end else begin
        pseudowire_class_next[m] = CLASS_PW_ETH;
        if (header_length < 8'(OFFSET + 18)) begin
          pseudowire_class_next[m] = CLASS_TRUNCATED;
        end
      end
    end
  end

  // chosen offset's readings
  logic [3:0] chosen_direct;
  logic [3:0] chosen_pseudowire;
  logic chosen_direct_ports;
  logic chosen_pseudowire_ports;

  always_comb begin
    chosen_direct = '0;
    chosen_pseudowire = '0;
    chosen_direct_ports = 1'b0;
    chosen_pseudowire_ports = 1'b0;
    for (int m = 0; m < CANDIDATES; m++) begin
      chosen_direct |= {4{payload_select[m]}} & direct_class_next[m];
      chosen_pseudowire |= {4{payload_select[m]}} & pseudowire_class_next[m];
      chosen_direct_ports |= payload_select[m] & direct_ports_next[m];
      chosen_pseudowire_ports |= payload_select[m] & pseudowire_ports_next[m];
    end
  end

  // decode registers
  logic decode_clk;

  clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_enable),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    direct_class <= chosen_direct;
    pseudowire_class <= chosen_pseudowire;
    direct_ports <= chosen_direct_ports;
    pseudowire_ports <= chosen_pseudowire_ports;
  end

endmodule
