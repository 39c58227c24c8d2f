`timescale 1ns/1ps

module carlow_fri_tb;

  // Same as the default of carlow_fri, which the bench never overrides
  localparam int LANES = 2;
  localparam int SCAN_CHAINS = 16 + 8 * LANES;

  localparam int CASE_DEPTH = 1 << 17;         // lines of one case file
  localparam int MINIMUM_RESET = 4;            // edges with rst_n low
  localparam int QUIET_CYCLES = 200;
  localparam int STALL_LIMIT = 60000;          // cycles without a beat on either stream
  localparam int MAX_FAILURES = 8;

  // STIMULUS AND EXPECT OPCODES
  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_STATUS = 8'h03;
  localparam logic [7:0] OP_DONE = 8'h04;      // packets one slot has finished so far
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [143:0] EMPTY_LINE = {8'hEE, 136'h0};

  // OUT_READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROP = 2;               // one low cycle at one beat position of every packet
  localparam int READY_STALL = 3;              // random drops and long stalls

  // DUT
  logic                   clk;
  logic                   rst_n;
  logic                   in_valid;
  logic                   in_ready;
  logic [127:0]           in_data;
  logic                   in_last;
  logic                   out_valid;
  logic                   out_ready;
  logic [127:0]           out_data;
  logic                   out_last;
  logic                   status_error;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  carlow_fri dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .status_error (status_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RUN STATE
  string        test_name;
  int           seed;
  int           failures = 0;
  bit           finished = 1'b0;
  longint       cycle = 0;
  longint       watchdog_cycles = 400000;
  longint       last_progress = 0;
  int           ready_mode = READY_HIGH;
  bit           random_gaps = 1'b0;
  int           drop_position = 0;
  logic [63:0]  gap_state = 64'h9E3779B97F4A7C15;
  logic [63:0]  ready_state = 64'hD1B54A32D192ED03;

  // RESET TRACKING
  logic [15:0]  reset_history = '1;            // bit k is rst_n at edge cycle - k
  int           resets_seen = 0;
  longint       reset_fall_edge = 0;
  longint       reset_rise_edge = 0;
  int           low_edges = 0;
  int           reset_length = MINIMUM_RESET;
  bit           settled = 1'b0;
  logic         status_previous = 1'b0;

  // CASE AND SCOREBOARD
  string        case_name = "";
  logic [143:0] stimulus [CASE_DEPTH];
  logic [143:0] expected [CASE_DEPTH];
  int           expect_queue0 [$];
  int           expect_queue1 [$];
  int           packets_done [2] = '{0, 0};
  int           packets_popped [2] = '{0, 0};
  int           packets_started = 0;
  bit           in_packet = 1'b0;
  bit           packet_bad = 1'b0;
  int           packet_slot = 0;
  int           expect_index = -1;
  int           beat_position = 0;
  longint       round1_headers [$];
  real          round1_times [$];
  int           case_resets = 0;
  bit           case_running = 1'b0;
  bit           case_aborted = 1'b0;
  bit           check_status = 1'b1;
  int           cut_line = -1;
  longint       access_edge = 0;
  longint       beats_in = 0;
  longint       beats_out = 0;

  // OUTBOUND PROTOCOL STATE
  bit           out_waiting = 1'b0;
  bit           out_continuing = 1'b0;
  logic [127:0] held_data;
  logic         held_last;

  // REPORTING
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    failures++;
    $display("BENCH FAIL t=%0.3f ns edge %0d case %s: %s", $realtime, cycle, case_name, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endfunction

  // PSEUDO-RANDOM SOURCES
  // Two separate xorshift states keep the gap and ready patterns independent of process order
  function automatic int unsigned random_gap(input int unsigned bound);
    gap_state ^= gap_state << 13;
    gap_state ^= gap_state >> 7;
    gap_state ^= gap_state << 17;
    return gap_state[40:9] % bound;
  endfunction

  function automatic int unsigned random_ready(input int unsigned bound);
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 7;
    ready_state ^= ready_state << 17;
    return ready_state[40:9] % bound;
  endfunction

  // EDGE MONITOR
  // Every check samples at the rising edge, where the bench inputs set at the falling edge are stable.
  always @(posedge clk) begin
    bit port_open;
    bit taken;

    cycle = cycle + 1;
    reset_history = {reset_history[14:0], rst_n === 1'b1};
    if (!reset_history[0] && reset_history[1]) begin
      resets_seen++;
      reset_fall_edge = cycle;
    end
    if (reset_history[0] && !reset_history[1])
      reset_rise_edge = cycle;
    low_edges = reset_history[0] ? 0 : low_edges + 1;
    if (!settled && reset_rise_edge > reset_fall_edge && cycle >= reset_rise_edge + 4)
      settled = 1'b1;

    // watchdogs
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (case_running && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no beat on either stream for %0d cycles, %0d and %0d packets done in slots 0 and 1, %0d and %0d still expected",
                     STALL_LIMIT, packets_done[0], packets_done[1], expect_queue0.size(), expect_queue1.size()));
      finish_run();
    end

    // ports against the reset timing
    // in_ready is low from E+3 to F+3, where E and F are the edges that sample rst_n falling and rising
    port_open = reset_history[3] && reset_history[4];
    if (cycle >= 4) begin
      if (in_ready !== port_open)
        fail($sformatf("in_ready is %b, expected %b (rst_n last sampled low at edge %0d, high again at edge %0d)",
                       in_ready, port_open, reset_fall_edge, reset_rise_edge));
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      else if (!(port_open && reset_history[5]) && out_valid !== 1'b0)
        fail($sformatf("out_valid is high in reset (rst_n sampled low at edge %0d)", reset_fall_edge));
    end
    if (cycle >= 5) begin
      if ($isunknown(status_error))
        fail("status_error is unknown");
      else if (!(reset_history[4] && reset_history[5]) && status_error !== 1'b0)
        fail($sformatf("status_error still high after reset (rst_n sampled low at edge %0d)", reset_fall_edge));
      else if (status_previous === 1'b1 && status_error === 1'b0 && (&reset_history[4:1]))
        fail("status_error fell outside reset");
    end
    status_previous = status_error;
    if (settled && $isunknown(out_last))
      fail("out_last is unknown");

    // inbound stream
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      beats_in++;
      last_progress = cycle;
    end

    // outbound stream, judged only once the power-up reset has acted
    taken = out_valid === 1'b1 && out_ready === 1'b1;
    if (!reset_history[3] || cycle < 4) begin
      in_packet = 1'b0;
      beat_position = 0;
      out_waiting = 1'b0;
      out_continuing = 1'b0;
    end else begin
      if (out_waiting && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last))
        fail($sformatf("outbound beat changed while waiting: held data %h last %b, now valid %b data %h last %b",
                       held_data, held_last, out_valid, out_data, out_last));
      else if (out_continuing && out_valid !== 1'b1)
        fail($sformatf("out_valid fell inside a packet at beat %0d", beat_position));
      out_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
      held_last = out_last;
      out_continuing = 1'b0;
      if (taken) begin
        beats_out++;
        last_progress = cycle;
        score_beat();
        out_continuing = in_packet;
      end
    end
  end

  // SCOREBOARD
  function automatic void score_beat();
    logic [143:0] line;
    int slot;

    if (!in_packet) begin
      if ($isunknown(out_data[4])) begin
        fail($sformatf("header with unknown slot bit: %h", out_data));
        slot = 0;
      end else begin
        slot = int'(out_data[4]);
      end
      in_packet = 1'b1;
      packet_bad = 1'b0;
      packet_slot = slot;
      beat_position = 0;
      packets_started++;
      if ((slot == 0 ? expect_queue0.size() : expect_queue1.size()) == 0) begin
        fail($sformatf("unexpected packet: header %h names slot %0d, whose %0d expected packets have all arrived",
                       out_data, slot, packets_popped[slot]));
        expect_index = -1;
      end else begin
        expect_index = slot == 0 ? expect_queue0.pop_front() : expect_queue1.pop_front();
        packets_popped[slot]++;
        if (out_data[6:5] == 2'd0) begin
          round1_headers.push_back(cycle);
          round1_times.push_back($realtime);
        end
      end
    end

    if (expect_index < 0) begin
      if (out_last === 1'b1) begin
        in_packet = 1'b0;
        beat_position = 0;
      end else begin
        beat_position++;
      end
      return;
    end

    line = expected[expect_index];
    if (!packet_bad && (out_data !== line[127:0] || out_last !== line[128])) begin
      fail($sformatf("slot %0d packet %0d (round %0d) beat %0d: expected data %h last %b, got data %h last %b (expect line %0d)",
                     packet_slot, packets_popped[packet_slot], beat_round(), beat_position,
                     line[127:0], line[128], out_data, out_last, expect_index + 1));
      packet_bad = 1'b1;
    end

    // a packet that ends early or late has failed above; a late one is followed to its own out_last
    if (line[128]) begin
      packets_done[packet_slot]++;
      if (out_last === 1'b1) begin
        in_packet = 1'b0;
        beat_position = 0;
      end else begin
        expect_index = -1;
        beat_position++;
      end
    end else if (out_last === 1'b1) begin
      in_packet = 1'b0;
      beat_position = 0;
    end else begin
      expect_index++;
      beat_position++;
    end
  endfunction

  function automatic int beat_round();
    int header;
    header = expect_index - beat_position;
    return int'(expected[header][6:5]) + 1;
  endfunction

  // OUT_READY DRIVER
  longint stall_left = 0;
  int     dropped_packet = -1;

  always @(negedge clk) begin
    int offered_packet;

    case (ready_mode)
      READY_RANDOM:
        out_ready = random_ready(4) != 0;
      READY_DROP: begin
        offered_packet = in_packet ? packets_started - 1 : packets_started;
        if (out_valid === 1'b1 && beat_position == drop_position && dropped_packet != offered_packet) begin
          out_ready = 1'b0;
          dropped_packet = offered_packet;
        end else begin
          out_ready = 1'b1;
        end
      end
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 1'b0;
        end else begin
          if (random_ready(1000) == 0)
            stall_left = 50 + random_ready(1500);
          out_ready = random_ready(6) != 0;
        end
      end
      default:
        out_ready = 1'b1;
    endcase
  end

  // RESET RELEASE
  // rst_n rises at the falling edge after reset_length edges have sampled it low
  always @(negedge clk) begin
    if (rst_n === 1'b0 && low_edges >= reset_length)
      rst_n = 1'b1;
  end

  // CASE LOADING
  task automatic load_case(input string name);
    string stimulus_path;
    string expect_path;
    int line_number;
    int header_line;

    case_name = name;
    stimulus_path = {"tests/cases/", name, ".stim.hex"};
    expect_path = {"tests/cases/", name, ".expect.hex"};
    stimulus[0] = EMPTY_LINE;
    expected[0] = EMPTY_LINE;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expect_path, expected);
    if (stimulus[0] === EMPTY_LINE)
      fail($sformatf("%s is missing or empty", stimulus_path));
    if (expected[0] === EMPTY_LINE)
      fail($sformatf("%s is missing or empty", expect_path));
    if (stimulus[0] === EMPTY_LINE || expected[0] === EMPTY_LINE) begin
      finish_run();
      return;
    end

    line_number = 0;
    while (line_number < CASE_DEPTH && stimulus[line_number][143:136] !== OP_END)
      line_number++;
    if (line_number == CASE_DEPTH) begin
      fail($sformatf("%s has no END line", stimulus_path));
      finish_run();
      return;
    end

    expect_queue0.delete();
    expect_queue1.delete();
    line_number = 0;
    while (line_number < CASE_DEPTH && expected[line_number][143:136] !== OP_END) begin
      header_line = line_number;
      if (expected[header_line][4])
        expect_queue1.push_back(header_line);
      else
        expect_queue0.push_back(header_line);
      while (line_number < CASE_DEPTH - 1 && expected[line_number][143:136] === OP_BEAT && expected[line_number][128] !== 1'b1)
        line_number++;
      if (expected[line_number][143:136] !== OP_BEAT || line_number == CASE_DEPTH - 1) begin
        fail($sformatf("%s line %0d: packet from line %0d has no last beat", expect_path, line_number + 1, header_line + 1));
        finish_run();
        return;
      end
      line_number++;
    end

    packets_done[0] = 0;
    packets_done[1] = 0;
    packets_popped[0] = 0;
    packets_popped[1] = 0;
    packets_started = 0;
    dropped_packet = -1;
    round1_headers.delete();
    round1_times.delete();
  endtask

  // INBOUND DRIVER
  // Starts and ends at a falling edge, after which the next edge samples what the bench set.
  task automatic send_beat(input logic [127:0] data, input logic last);
    bit accepted;

    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    forever begin
      accepted = in_ready === 1'b1;
      @(negedge clk);
      if (accepted) begin
        if (access_edge != 0 && cycle != access_edge)
          fail($sformatf("first beat after reset taken at edge %0d, expected edge %0d", cycle, access_edge));
        access_edge = 0;
        break;
      end
      if (resets_seen != case_resets) begin
        case_aborted = 1'b1;
        break;
      end
    end
  endtask

  task automatic idle_cycles(input longint count);
    in_valid = 1'b0;
    for (longint index = 0; index < count && !case_aborted; index++) begin
      @(negedge clk);
      if (resets_seen != case_resets)
        case_aborted = 1'b1;
    end
  endtask

  task automatic wait_packets(input int slot, input int count, input int line_number);
    in_valid = 1'b0;
    while (packets_done[slot] < count && !case_aborted) begin
      @(negedge clk);
      if (resets_seen != case_resets)
        case_aborted = 1'b1;
    end
  endtask

  task automatic wait_drained();
    in_valid = 1'b0;
    while ((expect_queue0.size() != 0 || expect_queue1.size() != 0 || in_packet) && !case_aborted) begin
      @(negedge clk);
      if (resets_seen != case_resets)
        case_aborted = 1'b1;
    end
  endtask

  // CASE RUNNER
  task automatic run_case(input string name);
    int line_number;
    logic [143:0] line;
    logic [7:0] op;

    load_case(name);
    if (finished)
      return;
    case_resets = resets_seen;
    case_aborted = 1'b0;
    case_running = 1'b1;
    last_progress = cycle;
    line_number = 0;
    if (stimulus[0][143:136] !== OP_BEAT)
      access_edge = 0;

    while (!case_aborted) begin
      line = stimulus[line_number];
      op = line[143:136];
      if (op === OP_BEAT) begin
        if (random_gaps && random_gap(4) == 0)
          idle_cycles(1 + random_gap(6));
        if (line_number == cut_line) begin
          rst_n = 1'b0;
          cut_line = -1;
        end
        if (!case_aborted)
          send_beat(line[127:0], line[128]);
      end else if (op === OP_IDLE) begin
        idle_cycles(longint'(line[31:0]));
      end else if (op === OP_WAIT) begin
        wait_packets(int'(line[128]), int'(line[31:0]), line_number + 1);
      end else if (op === OP_STATUS) begin
        idle_cycles(8);
        if (!case_aborted && check_status && status_error !== line[128])
          fail($sformatf("status_error is %b at stimulus line %0d, expected %b", status_error, line_number + 1, line[128]));
      end else if (op === OP_DONE) begin
        if (packets_done[int'(line[128])] != int'(line[31:0]))
          fail($sformatf("slot %0d has finished %0d packets at stimulus line %0d, expected %0d",
                         int'(line[128]), packets_done[int'(line[128])], line_number + 1, int'(line[31:0])));
      end else if (op === OP_END) begin
        wait_drained();
        idle_cycles(QUIET_CYCLES);
        if (!case_aborted && check_status && status_error !== line[128])
          fail($sformatf("status_error is %b at the end, expected %b", status_error, line[128]));
        break;
      end else begin
        fail($sformatf("unknown op %h at stimulus line %0d", op, line_number + 1));
        break;
      end
      line_number++;
    end

    in_valid = 1'b0;
    case_running = 1'b0;
  endtask

  // RESET SEQUENCES
  // Drops rst_n at the next edge; the release process raises it after length edges.
  task automatic start_reset(input int length);
    reset_length = length;
    rst_n = 1'b0;
  endtask

  // Waits until the falling edge after F+3, so that a beat set there is taken at F+4.
  task automatic await_release();
    while (!(reset_rise_edge > reset_fall_edge && cycle >= reset_rise_edge + 3))
      @(negedge clk);
    access_edge = reset_rise_edge + 4;
  endtask

  task automatic reset_now(input int length);
    start_reset(length);
    @(negedge clk);
    await_release();
  endtask

  // An unknown packet type is dropped, so status_error must be high by the fourth edge after its beat
  task automatic send_unknown_packet();
    send_beat({112'h0, 16'h000F}, 1'b1);
    in_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (status_error !== 1'b1)
      fail("status_error is not high four edges after a dropped packet");
  endtask

  // FIGURES
  // The window between the first and last round-1 headers is also printed in ns, as the span of sustained activity
  task automatic report_fold_rate(input string figure, input string window, input int cosets, input int gathers, input real goal);
    longint span;
    int slices;
    real coset_cycles;
    real idle_frames;

    slices = round1_headers.size();
    if (slices < 2) begin
      fail($sformatf("%s needs two round-1 headers, saw %0d", figure, slices));
      return;
    end
    span = round1_headers[slices - 1] - round1_headers[0];
    coset_cycles = real'(span) * LANES / (real'(cosets) * (slices - 1));
    idle_frames = real'(span) * LANES / 64.0 - real'(gathers) * (slices - 1);
    $display("FIGURE %s %0.1f", figure, coset_cycles);
    $display("FIGURE %s_from_ns %0.3f", window, round1_times[0]);
    $display("FIGURE %s_to_ns %0.3f", window, round1_times[slices - 1]);
    $display("%s: %0d slices, round-1 headers at edges %0d and %0d, lane-idle frames %0.1f",
             figure, slices, round1_headers[0], round1_headers[slices - 1], idle_frames);
    if (coset_cycles > goal)
      $display("GOAL MISSED %s %0.1f is above %0.1f", figure, coset_cycles, goal);
  endtask

  // RUNS
  task automatic run_workload();
    watchdog_cycles = 200000;
    run_case("workload8");
    report_fold_rate("arity8_coset_cycles", "arity8", 292, 292, 66.0);
    run_case("workload4");
    report_fold_rate("arity4_coset_cycles", "arity4", 672, 336, 33.0);
  endtask

  task automatic run_random();
    string name;

    watchdog_cycles = 1000000;
    name = (seed % 2 == 1) ? "random1" : "random2";
    gap_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    ready_state ^= 64'(seed) * 64'h94D049BB133111EB;
    random_gaps = 1'b1;
    ready_mode = READY_RANDOM;
    run_case(name);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 1000000;
    ready_mode = READY_DROP;
    for (int position = 0; position < 9; position++) begin
      drop_position = position;
      run_case("short");
    end
    ready_mode = READY_STALL;
    run_case("random2");
  endtask

  task automatic run_reload();
    watchdog_cycles = 400000;
    run_case("stale_challenge");
    reset_now(MINIMUM_RESET);
    run_case("early_config");
  endtask

  // Cuts the case in progress by a reset while the beat at position of its packet-th packet is offered
  task automatic cut_outbound(input int packet, input int position);
    do begin
      @(negedge clk);
      if (out_valid === 1'b1 && (in_packet ? packets_started - 1 : packets_started) == packet && beat_position == position) begin
        start_reset(MINIMUM_RESET);
        return;
      end
    end while (case_running);
    fail($sformatf("reset never cut packet %0d at beat %0d", packet, position));
  endtask

  // Resets after delay cycles of the case, whatever it is doing then
  task automatic cut_after(input longint delay);
    longint start;

    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start >= delay) begin
        start_reset(MINIMUM_RESET);
        return;
      end
    end while (case_running);
  endtask

  task automatic run_reset_sweep();
    int data_lines [$];
    int line_number;
    bit header_next;
    int cut_count = 0;

    watchdog_cycles = 2000000;

    // beats of the DATA packet in the short case
    load_case("short");
    header_next = 1'b1;
    line_number = 0;
    while (stimulus[line_number][143:136] !== OP_END) begin
      if (stimulus[line_number][143:136] === OP_BEAT) begin
        if (header_next && stimulus[line_number][3:0] == 4'd4 && data_lines.size() == 0) begin
          data_lines.push_back(line_number);
        end else if (data_lines.size() != 0 && stimulus[data_lines[data_lines.size() - 1]][128] !== 1'b1) begin
          data_lines.push_back(line_number);
        end
        header_next = stimulus[line_number][128] === 1'b1;
      end
      line_number++;
    end
    if (data_lines.size() == 0) begin
      fail("short case has no DATA packet");
      return;
    end

    // cut at every beat of the inbound DATA packet
    // Odd cuts keep the stale beat offered through the reset, even ones drop in_valid.
    for (int cut = 0; cut < data_lines.size(); cut++) begin
      send_unknown_packet();
      check_status = 1'b0;
      cut_line = data_lines[cut];
      run_case("short");
      check_status = 1'b1;
      if (!case_aborted)
        fail($sformatf("inbound cut at DATA beat %0d did not happen", cut));
      if (cut % 2 == 0)
        in_valid = 1'b0;
      await_release();
      run_case("short");
      cut_count++;
    end

    // cut at every beat of both outbound packets, with out_ready high and then random
    for (int packet = 0; packet < 2; packet++) begin
      for (int position = 0; position < (packet == 0 ? 9 : 3); position++) begin
        for (int pattern = READY_HIGH; pattern <= READY_RANDOM; pattern++) begin
          send_unknown_packet();
          check_status = 1'b0;
          ready_mode = pattern;
          fork
            run_case("short");
            cut_outbound(packet, position);
          join
          ready_mode = READY_HIGH;
          check_status = 1'b1;
          await_release();
          run_case("short");
          cut_count++;
        end
      end
    end
    $display("reset sweep: %0d cuts", cut_count);
  endtask

  task automatic run_reset_min();
    longint span;

    watchdog_cycles = 1000000;

    // alone, from idle
    span = cycle;
    run_case("short");
    span = cycle - span;
    reset_now(MINIMUM_RESET);
    run_case("short");

    // back to back, with 1 to 5 edges between
    for (int gap = 1; gap <= 5; gap++) begin
      start_reset(MINIMUM_RESET);
      @(negedge clk);
      while (!(reset_rise_edge > reset_fall_edge && cycle >= reset_rise_edge + gap - 1))
        @(negedge clk);
      reset_now(MINIMUM_RESET);
      run_case("short");
    end

    // a long reset
    reset_now(37);
    run_case("short");

    // at spread points of a case, mostly while folding
    for (int point = 0; point < 16; point++) begin
      send_unknown_packet();
      check_status = 1'b0;
      fork
        run_case("short");
        cut_after(longint'(7 + point * (span - QUIET_CYCLES) / 16));
      join
      check_status = 1'b1;
      await_release();
      run_case("short");
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // reset at the minimum length from power-up
    // The block's registers hold power-up values until this reset has reached
    // them, so its own assertions are judged only from then on.
    $assertoff;
    @(negedge clk);
    await_release();
    $asserton;

    if (test_name == "workload")
      run_workload();
    else if (test_name == "random")
      run_random();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "errors")
      run_case("errors");
    else if (test_name == "reload")
      run_reload();
    else if (test_name == "reset")
      run_reset_sweep();
    else if (test_name == "reset_min")
      run_reset_min();
    else
      fail($sformatf("unknown test %s", test_name));

    $display("%0d beats in, %0d beats out, %0d cycles", beats_in, beats_out, cycle);
    finish_run();
  end

endmodule
