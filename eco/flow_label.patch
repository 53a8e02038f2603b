diff --git a/rtl/common/mfc_pkg.sv b/rtl/common/mfc_pkg.sv
index a4175ad..10e07c1 100644
--- a/rtl/common/mfc_pkg.sv
+++ b/rtl/common/mfc_pkg.sv
@@ -11,7 +11,7 @@ package mfc_pkg;
   localparam int MAX_VLANS = 2;
 
   // key
-  localparam int KEY_BYTES = 44;
+  localparam int KEY_BYTES = 47;
   localparam int KEY_BITS = KEY_BYTES * 8;
 
   // classes
diff --git a/rtl/pipe/mfc_front_hash.sv b/rtl/pipe/mfc_front_hash.sv
index 0359169..dcd01fa 100644
--- a/rtl/pipe/mfc_front_hash.sv
+++ b/rtl/pipe/mfc_front_hash.sv
@@ -1,6 +1,6 @@
 // Hash stage: CRC-32C and CRC-32 of the key, registered as the lookup request
 //
-// Both CRCs are affine in the 44 key bytes, so every CRC bit is one balanced
+// Both CRCs are affine in the 47 key bytes, so every CRC bit is one balanced
 // XOR of the key bits it depends on, plus a constant from the initial value
 // and the final XOR. The masks come from a constant function that runs the
 // reflected CRC over the key length. Only the CRC bits that the indices and
diff --git a/rtl/pipe/mfc_front_select.sv b/rtl/pipe/mfc_front_select.sv
index 2c97757..2f621f7 100644
--- a/rtl/pipe/mfc_front_select.sv
+++ b/rtl/pipe/mfc_front_select.sv
@@ -43,6 +43,7 @@ module mfc_front_select
   localparam int FIRST_OFFSET = 18;
   localparam int SPAN_BYTES = (WINDOW_BYTES > 132) ? WINDOW_BYTES : 132;
   localparam int FIELD_FIRST = 7;
+  localparam int FIELD_LAST = 43;
   localparam int PAYLOAD_FIRST = 4;
   localparam int PAYLOAD_LAST = 61;
 
@@ -145,18 +146,18 @@ module mfc_front_select
   end
 
   // address, protocol and port bytes of the key
-  logic [KEY_BYTES-1:FIELD_FIRST][7:0] field_next;
+  logic [FIELD_LAST:FIELD_FIRST][7:0] field_next;
 
   always_comb begin
     field_next = '0;
-    for (int n = FIELD_FIRST; n < KEY_BYTES; n++) begin
+    for (int n = FIELD_FIRST; n <= FIELD_LAST; n++) begin
       for (int c = int'(CLASS_IPV4); c <= int'(CLASS_PW_ETH); c++) begin
         if (field_offset(c, n) >= 0) begin
           field_next[n] |= {8{use_class[c]}} & payload[field_offset(c, n)];
         end
       end
     end
-    for (int n = 40; n < KEY_BYTES; n++) begin
+    for (int n = 40; n <= FIELD_LAST; n++) begin
       field_next[n] &= {8{ports_present}};
     end
   end
@@ -188,7 +189,7 @@ module mfc_front_select
   logic [2:0] key_type;
   logic [19:0] key_service;
   logic [19:0] key_top;
-  logic [KEY_BYTES-1:FIELD_FIRST][7:0] key_field;
+  logic [FIELD_LAST:FIELD_FIRST][7:0] key_field;
 
   clock_gate u_key_gate (
     .clk(clk),
@@ -207,14 +208,17 @@ module mfc_front_select
   end
 
   // labels right-aligned and big-endian, as on the wire
-  assign key[7:0] = {5'd0, key_type};
+  assign key[7:0] = {4'd0, key_flow_present, key_type};
   assign key[15:8] = {4'd0, key_service[19:16]};
   assign key[23:16] = key_service[15:8];
   assign key[31:24] = key_service[7:0];
   assign key[39:32] = {4'd0, key_top[19:16]};
   assign key[47:40] = key_top[15:8];
   assign key[55:48] = key_top[7:0];
-  assign key[KEY_BITS-1:8*FIELD_FIRST] = key_field;
+  assign key[8*FIELD_LAST+7:8*FIELD_FIRST] = key_field;
+  assign key[KEY_BITS-17:KEY_BITS-24] = {4'd0, key_flow_label[19:16]};
+  assign key[KEY_BITS-9:KEY_BITS-16] = key_flow_label[15:8];
+  assign key[KEY_BITS-1:KEY_BITS-8] = key_flow_label[7:0];
 
   // The header registers are reloaded SLOT_CYCLES after a start, so with
   // three-cycle slots the timestamp needs its own copy to reach the hash.
diff --git a/rtl/pipe/mfc_front_walker.sv b/rtl/pipe/mfc_front_walker.sv
index ff3ada1..e34207b 100644
--- a/rtl/pipe/mfc_front_walker.sv
+++ b/rtl/pipe/mfc_front_walker.sv
@@ -209,7 +209,7 @@ module mfc_front_walker
   always_ff @(posedge labels_clk) begin
     pseudowire <= second_in_range | last_in_range;
     service_label <= second_in_range ? second_label : last_label;
-    flow_label <= last_label;
+    flow_label <= {20{second_in_range}} & last_label;
     flow_present <= second_in_range;
   end
 
diff --git a/tb/mfc_bench_pkg.sv b/tb/mfc_bench_pkg.sv
index d94b0d3..030a29c 100644
--- a/tb/mfc_bench_pkg.sv
+++ b/tb/mfc_bench_pkg.sv
@@ -860,7 +860,7 @@ package mfc_bench_pkg;
     localparam logic [63:0] SIGNATURE_MASK = 64'hFFFF_FF00_FF00_0000;
 
     header_spec base;
-    logic [351:0] base_key;
+    logic [mfc_model_pkg::KEY_BITS-1:0] base_key;
     logic [63:0] base_hashes;
     logic [63:0] column [FREE_BITS];
     mfc_model_pkg::mfc_pipe_model parser;
@@ -869,27 +869,27 @@ package mfc_bench_pkg;
     function int key_bit(int free_index);
       int byte_index;
       byte_index = free_index / 8 < 32 ? 7 + free_index / 8 : 8 + free_index / 8;
-      return 344 - 8 * byte_index + free_index % 8;
+      return mfc_model_pkg::KEY_BITS - 8 - 8 * byte_index + free_index % 8;
     endfunction
 
-    function logic [63:0] hashes(logic [351:0] key);
+    function logic [63:0] hashes(logic [mfc_model_pkg::KEY_BITS-1:0] key);
       logic [7:0] bytes [$];
       mfc_model_pkg::key_to_bytes(key, bytes);
       return {mfc_model_pkg::crc32c(bytes), mfc_model_pkg::crc32(bytes)};
     endfunction
 
     // the key that the model parses from a header, zero if not looked up
-    function logic [351:0] key_of(header_spec spec);
+    function logic [mfc_model_pkg::KEY_BITS-1:0] key_of(header_spec spec);
       logic [7:0] bytes [$];
       logic [3:0] class_code;
-      logic [351:0] key;
+      logic [mfc_model_pkg::KEY_BITS-1:0] key;
       spec.build(bytes);
       parser.parse_header(bytes, 1'b0, class_code, key);
       return mfc_model_pkg::looked_up_class(class_code) ? key : '0;
     endfunction
 
     function new(logic [19:0] pw_low, logic [19:0] pw_high);
-      logic [351:0] key;
+      logic [mfc_model_pkg::KEY_BITS-1:0] key;
       parser = new();
       parser.pw_low = {12'd0, pw_low};
       parser.pw_high = {12'd0, pw_high};
@@ -911,7 +911,7 @@ package mfc_bench_pkg;
 
     // A key whose hash bits under the mask equal the target's, by
     // elimination to reduced row echelon form; zero if there is none.
-    function logic [351:0] solve_key(logic [63:0] mask, logic [63:0] target);
+    function logic [mfc_model_pkg::KEY_BITS-1:0] solve_key(logic [63:0] mask, logic [63:0] target);
       logic [FREE_BITS-1:0] rows [$];
       logic [FREE_BITS-1:0] row;
       logic [FREE_BITS-1:0] swap_row;
@@ -922,7 +922,7 @@ package mfc_bench_pkg;
       int rank;
       int found;
       logic [63:0] wanted;
-      logic [351:0] key;
+      logic [mfc_model_pkg::KEY_BITS-1:0] key;
       wanted = target ^ base_hashes;
       for (int b = 0; b < 64; b++) begin
         if (mask[b]) begin
@@ -984,13 +984,13 @@ package mfc_bench_pkg;
     endfunction
 
     // the header of a solved key
-    function header_spec spec_of(logic [351:0] key);
+    function header_spec spec_of(logic [mfc_model_pkg::KEY_BITS-1:0] key);
       header_spec spec;
       spec = base.copy();
-      spec.source_address = key[351 - 8 * 7 -: 128];
-      spec.destination_address = key[351 - 8 * 23 -: 128];
-      spec.source_port = key[351 - 8 * 40 -: 16];
-      spec.destination_port = key[351 - 8 * 42 -: 16];
+      spec.source_address = key[mfc_model_pkg::KEY_BITS - 1 - 8 * 7 -: 128];
+      spec.destination_address = key[mfc_model_pkg::KEY_BITS - 1 - 8 * 23 -: 128];
+      spec.source_port = key[mfc_model_pkg::KEY_BITS - 1 - 8 * 40 -: 16];
+      spec.destination_port = key[mfc_model_pkg::KEY_BITS - 1 - 8 * 42 -: 16];
       return spec;
     endfunction
 
@@ -999,7 +999,7 @@ package mfc_bench_pkg;
     function header_spec flow(logic [63:0] mask, logic [7:0] index_one, logic [7:0] index_two,
                               logic [31:0] signature = 32'd0);
       logic [63:0] target;
-      logic [351:0] key;
+      logic [mfc_model_pkg::KEY_BITS-1:0] key;
       header_spec spec;
       target = {signature[31:8], index_one, signature[7:0], 16'd0, index_two};
       key = solve_key(mask, target);
diff --git a/tb/mfc_pipe_tb.sv b/tb/mfc_pipe_tb.sv
index 443d01f..14009be 100644
--- a/tb/mfc_pipe_tb.sv
+++ b/tb/mfc_pipe_tb.sv
@@ -1190,10 +1190,10 @@ class mfc_pipe_bench;
     // 16/1001/1500 and 16/1002/1500 are two customers; 1500 is the flow label
     case_send(stack({20'd16, 20'd1001, 20'd1500}, PAYLOAD_PW_IPV4, base), tag_a, 3, 0);
     case_send(stack({20'd16, 20'd1002, 20'd1500}, PAYLOAD_PW_IPV4, base), tag_b, 3, 0);
-    case_send(stack({20'd16, 20'd1001, 20'd1600}, PAYLOAD_PW_IPV4, base), tag_a, 3, 1);
-    case_send(stack({20'd16, 20'd1001}, PAYLOAD_PW_IPV4, base), tag_a, 3, 1);
-    case_send(stack({20'd16, 20'd13, 20'd1001}, PAYLOAD_PW_IPV4, base), tag_a, 3, 1);
-    case_send(stack({20'd16, 20'd1002, 20'd777}, PAYLOAD_PW_IPV4, base), tag_b, 3, 1);
+    case_send(stack({20'd16, 20'd1001, 20'd1600}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
+    case_send(stack({20'd16, 20'd1001}, PAYLOAD_PW_IPV4, base), next_tag, 3, 0);
+    case_send(stack({20'd16, 20'd13, 20'd1001}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 1);
+    case_send(stack({20'd16, 20'd1002, 20'd777}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
 
     // 16/7/1500 over IPv4: the entropy label is removed before the range test
     case_send(stack({20'd16, 20'd7, 20'd1500}, PAYLOAD_IPV4, base), tag_c, 1, 0);
@@ -1204,7 +1204,7 @@ class mfc_pipe_bench;
     case_send(stack({20'd7, 20'd1500, 20'd1001}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
     case_send(stack({20'd1001, 20'd13}, PAYLOAD_PW_IPV4, base), tag_f, 3, 0);
     case_send(stack({20'd1001, 20'd7, 20'd1500}, PAYLOAD_PW_IPV4, base), tag_f, 3, 1);
-    case_send(stack({20'd1001, 20'd13, 20'd4242}, PAYLOAD_PW_IPV4, base), tag_f, 3, 1);
+    case_send(stack({20'd1001, 20'd13, 20'd4242}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
     case_send(stack({20'd20, 20'd7, 20'd1001, 20'd13, 20'd1700}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
 
     // the label above the bottom wins over the bottom
@@ -1414,7 +1414,7 @@ class mfc_pipe_bench;
 
   // Flow IDs of two headers that differ only in their flow label, or in
   // having one: one with the frozen key, two with the flow label in the key
-  localparam int FLOW_LABEL_IDS = 1;
+  localparam int FLOW_LABEL_IDS = 2;
 
   // a header that differs from flow 'tag' only in its flow label; returns its flow
   function int flow_label_variant(header_spec spec, int tag, int expected);
diff --git a/tb/model/mfc_model_pkg.sv b/tb/model/mfc_model_pkg.sv
index 1f37d93..13fb7b6 100644
--- a/tb/model/mfc_model_pkg.sv
+++ b/tb/model/mfc_model_pkg.sv
@@ -4,7 +4,8 @@ package mfc_model_pkg;
   import mfc_pkg::WINDOW_BYTES;
 
   localparam int SLOT_LENGTH = WINDOW_BYTES / 32;
-  localparam int KEY_LENGTH = 44;
+  localparam int KEY_LENGTH = 47;
+  localparam int KEY_BITS = 8 * KEY_LENGTH;
   localparam int WALKER_SLOTS = 12;
   localparam int PASS_CYCLES = 8192;
 
@@ -80,10 +81,10 @@ package mfc_model_pkg;
   endfunction
 
   // key bytes, byte 0 first
-  function automatic void key_to_bytes(input logic [351:0] key, output logic [7:0] bytes[$]);
+  function automatic void key_to_bytes(input logic [KEY_BITS-1:0] key, output logic [7:0] bytes[$]);
     bytes = {};
     for (int i = 0; i < KEY_LENGTH; i++) begin
-      bytes.push_back(key[351 - 8 * i -: 8]);
+      bytes.push_back(key[KEY_BITS - 1 - 8 * i -: 8]);
     end
   endfunction
 
@@ -139,7 +140,7 @@ package mfc_model_pkg;
 
     // last header
     logic [3:0] last_class_code;
-    logic [351:0] last_key_value;
+    logic [KEY_BITS-1:0] last_key_value;
     logic [31:0] last_hash_one;
     logic [31:0] last_hash_two;
     bit last_pseudowire_found;
@@ -269,7 +270,7 @@ package mfc_model_pkg;
     // Parse one header into its class and key. Changes no state but the
     // window and the last-header fields.
     function void parse_header(input logic [7:0] bytes[$], input bit malformed,
-                               output logic [3:0] class_code, output logic [351:0] key);
+                               output logic [3:0] class_code, output logic [KEY_BITS-1:0] key);
       int vlans;
       logic [15:0] ethertype;
       int bottom;
@@ -457,7 +458,7 @@ package mfc_model_pkg;
       end
 
       // key
-      key_bytes[0] = {4'd0, class_code};
+      key_bytes[0] = {4'd0, class_code | {last_flow_label_found, 3'd0}};
       key_bytes[1] = {4'd0, service_label[19:16]};
       key_bytes[2] = service_label[15:8];
       key_bytes[3] = service_label[7:0];
@@ -465,8 +466,11 @@ package mfc_model_pkg;
       key_bytes[5] = top_label[15:8];
       key_bytes[6] = top_label[7:0];
       key_bytes[39] = protocol;
+      key_bytes[44] = {4'd0, last_flow_label_value[19:16]};
+      key_bytes[45] = last_flow_label_value[15:8];
+      key_bytes[46] = last_flow_label_value[7:0];
       for (int i = 0; i < KEY_LENGTH; i++) begin
-        key[351 - 8 * i -: 8] = key_bytes[i];
+        key[KEY_BITS - 1 - 8 * i -: 8] = key_bytes[i];
       end
     endfunction
 
@@ -494,7 +498,7 @@ package mfc_model_pkg;
     function void process(input logic [7:0] bytes[$], input logic [63:0] ts, input bit malformed,
                           output logic [95:0] result, output logic [127:0] event_entry);
       logic [3:0] class_code;
-      logic [351:0] key;
+      logic [KEY_BITS-1:0] key;
       logic [7:0] key_bytes[$];
       logic [31:0] hash_one;
       logic [31:0] hash_two;
@@ -612,7 +616,7 @@ package mfc_model_pkg;
       end
     endfunction
 
-    function logic [351:0] last_key();
+    function logic [KEY_BITS-1:0] last_key();
       return last_key_value;
     endfunction
 
diff --git a/tb/model/mfc_model_selftest.sv b/tb/model/mfc_model_selftest.sv
index 89bfbe6..7a86db6 100644
--- a/tb/model/mfc_model_selftest.sv
+++ b/tb/model/mfc_model_selftest.sv
@@ -21,7 +21,7 @@ module mfc_model_selftest;
     end
   endfunction
 
-  function automatic void check_value(logic [351:0] got, logic [351:0] expected, string what);
+  function automatic void check_value(logic [KEY_BITS-1:0] got, logic [KEY_BITS-1:0] expected, string what);
     if (got !== expected) begin
       failures++;
       $error("selftest: %s: got %h, expected %h", what, got, expected);
@@ -133,6 +133,17 @@ module mfc_model_selftest;
     return concat(bytes, concat(half(16'd53), half(16'd5353)));
   endfunction
 
+  // a pseudowire over the stack: control word, inner Ethernet, IPv4 ICMP
+  function automatic byte_list_t pseudowire_ipv4(logic [19:0] stack [$]);
+    byte_list_t bytes;
+    bytes = concat(macs(), half(16'h8847));
+    foreach (stack[i]) begin
+      bytes = concat(bytes, label(stack[i], i == stack.size() - 1));
+    end
+    bytes = concat(bytes, inner_ethernet(16'h0800));
+    return concat(bytes, ipv4(8'd1, 32'hC0A8_0101, 32'hC0A8_0102, 16'h0000, 4'd5));
+  endfunction
+
   // outcome checks
   function automatic void expect_miss(byte_list_t bytes, logic [63:0] ts, logic [3:0] class_code,
                                       logic [19:0] id, bit evicted, logic [19:0] evicted_id, string what);
@@ -171,7 +182,7 @@ module mfc_model_selftest;
   endfunction
 
   // class and key of a looked-up header; the outcome is not checked
-  function automatic void expect_key(byte_list_t bytes, logic [3:0] class_code, logic [351:0] key,
+  function automatic void expect_key(byte_list_t bytes, logic [3:0] class_code, logic [KEY_BITS-1:0] key,
                                      string what);
     logic [95:0] result;
     logic [127:0] event_entry;
@@ -231,22 +242,22 @@ module mfc_model_selftest;
     byte_list_t flow;
     flow = tcp_flow(32'h0A00_0001);
     check(flow.size() == 46, "TCP flow length");
-    expect_miss(flow, 64'h0123_4567_89AB_CDEF, CLASS_CODE_IPV4, flow_id(1, 0, 8'h2B, 0), 1'b0, 20'd0,
+    expect_miss(flow, 64'h0123_4567_89AB_CDEF, CLASS_CODE_IPV4, flow_id(1, 0, 8'hD6, 0), 1'b0, 20'd0,
                 "first lookup");
     check_value(model.last_key(),
-                352'h01_0000C8_000064_000000000000000000000000_0A000001_000000000000000000000000_0A000002_06_04D2_0050,
+                376'h01_0000C8_000064_000000000000000000000000_0A000001_000000000000000000000000_0A000002_06_04D2_0050_000000,
                 "IPv4 key");
-    check_value({320'd0, model.last_crc32c()}, {320'd0, 32'h165E_222B}, "IPv4 key CRC-32C");
-    check_value({320'd0, model.last_crc32()}, {320'd0, 32'h48C0_1C15}, "IPv4 key CRC-32");
-    expect_hit(flow, 64'h0123_4567_89AB_CDF0, CLASS_CODE_IPV4, flow_id(1, 0, 8'h2B, 0), "second lookup");
+    check_value({320'd0, model.last_crc32c()}, {320'd0, 32'hF6CC_10D6}, "IPv4 key CRC-32C");
+    check_value({320'd0, model.last_crc32()}, {320'd0, 32'h98BF_272C}, "IPv4 key CRC-32");
+    expect_hit(flow, 64'h0123_4567_89AB_CDF0, CLASS_CODE_IPV4, flow_id(1, 0, 8'hD6, 0), "second lookup");
     expect_unlooked(cut(flow, 45), 64'd7, 1'b0, CLASS_CODE_TRUNCATED, "one byte short of the ports");
 
     // window zeros past the length
     expect_unlooked(cut(flow, 41), 64'd8, 1'b0, CLASS_CODE_TRUNCATED, "short IPv4");
 
-    expect_miss(udp6_flow(), 64'd9, CLASS_CODE_IPV6, flow_id(1, 0, 8'h28, 0), 1'b0, 20'd0, "IPv6 flow");
+    expect_miss(udp6_flow(), 64'd9, CLASS_CODE_IPV6, flow_id(1, 0, 8'h11, 0), 1'b0, 20'd0, "IPv6 flow");
     check_value(model.last_key(),
-                352'h02_0ABCDE_0ABCDE_20010DB8000000000000000000000001_20010DB8000000000000000000000002_11_0035_14E9,
+                376'h02_0ABCDE_0ABCDE_20010DB8000000000000000000000001_20010DB8000000000000000000000002_11_0035_14E9_000000,
                 "IPv6 key");
     check(udp6_flow().size() == 70, "IPv6 flow length");
     expect_unlooked(cut(udp6_flow(), 69), 64'd10, 1'b0, CLASS_CODE_TRUNCATED, "IPv6 one byte short");
@@ -289,7 +300,7 @@ module mfc_model_selftest;
     bytes = concat(concat(macs(), half(16'h8847)), concat(stack, inner_ethernet(16'h0800)));
     bytes = concat(bytes, ipv4(8'd1, 32'hC0A8_0101, 32'hC0A8_0102, 16'h0000, 4'd5));
     expect_key(bytes, CLASS_CODE_PW_IPV4,
-               352'h03_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000,
+               376'h0B_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_0005DC,
                "16/1001/1500");
     check(model.last_pseudowire() && model.last_has_flow_label() && model.last_flow_label() == 20'd1500,
           "16/1001/1500 flow label");
@@ -297,14 +308,14 @@ module mfc_model_selftest;
     bytes = concat(concat(macs(), half(16'h8847)), concat(stack, inner_ethernet(16'h0800)));
     bytes = concat(bytes, ipv4(8'd1, 32'hC0A8_0101, 32'hC0A8_0102, 16'h0000, 4'd5));
     expect_key(bytes, CLASS_CODE_PW_IPV4,
-               352'h03_0003EA_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000,
+               376'h0B_0003EA_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_0005DC,
                "16/1002/1500");
     stack = concat(concat(label(20'd16, 1'b0), label(20'd7, 1'b0)), label(20'd1500, 1'b1));
     bytes = concat(concat(macs(), half(16'h8847)), stack);
     bytes = concat(bytes, ipv4(8'd17, 32'h0A01_0001, 32'h0A01_0002, 16'h4000, 4'd5));
     bytes = concat(bytes, concat(half(16'd4000), half(16'd4789)));
     expect_key(bytes, CLASS_CODE_IPV4,
-               352'h01_000010_000010_000000000000000000000000_0A010001_000000000000000000000000_0A010002_11_0FA0_12B5,
+               376'h01_000010_000010_000000000000000000000000_0A010001_000000000000000000000000_0A010002_11_0FA0_12B5_000000,
                "16/7/1500 over IPv4");
     check(!model.last_pseudowire() && !model.last_has_flow_label(), "16/7/1500 is no pseudowire");
 
@@ -313,7 +324,7 @@ module mfc_model_selftest;
     bytes = concat(concat(macs(), half(16'h8847)), concat(stack, inner_ethernet(16'h0800)));
     bytes = concat(bytes, ipv4(8'd1, 32'hC0A8_0101, 32'hC0A8_0102, 16'h0000, 4'd5));
     expect_key(bytes, CLASS_CODE_PW_IPV4,
-               352'h03_0003E9_0003E9_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000,
+               376'h0B_0003E9_0003E9_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_000032,
                "1001/50");
     check(model.last_has_flow_label() && model.last_flow_label() == 20'd50, "1001/50 flow label");
 
@@ -321,7 +332,7 @@ module mfc_model_selftest;
     bytes = concat(concat(macs(), half(16'h8847)), concat(label(20'd1500, 1'b1), inner_ethernet(16'h88CC)));
     check(bytes.size() == 36, "PW_ETH length");
     expect_key(bytes, CLASS_CODE_PW_ETH,
-               352'h05_0005DC_0005DC_00000000000000000000_66778899AABB_00000000000000000000_001122334455_00_0000_0000,
+               376'h05_0005DC_0005DC_00000000000000000000_66778899AABB_00000000000000000000_001122334455_00_0000_0000_000000,
                "PW_ETH");
     check(!model.last_has_flow_label(), "PW_ETH has no flow label");
     expect_class(cut(bytes, 35), CLASS_CODE_TRUNCATED, "PW_ETH short");
@@ -338,7 +349,7 @@ module mfc_model_selftest;
     check(bytes.size() == 88, "deepest IPv6 offset");
     stack = concat(bytes, ipv6(8'd59, 128'd1, 128'd2));
     expect_key(concat(stack, zeros(72)), CLASS_CODE_PW_IPV6,
-               352'h04_0005DC_000014_00000000000000000000000000000001_00000000000000000000000000000002_3B_0000_0000,
+               376'h04_0005DC_000014_00000000000000000000000000000001_00000000000000000000000000000002_3B_0000_0000_000000,
                "PW_IPV6 ending at the window");
     stack = concat(bytes, ipv6(8'd6, 128'd1, 128'd2));
     expect_class(concat(stack, zeros(72)), CLASS_CODE_TRUNCATED, "ports beyond the window");
@@ -349,7 +360,7 @@ module mfc_model_selftest;
     bytes = concat(concat(macs(), half(16'h8847)), label(20'd15, 1'b1));
     bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
     expect_key(bytes, CLASS_CODE_IPV4,
-               352'h01_00000F_00000F_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
+               376'h01_00000F_00000F_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000_000000,
                "label 15 in the range");
     model.write_register(1, 32'd1000);
     model.write_register(2, 32'd1999);
@@ -359,7 +370,7 @@ module mfc_model_selftest;
     bytes = concat(concat(macs(), half(16'h8847)), stack);
     bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
     expect_key(bytes, CLASS_CODE_IPV4,
-               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
+               376'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000_000000,
                "GAL at the bottom");
 
     // Readings chosen where the specification is silent: an indicator at
@@ -369,29 +380,29 @@ module mfc_model_selftest;
     bytes = concat(concat(macs(), half(16'h8847)), stack);
     bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
     expect_key(bytes, CLASS_CODE_IPV4,
-               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
+               376'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000_000000,
                "indicator at the bottom");
     stack = concat(concat(label(20'd400, 1'b0), label(20'd7, 1'b0)), concat(label(20'd7, 1'b0), label(20'd600, 1'b1)));
     bytes = concat(concat(macs(), half(16'h8847)), stack);
     bytes = concat(bytes, ipv4(8'd50, 32'h0A00_0003, 32'h0A00_0004, 16'h0000, 4'd5));
     expect_key(bytes, CLASS_CODE_IPV4,
-               352'h01_000258_000190_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000,
+               376'h01_000258_000190_000000000000000000000000_0A000003_000000000000000000000000_0A000004_32_0000_0000_000000,
                "entropy label of value 7");
 
     // ports only for unfragmented IPv4 without options
     bytes = concat(concat(macs(), half(16'h8847)), label(20'd300, 1'b1));
     expect_key(concat(bytes, ipv4(8'd17, 32'h0A00_0003, 32'h0A00_0004, 16'h2000, 4'd5)), CLASS_CODE_IPV4,
-               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_11_0000_0000,
+               376'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_11_0000_0000_000000,
                "more fragments");
     expect_key(concat(bytes, ipv4(8'd17, 32'h0A00_0003, 32'h0A00_0004, 16'h0001, 4'd5)), CLASS_CODE_IPV4,
-               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_11_0000_0000,
+               376'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_11_0000_0000_000000,
                "fragment offset");
     expect_key(concat(bytes, cut(ipv4(8'd6, 32'h0A00_0003, 32'h0A00_0004, 16'h4000, 4'd6), 20)), CLASS_CODE_IPV4,
-               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_06_0000_0000,
+               376'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_06_0000_0000_000000,
                "options");
     expect_key(concat(concat(bytes, ipv4(8'd132, 32'h0A00_0003, 32'h0A00_0004, 16'h4000, 4'd5)), word(32'h0001_0002)),
                CLASS_CODE_IPV4,
-               352'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_84_0001_0002,
+               376'h01_00012C_00012C_000000000000000000000000_0A000003_000000000000000000000000_0A000004_84_0001_0002_000000,
                "SCTP with don't fragment");
 
     // MALFORMED and DISABLED
@@ -402,23 +413,57 @@ module mfc_model_selftest;
     model.write_register(0, 32'd1);
   endtask
 
-  // sources whose keys share indices 0x2B and 0x15 with 10.0.0.1
+  // The specification's flow-label examples, in a range of 1000 to 1999. A
+  // flow label of zero differs from none in the key type alone.
+  task automatic test_flow_label();
+    model.write_register(1, 32'd1000);
+    model.write_register(2, 32'd1999);
+    expect_key(pseudowire_ipv4({20'd16, 20'd1001, 20'd1500}), CLASS_CODE_PW_IPV4,
+               376'h0B_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_0005DC,
+               "16/1001/1500");
+    check_value({320'd0, model.last_crc32c()}, {320'd0, 32'h54D5_6CEA}, "16/1001/1500 key CRC-32C");
+    check_value({320'd0, model.last_crc32()}, {320'd0, 32'h9647_8789}, "16/1001/1500 key CRC-32");
+    expect_key(pseudowire_ipv4({20'd16, 20'd1001, 20'd7, 20'd1500, 20'd2000}), CLASS_CODE_PW_IPV4,
+               376'h0B_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_0007D0,
+               "16/1001/7/1500/2000");
+    expect_key(pseudowire_ipv4({20'd16, 20'd1001, 20'd2000, 20'd13}), CLASS_CODE_PW_IPV4,
+               376'h0B_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_0007D0,
+               "16/1001/2000/13");
+    expect_key(pseudowire_ipv4({20'd16, 20'd1001}), CLASS_CODE_PW_IPV4,
+               376'h03_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_000000,
+               "16/1001");
+    check(!model.last_has_flow_label(), "16/1001 has no flow label");
+    expect_key(pseudowire_ipv4({20'd16, 20'd1001, 20'd1002}), CLASS_CODE_PW_IPV4,
+               376'h0B_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_0003EA,
+               "16/1001/1002");
+    expect_key(pseudowire_ipv4({20'd16, 20'd1001, 20'd0}), CLASS_CODE_PW_IPV4,
+               376'h0B_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_000000,
+               "flow label zero");
+    expect_key(pseudowire_ipv4({20'd16, 20'd1001, 20'hFFFFF}), CLASS_CODE_PW_IPV4,
+               376'h0B_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_0FFFFF,
+               "flow label 0xFFFFF");
+    expect_key(pseudowire_ipv4({20'd16, 20'd2500, 20'd1001}), CLASS_CODE_PW_IPV4,
+               376'h03_0003E9_000010_000000000000000000000000_C0A80101_000000000000000000000000_C0A80102_01_0000_0000_000000,
+               "16/2500/1001");
+  endtask
+
+  // sources whose keys share indices 0xD6 and 0x2C with 10.0.0.1
   function automatic logic [31:0] colliding_source(int number);
     case (number)
       0: return 32'h0A00_0001;
-      1: return 32'h0A00_B3DC;
-      2: return 32'h0A01_4121;
-      3: return 32'h0A01_F2FC;
-      4: return 32'h0A04_5D30;
-      5: return 32'h0A04_EEED;
-      6: return 32'h0A05_1C10;
-      7: return 32'h0A05_AFCD;
-      default: return 32'h0A0A_455A;
+      1: return 32'h0A01_1E6F;
+      2: return 32'h0A02_6E4A;
+      3: return 32'h0A03_7024;
+      4: return 32'h0A04_DC97;
+      5: return 32'h0A05_C2F9;
+      6: return 32'h0A06_B2DC;
+      7: return 32'h0A07_ACB2;
+      default: return 32'h0A08_2DDB;
     endcase
   endfunction
 
   function automatic logic [19:0] bucket_id(int generation, int slot);
-    return flow_id(generation, slot / 4, slot < 4 ? 8'h2B : 8'h15, slot % 4);
+    return flow_id(generation, slot / 4, slot < 4 ? 8'hD6 : 8'h2C, slot % 4);
   endfunction
 
   // two-choice placement, oldest victim, generations, modulo ages
@@ -438,7 +483,7 @@ module mfc_model_selftest;
     end
     hash_one = model.last_crc32c();
     hash_two = model.last_crc32();
-    check(hash_one[7:0] == 8'h2B && hash_two[7:0] == 8'h15, "colliding indices");
+    check(hash_one[7:0] == 8'hD6 && hash_two[7:0] == 8'h2C, "colliding indices");
     expect_hit(tcp_flow(colliding_source(1)), 5 * tick, CLASS_CODE_IPV4, bucket_id(1, 1), "refresh flow 1");
     expect_miss(tcp_flow(colliding_source(8)), 6 * tick, CLASS_CODE_IPV4, bucket_id(2, 0), 1'b1, bucket_id(1, 0),
                 "first of the oldest");
@@ -475,9 +520,9 @@ module mfc_model_selftest;
     check_value({320'd0, model.read_register(3)}, {320'd0, 32'h0004_0064}, "AGING taken");
     check(model.emptying_count() == 1, "AGING change empties");
     expect_miss(flow_a, 10000 * tick, CLASS_CODE_IPV4, bucket_id(4, 0), 1'b0, 20'd0, "generation kept");
-    expect_miss(flow_b, 10060 * tick, CLASS_CODE_IPV6, flow_id(1, 0, 8'h28, 0), 1'b0, 20'd0, "second flow");
+    expect_miss(flow_b, 10060 * tick, CLASS_CODE_IPV6, flow_id(1, 0, 8'h11, 0), 1'b0, 20'd0, "second flow");
     expect_hit(flow_a, 10099 * tick, CLASS_CODE_IPV4, bucket_id(4, 0), "age 99");
-    expect_hit(flow_b, 10150 * tick, CLASS_CODE_IPV6, flow_id(1, 0, 8'h28, 0), "age 90");
+    expect_hit(flow_b, 10150 * tick, CLASS_CODE_IPV6, flow_id(1, 0, 8'h11, 0), "age 90");
     expect_miss(flow_a, 10199 * tick, CLASS_CODE_IPV4, bucket_id(5, 0), 1'b0, 20'd0, "age 100 expired");
     expect_miss(flow_c, 10200 * tick, CLASS_CODE_IPV4, bucket_id(2, 1), 1'b0, 20'd0, "emptied entry");
     expect_hit(flow_a, 10298 * tick, CLASS_CODE_IPV4, bucket_id(5, 0), "gap 98");
@@ -578,6 +623,7 @@ module mfc_model_selftest;
     test_registers();
     test_lookup();
     test_parse();
+    test_flow_label();
     test_eviction();
     test_aging();
     test_counters();
