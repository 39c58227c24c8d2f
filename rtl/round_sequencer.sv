// Slot states, round contexts and the lane gather schedule.
module round_sequencer
  import carlow_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // PARSER REQUESTS
  input  logic            config_write,
  input  logic [3:0]      config_log_length,
  input  logic [1:0]      config_rounds,
  input  logic [2:0]      config_arity8,
  input  logic            inverses_done,
  input  logic            challenge_write,
  input  logic            load_start,
  input  logic            load_done,
  input  logic            drop_free,
  input  logic            packet_slot,
  input  logic [1:0]      packet_round,
  input  logic [127:0]    challenge_beta,

  // SLOT VIEW
  output logic [1:0][2:0] slot_state,
  output logic [1:0][3:0] slot_log_length,
  output logic [1:0][1:0] slot_rounds,
  output logic [1:0][11:0] slot_inverse_logs,
  output logic [1:0][2:0] slot_inverses,
  output logic [1:0][2:0] slot_challenges,

  // GATHER ISSUE REGISTER
  output logic            issue_valid,
  output logic            issue_slot,
  output logic [1:0]      issue_lane,
  output logic [1:0]      issue_round,
  output logic            issue_arity8,
  output logic [7:0]      issue_address,
  output logic [8:0]      issue_gathers,
  output logic [2:0]      issue_shift,
  output logic            issue_inverse_memory,
  output logic [7:0]      issue_inverse_address,
  output logic            issue_inverse_half,

  // NEXT GATHER
  output logic            next_issue,
  output logic            next_slot,

  // BETA OF A GATHER
  input  logic [5:0]      beta_select,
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
  assign next_issue = issue_next;
  assign next_slot = pick;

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

  // LOAD START
  // A DATA header moves its slot to LOADING one cycle late, which no packet can observe
  logic loading;
  logic loading_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      loading <= 1'b0;
    else
      loading <= load_start;
  end

  always_ff @(posedge clk) begin
    loading_slot <= packet_slot;
  end

  // SLOT CONTEXTS
  logic [1:0]      slot_arity8_now;
  logic [1:0][8:0] slot_gathers;
  logic [1:0][8:0] gathers_issued;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [2:0] state;
    logic [3:0] log_length;
    logic [1:0] rounds;
    logic [2:0] arity8;
    logic [11:0] inverse_logs;
    logic [11:0] round_logs;
    logic [2:0] inverses;
    logic [2:0] challenges;
    logic [1:0] round;
    logic       round_arity8;
    logic [3:0] output_log;
    logic [2:0] shift;
    logic [8:0] gathers;
    logic [8:0] issued;
    logic [9:0] results;
    logic [9:0] last_result;

    logic       mine;
    logic       picked;
    logic       finish;
    logic       enter;
    logic       last_round;
    logic [1:0] entry_round;
    logic [3:0] entry_log_size;
    logic       entry_arity8;
    logic [3:0] entry_output_log;
    logic [2:0] state_next;
    logic       counted;
    logic       waiting;
    logic       config_clk;
    logic       context_clk;

    assign slot_state[slot] = state;
    assign slot_log_length[slot] = log_length;
    assign slot_rounds[slot] = rounds;
    assign slot_inverse_logs[slot] = inverse_logs;
    assign slot_inverses[slot] = inverses;
    assign slot_challenges[slot] = challenges;
    assign slot_round[slot] = round;
    assign slot_output_log[slot] = output_log;
    assign slot_shift[slot] = shift;
    assign slot_arity8_now[slot] = round_arity8;
    assign slot_gathers[slot] = gathers;
    assign gathers_issued[slot] = issued;
    assign round_finish[slot] = finish;

    assign mine = packet_slot == 1'(slot);
    assign picked = issue_next & (pick == 1'(slot));
    assign last_round = {1'b0, round} == {1'b0, rounds} - 3'd1;
    assign counted = counted_write & (counted_slot == 1'(slot));
    assign finish = (state == SLOT_FOLDING) & counted & (results == last_result);

    always_ff @(posedge clk) begin
      if (!rst_n)
        waiting <= 1'b0;
      else
        waiting <= ((state == SLOT_READY) | (state == SLOT_FOLDING)) & round_bit(challenges, round) & (issued != gathers) & ~picked;
    end

    assign eligible[slot] = waiting;

    // Next state
    always_comb begin
      state_next = state;
      enter = 1'b0;
      case (state)
        SLOT_FREE:
          if (config_write & mine)
            state_next = SLOT_CONFIGURED;
        SLOT_CONFIGURED:
          if (drop_free & mine)
            state_next = SLOT_FREE;
          else if (loading & (loading_slot == 1'(slot)))
            state_next = SLOT_LOADING;
        SLOT_LOADING:
          if (load_done & mine) begin
            state_next = SLOT_READY;
            enter = 1'b1;
          end else if (drop_free & mine) begin
            state_next = SLOT_FREE;
          end
        SLOT_READY:
          if (picked)
            state_next = SLOT_FOLDING;
        SLOT_FOLDING:
          if (finish)
            state_next = SLOT_DRAINING;
        SLOT_DRAINING:
          if (drain_done & (drain_slot == 1'(slot))) begin
            state_next = last_round ? SLOT_FREE : SLOT_READY;
            enter = ~last_round;
          end
        default:
          state_next = SLOT_FREE;
      endcase
    end

    // Context of the round being entered
    assign entry_round = (state == SLOT_LOADING) ? 2'd0 : round + 2'd1;
    always_comb begin
      case (entry_round)
        2'd0: entry_log_size = round_logs[3:0];
        2'd1: entry_log_size = round_logs[7:4];
        default: entry_log_size = round_logs[11:8];
      endcase
    end

    assign entry_arity8 = round_bit(arity8, entry_round);
    assign entry_output_log = entry_log_size - arity_log(entry_arity8);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLOT_FREE;
        inverses <= 3'b000;
        challenges <= 3'b000;
      end else begin
        state <= state_next;
        if (state == SLOT_FREE) begin
          inverses <= 3'b000;
          challenges <= 3'b000;
        end else begin
          if (inverses_done & mine)
            inverses[packet_round] <= 1'b1;
          if (challenge_write & mine)
            challenges[packet_round] <= 1'b1;
        end
      end
    end

    // Configuration registers
    clock_gate u_config_gate (
      .clk         (clk),
      .enable      ((config_write & mine) | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      log_length <= config_log_length;
      rounds <= config_rounds;
      arity8 <= config_arity8;
      for (int index = 0; index < 3; index++) begin
        round_logs[4 * index +: 4] <= round_log_size(config_log_length, config_arity8[1:0], 2'(index));
        inverse_logs[4 * index +: 4] <= inverse_log_length(round_log_size(config_log_length, config_arity8[1:0], 2'(index)), config_arity8[index]);
      end
    end

    // Round context, loaded as a round is entered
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
      if (!rst_n || ((state != SLOT_READY) & (state != SLOT_FOLDING))) begin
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
    if (!rst_n) begin
      elder <= 1'b0;
    end else if (load_done) begin
      if ((slot_state[~packet_slot] == SLOT_READY) | (slot_state[~packet_slot] == SLOT_FOLDING) | (slot_state[~packet_slot] == SLOT_DRAINING))
        elder <= ~packet_slot;
      else
        elder <= packet_slot;
    end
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
    issue_inverse_memory <= pick_arity8 ? pick_address[1] : pick_address[0];
    issue_inverse_address <= inverse_base(pick_round) | (pick_arity8 ? {2'b00, pick_address[7:2]} : {1'b0, pick_address[7:1]});
    issue_inverse_half <= pick_arity8 & pick_address[0];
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

  // One-hot select, slot-major
  always_comb begin
    beta = '0;
    for (int index = 0; index < 6; index++) begin
      if (beta_select[index])
        beta = beta | beta_store[index / 3][index % 3];
    end
  end

  // ORDER CHECK
  // Every write must land on an address that its slot has already gathered in the round
  write_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_fire |-> (slot_state[write_slot] == SLOT_FOLDING) && ({1'b0, write_address} < gathers_issued[write_slot]));

endmodule
