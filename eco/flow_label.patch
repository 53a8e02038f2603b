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
 
