diff -ru a/rtl/inbound_parser.sv b/rtl/inbound_parser.sv
--- a/rtl/inbound_parser.sv
+++ b/rtl/inbound_parser.sv
@@ -86,11 +86,15 @@
   logic [3:0] port_log_length;
   logic [1:0] port_rounds;
   logic [1:0] port_arity8;
+  logic       port_unmarked;             // reserved header bits 15:7 all zero
 
   assign port_log_length = port_data[35:32];
   assign port_rounds = port_data[37:36];
   assign port_arity8 = port_data[39:38];
 
+  // A header marked in bits 15:7 fails every length check, so it takes the dropped-packet path
+  assign port_unmarked = port_data[15:7] == 9'd0;
+
   always_comb begin
     port_log = 4'd0;
     for (int position = 0; position < 16; position++) begin
@@ -126,9 +130,9 @@
     beat_data <= port_data;
     beat_last <= port_last;
     beat_noncanonical <= element_noncanonical(port_data);
-    length_zero <= port_data[31:16] == 16'd0;
-    length_one <= port_data[31:16] == 16'd1;
-    length_single <= (port_data[31:16] != 16'd0) & ((port_data[31:16] & (port_data[31:16] - 16'd1)) == 16'd0);
+    length_zero <= (port_data[31:16] == 16'd0) & port_unmarked;
+    length_one <= (port_data[31:16] == 16'd1) & port_unmarked;
+    length_single <= (port_data[31:16] != 16'd0) & ((port_data[31:16] & (port_data[31:16] - 16'd1)) == 16'd0) & port_unmarked;
     length_log <= port_log;
     config_legal <= (port_rounds != 2'd0) & (port_log_length <= 4'd11) & ({1'b0, port_log_length} >= config_least);
   end
