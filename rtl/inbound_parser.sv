// Inbound stream port register and packet parser.
module inbound_parser
  import carlow_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_sync_n,
  input  logic            units_ready,
  input  logic            scan_en,

  // INBOUND STREAM
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [127:0]    in_data,
  input  logic            in_last,

  // SLOTS
  input  logic [1:0]       slot_freed,
  output logic [1:0][1:0]  slot_rounds,
  output logic [1:0][2:0]  slot_arity8,
  output logic [1:0][11:0] slot_round_logs,
  output logic [1:0][2:0]  slot_challenges,
  output logic             handoff,
  output logic             handoff_slot,

  // CHALLENGE WRITE
  output logic             challenge_write,
  output logic             packet_slot,
  output logic [1:0]       packet_round,
  output logic [127:0]     beat_data,

  // PAYLOAD WRITES
  output logic            load_write,
  output logic [3:0]      load_bank,
  output logic [7:0]      load_address,
  output logic            inverse_write,
  output logic [7:0]      inverse_address,

  output logic            drop_pulse
);

  // PORT REGISTERS
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic         port_clk;

  always_ff @(posedge clk) begin
    in_ready <= rst_sync_n & units_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid & in_ready;
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
    port_last <= in_last;
  end

  // DECODE REGISTERS
  // Checks that need only the beat itself are registered here, so the stage that meets the slot
  // states starts from flags
  logic       beat_valid;
  logic       beat_last;
  logic       beat_noncanonical;
  logic       length_zero;
  logic       length_one;
  logic       length_single;
  logic [3:0] length_log;
  logic       config_legal;
  logic       decode_clk;
  logic [3:0] port_log;
  logic [4:0] config_least;
  logic [3:0] port_log_length;
  logic [1:0] port_rounds;
  logic [1:0] port_arity8;

  assign port_log_length = port_data[35:32];
  assign port_rounds = port_data[37:36];
  assign port_arity8 = port_data[39:38];

  always_comb begin
    port_log = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (port_data[16 + position])
        port_log = 4'(position);
    end
  end

  // Smallest log_length for which every configured round reads at least eight elements
  always_comb begin
    config_least = 5'd3;
    if (port_rounds >= 2'd2)
      config_least = config_least + {1'b0, arity_log(port_arity8[0])};
    if (port_rounds == 2'd3)
      config_least = config_least + {1'b0, arity_log(port_arity8[1])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= port_valid;
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (port_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    beat_data <= port_data;
    beat_last <= port_last;
    beat_noncanonical <= element_noncanonical(port_data);
    length_zero <= port_data[31:16] == 16'd0;
    length_one <= port_data[31:16] == 16'd1;
    length_single <= (port_data[31:16] != 16'd0) & ((port_data[31:16] & (port_data[31:16] - 16'd1)) == 16'd0);
    length_log <= port_log;
    config_legal <= (port_rounds != 2'd0) & (port_log_length <= 4'd11) & ({1'b0, port_log_length} >= config_least);
  end

  // PACKET REGISTERS
  logic        in_packet;
  logic [3:0]  packet_type;
  logic        packet_ok;
  logic        body_slot;
  logic [15:0] remaining;
  logic [7:0]  count_address;
  logic [2:0]  count_bank;
  logic [7:0]  address_mask;
  logic [7:0]  address_base;

  logic beat_fire;
  logic head_fire;
  logic body_fire;

  // Beats decoded in the first reset cycle still act, but every unit they reach is cleared on the next edge
  assign beat_fire = beat_valid;
  assign head_fire = beat_fire & ~in_packet;
  assign body_fire = beat_fire & in_packet;

  // HEADER FIELDS
  logic [3:0]  head_type;
  logic        head_slot;
  logic [1:0]  head_round;
  logic [15:0] head_length;
  logic [3:0]  head_log_length;
  logic [1:0]  head_rounds;
  logic [2:0]  head_arity8;

  assign head_type = beat_data[3:0];
  assign head_slot = beat_data[4];
  assign head_round = beat_data[6:5];
  assign head_length = beat_data[31:16];
  assign head_log_length = beat_data[35:32];
  assign head_rounds = beat_data[37:36];
  assign head_arity8 = beat_data[40:38];

  // SLOT INTAKE
  // A slot comes back FREE once the sequencer has drained its last round
  logic [1:0][1:0]  intake;
  logic [1:0][3:0]  slot_log_length;
  logic [1:0][11:0] slot_inverse_logs;
  logic [1:0][2:0]  slot_inverses;
  logic             config_write;
  logic             inverses_done;
  logic             load_start;
  logic             load_done;
  logic             drop_free;

  // HEADER CHECKS
  // Every legal length is a power of two, so lengths are compared as exponents. Each slot is checked
  // on its own and the header's slot bit picks the result late.
  logic [1:0] config_ok;
  logic [1:0] inverses_ok;
  logic [1:0] challenge_ok;
  logic [1:0] data_ok;
  logic       header_ok;

  for (genvar slot = 0; slot < 2; slot++) begin : g_check
    logic       round_in_range;
    logic [3:0] inverse_log;
    logic [2:0] rounds_mask;
    logic       all_inverses;

    assign round_in_range = head_round < slot_rounds[slot];

    always_comb begin
      case (head_round)
        2'd0: inverse_log = slot_inverse_logs[slot][3:0];
        2'd1: inverse_log = slot_inverse_logs[slot][7:4];
        default: inverse_log = slot_inverse_logs[slot][11:8];
      endcase
    end

    assign rounds_mask = {slot_rounds[slot] == 2'd3, slot_rounds[slot][1], 1'b1};
    assign all_inverses = &(slot_inverses[slot] | ~rounds_mask);

    assign config_ok[slot] = intake[slot] == INTAKE_FREE;
    assign inverses_ok[slot] = (intake[slot] == INTAKE_CONFIGURED) & round_in_range & (length_log == inverse_log);
    assign challenge_ok[slot] = round_in_range;
    assign data_ok[slot] = (intake[slot] == INTAKE_CONFIGURED) & all_inverses & (length_log == slot_log_length[slot]);
  end

  always_comb begin
    case (head_type)
      TYPE_CONFIG:
        header_ok = config_ok[head_slot] & config_legal & length_zero;
      TYPE_INVERSES:
        header_ok = inverses_ok[head_slot] & length_single;
      TYPE_CHALLENGE:
        header_ok = challenge_ok[head_slot] & length_one;
      TYPE_DATA:
        header_ok = data_ok[head_slot] & length_single;
      default:
        header_ok = 1'b0;
    endcase
  end

  // PAYLOAD CHECKS
  logic noncanonical;
  logic body_end;                    // the beat at hand is the one that length names
  logic body_commit;
  logic challenge_open;
  logic head_drop;
  logic body_drop;

  assign noncanonical = beat_noncanonical;
  assign body_commit = body_fire & beat_last & packet_ok & ~noncanonical & body_end;

  // The slot and its present flag are read on the beta beat, because the slot can come back FREE after the header
  assign challenge_open = (intake[body_slot] != INTAKE_FREE) & ~round_bit(slot_challenges[body_slot], packet_round);

  // SLOT REQUESTS
  // CONFIG is the only packet that ends on its header, so its own checks alone reach the slot state
  assign config_write = head_fire & beat_last & (head_type == TYPE_CONFIG) & config_ok[head_slot] & config_legal & length_zero;
  assign inverses_done = body_commit & (packet_type == TYPE_INVERSES);
  assign challenge_write = body_commit & (packet_type == TYPE_CHALLENGE) & challenge_open;
  assign load_done = body_commit & (packet_type == TYPE_DATA);
  assign load_start = head_fire & ~beat_last & (head_type == TYPE_DATA) & header_ok;

  assign head_drop = head_fire & beat_last & ~config_write;
  assign body_drop = body_fire & beat_last & ~(inverses_done | challenge_write | load_done);
  assign drop_free = head_drop | body_drop;
  assign packet_slot = in_packet ? body_slot : head_slot;

  // PAYLOAD WRITES
  assign load_write = body_fire & packet_ok & (packet_type == TYPE_DATA);
  assign load_bank = {body_slot, count_bank};
  assign load_address = count_address;
  assign inverse_write = body_fire & packet_ok & (packet_type == TYPE_INVERSES);
  assign inverse_address = address_base | count_address;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_ok <= 1'b0;
    end else if (head_fire) begin
      in_packet <= ~beat_last;
      packet_ok <= header_ok & ~length_zero;
    end else if (body_fire) begin
      in_packet <= ~beat_last;
      packet_ok <= packet_ok & ~noncanonical & ~body_end;
    end
  end

  // Header fields are held for the packet, counters move on every beat
  logic header_clk;
  logic count_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (head_fire | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (header_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (beat_fire | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (count_clk)
  );

  always_ff @(posedge header_clk) begin
    if (head_fire) begin
      packet_type <= head_type;
      body_slot <= head_slot;
      packet_round <= head_round;
      address_base <= (head_type == TYPE_INVERSES) ? inverse_base(head_round) : 8'd0;
      address_mask <= (head_type == TYPE_DATA) ? ~(8'hff << (slot_log_length[head_slot] - 4'd3)) : 8'hff;
    end
  end

  always_ff @(posedge count_clk) begin
    if (head_fire) begin
      remaining <= head_length;
      body_end <= length_one;
      count_address <= 8'd0;
      count_bank <= 3'd0;
    end else if (body_fire) begin
      if (remaining != 16'd0)
        remaining <= remaining - 16'd1;
      body_end <= remaining == 16'd2;
      if (count_address == address_mask) begin
        count_address <= 8'd0;
        count_bank <= count_bank + 3'd1;
      end else begin
        count_address <= count_address + 8'd1;
      end
    end
  end

  // SLOT REGISTERS
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [1:0]  state;
    logic [3:0]  log_length;
    logic [1:0]  rounds;
    logic [2:0]  arity8;
    logic [11:0] round_logs;
    logic [11:0] inverse_logs;
    logic [2:0]  inverses;
    logic [2:0]  challenges;
    logic        head_mine;
    logic        packet_mine;
    logic [1:0]  state_next;
    logic        config_clk;

    assign intake[slot] = state;
    assign slot_log_length[slot] = log_length;
    assign slot_rounds[slot] = rounds;
    assign slot_arity8[slot] = arity8;
    assign slot_round_logs[slot] = round_logs;
    assign slot_inverse_logs[slot] = inverse_logs;
    assign slot_inverses[slot] = inverses;
    assign slot_challenges[slot] = challenges;

    assign head_mine = head_slot == 1'(slot);
    assign packet_mine = packet_slot == 1'(slot);

    always_comb begin
      state_next = state;
      case (state)
        INTAKE_FREE:
          if (config_write & head_mine)
            state_next = INTAKE_CONFIGURED;
        INTAKE_CONFIGURED:
          if (drop_free & packet_mine)
            state_next = INTAKE_FREE;
          else if (load_start & head_mine)
            state_next = INTAKE_LOADING;
        INTAKE_LOADING:
          if (load_done & packet_mine)
            state_next = INTAKE_ACTIVE;
          else if (drop_free & packet_mine)
            state_next = INTAKE_FREE;
        default:
          if (slot_freed[slot])
            state_next = INTAKE_FREE;
      endcase
    end

    // Present flags rest at zero while the slot is FREE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= INTAKE_FREE;
        inverses <= 3'b000;
        challenges <= 3'b000;
      end else begin
        state <= state_next;
        if (state == INTAKE_FREE) begin
          inverses <= 3'b000;
          challenges <= 3'b000;
        end else begin
          if (inverses_done & packet_mine)
            inverses[packet_round] <= 1'b1;
          if (challenge_write & packet_mine)
            challenges[packet_round] <= 1'b1;
        end
      end
    end

    // Configuration registers, with the log2 sizes of every round worked out once
    clock_gate u_config_gate (
      .clk         (clk),
      .enable      ((config_write & head_mine) | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      log_length <= head_log_length;
      rounds <= head_rounds;
      arity8 <= head_arity8;
      for (int index = 0; index < 3; index++) begin
        round_logs[4 * index +: 4] <= round_log_size(head_log_length, head_arity8[1:0], 2'(index));
        inverse_logs[4 * index +: 4] <= inverse_log_length(round_log_size(head_log_length, head_arity8[1:0], 2'(index)), head_arity8[index]);
      end
    end
  end

  // HAND-OFF
  always_ff @(posedge clk) begin
    if (!rst_n)
      handoff <= 1'b0;
    else
      handoff <= load_done;
  end

  always_ff @(posedge clk) begin
    handoff_slot <= packet_slot;
  end

  // DROP FLAG
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_pulse <= 1'b0;
    else
      drop_pulse <= drop_free;
  end

  // DATA beats reach the banks only while their slot is LOADING
  load_steered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_write |-> (intake[body_slot] == INTAKE_LOADING));

endmodule
