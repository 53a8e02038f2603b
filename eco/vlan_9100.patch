diff --git a/rtl/pipe/mfc_front_outer.sv b/rtl/pipe/mfc_front_outer.sv
index cdded9e..d7b0b2b 100644
--- a/rtl/pipe/mfc_front_outer.sv
+++ b/rtl/pipe/mfc_front_outer.sv
@@ -4,7 +4,8 @@
 // header that starts on the edge after its last beat, from the input register.
 // Bytes at or beyond the header length are copied as zero. The same copy feeds
 // the VLAN tag and MPLS ethertype checks, and the parse buffer and header
-// registers then hold still until the next start, SLOT_CYCLES later.
+// registers then hold still until the next start, SLOT_CYCLES later. A VLAN tag is
+// 0x8100, 0x88A8 or 0x9100, the older Q-in-Q ethertype.
 module mfc_front_outer
   import mfc_pkg::*;
 (
@@ -30,7 +31,7 @@ module mfc_front_outer
 );
 
   function automatic logic tag_type(input logic [15:0] ethertype);
-    return ethertype == 16'h8100 || ethertype == 16'h88A8;
+    return ethertype == 16'h8100 || ethertype == 16'h88A8 || ethertype == 16'h9100;
   endfunction
 
   function automatic logic mpls_type(input logic [15:0] ethertype);
diff --git a/tb/mfc_bench_pkg.sv b/tb/mfc_bench_pkg.sv
index 030a29c..2bc18ff 100644
--- a/tb/mfc_bench_pkg.sv
+++ b/tb/mfc_bench_pkg.sv
@@ -285,6 +285,21 @@ package mfc_bench_pkg;
     endfunction
   endclass
 
+  // VLAN tag ethertypes
+  function automatic bit tag_ethertype(logic [15:0] ethertype);
+    return ethertype == 16'h8100 || ethertype == 16'h88A8 || ethertype == 16'h9100;
+  endfunction
+
+  function automatic logic [15:0] random_tag_type();
+    int choice;
+    choice = random_range(0, 2);
+    case (choice)
+      0: return 16'h8100;
+      1: return 16'h88A8;
+      default: return 16'h9100;
+    endcase
+  endfunction
+
   // labels outside a pseudowire range and the reserved values
   function automatic logic [19:0] plain_label(logic [19:0] pw_low, logic [19:0] pw_high);
     logic [19:0] label;
@@ -357,7 +372,7 @@ package mfc_bench_pkg;
     logic [127:0] address;
     spec = new();
     repeat (random_range(0, 2)) begin
-      spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
+      spec.vlan_type.push_back(random_tag_type());
     end
     spec.ethertype = chance(80) ? 16'h8847 : 16'h8848;
     spec.protocol = chance(70) ? 8'd17 : (chance(50) ? 8'd6 : (chance(50) ? 8'd132 : 8'd1));
@@ -783,8 +798,9 @@ package mfc_bench_pkg;
     return spec;
   endfunction
 
-  // The MPLS and VLAN ethertypes, and each of them with one bit flipped
-  localparam int SPECIAL_ETHERTYPES = 68;
+  // The MPLS and VLAN ethertypes, and each of them with one bit flipped.
+  // 0x9100 is a tag, also where it stands as the neighbour of 0x8100.
+  localparam int SPECIAL_ETHERTYPES = 85;
 
   function automatic logic [15:0] special_ethertype(int index);
     logic [15:0] base;
@@ -792,23 +808,111 @@ package mfc_bench_pkg;
       0: base = 16'h8847;
       1: base = 16'h8848;
       2: base = 16'h8100;
-      default: base = 16'h88A8;
+      3: base = 16'h88A8;
+      default: base = 16'h9100;
     endcase
     return index % 17 == 0 ? base : base ^ (16'd1 << (index % 17 - 1));
   endfunction
 
-  // An ethertype after 'tags' VLAN tags. The first label begins with 0x8847,
-  // so an ethertype taken for a tag by mistake leads on to an MPLS stack.
+  // An ethertype after 'tags' VLAN tags, followed by two tag bytes, 0x8847
+  // and one label. If the ethertype is taken for a tag, MPLS follows it. If
+  // it is taken for MPLS, the stack starts at the tag bytes, one label deeper.
   function automatic header_spec ethertype_flow(int tags, logic [15:0] ethertype, logic [19:0] pw_low,
                                                 logic [19:0] pw_high);
     header_spec spec;
     spec = random_flow(KIND_IPV4, pw_low, pw_high);
     spec.vlan_type = {};
-    repeat (tags) spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
-    spec.ethertype = ethertype;
-    spec.labels = {{16'h8847, 4'($urandom)}, plain_label(pw_low, pw_high)};
+    repeat (tags) spec.vlan_type.push_back(random_tag_type());
+    spec.vlan_type.push_back(ethertype);
+    spec.ethertype = 16'h8847;
+    spec.labels = {plain_label(pw_low, pw_high)};
+    spec.bottom = -1;
+    spec.payload = PAYLOAD_IPV4;
+    return spec;
+  endfunction
+
+  // The class of ethertype_flow's header. An MPLS ethertype is left to the
+  // model, since its top label is made of random tag bytes.
+  function automatic int ethertype_class(int tags, logic [15:0] ethertype);
+    if (tag_ethertype(ethertype)) begin
+      return tags < 2 ? 1 : 8;
+    end
+    if (ethertype == 16'h8847 || ethertype == 16'h8848) begin
+      return 0;
+    end
+    return 8;
+  endfunction
+
+  // One IPv4 flow under 0x9100 tags at the first, the second and both
+  // positions, mixed with the other kinds and untagged, so every case after
+  // the first hits. Then a third tag of each kind, 0x9100 before ethertypes
+  // that are not MPLS, ethertypes one bit away from 0x9100, and headers cut
+  // at or inside the end offset.
+  localparam int VLAN_9100_CASES = 19;
+
+  function automatic header_spec vlan_9100_base(logic [19:0] pw_low, logic [19:0] pw_high);
+    header_spec spec;
+    spec = random_flow(KIND_IPV4, pw_low, pw_high);
+    spec.labels = {plain_label(pw_low, pw_high)};
     spec.bottom = -1;
     spec.payload = PAYLOAD_IPV4;
+    spec.ihl = 4'd5;
+    spec.padding = 4;
+    return spec;
+  endfunction
+
+  function automatic header_spec vlan_9100_flow(int index, header_spec flow, output int expected_class,
+                                                output int expect_hit);
+    header_spec spec;
+    spec = flow.copy();
+    spec.ethertype = 16'h8847;
+    spec.length = 0;
+    expected_class = 8;
+    expect_hit = -1;
+    case (index)
+      0: spec.vlan_type = {16'h9100};
+      1: spec.vlan_type = {16'h8100, 16'h9100};
+      2: spec.vlan_type = {16'h9100, 16'h8100};
+      3: spec.vlan_type = {16'h9100, 16'h9100};
+      4: spec.vlan_type = {16'h9100, 16'h88A8};
+      5: spec.vlan_type = {16'h88A8, 16'h9100};
+      6: spec.vlan_type = {};
+      7: spec.vlan_type = {16'h9100, 16'h9100, 16'h9100};
+      8: spec.vlan_type = {16'h8100, 16'h88A8, 16'h9100};
+      9: spec.vlan_type = {16'h9100, 16'h8100, 16'h88A8};
+      10: spec.vlan_type = {16'h9100, 16'h9100, 16'h8100};
+      11: begin
+        spec.vlan_type = {16'h9100};
+        spec.ethertype = 16'h0800;
+      end
+      12: begin
+        spec.vlan_type = {16'h88A8, 16'h9100};
+        spec.ethertype = 16'h86DD;
+      end
+      13: spec.vlan_type = {16'h9101};
+      14: spec.vlan_type = {16'h9000};
+      15: spec.vlan_type = {16'h8100, 16'h9101};
+      16: begin
+        spec.vlan_type = {16'h9100};
+        spec.ethertype = 16'h0800;
+        spec.length = 18;
+      end
+      17: begin
+        spec.vlan_type = {16'h9100};
+        spec.ethertype = 16'h0800;
+        spec.length = 17;
+        expected_class = 10;
+      end
+      default: begin
+        spec.vlan_type = {16'h8100, 16'h9100};
+        spec.length = 21;
+        expected_class = 10;
+      end
+    endcase
+    if (index <= 6) begin
+      expected_class = 1;
+      expect_hit = index == 0 ? 0 : 1;
+    end
     return spec;
   endfunction
 
@@ -823,7 +927,7 @@ package mfc_bench_pkg;
     header_spec spec;
     spec = random_flow(KIND_IPV4, pw_low, pw_high);
     spec.vlan_type = {};
-    repeat (vlans) spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
+    repeat (vlans) spec.vlan_type.push_back(random_tag_type());
     spec.labels = {};
     repeat (depth - 1) spec.labels.push_back(plain_label(pw_low, pw_high));
     spec.labels.push_back(variant >= 4 ? pw_label(pw_low, pw_high) : plain_label(pw_low, pw_high));
diff --git a/tb/mfc_pipe_tb.sv b/tb/mfc_pipe_tb.sv
index 14009be..4e6cc5e 100644
--- a/tb/mfc_pipe_tb.sv
+++ b/tb/mfc_pipe_tb.sv
@@ -1391,7 +1391,8 @@ class mfc_pipe_bench;
     end
     for (int tags = 0; tags < 3; tags++) begin
       for (int index = 0; index < SPECIAL_ETHERTYPES; index++) begin
-        send(ethertype_flow(tags, special_ethertype(index), pw_low_now, pw_high_now), next_tag++, 0);
+        send(ethertype_flow(tags, special_ethertype(index), pw_low_now, pw_high_now), next_tag++,
+             ethertype_class(tags, special_ethertype(index)));
       end
     end
     wait_drained(8000);
@@ -1412,6 +1413,32 @@ class mfc_pipe_bench;
     check_counters();
   endtask
 
+  // One flow under 0x9100 tags in every position, which hits after its first
+  // header, then third tags, other ethertypes and short headers
+  task automatic run_vlan_9100();
+    header_spec flow;
+    header_spec spec;
+    int flow_tag;
+    int expected;
+    int hit;
+    pw_low_now = 20'd1000;
+    pw_high_now = 20'd1999;
+    configure(pw_low_now, pw_high_now, 32'h000A_0000);
+    tracker.enabled = 1'b1;
+    flow = vlan_9100_base(pw_low_now, pw_high_now);
+    flow_tag = next_tag++;
+    for (int index = 0; index < VLAN_9100_CASES; index++) begin
+      spec = vlan_9100_flow(index, flow, expected, hit);
+      if (hit >= 0) begin
+        case_send(spec, flow_tag, expected, hit);
+      end else begin
+        case_send(spec, next_tag++, expected);
+      end
+    end
+    wait_drained();
+    check_counters();
+  endtask
+
   // Flow IDs of two headers that differ only in their flow label, or in
   // having one: one with the frozen key, two with the flow label in the key
   localparam int FLOW_LABEL_IDS = 2;
@@ -2341,6 +2368,7 @@ class mfc_pipe_bench;
       "pseudowire": begin
         run_flow_label();
         run_pseudowire();
+        run_vlan_9100();
       end
       "framing": run_framing();
       "backpressure": run_backpressure();
diff --git a/tb/mfc_top_tb.sv b/tb/mfc_top_tb.sv
index d7cbc8f..d85db83 100644
--- a/tb/mfc_top_tb.sv
+++ b/tb/mfc_top_tb.sv
@@ -1512,7 +1512,8 @@ class mfc_top_bench;
     for (int tags = 0; tags < 3; tags++) begin
       for (int index = 0; index < SPECIAL_ETHERTYPES; index++) begin
         for (int p = 0; p < 4; p++) begin
-          send(p, ethertype_flow(tags, special_ethertype(index), pw_low_now[p], pw_high_now[p]), next_tag++, 0);
+          send(p, ethertype_flow(tags, special_ethertype(index), pw_low_now[p], pw_high_now[p]), next_tag++,
+               ethertype_class(tags, special_ethertype(index)));
         end
       end
     end
@@ -1542,7 +1543,7 @@ class mfc_top_bench;
           for (int p = 0; p < 4; p++) begin
             spec = random_flow(KIND_NOT_MPLS, pw_low_now[p], pw_high_now[p]);
             spec.vlan_type = {};
-            repeat (vlans) spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
+            repeat (vlans) spec.vlan_type.push_back(random_tag_type());
             if (mpls == 1) begin
               spec.ethertype = chance(50) ? 16'h8847 : 16'h8848;
             end
@@ -1555,6 +1556,32 @@ class mfc_top_bench;
     wait_drained();
   endtask
 
+  // One flow a port under 0x9100 tags in every position, which hits after
+  // its first header, then third tags, other ethertypes and short headers
+  task automatic vlan_9100_cases();
+    header_spec flow [4];
+    header_spec spec;
+    int flow_tag [4];
+    int expected;
+    int hit;
+    configure_all();
+    for (int p = 0; p < 4; p++) begin
+      flow[p] = vlan_9100_base(pw_low_now[p], pw_high_now[p]);
+      flow_tag[p] = next_tag++;
+    end
+    for (int index = 0; index < VLAN_9100_CASES; index++) begin
+      for (int p = 0; p < 4; p++) begin
+        spec = vlan_9100_flow(index, flow[p], expected, hit);
+        if (hit >= 0) begin
+          send(p, spec, flow_tag[p], expected, 0, 0, hit);
+        end else begin
+          send(p, spec, next_tag++, expected);
+        end
+      end
+    end
+    wait_drained();
+  endtask
+
   // Two cases that span a wrap of the 12-bit stamp, on two ports each.
   // Sweep ports: eight bucket pairs are filled less than a timeout before
   // the wrap, expire and are never looked up again, while traffic in other
@@ -2166,6 +2193,7 @@ class mfc_top_bench;
     victim_order(solver);
     label_cases();
     outer_lengths();
+    vlan_9100_cases();
     configure_all();
     generation_wrap(solver);
     sweeper_collisions(solver);
diff --git a/tb/model/mfc_model_pkg.sv b/tb/model/mfc_model_pkg.sv
index 13fb7b6..8691215 100644
--- a/tb/model/mfc_model_pkg.sv
+++ b/tb/model/mfc_model_pkg.sv
@@ -322,7 +322,7 @@ package mfc_model_pkg;
       // outer Ethernet and VLAN tags
       vlans = 0;
       ethertype = header_half(12);
-      while (vlans < 2 && (ethertype == 16'h8100 || ethertype == 16'h88A8)) begin
+      while (vlans < 2 && (ethertype == 16'h8100 || ethertype == 16'h88A8 || ethertype == 16'h9100)) begin
         vlans++;
         ethertype = header_half(12 + 4 * vlans);
       end
diff --git a/tb/model/mfc_model_selftest.sv b/tb/model/mfc_model_selftest.sv
index 7a86db6..4c063d3 100644
--- a/tb/model/mfc_model_selftest.sv
+++ b/tb/model/mfc_model_selftest.sv
@@ -133,6 +133,25 @@ module mfc_model_selftest;
     return concat(bytes, concat(half(16'd53), half(16'd5353)));
   endfunction
 
+  // the MACs, one VLAN tag for each entry of 'tags' and the ethertype
+  function automatic byte_list_t outer_tags(logic [15:0] tags [$], logic [15:0] ethertype);
+    byte_list_t bytes;
+    bytes = macs();
+    foreach (tags[i]) begin
+      bytes = concat(bytes, concat(half(tags[i]), half(16'(i + 5))));
+    end
+    return concat(bytes, half(ethertype));
+  endfunction
+
+  // the IPv6 flow after the given tags
+  function automatic byte_list_t udp6_under_tags(logic [15:0] tags [$]);
+    byte_list_t bytes;
+    bytes = concat(outer_tags(tags, 16'h8848), label(20'hABCDE, 1'b1));
+    bytes = concat(bytes, ipv6(8'd17, 128'h2001_0DB8_0000_0000_0000_0000_0000_0001,
+                             128'h2001_0DB8_0000_0000_0000_0000_0000_0002));
+    return concat(bytes, concat(half(16'd53), half(16'd5353)));
+  endfunction
+
   // a pseudowire over the stack: control word, inner Ethernet, IPv4 ICMP
   function automatic byte_list_t pseudowire_ipv4(logic [19:0] stack [$]);
     byte_list_t bytes;
@@ -447,6 +466,33 @@ module mfc_model_selftest;
                "16/2500/1001");
   endtask
 
+  // 0x9100 is a tag at either position, like 0x8100 and 0x88A8, and the tags
+  // stay out of the key. A third tag of any kind still makes NOT_MPLS, and
+  // the ethertypes one bit away are not tags.
+  task automatic test_vlan_9100();
+    logic [KEY_BITS-1:0] key;
+    key = 376'h02_0ABCDE_0ABCDE_20010DB8000000000000000000000001_20010DB8000000000000000000000002_11_0035_14E9_000000;
+    expect_key(udp6_under_tags({16'h9100}), CLASS_CODE_IPV6, key, "0x9100 first");
+    expect_key(udp6_under_tags({16'h8100, 16'h9100}), CLASS_CODE_IPV6, key, "0x9100 second");
+    expect_key(udp6_under_tags({16'h9100, 16'h9100}), CLASS_CODE_IPV6, key, "0x9100 twice");
+    expect_key(udp6_under_tags({16'h9100, 16'h88A8}), CLASS_CODE_IPV6, key, "0x9100 then 0x88A8");
+    expect_class(udp6_under_tags({16'h8100, 16'h88A8, 16'h9100}), CLASS_CODE_NOT_MPLS, "third tag 0x9100");
+    expect_class(udp6_under_tags({16'h9100, 16'h9100, 16'h9100}), CLASS_CODE_NOT_MPLS, "three 0x9100 tags");
+    expect_class(udp6_under_tags({16'h9100, 16'h8100, 16'h88A8}), CLASS_CODE_NOT_MPLS, "third tag after 0x9100");
+
+    // end offsets 14 + 4v
+    expect_class(outer_tags({16'h9100}, 16'h0800), CLASS_CODE_NOT_MPLS, "0x9100 then IPv4");
+    expect_class(cut(outer_tags({16'h9100}, 16'h0800), 17), CLASS_CODE_TRUNCATED, "0x9100 then IPv4, short");
+    expect_class(outer_tags({16'h88A8, 16'h9100}, 16'h86DD), CLASS_CODE_NOT_MPLS, "0x9100 second then IPv6");
+    expect_class(concat(macs(), half(16'h9100)), CLASS_CODE_TRUNCATED, "0x9100 tag cut");
+
+    // not tags
+    expect_class(udp6_under_tags({16'h9101}), CLASS_CODE_NOT_MPLS, "0x9101");
+    expect_class(udp6_under_tags({16'h9000}), CLASS_CODE_NOT_MPLS, "0x9000");
+    expect_class(udp6_under_tags({16'h9100, 16'h9101}), CLASS_CODE_NOT_MPLS, "0x9101 second");
+    expect_class(concat(macs(), half(16'h9101)), CLASS_CODE_NOT_MPLS, "0x9101 in 14 bytes");
+  endtask
+
   // sources whose keys share indices 0xD6 and 0x2C with 10.0.0.1
   function automatic logic [31:0] colliding_source(int number);
     case (number)
@@ -624,6 +670,7 @@ module mfc_model_selftest;
     test_lookup();
     test_parse();
     test_flow_label();
+    test_vlan_9100();
     test_eviction();
     test_aging();
     test_counters();
