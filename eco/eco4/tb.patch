diff -ru a/tb/carlow_fri_tb.sv b/tb/carlow_fri_tb.sv
--- a/tb/carlow_fri_tb.sv
+++ b/tb/carlow_fri_tb.sv
@@ -9,6 +9,8 @@
   localparam int CASE_DEPTH = 1 << 17;         // lines of one case file
   localparam int MINIMUM_RESET = 4;            // edges with rst_n low
   localparam int QUIET_CYCLES = 200;
+  localparam real SHIFT_PERIOD_NS = 5.0;       // scan shift at 200 MHz
+  localparam int SHIFT_EDGES = 400;
   localparam int STALL_LIMIT = 60000;          // cycles without a beat on either stream
   localparam int MAX_FAILURES = 8;
 
@@ -79,13 +81,15 @@
   );
 
   // CLOCK
-  real period_ns;
+  real period_ns;                              // mission period
+  real clock_ns;                               // period the generator runs at
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.68;
+    clock_ns = period_ns;
     clk = 1'b0;
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever #(clock_ns / 2.0) clk = ~clk;
   end
 
   // RUN STATE
@@ -101,6 +105,7 @@
   int           drop_position = 0;
   logic [63:0]  gap_state = 64'h9E3779B97F4A7C15;
   logic [63:0]  ready_state = 64'hD1B54A32D192ED03;
+  bit           outputs_free = 1'b0;           // scan shift, until the reset after it has acted
 
   // RESET TRACKING
   logic [15:0]  reset_history = '1;            // bit k is rst_n at edge cycle - k
@@ -241,7 +246,7 @@
     // ports against the reset timing
     // in_ready is low from E+3 to F+3, where E and F are the edges that sample rst_n falling and rising
     port_open = reset_history[3] && reset_history[4];
-    if (cycle >= 4) begin
+    if (cycle >= 4 && !outputs_free) begin
       if (in_ready !== port_open)
         fail($sformatf("in_ready is %b, expected %b (rst_n last sampled low at edge %0d, high again at edge %0d)",
                        in_ready, port_open, reset_fall_edge, reset_rise_edge));
@@ -250,7 +255,7 @@
       else if (!(port_open && reset_history[5]) && out_valid !== 1'b0)
         fail($sformatf("out_valid is high in reset (rst_n sampled low at edge %0d)", reset_fall_edge));
     end
-    if (cycle >= 5) begin
+    if (cycle >= 5 && !outputs_free) begin
       if ($isunknown(status_error))
         fail("status_error is unknown");
       else
@@ -260,7 +265,7 @@
     drop_possible[due_index(cycle - 1)] = 1'b0;
     clear_due[due_index(cycle - 1)] = 1'b0;
     status_previous = status_error;
-    if (settled && $isunknown(out_last))
+    if (settled && !outputs_free && $isunknown(out_last))
       fail("out_last is unknown");
 
     // inbound stream
@@ -274,7 +279,7 @@
 
     // outbound stream, judged only once the power-up reset has acted
     taken = out_valid === 1'b1 && out_ready === 1'b1;
-    if (!reset_history[3] || cycle < 4) begin
+    if (!reset_history[3] || cycle < 4 || outputs_free) begin
       in_packet = 1'b0;
       beat_position = 0;
       out_waiting = 1'b0;
@@ -965,6 +970,69 @@
     end
   endtask
 
+  // SCAN SHIFT
+  // Shift starts while both slots fold and ends with a minimum reset. Registers load whatever
+  // their inputs give while every clock gate is open, so the case in flight is abandoned and
+  // the ports are judged again from edge E + 3 of that reset.
+  task automatic run_scan();
+    longint beats;
+    int delay;
+
+    watchdog_cycles = 100000;
+    void'($urandom(seed));
+    delay = $urandom_range(700, 100);
+
+    // the shift is timed from the last inbound beat of the case
+    load_case("scan");
+    beats = beats_in;
+    for (int line_number = 0; stimulus[line_number][143:136] !== OP_END; line_number++)
+      if (stimulus[line_number][143:136] === OP_BEAT)
+        beats++;
+
+    fork
+      run_case("scan");
+      begin
+        while (beats_in < beats)
+          @(negedge clk);
+        repeat (delay)
+          @(negedge clk);
+        if (packets_started != 0)
+          fail($sformatf("%0d outbound packets started before the shift, expected both slots still in round 1", packets_started));
+
+        // shift
+        outputs_free = 1'b1;
+        expect_queue0.delete();
+        expect_queue1.delete();
+        // The period changes at a falling edge, so the low phase under way keeps its old length.
+        scan_en = 1'b1;
+        clock_ns = SHIFT_PERIOD_NS;
+        $display("scan: shift from edge %0d for %0d edges at %0.1f ns, %0d edges after the last inbound beat (t=%0.3f ns)",
+                 cycle + 1, SHIFT_EDGES, SHIFT_PERIOD_NS, delay, $realtime);
+        repeat (SHIFT_EDGES) begin
+          scan_in = SCAN_CHAINS'($urandom);
+          @(negedge clk);
+        end
+        scan_en = 1'b0;
+        scan_in = '0;
+        clock_ns = period_ns;
+
+        // one mission edge on the shifted state, then the minimum reset
+        @(negedge clk);
+        start_reset(MINIMUM_RESET);
+        @(negedge clk);
+        while (cycle < reset_fall_edge + 2)
+          @(negedge clk);
+        outputs_free = 1'b0;
+      end
+    join
+    if (!case_aborted)
+      fail("the scan case ended before the reset after the shift");
+
+    // the same slices again after the reset
+    await_release();
+    run_case("scan");
+  endtask
+
   // CLEAR
   task automatic run_clear();
     bit same;
@@ -1134,7 +1202,9 @@
     await_release();
     $asserton;
 
-    if (test_name == "workload")
+    if (test_name == "scan")
+      run_scan();
+    else if (test_name == "workload")
       run_workload();
     else if (test_name == "random")
       run_random();
