// Outer stage: copies the header into the parse buffer and checks the outer Ethernet header
//
// At a start the header's bytes are taken from the window slots and, for a
// header that starts on the edge after its last beat, from the input register.
// Bytes at or beyond the header length are copied as zero. The same copy feeds
// the VLAN tag and MPLS ethertype checks, and the parse buffer and header
// registers then hold still until the next start, SLOT_CYCLES later.
module mfc_front_outer
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic launch,
  input  logic [3:0] launch_override,
  input  logic [63:0] launch_ts,
  input  logic [7:0] launch_length,
  input  logic [WINDOW_BYTES-1:12] byte_from_input,
  input  logic [WINDOW_BYTES-1:12] byte_from_window,
  input  logic [255:0] input_data,
  input  logic [WINDOW_BYTES*8-1:96] window_data,
  output logic header_valid,
  output logic header_parse,
  output logic [3:0] header_override,
  output logic [63:0] header_ts,
  output logic [7:0] header_length,
  output logic [MAX_VLANS:0] header_vlans,
  output logic header_mpls,
  output logic [WINDOW_BYTES*8-1:112] parse_bytes
);

  function automatic logic tag_type(input logic [15:0] ethertype);
    return ethertype == 16'h8100 || ethertype == 16'h88A8;
  endfunction

  function automatic logic mpls_type(input logic [15:0] ethertype);
    return ethertype == 16'h8847 || ethertype == 16'h8848;
  endfunction

  // header bytes from the window or the input register
  logic [WINDOW_BYTES-1:12][7:0] copy;

  always_comb begin
    for (int k = 12; k < WINDOW_BYTES; k++) begin
      copy[k] = ({8{byte_from_input[k]}} & input_data[8*(k%32) +: 8])
              | ({8{byte_from_window[k]}} & window_data[8*k +: 8]);
    end
  end

  // VLAN tags and MPLS ethertype
  logic first_tag;
  logic second_tag;
  logic [MAX_VLANS:0] vlans_next;
  logic mpls_next;

  assign first_tag = tag_type({copy[12], copy[13]});
  assign second_tag = first_tag & tag_type({copy[16], copy[17]});
  assign vlans_next = {second_tag, first_tag & !second_tag, !first_tag};

  always_comb begin
    if (second_tag) begin
      mpls_next = mpls_type({copy[20], copy[21]});
    end else if (first_tag) begin
      mpls_next = mpls_type({copy[16], copy[17]});
    end else begin
      mpls_next = mpls_type({copy[12], copy[13]});
    end
  end

  // header registers
  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_parse <= launch_override == 4'd0;
    header_override <= launch_override;
    header_ts <= launch_ts;
    header_length <= launch_length;
    header_vlans <= vlans_next;
    header_mpls <= mpls_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= launch;
    end
  end

  // parse buffer
  logic parse_clk;

  clock_gate u_parse_gate (
    .clk(clk),
    .enable(launch & (launch_override == 4'd0)),
    .test_enable(scan_en),
    .gated_clk(parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    parse_bytes <= copy[WINDOW_BYTES-1:14];
  end

endmodule
