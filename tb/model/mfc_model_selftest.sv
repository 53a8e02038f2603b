// Self-test of the reference model against hand-derived cases
module mfc_model_selftest;

  import mfc_model_pkg::*;

  typedef logic [7:0] byte_list_t[$];

  int failures;
  int expected_headers;
  int expected_hits;
  int expected_misses;
  int expected_evictions;
  mfc_pipe_model model;
  mfc_top_model top;

  // checks
  function automatic void check(bit condition, string what);
    if (!condition) begin
      failures++;
      $error("selftest: %s", what);
    end
  endfunction

  function automatic void check_value(logic [351:0] got, logic [351:0] expected, string what);
    if (got !== expected) begin
      failures++;
      $error("selftest: %s: got %h, expected %h", what, got, expected);
    end
  endfunction

  function automatic logic [19:0] flow_id(int generation, int table_index, logic [7:0] address, int way);
    logic [8:0] generation_bits;
    logic [1:0] way_bits;
    generation_bits = generation[8:0];
    way_bits = way[1:0];
    return {generation_bits, table_index[0], address, way_bits};
  endfunction

  // header fields in wire order
  function automatic byte_list_t half(logic [15:0] value);
    byte_list_t bytes;
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
    return bytes;
  endfunction

  function automatic byte_list_t word(logic [31:0] value);
    byte_list_t bytes;
    for (int i = 3; i >= 0; i--) begin
      bytes.push_back(value[8 * i +: 8]);
    end
    return bytes;
  endfunction

  function automatic byte_list_t concat(byte_list_t first, byte_list_t second);
    byte_list_t bytes;
    bytes = first;
    foreach (second[i]) begin
      bytes.push_back(second[i]);
    end
    return bytes;
  endfunction

  function automatic byte_list_t zeros(int count);
    byte_list_t bytes;
    for (int i = 0; i < count; i++) begin
      bytes.push_back(8'd0);
    end
    return bytes;
  endfunction

  function automatic byte_list_t cut(byte_list_t bytes, int length);
    byte_list_t shorter;
    for (int i = 0; i < length; i++) begin
      shorter.push_back(bytes[i]);
    end
    return shorter;
  endfunction

  function automatic byte_list_t macs();
    return concat(concat(word(32'h0200_0000), half(16'h0001)), concat(word(32'h0200_0000), half(16'h0002)));
  endfunction

  function automatic byte_list_t label(logic [19:0] value, bit bottom);
    return word({value, 3'd0, bottom, 8'd64});
  endfunction

  function automatic byte_list_t ipv4(logic [7:0] protocol, logic [31:0] source, logic [31:0] destination,
                                     logic [15:0] fragment, logic [3:0] header_words);
    byte_list_t bytes;
    bytes = concat(half({4'd4, header_words, 8'd0}), half(16'd40));
    bytes = concat(bytes, concat(half(16'd0), half(fragment)));
    bytes = concat(bytes, concat(half({8'd64, protocol}), half(16'd0)));
    bytes = concat(bytes, concat(word(source), word(destination)));
    return concat(bytes, zeros(4 * (int'(header_words) - 5)));
  endfunction

  function automatic byte_list_t ipv6(logic [7:0] next_header, logic [127:0] source, logic [127:0] destination);
    byte_list_t bytes;
    bytes = concat(word(32'h6000_0000), concat(half(16'd8), half({next_header, 8'd64})));
    for (int i = 15; i >= 0; i--) begin
      bytes.push_back(source[8 * i +: 8]);
    end
    for (int i = 15; i >= 0; i--) begin
      bytes.push_back(destination[8 * i +: 8]);
    end
    return bytes;
  endfunction

  // control word and inner Ethernet
  function automatic byte_list_t inner_ethernet(logic [15:0] ethertype);
    byte_list_t bytes;
    bytes = concat(word(32'h0000_0000), concat(word(32'h0011_2233), half(16'h4455)));
    return concat(bytes, concat(concat(word(32'h6677_8899), half(16'hAABB)), half(ethertype)));
  endfunction

  // flow of the eviction tests: labels 100 and 200, IPv4 TCP 1234 to 80
  function automatic byte_list_t tcp_flow(logic [31:0] source);
    byte_list_t bytes;
    bytes = concat(concat(macs(), half(16'h8847)), concat(label(20'd100, 1'b0), label(20'd200, 1'b1)));
    bytes = concat(bytes, ipv4(8'd6, source, 32'h0A00_0002, 16'h0000, 4'd5));
    return concat(bytes, concat(half(16'd1234), half(16'd80)));
  endfunction

  // two VLAN tags, one label, IPv6 UDP 53 to 5353
  function automatic byte_list_t udp6_flow();
    byte_list_t bytes;
    bytes = concat(concat(macs(), half(16'h88A8)), concat(half(16'h0005), half(16'h8100)));
    bytes = concat(bytes, concat(half(16'h0006), half(16'h8848)));
    bytes = concat(bytes, label(20'hABCDE, 1'b1));
    bytes = concat(bytes, ipv6(8'd17, 128'h2001_0DB8_0000_0000_0000_0000_0000_0001,
                             128'h2001_0DB8_0000_0000_0000_0000_0000_0002));
    return concat(bytes, concat(half(16'd53), half(16'd5353)));
  endfunction

  // outcome checks
  function automatic void expect_miss(byte_list_t bytes, logic [63:0] ts, logic [3:0] class_code,
                                      logic [19:0] id, bit evicted, logic [19:0] evicted_id, string what);
    logic [95:0] result;
    logic [127:0] event_entry;
    model.process(bytes, ts, 1'b0, result, event_entry);
    expected_headers++;
    expected_misses++;
    if (evicted) begin
      expected_evictions++;
    end
    check_value({256'd0, result}, {256'd0, 8'd0, class_code, id, ts}, {what, " result"});
    check_value({224'd0, event_entry}, {224'd0, 18'd0, class_code, 1'b0, evicted, evicted_id, id, ts},
                {what, " event"});
  endfunction

  function automatic void expect_hit(byte_list_t bytes, logic [63:0] ts, logic [3:0] class_code,
                                     logic [19:0] id, string what);
    logic [95:0] result;
    logic [127:0] event_entry;
    model.process(bytes, ts, 1'b0, result, event_entry);
    expected_headers++;
    expected_hits++;
    check_value({256'd0, result}, {256'd0, 7'd0, 1'b1, class_code, id, ts}, {what, " result"});
    check_value({224'd0, event_entry}, {224'd0, 22'd0, 1'b1, 41'd0, ts}, {what, " event"});
  endfunction

  function automatic void expect_unlooked(byte_list_t bytes, logic [63:0] ts, bit malformed,
                                          logic [3:0] class_code, string what);
    logic [95:0] result;
    logic [127:0] event_entry;
    model.process(bytes, ts, malformed, result, event_entry);
    expected_headers++;
    check_value({256'd0, result}, {256'd0, 8'd0, class_code, 20'd0, ts}, {what, " result"});
    check_value({224'd0, event_entry}, {224'd0, 22'd0, 1'b1, 41'd0, ts}, {what, " event"});
  endfunction

  // class and key of a looked-up header; the outcome is not checked
  function automatic void expect_key(byte_list_t bytes, logic [3:0] class_code, logic [351:0] key,
                                     string what);
    logic [95:0] result;
    logic [127:0] event_entry;
    model.process(bytes, 64'd0, 1'b0, result, event_entry);
    expected_headers++;
    if (result[88]) begin
      expected_hits++;
    end else begin
      expected_misses++;
      if (event_entry[104]) begin
        expected_evictions++;
      end
    end
    check_value({348'd0, model.last_class()}, {348'd0, class_code}, {what, " class"});
    check_value(model.last_key(), key, {what, " key"});
  endfunction

  function automatic void expect_class(byte_list_t bytes, logic [3:0] class_code, string what);
    expect_unlooked(bytes, 64'd0, 1'b0, class_code, what);
  endfunction

  task automatic test_crc();
    byte_list_t digits;
    for (int i = 0; i < 9; i++) begin
      digits.push_back(8'h31 + 8'(i));
    end
    check_value({320'd0, crc32c(digits)}, {320'd0, 32'hE306_9283}, "CRC-32C check value");
    check_value({320'd0, crc32(digits)}, {320'd0, 32'hCBF4_3926}, "CRC-32 check value");
    check_value({320'd0, key_signature(32'h0000_00FF, 32'h00FF_FFFF)}, {320'd0, 32'd1}, "zero signature");
    check_value({320'd0, key_signature(32'h1234_56FF, 32'hAB00_0000)}, {320'd0, 32'h1234_56AB}, "signature");
  endtask

  task automatic test_registers();
    check_value({320'd0, model.read_register(0)}, {320'd0, 32'h1}, "CONTROL reset");
    check_value({320'd0, model.read_register(1)}, 352'd0, "PW_LOW reset");
    check_value({320'd0, model.read_register(2)}, 352'd0, "PW_HIGH reset");
    check_value({320'd0, model.read_register(3)}, {320'd0, 32'h000A_0000}, "AGING reset");
    for (int index = 4; index < 9; index++) begin
      check_value({320'd0, model.read_register(index)}, 352'd0, "counter or STATUS reset");
    end
    model.write_register(1, 32'hFFF0_03E8);
    check_value({320'd0, model.read_register(1)}, {320'd0, 32'h0000_03E8}, "PW_LOW width");
    model.write_register(0, 32'hFFFF_FFFE);
    check_value({320'd0, model.read_register(0)}, 352'd0, "CONTROL width");
    model.write_register(0, 32'h1);
    model.write_register(4, 32'h5);
    model.write_register(9, 32'h5);
    model.write_register(255, 32'h5);
    check_value({320'd0, model.read_register(4)}, 352'd0, "HEADERS ignores writes");
    check_value({320'd0, model.read_register(9)}, 352'd0, "unnamed word");
    check_value({320'd0, model.read_register(255)}, 352'd0, "last word");
    model.write_register(1, 32'd0);
  endtask

  // miss then hit, formats, truncation at the end offset
  task automatic test_lookup();
    byte_list_t flow;
    flow = tcp_flow(32'h0A00_0001);
    check(flow.size() == 46, "TCP flow length");
    expect_miss(flow, 64'h0123_4567_89AB_CDEF, CLASS_CODE_IPV4, flow_id(1, 0, 8'h2B, 0), 1'b0, 20'd0,
                "first lookup");
    check_value(model.last_key(),
                352'h01_0000C8_000064_000000000000000000000000_0A000001_000000000000000000000000_0A000002_06_04D2_0050,
                "IPv4 key");
    check_value({320'd0, model.last_crc32c()}, {320'd0, 32'h165E_222B}, "IPv4 key CRC-32C");
    check_value({320'd0, model.last_crc32()}, {320'd0, 32'h48C0_1C15}, "IPv4 key CRC-32");
    expect_hit(flow, 64'h0123_4567_89AB_CDF0, CLASS_CODE_IPV4, flow_id(1, 0, 8'h2B, 0), "second lookup");
    expect_unlooked(cut(flow, 45), 64'd7, 1'b0, CLASS_CODE_TRUNCATED, "one byte short of the ports");

    // window zeros past the length
    expect_unlooked(cut(flow, 41), 64'd8, 1'b0, CLASS_CODE_TRUNCATED, "short IPv4");

    expect_miss(udp6_flow(), 64'd9, CLASS_CODE_IPV6, flow_id(1, 0, 8'h28, 0), 1'b0, 20'd0, "IPv6 flow");
    check_value(model.last_key(),
                352'h02_0ABCDE_0ABCDE_20010DB8000000000000000000000001_20010DB8000000000000000000000002_11_0035_14E9,
                "IPv6 key");
    check(udp6_flow().size() == 70, "IPv6 flow length");
    expect_unlooked(cut(udp6_flow(), 69), 64'd10, 1'b0, CLASS_CODE_TRUNCATED, "IPv6 one byte short");
  endtask

  // outer header, walker and inner parse
  task automatic test_parse();
    byte_list_t bytes;
    byte_list_t stack;

    // outer
    expect_class(concat(macs(), half(16'h0800)), CLASS_CODE_NOT_MPLS, "IPv4 ethertype");
    expect_class(concat(macs(), half(16'h8100)), CLASS_CODE_TRUNCATED, "VLAN tag cut");
    expect_class(cut(concat(macs(), half(16'h8847)), 13), CLASS_CODE_TRUNCATED, "13 bytes");
    bytes = concat(concat(macs(), half(16'h8100)), concat(half(16'd1), half(16'h8100)));
    bytes = concat(bytes, concat(half(16'd2), half(16'h8100)));
    bytes = concat(bytes, concat(half(16'd3), half(16'h8847)));
    expect_class(concat(bytes, label(20'd16, 1'b1)), CLASS_CODE_NOT_MPLS, "third VLAN tag");

    // bottom of stack
    bytes = concat(macs(), half(16'h8847));
    for (int i = 0; i < 12; i++) begin
      bytes = concat(bytes, label(20'd16 + 20'(i), 1'b0));
    end
    check(bytes.size() == 62, "twelve labels");
    expect_class(bytes, CLASS_CODE_NO_BOTTOM, "no bottom");
    expect_class(cut(bytes, 61), CLASS_CODE_TRUNCATED, "no bottom, short");
    expect_class(concat(bytes, label(20'd16, 1'b1)), CLASS_CODE_NO_BOTTOM, "bottom in slot 12");

    // first nibble
    bytes = concat(concat(macs(), half(16'h8847)), label(20'd16, 1'b1));
    expect_class(concat(bytes, word(32'h0000_0000)), CLASS_CODE_OTHER, "nibble 0");
    expect_class(concat(bytes, half(16'h5000)), CLASS_CODE_OTHER, "nibble 5");
    expect_class(bytes, CLASS_CODE_TRUNCATED, "no payload");

    // pseudowire range 1000 to 1999
    model.write_register(1, 32'd1000);
    model.write_register(2, 32'd1999);
    stack = concat(concat(label(20'd16, 1'b0), label(20'd1001, 1'b0)), label(20'd1500, 1'b1));
    bytes = concat(concat(macs(), half(16'h8847)), concat(stack, inner_ethernet(16'h0800)));
    bytes = concat(bytes, ipv4(8'd1, 32'hC0A8_0101, 32'hC0A8_0102, 16'h0000, 4'd5));
    expect_key(bytes, CLASS_CODE_PW_IPV4,
               352'h03_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000,
               "16/1001/1500");
    check(model.last_pseudowire() && model.last_has_flow_label() && model.last_flow_label() == 20'd1500,
          "16/1001/1500 flow label");
    stack = concat(concat(label(20'd16, 1'b0), label(20'd1002, 1'b0)), label(20'd1500, 1'b1));
    bytes = concat(concat(macs(), half(16'h8847)), concat(stack, inner_ethernet(16'h0800)));
    bytes = concat(bytes, ipv4(8'd1, 32'hC0A8_0101, 32'hC0A8_0102, 16'h0000, 4'd5));
    expect_key(bytes, CLASS_CODE_PW_IPV4,
               352'h03_0003EA_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000,
               "16/1002/1500");
    stack = concat(concat(label(20'd16, 1'b0), label(20'd7, 1'b0)), label(20'd1500, 1'b1));
    bytes = concat(concat(macs(), half(16'h8847)), stack);
    bytes = concat(bytes, ipv4(8'd17, 32'h0A01_0001, 32'h0A01_0002, 16'h4000, 4'd5));
    bytes = concat(bytes, concat(half(16'd4000), half(16'd4789)));
    expect_key(bytes, CLASS_CODE_IPV4,
               352'h01_000010_000010_000000000000000000000000_0A010001_000000000000000000000000_0A010002_11_0FA0_12B5,
               "16/7/1500 over IPv4");
    check(!model.last_pseudowire() && !model.last_has_flow_label(), "16/7/1500 is no pseudowire");

    // flow label out of the range
    stack = concat(label(20'd1001, 1'b0), label(20'd50, 1'b1));
    bytes = concat(concat(macs(), half(16'h8847)), concat(stack, inner_ethernet(16'h0800)));
    bytes = concat(bytes, ipv4(8'd1, 32'hC0A8_0101, 32'hC0A8_0102, 16'h0000, 4'd5));
    expect_key(bytes, CLASS_CODE_PW_IPV4,
               352'h03_0003E9_0003E9_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000,
               "1001/50");
    check(model.last_has_flow_label() && model.last_flow_label() == 20'd50, "1001/50 flow label");

    // inner Ethernet of another type
    bytes = concat(concat(macs(), half(16'h8847)), concat(label(20'd1500, 1'b1), inner_ethernet(16'h88CC)));
    check(bytes.size() == 36, "PW_ETH length");
    expect_key(bytes, CLASS_CODE_PW_ETH,
               352'h05_0005DC_0005DC_00000000000000000000_66778899AABB_00000000000000000000_001122334455_00_0000_0000,
               "PW_ETH");
    check(!model.last_has_flow_label(), "PW_ETH has no flow label");
    expect_class(cut(bytes, 35), CLASS_CODE_TRUNCATED, "PW_ETH short");
    bytes = concat(concat(macs(), half(16'h8847)), concat(label(20'd1500, 1'b1), word(32'h1000_0000)));
    expect_class(bytes, CLASS_CODE_OTHER, "pseudowire without control word");

    // deepest payload against the window
    bytes = concat(concat(macs(), half(16'h8100)), concat(half(16'd1), half(16'h8100)));
    bytes = concat(bytes, concat(half(16'd2), half(16'h8847)));
    for (int i = 0; i < 11; i++) begin
      bytes = concat(bytes, label(20'd20, 1'b0));
    end
    bytes = concat(bytes, concat(label(20'd1500, 1'b1), inner_ethernet(16'h86DD)));
    check(bytes.size() == 88, "deepest IPv6 offset");
    stack = concat(bytes, ipv6(8'd59, 128'd1, 128'd2));
    expect_key(concat(stack, zeros(72)), CLASS_CODE_PW_IPV6,
               352'h04_0005DC_000014_00000000000000000000000000000001_00000000000000000000000000000002_3B_0000_0000,
               "PW_IPV6 ending at the window");
    stack = concat(bytes, ipv6(8'd6, 128'd1, 128'd2));
    expect_class(concat(stack, zeros(72)), CLASS_CODE_TRUNCATED, "ports beyond the window");

    // label 15 is never a pseudowire label
    model.write_register(1, 32'd0);
    model.write_register(2, 32'd20);
    bytes = concat(concat(macs(), half(16'h8847)), label(20'd15, 1'b1));
    bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
    expect_key(bytes, CLASS_CODE_IPV4,
               352'h01_00000F_00000F_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
               "label 15 in the range");
    model.write_register(1, 32'd1000);
    model.write_register(2, 32'd1999);

    // GAL, and entropy label indicators
    stack = concat(label(20'd300, 1'b0), label(20'd13, 1'b1));
    bytes = concat(concat(macs(), half(16'h8847)), stack);
    bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
    expect_key(bytes, CLASS_CODE_IPV4,
               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
               "GAL at the bottom");

    // Readings chosen where the specification is silent: an indicator at
    // the bottom removes itself alone, and the slot after an indicator is an
    // entropy label whatever its value.
    stack = concat(label(20'd300, 1'b0), label(20'd7, 1'b1));
    bytes = concat(concat(macs(), half(16'h8847)), stack);
    bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
    expect_key(bytes, CLASS_CODE_IPV4,
               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
               "indicator at the bottom");
    stack = concat(concat(label(20'd400, 1'b0), label(20'd7, 1'b0)), concat(label(20'd7, 1'b0), label(20'd600, 1'b1)));
    bytes = concat(concat(macs(), half(16'h8847)), stack);
    bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
    expect_key(bytes, CLASS_CODE_IPV4,
               352'h01_000258_000190_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
               "entropy label of value 7");

    // ports only for unfragmented IPv4 without options
    bytes = concat(concat(macs(), half(16'h8847)), label(20'd300, 1'b1));
    expect_key(concat(bytes, ipv4(8'd17, 32'h0A00_0003, 32'h0A00_0004, 16'h2000, 4'd5)), CLASS_CODE_IPV4,
               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_11_0000_0000,
               "more fragments");
    expect_key(concat(bytes, ipv4(8'd17, 32'h0A00_0003, 32'h0A00_0004, 16'h0001, 4'd5)), CLASS_CODE_IPV4,
               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_11_0000_0000,
               "fragment offset");
    expect_key(concat(bytes, cut(ipv4(8'd6, 32'h0A00_0003, 32'h0A00_0004, 16'h4000, 4'd6), 20)), CLASS_CODE_IPV4,
               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_06_0000_0000,
               "options");
    expect_key(concat(concat(bytes, ipv4(8'd132, 32'h0A00_0003, 32'h0A00_0004, 16'h4000, 4'd5)), word(32'h0001_0002)),
               CLASS_CODE_IPV4,
               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_84_0001_0002,
               "SCTP with don't fragment");

    // MALFORMED and DISABLED
    expect_unlooked(tcp_flow(32'h0A00_0001), 64'd11, 1'b1, CLASS_CODE_MALFORMED, "malformed");
    model.write_register(0, 32'd0);
    expect_unlooked(tcp_flow(32'h0A00_0001), 64'd12, 1'b0, CLASS_CODE_DISABLED, "disabled");
    expect_unlooked(tcp_flow(32'h0A00_0001), 64'd13, 1'b1, CLASS_CODE_DISABLED, "disabled and malformed");
    model.write_register(0, 32'd1);
  endtask

  // sources whose keys share indices 0x2B and 0x15 with 10.0.0.1
  function automatic logic [31:0] colliding_source(int number);
    case (number)
      0: return 32'h0A00_0001;
      1: return 32'h0A00_B3DC;
      2: return 32'h0A01_4121;
      3: return 32'h0A01_F2FC;
      4: return 32'h0A04_5D30;
      5: return 32'h0A04_EEED;
      6: return 32'h0A05_1C10;
      7: return 32'h0A05_AFCD;
      default: return 32'h0A0A_455A;
    endcase
  endfunction

  function automatic logic [19:0] bucket_id(int generation, int slot);
    return flow_id(generation, slot / 4, slot < 4 ? 8'h2B : 8'h15, slot % 4);
  endfunction

  // two-choice placement, oldest victim, generations, modulo ages
  task automatic test_eviction();
    logic [63:0] tick;
    logic [31:0] hash_one;
    logic [31:0] hash_two;
    tick = 64'd1024;
    model.reset();
    expected_headers = 0;
    expected_hits = 0;
    expected_misses = 0;
    expected_evictions = 0;
    for (int flow = 0; flow < 8; flow++) begin
      expect_miss(tcp_flow(colliding_source(flow)), 64'd0, CLASS_CODE_IPV4, bucket_id(1, flow), 1'b0, 20'd0,
                  "filling the buckets");
    end
    hash_one = model.last_crc32c();
    hash_two = model.last_crc32();
    check(hash_one[7:0] == 8'h2B && hash_two[7:0] == 8'h15, "colliding indices");
    expect_hit(tcp_flow(colliding_source(1)), 5 * tick, CLASS_CODE_IPV4, bucket_id(1, 1), "refresh flow 1");
    expect_miss(tcp_flow(colliding_source(8)), 6 * tick, CLASS_CODE_IPV4, bucket_id(2, 0), 1'b1, bucket_id(1, 0),
                "first of the oldest");
    expect_miss(tcp_flow(colliding_source(0)), 7 * tick, CLASS_CODE_IPV4, bucket_id(2, 2), 1'b1, bucket_id(1, 2),
                "oldest after a refresh");
    expect_hit(tcp_flow(colliding_source(1)), 8 * tick, CLASS_CODE_IPV4, bucket_id(1, 1), "flow 1 stays");
    expect_hit(tcp_flow(colliding_source(8)), 8 * tick, CLASS_CODE_IPV4, bucket_id(2, 0), "flow 8 stays");
    expect_hit(tcp_flow(colliding_source(0)), 8 * tick, CLASS_CODE_IPV4, bucket_id(2, 2), "flow 0 returns");
    expect_miss(tcp_flow(colliding_source(2)), 9 * tick, CLASS_CODE_IPV4, bucket_id(2, 3), 1'b1, bucket_id(1, 3),
                "flow 2 returns");

    // With aging off the ages wrap at 4,096 ticks, so the flows stamped at
    // tick 0 look young at tick 4,100.
    expect_miss(tcp_flow(colliding_source(3)), 4100 * tick, CLASS_CODE_IPV4, bucket_id(3, 0), 1'b1, bucket_id(2, 0),
                "wrapped ages");
    check(model.emptying_count() == 0, "no emptying with aging off");
    expect_hit(tcp_flow(colliding_source(4)), 64'd0, CLASS_CODE_IPV4, bucket_id(1, 4), "backwards with aging off");
  endtask

  // expiry, emptying by ticks and by AGING, AGING acceptance
  task automatic test_aging();
    logic [63:0] tick;
    byte_list_t flow_a;
    byte_list_t flow_b;
    byte_list_t flow_c;
    int unsigned emptied;
    tick = 64'd16;
    flow_a = tcp_flow(colliding_source(0));
    flow_b = udp6_flow();
    flow_c = tcp_flow(colliding_source(1));

    // shift 4, timeout 100
    model.write_register(3, 32'h0004_0064);
    check_value({320'd0, model.read_register(3)}, {320'd0, 32'h0004_0064}, "AGING taken");
    check(model.emptying_count() == 1, "AGING change empties");
    expect_miss(flow_a, 10000 * tick, CLASS_CODE_IPV4, bucket_id(4, 0), 1'b0, 20'd0, "generation kept");
    expect_miss(flow_b, 10060 * tick, CLASS_CODE_IPV6, flow_id(1, 0, 8'h28, 0), 1'b0, 20'd0, "second flow");
    expect_hit(flow_a, 10099 * tick, CLASS_CODE_IPV4, bucket_id(4, 0), "age 99");
    expect_hit(flow_b, 10150 * tick, CLASS_CODE_IPV6, flow_id(1, 0, 8'h28, 0), "age 90");
    expect_miss(flow_a, 10199 * tick, CLASS_CODE_IPV4, bucket_id(5, 0), 1'b0, 20'd0, "age 100 expired");
    expect_miss(flow_c, 10200 * tick, CLASS_CODE_IPV4, bucket_id(2, 1), 1'b0, 20'd0, "emptied entry");
    expect_hit(flow_a, 10298 * tick, CLASS_CODE_IPV4, bucket_id(5, 0), "gap 98");
    emptied = model.emptying_count();
    expect_miss(flow_c, 10398 * tick, CLASS_CODE_IPV4, bucket_id(6, 0), 1'b0, 20'd0, "gap 100");
    check(model.emptying_count() == emptied + 1, "gap of the timeout empties");
    expect_miss(flow_c, 10397 * tick + 15, CLASS_CODE_IPV4, bucket_id(7, 0), 1'b0, 20'd0, "backwards");
    check(model.emptying_count() == emptied + 2, "backwards empties");
    expect_hit(flow_c, 10400 * tick, CLASS_CODE_IPV4, bucket_id(7, 0), "after backwards");

    // refused and unchanged writes
    model.write_register(3, 32'h0002_02AA);
    check_value({320'd0, model.read_register(3)}, {320'd0, 32'h0004_0064}, "3T + P = 4096 refused");
    model.write_register(3, 32'hFFC4_F064);
    check_value({320'd0, model.read_register(3)}, {320'd0, 32'h0004_0064}, "unused AGING bits");
    model.write_register(3, 32'h0000_0001);
    check_value({320'd0, model.read_register(3)}, {320'd0, 32'h0004_0064}, "shift 0 refused");
    model.write_register(3, 32'h0035_0000);
    check_value({320'd0, model.read_register(3)}, {320'd0, 32'h0004_0064}, "shift 53 refused");
    check(model.emptying_count() == emptied + 2, "no emptying without a change");
    expect_hit(flow_c, 10401 * tick, CLASS_CODE_IPV4, bucket_id(7, 0), "after refused writes");

    // accepted changes
    model.write_register(3, 32'h0002_02A9);
    check_value({320'd0, model.read_register(3)}, {320'd0, 32'h0002_02A9}, "3T + P = 4093 taken");
    expect_miss(flow_c, 10402 * tick, CLASS_CODE_IPV4, bucket_id(8, 0), 1'b0, 20'd0, "after AGING change");
    model.write_register(3, 32'h0000_0000);
    check_value({320'd0, model.read_register(3)}, 352'd0, "aging off at shift 0");
    expect_miss(flow_c, 10403 * tick, CLASS_CODE_IPV4, bucket_id(9, 0), 1'b0, 20'd0, "after aging off");
    expect_hit(flow_c, 64'hFFFF_0000_0000_0000, CLASS_CODE_IPV4, bucket_id(9, 0), "jump with aging off");
  endtask

  task automatic test_counters();
    check_value({320'd0, model.read_register(4)}, {320'd0, 32'(expected_headers)}, "HEADERS");
    check_value({320'd0, model.read_register(5)}, {320'd0, 32'(expected_hits)}, "HITS");
    check_value({320'd0, model.read_register(6)}, {320'd0, 32'(expected_misses)}, "MISSES");
    check_value({320'd0, model.read_register(7)}, {320'd0, 32'(expected_evictions)}, "EVICTIONS");
    check(expected_evictions == 4, "eviction count of the tests");
  endtask

  task automatic test_top();
    logic [31:0] value;
    logic [1:0] response;
    top = new();
    check_value({320'd0, top.read_global(0)}, {320'd0, 32'h4D46_4331}, "ID");
    check_value({320'd0, top.read_global(4)}, {320'd0, 32'h0001_0000}, "VERSION");
    check_value({320'd0, top.read_global(8)}, {320'd0, 32'h0000_4480}, "CONFIG");
    top.write_global(12, 32'hCAFE_F00D);
    top.write_global(0, 32'h0);
    check_value({320'd0, top.read_global(15)}, {320'd0, 32'hCAFE_F00D}, "SCRATCH, low address bits");
    check_value({320'd0, top.read_global(0)}, {320'd0, 32'h4D46_4331}, "ID read-only");
    check_value({320'd0, top.read_global(16)}, 352'd0, "unnamed global word");
    top.pipe[2].write_register(0, 32'd0);
    top.core_reset();
    check_value({320'd0, top.read_global(12)}, {320'd0, 32'hCAFE_F00D}, "SCRATCH after core reset");
    check_value({320'd0, top.pipe[2].read_register(0)}, {320'd0, 32'h1}, "CONTROL after core reset");
    top.pipe[1].write_register(1, 32'd77);
    top.register_reset();
    check_value({320'd0, top.read_global(12)}, 352'd0, "SCRATCH after register reset");
    check_value({320'd0, top.pipe[1].read_register(1)}, {320'd0, 32'd77}, "PW_LOW after register reset");

    // address map
    top.axi_write(16'h3004, 32'd99, response);
    check(response == 2'b00 && top.pipe[2].read_register(1) == 32'd99, "pipe 2 PW_LOW by address");
    top.axi_read(16'h3006, value, response);
    check(response == 2'b00 && value == 32'd99, "pipe 2 PW_LOW read");
    check(top.pipe[0].read_register(1) == 32'd0, "pipes apart");
    top.axi_read(16'h0008, value, response);
    check(response == 2'b00 && value == 32'h0000_4480, "CONFIG by address");
    top.axi_read(16'h0400, value, response);
    check(response == 2'b11 && value == 32'd0, "hole after the global page");
    top.axi_read(16'h1400, value, response);
    check(response == 2'b11, "hole after pipe 0");
    top.axi_write(16'h5000, 32'd1, response);
    check(response == 2'b11, "above pipe 3");
    top.axi_read(16'h43FC, value, response);
    check(response == 2'b00 && value == 32'd0, "last word of pipe 3");

    // merge order
    check(top.merge_before(64'd5, 3, 64'd6, 0), "earlier timestamp first");
    check(!top.merge_before(64'd6, 0, 64'd5, 3), "later timestamp after");
    check(top.merge_before(64'd5, 1, 64'd5, 2), "tie to the lower pipe");
    check(!top.merge_before(64'd5, 2, 64'd5, 1), "tie, higher pipe after");
    check(!top.merge_before(64'd5, 1, 64'd5, 1), "same key is no earlier");
    check(top.merge_before(64'h7FFF_FFFF_FFFF_FFFF, 0, 64'h8000_0000_0000_0000, 0), "unsigned timestamps");
    check_value({256'd0, top.top_result(96'd5, 3)}, {256'd0, 2'd3, 94'd5}, "pipe number in a result");
    check_value({224'd0, top.top_event(128'd5, 2)}, {224'd0, 2'd2, 126'd5}, "pipe number in an event");
  endtask

  initial begin
    failures = 0;
    expected_headers = 0;
    expected_hits = 0;
    expected_misses = 0;
    expected_evictions = 0;
    model = new();
    test_crc();
    test_registers();
    test_lookup();
    test_parse();
    test_eviction();
    test_aging();
    test_counters();
    test_top();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("selftest: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
