// Round states and contexts of active slots and the lane gather schedule.
module round_sequencer
  import carlow_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // SLOTS
  input  logic             handoff,
  input  logic             handoff_slot,
  output logic [1:0]       slot_freed,
  input  logic [1:0][1:0]  slot_rounds,
  input  logic [1:0][2:0]  slot_arity8,
  input  logic [1:0][11:0] slot_round_logs,
  input  logic [1:0][2:0]  slot_challenges,

  // CHALLENGE WRITE
  input  logic             challenge_write,
  input  logic             packet_slot,
  input  logic [1:0]       packet_round,
  input  logic [127:0]     challenge_beta,

  // GATHER ISSUE REGISTER
  output logic            issue_valid,
  output logic            issue_slot,
  output logic [1:0]      issue_lane,
  output logic [1:0]      issue_round,
  output logic            issue_arity8,
  output logic [7:0]      issue_address,
  output logic [8:0]      issue_gathers,
  output logic [2:0]      issue_shift,

  // SLOTS THAT MAY BE GATHERED AT THE NEXT EDGE
  output logic [1:0]      next_read,

  // BETA OF A GATHER
  input  logic [3:0][5:0] beta_select,
  output logic [127:0]    beta,

  // SCATTER WRITES
  input  logic            write_fire,
  input  logic            write_slot,
  input  logic [7:0]      write_address,

  // DRAIN
  output logic [1:0]      round_finish,
  output logic [1:0][1:0] slot_round,
  output logic [1:0][3:0] slot_output_log,
  output logic [1:0][2:0] slot_shift,
  input  logic            drain_done,
  input  logic            drain_slot
);

  // FRAME AND LANE SLOTS
  // The slot of lane l comes at frame cycle l * 64 / LANES, decoded one cycle ahead
  logic [5:0] frame;
  logic       lane_hit;
  logic [1:0] hit_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 6'd0;
      lane_hit <= 1'b0;
      hit_lane <= 2'd0;
    end else begin
      frame <= frame + 6'd1;
      lane_hit <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (frame + 6'd1 == 6'((lane * 64) / LANES)) begin
          lane_hit <= 1'b1;
          hit_lane <= 2'(lane);
        end
      end
    end
  end

  // SLOT SELECTION
  // Eligibility is registered and cleared for the cycle after a gather, so a count is never read stale
  // at a lane slot, which come at least 16 cycles apart
  logic [1:0] eligible;
  logic       elder;
  logic       pick;
  logic       issue_next;

  assign pick = (eligible[0] & eligible[1]) ? elder : eligible[1];
  assign issue_next = lane_hit & (eligible != 2'b00);
  assign next_read = lane_hit ? eligible : 2'b00;

  // SCATTER WRITES
  // Results are counted one cycle after their write, which only delays the drain
  logic       counted_write;
  logic       counted_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      counted_write <= 1'b0;
    else
      counted_write <= write_fire;
  end

  always_ff @(posedge clk) begin
    counted_slot <= write_slot;
  end

  // SLOT CONTEXTS
  logic [1:0]      slot_arity8_now;
  logic [1:0][8:0] slot_gathers;
  logic [1:0][8:0] gathers_issued;

  logic [1:0][1:0] slot_state;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [1:0] state;
    logic [1:0] round;
    logic       round_arity8;
    logic [3:0] output_log;
    logic [2:0] shift;
    logic [8:0] gathers;
    logic [8:0] issued;
    logic [9:0] results;
    logic [9:0] last_result;
    logic       freed;

    logic       picked;
    logic       finish;
    logic       enter;
    logic       last_round;
    logic [1:0] entry_round;
    logic [3:0] entry_log_size;
    logic       entry_arity8;
    logic [3:0] entry_output_log;
    logic [1:0] state_next;
    logic       counted;
    logic       waiting;
    logic       context_clk;

    assign slot_state[slot] = state;
    assign slot_round[slot] = round;
    assign slot_output_log[slot] = output_log;
    assign slot_shift[slot] = shift;
    assign slot_arity8_now[slot] = round_arity8;
    assign slot_gathers[slot] = gathers;
    assign gathers_issued[slot] = issued;
    assign round_finish[slot] = finish;
    assign slot_freed[slot] = freed;

    assign picked = issue_next & (pick == 1'(slot));
    assign last_round = {1'b0, round} == {1'b0, slot_rounds[slot]} - 3'd1;
    assign counted = counted_write & (counted_slot == 1'(slot));
    assign finish = (state == ROUND_FOLDING) & counted & (results == last_result);

    always_ff @(posedge clk) begin
      if (!rst_n)
        waiting <= 1'b0;
      else
        waiting <= ((state == ROUND_READY) | (state == ROUND_FOLDING)) & round_bit(slot_challenges[slot], round) & (issued != gathers) & ~picked;
    end

    assign eligible[slot] = waiting;

    // Next state
    always_comb begin
      state_next = state;
      enter = 1'b0;
      case (state)
        ROUND_IDLE:
          if (handoff & (handoff_slot == 1'(slot))) begin
            state_next = ROUND_READY;
            enter = 1'b1;
          end
        ROUND_READY:
          if (picked)
            state_next = ROUND_FOLDING;
        ROUND_FOLDING:
          if (finish)
            state_next = ROUND_DRAINING;
        ROUND_DRAINING:
          if (drain_done & (drain_slot == 1'(slot))) begin
            state_next = last_round ? ROUND_IDLE : ROUND_READY;
            enter = ~last_round;
          end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ROUND_IDLE;
        freed <= 1'b0;
      end else begin
        state <= state_next;
        freed <= (state == ROUND_DRAINING) & (state_next == ROUND_IDLE);
      end
    end

    // Context of the round being entered
    assign entry_round = (state == ROUND_IDLE) ? 2'd0 : round + 2'd1;
    assign entry_arity8 = round_bit(slot_arity8[slot], entry_round);
    assign entry_output_log = entry_log_size - arity_log(entry_arity8);

    always_comb begin
      case (entry_round)
        2'd0: entry_log_size = slot_round_logs[slot][3:0];
        2'd1: entry_log_size = slot_round_logs[slot][7:4];
        default: entry_log_size = slot_round_logs[slot][11:8];
      endcase
    end

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (enter | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      round <= entry_round;
      round_arity8 <= entry_arity8;
      output_log <= entry_output_log;
      shift <= (entry_output_log > 4'd3) ? 3'(entry_output_log - 4'd3) : 3'd0;
      gathers <= 9'd1 << (entry_log_size - 4'd3);
      last_result <= ~(10'h3ff << entry_output_log);
    end

    // Round counters
    // Both counts rest at zero outside READY and FOLDING, so a round always starts from zero
    always_ff @(posedge clk) begin
      if (!rst_n || ((state != ROUND_READY) & (state != ROUND_FOLDING))) begin
        issued <= 9'd0;
        results <= 10'd0;
      end else begin
        if (picked)
          issued <= issued + 9'd1;
        if (counted)
          results <= results + 10'd1;
      end
    end
  end

  // ELDER SLICE
  // The slice that finished loading first keeps the lanes, so the younger one fills only the idle lane slots
  always_ff @(posedge clk) begin
    if (!rst_n)
      elder <= 1'b0;
    else if (handoff)
      elder <= (slot_state[~handoff_slot] != ROUND_IDLE) ? ~handoff_slot : handoff_slot;
  end

  // ISSUE REGISTER
  logic [7:0] pick_address;
  logic       pick_arity8;
  logic [1:0] pick_round;

  assign pick_address = gathers_issued[pick][7:0];
  assign pick_arity8 = slot_arity8_now[pick];
  assign pick_round = slot_round[pick];

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_next;
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_next | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot <= pick;
    issue_lane <= hit_lane;
    issue_round <= pick_round;
    issue_arity8 <= pick_arity8;
    issue_address <= pick_address;
    issue_gathers <= slot_gathers[pick];
    issue_shift <= slot_shift[pick];
  end

  // CHALLENGES
  logic [1:0][2:0][127:0] beta_store;

  for (genvar slot = 0; slot < 2; slot++) begin : g_beta_slot
    for (genvar round = 0; round < 3; round++) begin : g_beta_round
      logic [127:0] value;
      logic         beta_clk;
      logic         beta_load;

      assign beta_store[slot][round] = value;

      assign beta_load = challenge_write & (packet_slot == 1'(slot)) & (packet_round == 2'(round));

      clock_gate u_beta_gate (
        .clk         (clk),
        .enable      (beta_load | ~rst_n),
        .test_enable (scan_en),
        .clk_gated   (beta_clk)
      );

      always_ff @(posedge beta_clk) begin
        value <= challenge_beta;
      end
    end
  end

  // One-hot select, slot-major, one copy per word
  always_comb begin
    beta = '0;
    for (int word = 0; word < 4; word++) begin
      for (int index = 0; index < 6; index++) begin
        if (beta_select[word][index])
          beta[32 * word +: 32] = beta[32 * word +: 32] | beta_store[index / 3][index % 3][32 * word +: 32];
      end
    end
  end

  // ORDER CHECK
  // Every write must land on an address that its slot has already gathered in the round
  write_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_fire |-> (slot_state[write_slot] == ROUND_FOLDING) && ({1'b0, write_address} < gathers_issued[write_slot]));

endmodule
