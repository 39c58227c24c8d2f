--- a/tb/carlow_fri_tb.sv
+++ b/tb/carlow_fri_tb.sv
@@ -18,9 +18,20 @@
   localparam logic [7:0] OP_WAIT = 8'h02;
   localparam logic [7:0] OP_STATUS = 8'h03;
   localparam logic [7:0] OP_DONE = 8'h04;      // packets one slot has finished so far
+  localparam logic [7:0] OP_HOLD = 8'h05;      // out_ready held low after some outbound beats, or released
   localparam logic [7:0] OP_END = 8'hFF;
   localparam logic [143:0] EMPTY_LINE = {8'hEE, 136'h0};
 
+  // FATE OF AN INBOUND PACKET
+  // A marked case flags the last beat of each dropped packet (bit 129) and each legal CLEAR
+  // (bit 130), and says so in bit 129 of its END line. In other cases any last beat may end
+  // a dropped packet.
+  localparam int FATE_UNKNOWN = 0;
+  localparam int FATE_KEPT = 1;
+  localparam int FATE_DROPPED = 2;
+  localparam int FATE_CLEAR = 3;
+  localparam logic [3:0] TYPE_CLEAR = 4'd6;
+
   // OUT_READY PATTERNS
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -94,8 +105,26 @@
   bit           settled = 1'b0;
   logic         status_previous = 1'b0;
 
+  // ERROR FLAG
+  // A drop reaches status_error three edges after its last beat, a CLEAR two edges after its
+  // header. Both are kept by the edge they are due at, modulo 8.
+  bit           drop_certain [8] = '{default: 1'b0};
+  bit           drop_possible [8] = '{default: 1'b0};
+  bit           clear_due [8] = '{default: 1'b0};
+  bit           header_next = 1'b1;
+  int           beat_fate = FATE_UNKNOWN;
+  bit           case_marked = 1'b0;
+  longint       clear_edge = -1;               // last CLEAR header taken, discarded ones too
+  longint       last_clear = -100;
+  longint       last_drop = -100;
+  int           clears_held = 0;               // legal CLEARs taken while out_ready held a beat
+  int           drops_two_before = 0;          // D = C - 2
+  int           drops_one_before = 0;          // D = C - 1
+  int           drops_one_after = 0;           // D = C + 1
+
   // CASE AND SCOREBOARD
   string        case_name = "";
+  string        case_folder = "build/eco1/src/tests/cases/";
   logic [143:0] stimulus [CASE_DEPTH];
   logic [143:0] expected [CASE_DEPTH];
   int           expect_queue0 [$];
@@ -118,6 +147,12 @@
   longint       access_edge = 0;
   longint       beats_in = 0;
   longint       beats_out = 0;
+  bit           ready_held = 1'b0;
+  bit           clears_skipped = 1'b0;         // each legal CLEAR of a marked case sent as an idle edge
+  bit           record_outbound = 1'b0;
+  longint       case_start = 0;
+  longint       outbound_edges [$];
+  longint       reference_edges [$];
 
   // OUTBOUND PROTOCOL STATE
   bit           out_waiting = 1'b0;
@@ -208,19 +243,23 @@
     if (cycle >= 5) begin
       if ($isunknown(status_error))
         fail("status_error is unknown");
-      else if (!(reset_history[4] && reset_history[5]) && status_error !== 1'b0)
-        fail($sformatf("status_error still high after reset (rst_n sampled low at edge %0d)", reset_fall_edge));
-      else if (status_previous === 1'b1 && status_error === 1'b0 && (&reset_history[4:1]))
-        fail("status_error fell outside reset");
+      else
+        check_flag();
     end
+    drop_certain[due_index(cycle - 1)] = 1'b0;
+    drop_possible[due_index(cycle - 1)] = 1'b0;
+    clear_due[due_index(cycle - 1)] = 1'b0;
     status_previous = status_error;
     if (settled && $isunknown(out_last))
       fail("out_last is unknown");
 
     // inbound stream
+    if (!reset_history[0])
+      header_next = 1'b1;
     if (in_valid === 1'b1 && in_ready === 1'b1) begin
       beats_in++;
       last_progress = cycle;
+      parse_beat();
     end
 
     // outbound stream, judged only once the power-up reset has acted
@@ -243,12 +282,84 @@
       if (taken) begin
         beats_out++;
         last_progress = cycle;
+        if (record_outbound)
+          outbound_edges.push_back(cycle - case_start);
         score_beat();
         out_continuing = in_packet;
       end
     end
   end
 
+  // ERROR FLAG CHECK
+  function automatic logic [2:0] due_index(input longint edge_number);
+    return edge_number[2:0];
+  endfunction
+
+  // The flag sampled at an edge is its value after the edge before.
+  function automatic void check_flag();
+    longint flag_edge;
+    logic [2:0] index;
+
+    flag_edge = cycle - 1;
+    index = due_index(flag_edge);
+    if (!reset_history[4]) begin
+      if (status_error !== 1'b0)
+        fail($sformatf("status_error is high after edge %0d, in reset since edge %0d", flag_edge, reset_fall_edge));
+    end else if (clear_due[index]) begin
+      if (status_error !== 1'b0)
+        fail($sformatf("status_error is high after edge %0d, two edges after the CLEAR taken at edge %0d",
+                       flag_edge, flag_edge - 2));
+    end else if (!(&reset_history[3:1])) begin
+      // From E to E + 2 the flag may fall early, and a drop on its way may or may not land
+      if (status_error === 1'b1 && status_previous !== 1'b1 && !drop_certain[index] && !drop_possible[index])
+        fail($sformatf("status_error rose after edge %0d in reset, with no drop taken at edge %0d",
+                       flag_edge, flag_edge - 3));
+    end else if (drop_certain[index]) begin
+      if (status_error !== 1'b1)
+        fail($sformatf("status_error is low after edge %0d, three edges after a dropped packet's last beat at edge %0d",
+                       flag_edge, flag_edge - 3));
+    end else if (status_error === 1'b1 && status_previous !== 1'b1) begin
+      if (!drop_possible[index])
+        fail($sformatf("status_error rose after edge %0d, with no packet ending at edge %0d that could be dropped",
+                       flag_edge, flag_edge - 3));
+    end else if (status_error === 1'b0 && status_previous === 1'b1) begin
+      fail($sformatf("status_error fell after edge %0d, with no CLEAR at edge %0d and no reset", flag_edge, flag_edge - 2));
+    end
+  endfunction
+
+  // INBOUND PARSING
+  // The block discards beats taken from edge E to E + 2 of a reset.
+  function automatic void parse_beat();
+    bit clear;
+
+    clear = header_next && in_last === 1'b1 && in_data[3:0] == TYPE_CLEAR && in_data[31:16] == 16'd0;
+    if (clear)
+      clear_edge = cycle;
+    if (!(&reset_history[2:0]))
+      return;
+
+    if (beat_fate != FATE_UNKNOWN && (beat_fate == FATE_CLEAR) != clear)
+      fail($sformatf("beat %h last %b: the case and the bench disagree on a legal CLEAR", in_data, in_last));
+    if (clear) begin
+      clear_due[due_index(cycle + 2)] = 1'b1;
+      last_clear = cycle;
+      if (out_valid === 1'b1 && out_ready !== 1'b1)
+        clears_held++;
+      if (cycle - last_drop == 1)
+        drops_one_before++;
+      if (cycle - last_drop == 2)
+        drops_two_before++;
+    end else if (in_last === 1'b1 && beat_fate == FATE_DROPPED) begin
+      drop_certain[due_index(cycle + 3)] = 1'b1;
+      last_drop = cycle;
+      if (cycle - last_clear == 1)
+        drops_one_after++;
+    end else if (in_last === 1'b1 && beat_fate == FATE_UNKNOWN) begin
+      drop_possible[due_index(cycle + 3)] = 1'b1;
+    end
+    header_next = in_last === 1'b1;
+  endfunction
+
   // SCOREBOARD
   function automatic void score_beat();
     logic [143:0] line;
@@ -330,7 +441,9 @@
   always @(negedge clk) begin
     int offered_packet;
 
-    case (ready_mode)
+    if (ready_held)
+      out_ready = 1'b0;
+    else case (ready_mode)
       READY_RANDOM:
         out_ready = random_ready(4) != 0;
       READY_DROP: begin
@@ -372,8 +485,8 @@
     int header_line;
 
     case_name = name;
-    stimulus_path = {"tests/cases/", name, ".stim.hex"};
-    expect_path = {"tests/cases/", name, ".expect.hex"};
+    stimulus_path = {case_folder, name, ".stim.hex"};
+    expect_path = {case_folder, name, ".expect.hex"};
     stimulus[0] = EMPTY_LINE;
     expected[0] = EMPTY_LINE;
     $readmemh(stimulus_path, stimulus);
@@ -395,6 +508,7 @@
       finish_run();
       return;
     end
+    case_marked = stimulus[line_number][129] === 1'b1;
 
     expect_queue0.delete();
     expect_queue1.delete();
@@ -427,12 +541,13 @@
 
   // INBOUND DRIVER
   // Starts and ends at a falling edge, after which the next edge samples what the bench set.
-  task automatic send_beat(input logic [127:0] data, input logic last);
+  task automatic send_beat(input logic [127:0] data, input logic last, input int fate);
     bit accepted;
 
     in_valid = 1'b1;
     in_data = data;
     in_last = last;
+    beat_fate = fate;
     forever begin
       accepted = in_ready === 1'b1;
       @(negedge clk);
@@ -467,6 +582,33 @@
     end
   endtask
 
+  // out_ready falls once count more outbound beats have been taken, and the case goes on
+  // when a beat waits
+  task automatic hold_outbound(input longint count);
+    longint target;
+
+    in_valid = 1'b0;
+    target = beats_out + count;
+    while (beats_out < target && !case_aborted) begin
+      @(negedge clk);
+      if (resets_seen != case_resets)
+        case_aborted = 1'b1;
+    end
+    ready_held = 1'b1;
+    out_ready = 1'b0;
+    while (out_valid !== 1'b1 && !case_aborted) begin
+      @(negedge clk);
+      if (resets_seen != case_resets)
+        case_aborted = 1'b1;
+    end
+  endtask
+
+  task automatic release_outbound();
+    ready_held = 1'b0;
+    if (ready_mode == READY_HIGH)
+      out_ready = 1'b1;
+  endtask
+
   task automatic wait_drained();
     in_valid = 1'b0;
     while ((expect_queue0.size() != 0 || expect_queue1.size() != 0 || in_packet) && !case_aborted) begin
@@ -485,6 +627,7 @@
     load_case(name);
     if (finished)
       return;
+    case_start = cycle;
     case_resets = resets_seen;
     case_aborted = 1'b0;
     case_running = 1'b1;
@@ -503,8 +646,10 @@
           rst_n = 1'b0;
           cut_line = -1;
         end
-        if (!case_aborted)
-          send_beat(line[127:0], line[128]);
+        if (!case_aborted && clears_skipped && case_marked && line[130])
+          idle_cycles(1);
+        else if (!case_aborted)
+          send_beat(line[127:0], line[128], line_fate(line));
       end else if (op === OP_IDLE) begin
         idle_cycles(longint'(line[31:0]));
       end else if (op === OP_WAIT) begin
@@ -513,6 +658,11 @@
         idle_cycles(8);
         if (!case_aborted && check_status && status_error !== line[128])
           fail($sformatf("status_error is %b at stimulus line %0d, expected %b", status_error, line_number + 1, line[128]));
+      end else if (op === OP_HOLD) begin
+        if (line[128])
+          hold_outbound(longint'(line[31:0]));
+        else
+          release_outbound();
       end else if (op === OP_DONE) begin
         if (packets_done[int'(line[128])] != int'(line[31:0]))
           fail($sformatf("slot %0d has finished %0d packets at stimulus line %0d, expected %0d",
@@ -531,9 +681,19 @@
     end
 
     in_valid = 1'b0;
+    if (ready_held)
+      release_outbound();
     case_running = 1'b0;
   endtask
 
+  function automatic int line_fate(input logic [143:0] line);
+    if (!case_marked)
+      return FATE_UNKNOWN;
+    if (line[130])
+      return FATE_CLEAR;
+    return line[129] ? FATE_DROPPED : FATE_KEPT;
+  endfunction
+
   // RESET SEQUENCES
   // Drops rst_n at the next edge; the release process raises it after length edges.
   task automatic start_reset(input int length);
@@ -556,7 +716,7 @@
 
   // An unknown packet type is dropped, so status_error must be high by the fourth edge after its beat
   task automatic send_unknown_packet();
-    send_beat({112'h0, 16'h000F}, 1'b1);
+    send_beat({112'h0, 16'h000F}, 1'b1, FATE_DROPPED);
     in_valid = 1'b0;
     repeat (4) @(negedge clk);
     if (status_error !== 1'b1)
@@ -760,6 +920,124 @@
     end
   endtask
 
+  // CLEAR
+  task automatic run_clear();
+    bit same;
+
+    watchdog_cycles = 400000;
+
+    // drops and CLEARs back to back, so they meet at every spacing
+    run_case("clear");
+    $display("clear: drops at C - 2, C - 1 and C + 1 seen %0d, %0d and %0d times",
+             drops_two_before, drops_one_before, drops_one_after);
+    if (drops_two_before == 0 || drops_one_before == 0 || drops_one_after == 0)
+      fail("a drop two edges before, one edge before or one edge after a CLEAR never happened");
+
+    // CLEARs while both slots fold and while out_ready holds the outbound stream
+    reset_now(MINIMUM_RESET);
+    clears_held = 0;
+    outbound_edges.delete();
+    record_outbound = 1'b1;
+    run_case("clear_fold");
+    $display("clear: %0d CLEARs taken while out_ready held an outbound beat", clears_held);
+    if (clears_held == 0)
+      fail("no CLEAR was taken while out_ready held the outbound stream");
+    reference_edges = outbound_edges;
+
+    // Without its CLEARs the case must send every outbound beat at the same edge.
+    reset_now(MINIMUM_RESET);
+    outbound_edges.delete();
+    clears_skipped = 1'b1;
+    check_status = 1'b0;
+    run_case("clear_fold");
+    check_status = 1'b1;
+    clears_skipped = 1'b0;
+    record_outbound = 1'b0;
+    same = outbound_edges.size() == reference_edges.size();
+    for (int index = 0; same && index < reference_edges.size(); index++) begin
+      if (outbound_edges[index] != reference_edges[index]) begin
+        fail($sformatf("outbound beat %0d taken %0d edges into the case with its CLEARs, %0d without them",
+                       index, reference_edges[index], outbound_edges[index]));
+        same = 1'b0;
+      end
+    end
+    if (outbound_edges.size() != reference_edges.size())
+      fail($sformatf("%0d outbound beats with the CLEARs, %0d without them", reference_edges.size(), outbound_edges.size()));
+    else if (same)
+      $display("clear: %0d outbound beats at the same edges without the CLEARs", reference_edges.size());
+
+    // random gaps and out_ready
+    reset_now(MINIMUM_RESET);
+    random_gaps = 1'b1;
+    ready_mode = READY_RANDOM;
+    run_case("clear");
+    random_gaps = 1'b0;
+    ready_mode = READY_HIGH;
+  endtask
+
+  task automatic run_clear_reset();
+    int clear_line;
+    int data_line;
+    bit header;
+
+    watchdog_cycles = 400000;
+
+    // a CLEAR as the first beat after reset, with the flag high before it
+    send_unknown_packet();
+    reset_now(MINIMUM_RESET);
+    run_case("clear_first");
+
+    // and after a reset that cut a DATA packet
+    load_case("clear_first");
+    data_line = -1;
+    header = 1'b1;
+    for (int line_number = 0; stimulus[line_number][143:136] !== OP_END; line_number++) begin
+      if (stimulus[line_number][143:136] === OP_BEAT) begin
+        if (header && stimulus[line_number][3:0] == 4'd4 && data_line < 0)
+          data_line = line_number;
+        header = stimulus[line_number][128] === 1'b1;
+      end
+    end
+    if (data_line < 0) begin
+      fail("clear_first has no DATA packet");
+      return;
+    end
+    check_status = 1'b0;
+    cut_line = data_line + 20;
+    run_case("clear_first");
+    check_status = 1'b1;
+    if (!case_aborted)
+      fail("the reset never cut the DATA packet");
+    await_release();
+    run_case("clear_first");
+
+    // resets whose first low edge E is from two edges before the CLEAR to two edges after it
+    load_case("clear_cut");
+    clear_line = -1;
+    for (int line_number = 0; stimulus[line_number][143:136] !== OP_END; line_number++)
+      if (stimulus[line_number][143:136] === OP_BEAT && stimulus[line_number][130] && clear_line < 0)
+        clear_line = line_number;
+    if (clear_line < 2) begin
+      fail("clear_cut has no CLEAR two beats into it");
+      return;
+    end
+    for (int offset = -2; offset <= 2; offset++) begin
+      send_unknown_packet();
+      check_status = 1'b0;
+      cut_line = clear_line + offset;
+      run_case("clear_cut");
+      check_status = 1'b1;
+      if (!case_aborted)
+        fail($sformatf("the reset never cut clear_cut at line %0d", clear_line + offset + 1));
+      else if (clear_edge - reset_fall_edge != -longint'(offset))
+        fail($sformatf("CLEAR taken at edge %0d, reset from edge %0d, expected E - C = %0d",
+                       clear_edge, reset_fall_edge, offset));
+      in_valid = 1'b0;
+      await_release();
+      run_case("clear_cut");
+    end
+  endtask
+
   // MAIN
   initial begin
     rst_n = 1'b0;
@@ -774,6 +1052,7 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    void'($value$plusargs("cases=%s", case_folder));
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     // reset at the minimum length from power-up
@@ -798,6 +1077,10 @@
       run_reset_sweep();
     else if (test_name == "reset_min")
       run_reset_min();
+    else if (test_name == "clear")
+      run_clear();
+    else if (test_name == "clear_reset")
+      run_clear_reset();
     else
       fail($sformatf("unknown test %s", test_name));
 
