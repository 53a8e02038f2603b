// Pipe front: header window through the hash register
//
// The front frames the header beats in the window, parses each header in
// register stages (outer header, label walker, inner decodes, key) and hands
// the cache side one lookup request a header, with the two hashes of its key.
// Starts are at least SLOT_CYCLES apart, so later stages read the parse buffer
// and the header registers in place instead of copying them.
module mfc_front
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hdr_valid,
  input  logic hdr_sop,
  input  logic hdr_eop,
  input  logic [5:0] hdr_bytes,
  input  logic [63:0] hdr_ts,
  input  logic [255:0] hdr_data,
  output logic hdr_ready,
  input  logic enable,
  input  logic [19:0] pw_low,
  input  logic [19:0] pw_high,
  input  logic cache_ready,
  input  logic result_popped,
  input  logic event_popped,
  output logic lookup_valid,
  output lookup_t lookup
);

  localparam int CANDIDATES = MAX_VLANS + LABEL_SLOTS;

  // window to outer stage
  logic launch;
  logic [3:0] launch_override;
  logic [63:0] launch_ts;
  logic [7:0] launch_length;
  logic [WINDOW_BYTES-1:12] byte_from_input;
  logic [WINDOW_BYTES-1:12] byte_from_window;
  logic [255:0] input_data;
  logic [WINDOW_BYTES*8-1:96] window_data;

  // header registers and parse buffer
  logic header_valid;
  logic header_parse;
  logic [3:0] header_override;
  logic [63:0] header_ts;
  logic [7:0] header_length;
  logic [MAX_VLANS:0] header_vlans;
  logic header_mpls;
  logic [WINDOW_BYTES*8-1:112] parse_bytes;

  // walker results
  logic slots_valid;
  logic [CANDIDATES-1:0] payload_select;
  logic no_bottom;
  logic [19:0] top_label;
  logic labels_valid;
  logic pseudowire;
  logic [19:0] service_label;
  logic [19:0] flow_label;
  logic flow_present;

  // chosen offset's decodes
  logic [3:0] direct_class;
  logic [3:0] pseudowire_class;
  logic direct_ports;
  logic pseudowire_ports;

  // key register
  logic key_valid;
  logic [3:0] key_class;
  logic [63:0] key_ts;
  logic [KEY_BITS-1:0] key;
  logic [19:0] key_flow_label;
  logic key_flow_present;

  mfc_front_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hdr_valid(hdr_valid),
    .hdr_sop(hdr_sop),
    .hdr_eop(hdr_eop),
    .hdr_bytes(hdr_bytes),
    .hdr_ts(hdr_ts),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .enable(enable),
    .cache_ready(cache_ready),
    .result_popped(result_popped),
    .event_popped(event_popped),
    .launch(launch),
    .launch_override(launch_override),
    .launch_ts(launch_ts),
    .launch_length(launch_length),
    .byte_from_input(byte_from_input),
    .byte_from_window(byte_from_window),
    .input_data(input_data),
    .window_data(window_data)
  );

  mfc_front_outer u_outer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .launch(launch),
    .launch_override(launch_override),
    .launch_ts(launch_ts),
    .launch_length(launch_length),
    .byte_from_input(byte_from_input),
    .byte_from_window(byte_from_window),
    .input_data(input_data),
    .window_data(window_data),
    .header_valid(header_valid),
    .header_parse(header_parse),
    .header_override(header_override),
    .header_ts(header_ts),
    .header_length(header_length),
    .header_vlans(header_vlans),
    .header_mpls(header_mpls),
    .parse_bytes(parse_bytes)
  );

  mfc_front_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header_parse(header_parse),
    .header_vlans(header_vlans),
    .stack_bytes(parse_bytes[8*(14+4*CANDIDATES)-1:112]),
    .pw_low(pw_low),
    .pw_high(pw_high),
    .slots_valid(slots_valid),
    .payload_select(payload_select),
    .no_bottom(no_bottom),
    .top_label(top_label),
    .labels_valid(labels_valid),
    .pseudowire(pseudowire),
    .service_label(service_label),
    .flow_label(flow_label),
    .flow_present(flow_present)
  );

  mfc_front_inner u_inner (
    .clk(clk),
    .scan_en(scan_en),
    .decode_enable(slots_valid & header_parse),
    .parse_bytes(parse_bytes),
    .header_length(header_length),
    .payload_select(payload_select),
    .direct_class(direct_class),
    .pseudowire_class(pseudowire_class),
    .direct_ports(direct_ports),
    .pseudowire_ports(pseudowire_ports)
  );

  mfc_front_select u_select (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .labels_valid(labels_valid),
    .header_parse(header_parse),
    .header_override(header_override),
    .header_ts(header_ts),
    .header_length(header_length),
    .header_vlans(header_vlans),
    .header_mpls(header_mpls),
    .parse_bytes(parse_bytes),
    .payload_select(payload_select),
    .no_bottom(no_bottom),
    .top_label(top_label),
    .pseudowire(pseudowire),
    .service_label(service_label),
    .flow_label(flow_label),
    .flow_present(flow_present),
    .direct_class(direct_class),
    .pseudowire_class(pseudowire_class),
    .direct_ports(direct_ports),
    .pseudowire_ports(pseudowire_ports),
    .key_valid(key_valid),
    .key_class(key_class),
    .key_ts(key_ts),
    .key(key),
    .key_flow_label(key_flow_label),
    .key_flow_present(key_flow_present)
  );

  mfc_front_hash u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_class(key_class),
    .key_ts(key_ts),
    .key(key),
    .lookup_valid(lookup_valid),
    .lookup(lookup)
  );

endmodule
