diff -ru a/rtl/carlow_fri.sv b/rtl/carlow_fri.sv
--- a/rtl/carlow_fri.sv
+++ b/rtl/carlow_fri.sv
@@ -76,6 +76,7 @@
   logic             inverse_write;
   logic [7:0]       inverse_address;
   logic             drop_pulse;
+  logic             error_clear;
   logic             handoff;
   logic             handoff_slot;
   logic [1:0]       slot_freed;
@@ -110,7 +111,8 @@
     .load_address    (load_address),
     .inverse_write   (inverse_write),
     .inverse_address (inverse_address),
-    .drop_pulse      (drop_pulse)
+    .drop_pulse      (drop_pulse),
+    .error_clear     (error_clear)
   );
 
   // ROUND SEQUENCER
@@ -339,6 +341,7 @@
     .out_data     (out_data),
     .out_last     (out_last),
     .drop_pulse   (drop_pulse),
+    .error_clear  (error_clear),
     .status_error (status_error)
   );
 
diff -ru a/rtl/carlow_pkg.sv b/rtl/carlow_pkg.sv
--- a/rtl/carlow_pkg.sv
+++ b/rtl/carlow_pkg.sv
@@ -7,6 +7,7 @@
   localparam logic [3:0] TYPE_CHALLENGE = 4'd3;
   localparam logic [3:0] TYPE_DATA = 4'd4;
   localparam logic [3:0] TYPE_RESULT = 4'd5;
+  localparam logic [3:0] TYPE_CLEAR = 4'd6;
 
   // BANK REQUEST STAGES
   // Registers between a bank request's source and the bank address register, the same for gathers, drain
diff -ru a/rtl/inbound_parser.sv b/rtl/inbound_parser.sv
--- a/rtl/inbound_parser.sv
+++ b/rtl/inbound_parser.sv
@@ -36,7 +36,8 @@
   output logic            inverse_write,
   output logic [7:0]      inverse_address,
 
-  output logic            drop_pulse
+  output logic            drop_pulse,
+  output logic            error_clear
 );
 
   // PORT REGISTERS
@@ -247,12 +248,13 @@
   // SLOT REQUESTS
   // CONFIG is the only packet that ends on its header, so its own checks alone reach the slot state
   assign config_write = head_fire & beat_last & (head_type == TYPE_CONFIG) & config_ok[head_slot] & config_legal & length_zero;
+  assign error_clear = head_fire & beat_last & (head_type == TYPE_CLEAR) & length_zero;
   assign inverses_done = body_commit & (packet_type == TYPE_INVERSES);
   assign challenge_write = body_commit & (packet_type == TYPE_CHALLENGE) & challenge_open;
   assign load_done = body_commit & (packet_type == TYPE_DATA);
   assign load_start = head_fire & ~beat_last & (head_type == TYPE_DATA) & header_ok;
 
-  assign head_drop = head_fire & beat_last & ~config_write;
+  assign head_drop = head_fire & beat_last & ~config_write & ~error_clear;
   assign body_drop = body_fire & beat_last & ~(inverses_done | challenge_write | load_done);
   assign drop_free = head_drop | body_drop;
   assign packet_slot = in_packet ? body_slot : head_slot;
diff -ru a/rtl/outbound_port.sv b/rtl/outbound_port.sv
--- a/rtl/outbound_port.sv
+++ b/rtl/outbound_port.sv
@@ -18,6 +18,7 @@
   output logic         out_last,
 
   input  logic         drop_pulse,
+  input  logic         error_clear,
   output logic         status_error
 );
 
@@ -53,9 +54,13 @@
   end
 
   // ERROR FLAG
+  // A CLEAR is seen one edge before a drop of an earlier packet reaches drop_pulse, so the clear wins
+  // over drop_pulse on the same edge: every packet taken before the CLEAR is then cleared by it.
   always_ff @(posedge clk) begin
     if (!rst_sync_n)
       status_error <= 1'b0;
+    else if (error_clear)
+      status_error <= 1'b0;
     else if (drop_pulse)
       status_error <= 1'b1;
   end
