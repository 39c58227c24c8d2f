diff -ru a/tb/carlow_fri_tb.sv b/tb/carlow_fri_tb.sv
--- a/tb/carlow_fri_tb.sv
+++ b/tb/carlow_fri_tb.sv
@@ -32,6 +32,13 @@
   localparam int FATE_CLEAR = 3;
   localparam logic [3:0] TYPE_CLEAR = 4'd6;
 
+  // MARKED HEADERS
+  // A header with any of bits 15:7 set is dropped whatever its type. The marked test counts
+  // them by type (CONFIG, INVERSES, CHALLENGE, DATA, CLEAR, unknown) and by mark (bit 7
+  // alone, bit 15 alone, all nine).
+  localparam int MARK_TYPES = 6;
+  localparam int MARK_KINDS = 3;
+
   // OUT_READY PATTERNS
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -121,10 +128,13 @@
   int           drops_two_before = 0;          // D = C - 2
   int           drops_one_before = 0;          // D = C - 1
   int           drops_one_after = 0;           // D = C + 1
+  bit           header_marked = 1'b0;          // the packet in progress has a marked header
+  int           marked_seen [MARK_TYPES][MARK_KINDS];
+  logic [8:0]   marked_bits = '0;              // each of bits 15:7 seen alone
 
   // CASE AND SCOREBOARD
   string        case_name = "";
-  string        case_folder = "build/eco1/src/tests/cases/";
+  string        case_folder = "build/eco3/src/tests/cases/";
   logic [143:0] stimulus [CASE_DEPTH];
   logic [143:0] expected [CASE_DEPTH];
   int           expect_queue0 [$];
@@ -332,12 +342,21 @@
   function automatic void parse_beat();
     bit clear;
 
-    clear = header_next && in_last === 1'b1 && in_data[3:0] == TYPE_CLEAR && in_data[31:16] == 16'd0;
+    clear = header_next && in_last === 1'b1 && in_data[3:0] == TYPE_CLEAR && in_data[31:16] == 16'd0
+            && in_data[15:7] == 9'd0;
     if (clear)
       clear_edge = cycle;
     if (!(&reset_history[2:0]))
       return;
 
+    if (header_next) begin
+      header_marked = in_data[15:7] != 9'd0;
+      if (header_marked)
+        count_marked(in_data[3:0], in_data[15:7]);
+    end
+    if (in_last === 1'b1 && header_marked && case_marked && beat_fate != FATE_DROPPED)
+      fail($sformatf("beat %h ends a packet whose header is marked in bits 15:7, and the case keeps it", in_data));
+
     if (beat_fate != FATE_UNKNOWN && (beat_fate == FATE_CLEAR) != clear)
       fail($sformatf("beat %h last %b: the case and the bench disagree on a legal CLEAR", in_data, in_last));
     if (clear) begin
@@ -360,6 +379,32 @@
     header_next = in_last === 1'b1;
   endfunction
 
+  function automatic void count_marked(input logic [3:0] kind, input logic [8:0] marks);
+    int type_index;
+    int mark_index;
+
+    case (kind)
+      4'd1: type_index = 0;
+      4'd2: type_index = 1;
+      4'd3: type_index = 2;
+      4'd4: type_index = 3;
+      TYPE_CLEAR: type_index = 4;
+      default: type_index = 5;
+    endcase
+    if (marks == 9'h001)
+      mark_index = 0;
+    else if (marks == 9'h100)
+      mark_index = 1;
+    else if (marks == 9'h1FF)
+      mark_index = 2;
+    else
+      mark_index = -1;
+    if (mark_index >= 0)
+      marked_seen[type_index][mark_index]++;
+    if ($countones(marks) == 1)
+      marked_bits |= marks;
+  endfunction
+
   // SCOREBOARD
   function automatic void score_beat();
     logic [143:0] line;
@@ -1038,6 +1083,32 @@
     end
   endtask
 
+  // MARKED HEADERS
+  task automatic run_marked();
+    string names [MARK_TYPES] = '{"CONFIG", "INVERSES", "CHALLENGE", "DATA", "CLEAR", "unknown"};
+    string marks [MARK_KINDS] = '{"bit 7", "bit 15", "bits 15:7"};
+
+    watchdog_cycles = 2000000;
+    run_case("marked");
+    for (int type_index = 0; type_index < MARK_TYPES; type_index++) begin
+      $display("marked: %-9s headers with bit 7, bit 15 and all nine set: %0d, %0d, %0d", names[type_index],
+               marked_seen[type_index][0], marked_seen[type_index][1], marked_seen[type_index][2]);
+      for (int mark_index = 0; mark_index < MARK_KINDS; mark_index++)
+        if (marked_seen[type_index][mark_index] == 0)
+          fail($sformatf("no %s header was sent marked with %s", names[type_index], marks[mark_index]));
+    end
+    if (marked_bits != 9'h1FF)
+      fail($sformatf("bits 15:7 seen alone in a header: %b, expected all nine", marked_bits));
+
+    // random gaps and out_ready
+    reset_now(MINIMUM_RESET);
+    random_gaps = 1'b1;
+    ready_mode = READY_RANDOM;
+    run_case("marked");
+    random_gaps = 1'b0;
+    ready_mode = READY_HIGH;
+  endtask
+
   // MAIN
   initial begin
     rst_n = 1'b0;
@@ -1081,6 +1152,8 @@
       run_clear();
     else if (test_name == "clear_reset")
       run_clear_reset();
+    else if (test_name == "marked")
+      run_marked();
     else
       fail($sformatf("unknown test %s", test_name));
 
