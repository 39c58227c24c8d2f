diff -ru a/rtl/bank_array.sv b/rtl/bank_array.sv
--- a/rtl/bank_array.sv
+++ b/rtl/bank_array.sv
@@ -160,7 +160,16 @@
     assign row_address[slot] = stage_address[REQUEST_STAGES-1];
     assign row_data[slot] = stage_data[REQUEST_STAGES-1];
 
-    single_source: assert property (@(posedge clk) disable iff (rst_row_n[slot] !== 1'b1) $onehot0({gather_here, drain_here, scatter_here, load_here}));
+    // MISSION CHECKS
+    // The assertions judge mission mode. Scan shift leaves registers at any
+    // value, so the checks are off from the edge at which scan_en rises until
+    // the slot's row has taken a reset again.
+    logic checks_armed;
+
+    always_ff @(posedge clk)
+      checks_armed <= !scan_en && (checks_armed || !rst_row_n[slot]);
+
+    single_source: assert property (@(posedge clk) disable iff (rst_row_n[slot] !== 1'b1 || scan_en !== 1'b0 || checks_armed !== 1'b1) $onehot0({gather_here, drain_here, scatter_here, load_here}));
   end
 
   // BANKS
diff -ru a/rtl/drain_engine.sv b/rtl/drain_engine.sv
--- a/rtl/drain_engine.sv
+++ b/rtl/drain_engine.sv
@@ -283,7 +283,16 @@
     end
   end
 
-  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_pop |-> head_valid);
-  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (fill != COUNT'(DEPTH)) || head_pop);
+  // MISSION CHECKS
+  // The assertions judge mission mode. Scan shift leaves registers at any
+  // value, so the checks are off from the edge at which scan_en rises until
+  // the drain engine has taken a reset again.
+  logic checks_armed;
+
+  always_ff @(posedge clk)
+    checks_armed <= !scan_en && (checks_armed || !rst_n);
+
+  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || checks_armed !== 1'b1) head_pop |-> head_valid);
+  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || checks_armed !== 1'b1) push |-> (fill != COUNT'(DEPTH)) || head_pop);
 
 endmodule
diff -ru a/rtl/fold_lane.sv b/rtl/fold_lane.sv
--- a/rtl/fold_lane.sv
+++ b/rtl/fold_lane.sv
@@ -86,6 +86,15 @@
   always_ff @(posedge clk)
     reset_n <= rst_n;
 
+  // MISSION CHECKS
+  // The assertions judge mission mode. Scan shift leaves registers at any
+  // value, so the checks are off from the edge at which scan_en rises until
+  // the lane has taken a reset again.
+  logic checks_armed;
+
+  always_ff @(posedge clk)
+    checks_armed <= !scan_en && (checks_armed || !reset_n);
+
   assign scan_out = '0;
 
   // INPUT REGISTER
@@ -116,7 +125,7 @@
 
   // Values arrive canonical, so bit 31 of every word is clear
   always_ff @(posedge clk) begin
-    if (reset_n && gather_valid) begin
+    if (reset_n && checks_armed && !scan_en && gather_valid) begin
       for (int word = 0; word < 32; word++)
         assert (gather_data[32*word +: 32] < 32'h7800_0001);
       for (int word = 0; word < 4; word++)
@@ -152,7 +161,7 @@
   // A gather that finds work in flight lands on a frame boundary, because
   // gathers to one lane come a multiple of 64 cycles apart
   always_ff @(posedge clk) begin
-    if (reset_n && gather_valid)
+    if (reset_n && checks_armed && !scan_en && gather_valid)
       assert (phase == 6'd63 || (!a_valid && !b_valid));
   end
 
@@ -630,7 +639,7 @@
   // A twiddle issues two cycles after its butterfly reads its operands, in a
   // slot that no other issue takes
   always_ff @(posedge clk) begin
-    if (reset_n)
+    if (reset_n && checks_armed && !scan_en)
       assert (twiddle_issue == (op == OP_TWIDDLE));
   end
 
diff -ru a/rtl/inbound_parser.sv b/rtl/inbound_parser.sv
--- a/rtl/inbound_parser.sv
+++ b/rtl/inbound_parser.sv
@@ -439,7 +439,16 @@
       drop_pulse <= drop_free;
   end
 
+  // MISSION CHECKS
+  // The assertions judge mission mode. Scan shift leaves registers at any
+  // value, so the checks are off from the edge at which scan_en rises until
+  // the parser has taken a reset again.
+  logic checks_armed;
+
+  always_ff @(posedge clk)
+    checks_armed <= !scan_en && (checks_armed || !rst_n);
+
   // DATA beats reach the banks only while their slot is LOADING
-  load_steered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_write |-> (intake[body_slot] == INTAKE_LOADING));
+  load_steered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || checks_armed !== 1'b1) load_write |-> (intake[body_slot] == INTAKE_LOADING));
 
 endmodule
diff -ru a/rtl/inverse_array.sv b/rtl/inverse_array.sv
--- a/rtl/inverse_array.sv
+++ b/rtl/inverse_array.sv
@@ -116,6 +116,15 @@
     pending_half <= select_half;
   end
 
+  // MISSION CHECKS
+  // The assertions judge mission mode. Scan shift leaves registers at any
+  // value, so the checks are off from the edge at which scan_en rises until
+  // the inverse array has taken a reset again.
+  logic checks_armed;
+
+  always_ff @(posedge clk)
+    checks_armed <= !scan_en && (checks_armed || !rst_n);
+
   // MEMORIES
   // Memory 2s+h of slot s holds the words of half h of every INVERSES beat
   logic [3:0][63:0] ram_data;
@@ -169,7 +178,7 @@
     );
 
     // Inverses are written only while the slot is CONFIGURED, so never during its gathers
-    no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_next & write_next));
+    no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || checks_armed !== 1'b1) !(read_next & write_next));
   end
 
   // INVERSE READ REGISTER
diff -ru a/rtl/round_sequencer.sv b/rtl/round_sequencer.sv
--- a/rtl/round_sequencer.sv
+++ b/rtl/round_sequencer.sv
@@ -320,8 +320,17 @@
     end
   end
 
+  // MISSION CHECKS
+  // The assertions judge mission mode. Scan shift leaves registers at any
+  // value, so the checks are off from the edge at which scan_en rises until
+  // the sequencer has taken a reset again.
+  logic checks_armed;
+
+  always_ff @(posedge clk)
+    checks_armed <= !scan_en && (checks_armed || !rst_n);
+
   // ORDER CHECK
   // Every write must land on an address that its slot has already gathered in the round
-  write_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_fire |-> (slot_state[write_slot] == ROUND_FOLDING) && ({1'b0, write_address} < gathers_issued[write_slot]));
+  write_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || checks_armed !== 1'b1) write_fire |-> (slot_state[write_slot] == ROUND_FOLDING) && ({1'b0, write_address} < gathers_issued[write_slot]));
 
 endmodule
diff -ru a/rtl/scatter_queue.sv b/rtl/scatter_queue.sv
--- a/rtl/scatter_queue.sv
+++ b/rtl/scatter_queue.sv
@@ -28,6 +28,15 @@
   logic [LANES-1:0]            grant;
   logic [LANES-1:0][139:0]     head;
 
+  // MISSION CHECKS
+  // The assertions judge mission mode. Scan shift leaves registers at any
+  // value, so the checks are off from the edge at which scan_en rises until
+  // the scatter queue has taken a reset again.
+  logic checks_armed;
+
+  always_ff @(posedge clk)
+    checks_armed <= !scan_en && (checks_armed || !rst_n);
+
   // LANE QUEUES
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [DEPTH-1:0][139:0] entry;
@@ -74,7 +83,7 @@
     end
 
     // A lane sends at most two results a frame, at least two cycles apart, and each leaves within a few cycles
-    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fold_valid[lane] |-> (count != 2'(DEPTH)) || grant[lane]);
+    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || checks_armed !== 1'b1) fold_valid[lane] |-> (count != 2'(DEPTH)) || grant[lane]);
   end
 
   // ARBITER
