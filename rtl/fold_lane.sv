// FRI fold lane: one gather of eight extension elements every 64 cycles.
module fold_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          gather_valid,
  input  logic [1023:0] gather_data,
  input  logic          gather_arity8,
  input  logic [127:0]  gather_beta,
  input  logic [63:0]   gather_inverse,
  input  logic [23:0]   gather_tag,
  output logic          fold_valid,
  output logic [127:0]  fold_data,
  output logic [11:0]   fold_tag,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // An extension element a0 + a1 X + a2 X^2 + a3 X^3 is kept as two F_p2
  // halves, (a0 + a2 Y) in bits 61:0 and (a1 + a3 Y) in bits 123:62.
  typedef logic [30:0]  base_t;
  typedef logic [61:0]  pair_t;
  typedef logic [123:0] element_t;

  localparam base_t MONT_ONE = 31'h0FFF_FFFE;
  localparam base_t OMEGA1   = 31'h02EC_07F3;   // w8^-1
  localparam base_t OMEGA2   = 31'h5BC7_2AF0;   // w8^-2 = w4^-1
  localparam base_t OMEGA3   = 31'h3A7A_D672;   // w8^-3

  // Frame phases; the issue slots of the two stages never coincide
  localparam logic [5:0] PHASE_PASS1  = 6'd8;
  localparam logic [5:0] PHASE_PASS2  = 6'd24;
  localparam logic [5:0] PHASE_PASS3  = 6'd40;
  localparam logic [5:0] PHASE_ZED    = 6'd40;
  localparam logic [5:0] PHASE_COPY   = 6'd50;
  localparam logic [5:0] PHASE_FIRST  = 6'd60;
  localparam logic [5:0] PHASE_SECOND = 6'd62;

  // Working registers of the Horner stage
  localparam int ACC_LOW  = 0;
  localparam int ACC_HIGH = 1;
  localparam int POWER    = 2;
  localparam int RESULT0  = 3;
  localparam int RESULT1  = 4;

  // Destinations of plain products
  localparam logic [2:0] TO_P1    = 3'd0;
  localparam logic [2:0] TO_P5    = 3'd1;
  localparam logic [2:0] TO_P6    = 3'd2;
  localparam logic [2:0] TO_P7    = 3'd3;
  localparam logic [2:0] TO_ZED0  = 3'd4;
  localparam logic [2:0] TO_ZED1  = 3'd5;

  localparam logic [1:0] ADD_NONE = 2'd0;
  localparam logic [1:0] ADD_PAIR = 2'd1;
  localparam logic [1:0] ADD_LOW  = 2'd2;

  typedef struct packed {
    logic       extension;   // one of three issues of an extension product
    logic [1:0] step;        // Karatsuba index, or the half of a plain product
    logic [2:0] target;
    logic [1:0] addend;
    logic [1:0] pair;        // coefficient pair j
    logic       negate;      // x - y of the pair rather than x + y
  } tag_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_CHAIN_LOW,
    OP_CHAIN_HIGH,
    OP_SQUARE,
    OP_FINAL,
    OP_INIT_LOW,
    OP_INIT_HIGH,
    OP_TWIDDLE,
    OP_ZED
  } op_t;

  function automatic logic [127:0] word_from_element(input element_t element);
    return {1'b0, element[123:93], 1'b0, element[61:31], 1'b0, element[92:62], 1'b0, element[30:0]};
  endfunction

  // RESET
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  assign scan_out = '0;

  // INPUT REGISTER
  logic       clk_input;
  element_t   in_element [8];
  element_t   in_beta;
  base_t      in_inverse [2];
  logic [23:0] in_tag;
  logic       in_arity8;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (gather_valid | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    for (int index = 0; index < 8; index++)
      in_element[index] <= {gather_data[128*index+96 +: 31], gather_data[128*index+32 +: 31],
                            gather_data[128*index+64 +: 31], gather_data[128*index +: 31]};
    in_beta <= {gather_beta[126:96], gather_beta[62:32], gather_beta[94:64], gather_beta[30:0]};
    in_inverse[0] <= gather_inverse[30:0];
    in_inverse[1] <= gather_inverse[62:32];
    in_tag <= gather_tag;
    in_arity8 <= gather_arity8;
  end

  // Values arrive canonical, so bit 31 of every word is clear
  always_ff @(posedge clk) begin
    if (reset_n && gather_valid) begin
      for (int word = 0; word < 32; word++)
        assert (gather_data[32*word +: 32] < 32'h7800_0001);
      for (int word = 0; word < 4; word++)
        assert (gather_beta[32*word +: 32] < 32'h7800_0001);
      assert (gather_inverse[31:0] < 32'h7800_0001 && gather_inverse[63:32] < 32'h7800_0001);
    end
  end

  // FRAME CONTROL
  // A gather restarts the 64-cycle frame. Stage A transforms the gather in
  // the input register, stage B runs the Horner chains of the previous one.
  logic [5:0] phase;
  logic       frame_start;
  logic       a_valid;
  logic       b_valid;

  assign frame_start = gather_valid | (phase == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      phase <= gather_valid ? 6'd0 : phase + 6'd1;
      if (frame_start) begin
        a_valid <= gather_valid;
        b_valid <= a_valid;
      end
    end
  end

  // A gather that finds work in flight lands on a frame boundary, because
  // gathers to one lane come a multiple of 64 cycles apart
  always_ff @(posedge clk) begin
    if (reset_n && gather_valid)
      assert (phase == 6'd63 || (!a_valid && !b_valid));
  end

  logic       clk_meta;
  logic       b_arity8;
  logic [23:0] b_tag;

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (frame_start | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_meta)
  );

  always_ff @(posedge clk_meta) begin
    b_arity8 <= in_arity8;
    b_tag <= in_tag;
  end

  // Control is decoded one cycle ahead from the predicted phase. Gathers are
  // 64 cycles apart, and nothing issues at phase 0, so a gather that restarts
  // the frame never finds a wrong prediction.
  logic [5:0] next_phase;
  logic [1:0] next_period;
  logic [3:0] next_offset;
  logic       next_b_valid;
  logic       next_b_arity8;

  assign next_phase = phase + 6'd1;
  assign next_period = next_phase[5:4];
  assign next_offset = next_phase[3:0];
  assign next_b_valid = (phase == 6'd63) ? a_valid : b_valid;
  assign next_b_arity8 = (phase == 6'd63) ? in_arity8 : b_arity8;

  // PRODUCT UNIT
  logic  mul_in_valid;
  pair_t mul_a;
  pair_t mul_b;
  tag_t  mul_in_tag;
  logic  mul_valid;
  pair_t mul_result;
  tag_t  mul_tag;
  logic  early_valid;
  tag_t  early_tag;

  fp2_mul #(.TAG_WIDTH($bits(tag_t))) u_mul (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (mul_in_valid),
    .in_a0       (mul_a[30:0]),
    .in_a1       (mul_a[61:31]),
    .in_b0       (mul_b[30:0]),
    .in_b1       (mul_b[61:31]),
    .in_tag      (mul_in_tag),
    .out_valid   (mul_valid),
    .out_c0      (mul_result[30:0]),
    .out_c1      (mul_result[61:31]),
    .out_tag     (mul_tag),
    .early_valid (early_valid),
    .early_tag   (early_tag)
  );

  // STAGE A: BUTTERFLIES
  // Pass 1 forms v_l +- v_(l+4) for l = 1, 2, 3, 0; pass 2 (arity 8 only)
  // works in place on the positions; pass 3 turns each pair of positions
  // (x, y) into the coefficients x + y and x - y that the Horner stage adds.
  pair_t position [8][2];
  pair_t pending [8][2];

  logic  bf_plan;
  logic  bf_active;
  logic [1:0] bf_pass;
  logic [1:0] bf_op;
  logic  bf_half;

  assign bf_plan = a_valid
                && ((next_phase >= PHASE_PASS1 && next_phase < PHASE_PASS1 + 6'd8)
                 || (in_arity8 && next_phase >= PHASE_PASS2 && next_phase < PHASE_PASS2 + 6'd8)
                 || (next_phase >= PHASE_PASS3 && next_phase < PHASE_PASS3 + 6'd8));

  always_ff @(posedge clk) begin
    if (!reset_n)
      bf_active <= 1'b0;
    else
      bf_active <= bf_plan;
    bf_pass <= next_phase[5:4];
    bf_op <= next_phase[2:1];
    bf_half <= next_phase[0];
  end

  logic [1:0] bf_pair;
  logic [1:0] bf_lane;
  element_t bf_left_element;
  element_t bf_right_element;
  pair_t bf_left;
  pair_t bf_right;
  pair_t bf_sum;
  pair_t bf_difference;

  assign bf_lane = bf_op + 2'd1;
  assign bf_pair = {bf_op[1], ~bf_op[0]};

  always_comb begin
    if (bf_pass != 2'd0) begin
      bf_left = position[{bf_pair, 1'b0}][bf_half];
      bf_right = position[{bf_pair, 1'b1}][bf_half];
      bf_left_element = '0;
      bf_right_element = '0;
    end else begin
      bf_left_element = in_element[{1'b0, bf_lane}];
      bf_right_element = in_element[{1'b1, bf_lane}];
      bf_left = bf_half ? bf_left_element[123:62] : bf_left_element[61:0];
      bf_right = bf_half ? bf_right_element[123:62] : bf_right_element[61:0];
    end
  end

  logic  clk_operand;
  logic  bf_operand_valid;
  logic [1:0] bf_operand_pass;
  logic [1:0] bf_operand_op;
  logic  bf_operand_half;
  pair_t bf_left_q;
  pair_t bf_right_q;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (bf_active | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    bf_left_q <= bf_left;
    bf_right_q <= bf_right;
    bf_operand_pass <= bf_pass;
    bf_operand_op <= bf_op;
    bf_operand_half <= bf_half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      bf_operand_valid <= 1'b0;
    else
      bf_operand_valid <= bf_active;
  end

  for (genvar part = 0; part < 2; part++) begin : g_butterfly
    mod_add u_add (
      .left   (bf_left_q[31*part +: 31]),
      .right  (bf_right_q[31*part +: 31]),
      .result (bf_sum[31*part +: 31])
    );
    mod_sub u_sub (
      .left   (bf_left_q[31*part +: 31]),
      .right  (bf_right_q[31*part +: 31]),
      .result (bf_difference[31*part +: 31])
    );
  end

  logic  clk_butterfly;
  logic  bf_valid_q;
  logic [1:0] bf_pass_q;
  logic [1:0] bf_op_q;
  logic  bf_half_q;
  pair_t bf_sum_q;
  pair_t bf_difference_q;

  clock_gate u_butterfly_gate (
    .clk         (clk),
    .enable      (bf_operand_valid | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_butterfly)
  );

  always_ff @(posedge clk_butterfly) begin
    bf_sum_q <= bf_sum;
    bf_difference_q <= bf_difference;
    bf_pass_q <= bf_operand_pass;
    bf_op_q <= bf_operand_op;
    bf_half_q <= bf_operand_half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      bf_valid_q <= 1'b0;
    else
      bf_valid_q <= bf_operand_valid;
  end

  // Butterfly write-back: the sum goes to a position; the difference goes to
  // a position or, times a twiddle, through the product unit.
  logic       sum_write;
  logic [2:0] sum_target;
  logic       difference_write;
  logic [2:0] difference_target;
  logic       twiddle_issue;
  logic [2:0] twiddle_target;
  base_t      twiddle;

  always_comb begin
    sum_write = bf_valid_q;
    sum_target = 3'd0;
    difference_write = 1'b0;
    difference_target = 3'd4;
    twiddle_issue = 1'b0;
    twiddle_target = TO_P1;
    twiddle = OMEGA2;
    if (bf_pass_q == 2'd0) begin
      case (bf_op_q)
        2'd0: begin
          sum_target = 3'd2;
          twiddle_issue = bf_valid_q;
          twiddle_target = TO_P6;
          twiddle = in_arity8 ? OMEGA1 : MONT_ONE;
        end
        2'd1: begin
          sum_target = 3'd1;
          twiddle_issue = bf_valid_q;
          twiddle_target = TO_P5;
        end
        2'd2: begin
          sum_target = 3'd3;
          twiddle_issue = bf_valid_q;
          twiddle_target = TO_P7;
          twiddle = in_arity8 ? OMEGA3 : OMEGA2;
        end
        default: begin
          sum_target = 3'd0;
          difference_write = bf_valid_q;
          difference_target = 3'd4;
        end
      endcase
    end else if (bf_pass_q == 2'd1) begin
      case (bf_op_q)
        2'd0: begin
          sum_target = 3'd3;
          twiddle_issue = bf_valid_q;
          twiddle_target = TO_P1;
        end
        2'd1: begin
          sum_target = 3'd2;
          difference_write = bf_valid_q;
          difference_target = 3'd0;
        end
        2'd2: begin
          sum_target = 3'd7;
          twiddle_issue = bf_valid_q;
          twiddle_target = TO_P5;
        end
        default: begin
          sum_target = 3'd6;
          difference_write = bf_valid_q;
          difference_target = 3'd4;
        end
      endcase
    end else begin
      sum_target = {bf_op_q[1], ~bf_op_q[0], 1'b0};
      difference_write = bf_valid_q;
      difference_target = {bf_op_q[1], ~bf_op_q[0], 1'b1};
    end
  end

  // ISSUE PLAN
  // Slots by period of 16 cycles: chain L at offsets 0-2, chain H at 3-5,
  // the squares z^2 and z^4 at 6-8 of periods 0 and 1, the final product
  // H * z^4 + L at 48-50, the next gather's chain starts at 51-56. Stage A
  // takes twiddles at 10-15, 26, 27, 30 and 31 and z at 40-43.
  localparam logic [2:0] FROM_ZERO     = 3'd0;
  localparam logic [2:0] FROM_ACC_LOW  = 3'd1;
  localparam logic [2:0] FROM_ACC_HIGH = 3'd2;
  localparam logic [2:0] FROM_ZED0     = 3'd3;
  localparam logic [2:0] FROM_POWER    = 3'd4;
  localparam logic [1:0] BY_ZED0       = 2'd0;
  localparam logic [1:0] BY_ZED1       = 2'd1;
  localparam logic [1:0] BY_POWER      = 2'd2;

  op_t        plan_op;
  logic [1:0] plan_step;
  logic [2:0] plan_a;
  logic [1:0] plan_b;
  logic       plan_twiddle;

  assign plan_twiddle = bf_operand_valid
                     && (bf_operand_pass == 2'd0 ? bf_operand_op != 2'd3 : bf_operand_pass == 2'd1 && !bf_operand_op[0]);

  always_comb begin
    plan_op = OP_NONE;
    plan_step = 2'd0;
    plan_a = FROM_ZERO;
    plan_b = BY_ZED0;
    if (next_b_valid && next_period != 2'd3 && next_offset < 4'd3) begin
      plan_op = OP_CHAIN_LOW;
      plan_step = next_offset[1:0];
      plan_a = FROM_ACC_LOW;
    end else if (next_b_valid && next_period != 2'd3 && next_offset >= 4'd3 && next_offset < 4'd6) begin
      plan_op = OP_CHAIN_HIGH;
      plan_step = 2'(next_offset - 4'd3);
      plan_a = FROM_ACC_HIGH;
      plan_b = next_b_arity8 ? BY_ZED0 : BY_ZED1;
    end else if (next_b_valid && next_b_arity8 && !next_period[1] && next_offset >= 4'd6 && next_offset < 4'd9) begin
      plan_op = OP_SQUARE;
      plan_step = 2'(next_offset - 4'd6);
      plan_a = next_period[0] ? FROM_POWER : FROM_ZED0;
      plan_b = next_period[0] ? BY_POWER : BY_ZED0;
    end else if (next_b_valid && next_b_arity8 && next_period == 2'd3 && next_offset < 4'd3) begin
      plan_op = OP_FINAL;
      plan_step = next_offset[1:0];
      plan_a = FROM_ACC_HIGH;
      plan_b = BY_POWER;
    end else if (a_valid && next_period == 2'd3 && next_offset >= 4'd3 && next_offset < 4'd6) begin
      plan_op = OP_INIT_LOW;
      plan_step = 2'(next_offset - 4'd3);
    end else if (a_valid && next_period == 2'd3 && next_offset >= 4'd6 && next_offset < 4'd9) begin
      plan_op = OP_INIT_HIGH;
      plan_step = 2'(next_offset - 4'd6);
    end else if (plan_twiddle) begin
      plan_op = OP_TWIDDLE;
      plan_step = {1'b0, bf_operand_half};
    end else if (a_valid && next_phase >= PHASE_ZED && next_phase < PHASE_ZED + (in_arity8 ? 6'd2 : 6'd4)) begin
      plan_op = OP_ZED;
      plan_step = {1'b0, next_phase[0]};
    end
  end

  // Coefficient pairs by period: pair j holds x + y at position 2j and
  // x - y at 2j+1
  logic [1:0] chain_pair;
  logic       chain_negate;

  always_comb begin
    if (next_b_arity8) begin
      case (next_period)
        2'd0:    chain_pair = 2'd0;
        2'd1:    chain_pair = 2'd3;
        default: chain_pair = 2'd1;
      endcase
      chain_negate = (plan_op == OP_CHAIN_HIGH);
    end else begin
      case (next_period)
        2'd1:    chain_pair = (plan_op == OP_CHAIN_HIGH) ? 2'd3 : 2'd2;
        default: chain_pair = (plan_op == OP_CHAIN_HIGH) ? 2'd1 : 2'd0;
      endcase
      chain_negate = (next_period == 2'd0);
    end
  end

  tag_t plan_tag;

  always_comb begin
    plan_tag = '0;
    plan_tag.step = plan_step;
    plan_tag.addend = ADD_NONE;
    case (plan_op)
      OP_CHAIN_LOW, OP_CHAIN_HIGH: begin
        plan_tag.extension = 1'b1;
        if (!next_b_arity8 && next_period == 2'd2)
          plan_tag.target = (plan_op == OP_CHAIN_HIGH) ? 3'(RESULT1) : 3'(RESULT0);
        else
          plan_tag.target = (plan_op == OP_CHAIN_HIGH) ? 3'(ACC_HIGH) : 3'(ACC_LOW);
        plan_tag.addend = ADD_PAIR;
        plan_tag.pair = chain_pair;
        plan_tag.negate = chain_negate;
      end
      OP_SQUARE: begin
        plan_tag.extension = 1'b1;
        plan_tag.target = 3'(POWER);
      end
      OP_FINAL: begin
        plan_tag.extension = 1'b1;
        plan_tag.target = 3'(RESULT0);
        plan_tag.addend = ADD_LOW;
      end
      OP_INIT_LOW: begin
        plan_tag.extension = 1'b1;
        plan_tag.target = 3'(ACC_LOW);
        plan_tag.addend = ADD_PAIR;
        plan_tag.pair = 2'd2;
        plan_tag.negate = !in_arity8;
      end
      OP_INIT_HIGH: begin
        plan_tag.extension = 1'b1;
        plan_tag.target = 3'(ACC_HIGH);
        plan_tag.addend = ADD_PAIR;
        plan_tag.pair = in_arity8 ? 2'd2 : 2'd3;
        plan_tag.negate = 1'b1;
      end
      OP_ZED:  plan_tag.target = next_phase[1] ? TO_ZED1 : TO_ZED0;
      default: plan_tag.target = '0;
    endcase
  end

  op_t        op;
  logic [1:0] step;
  logic [2:0] a_select;
  logic [1:0] b_select;
  tag_t       issue_tag;

  always_ff @(posedge clk) begin
    if (!reset_n)
      op <= OP_NONE;
    else
      op <= plan_op;
    step <= plan_step;
    a_select <= plan_a;
    b_select <= plan_b;
    issue_tag <= plan_tag;
  end

  // PRODUCT ISSUE
  pair_t    work [5][2];
  pair_t    zed [2][2];
  element_t a_element;
  element_t b_element;
  pair_t    a_sum;
  pair_t    b_sum;

  always_comb begin
    case (a_select)
      FROM_ACC_LOW:  a_element = {work[ACC_LOW][1], work[ACC_LOW][0]};
      FROM_ACC_HIGH: a_element = {work[ACC_HIGH][1], work[ACC_HIGH][0]};
      FROM_ZED0:     a_element = {zed[0][1], zed[0][0]};
      FROM_POWER:    a_element = {work[POWER][1], work[POWER][0]};
      default:       a_element = '0;
    endcase
    case (b_select)
      BY_ZED1:  b_element = {zed[1][1], zed[1][0]};
      BY_POWER: b_element = {work[POWER][1], work[POWER][0]};
      default:  b_element = {zed[0][1], zed[0][0]};
    endcase
  end

  // Third Karatsuba operand of an extension product
  for (genvar part = 0; part < 2; part++) begin : g_presum
    mod_add u_a_sum (
      .left   (a_element[31*part +: 31]),
      .right  (a_element[62 + 31*part +: 31]),
      .result (a_sum[31*part +: 31])
    );
    mod_add u_b_sum (
      .left   (b_element[31*part +: 31]),
      .right  (b_element[62 + 31*part +: 31]),
      .result (b_sum[31*part +: 31])
    );
  end

  always_comb begin
    mul_in_valid = (op != OP_NONE);
    mul_in_tag = issue_tag;
    case (op)
      OP_TWIDDLE: begin
        mul_a = bf_difference_q;
        mul_b = {31'd0, twiddle};
        mul_in_tag.target = twiddle_target;
      end
      OP_ZED: begin
        mul_a = step[0] ? in_beta[123:62] : in_beta[61:0];
        mul_b = {31'd0, in_inverse[issue_tag.target == TO_ZED1]};
      end
      default: begin
        case (step)
          2'd0:    mul_a = a_element[61:0];
          2'd1:    mul_a = a_element[123:62];
          default: mul_a = a_sum;
        endcase
        case (step)
          2'd0:    mul_b = b_element[61:0];
          2'd1:    mul_b = b_element[123:62];
          default: mul_b = b_sum;
        endcase
      end
    endcase
  end

  // A twiddle issues two cycles after its butterfly reads its operands, in a
  // slot that no other issue takes
  always_ff @(posedge clk) begin
    if (reset_n)
      assert (twiddle_issue == (op == OP_TWIDDLE));
  end

  // POSITION REGISTERS
  logic direct_write;

  assign direct_write = mul_valid && !mul_tag.extension;

  for (genvar index = 0; index < 8; index++) begin : g_position
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic  from_product;
      logic  from_sum;
      logic  from_difference;
      logic  write;
      logic  clk_position;
      pair_t source;

      if (index == 1 || index >= 5) begin : g_product_port
        localparam logic [2:0] TARGET = (index == 1) ? TO_P1 : 3'(index - 4);
        assign from_product = direct_write && mul_tag.target == TARGET && mul_tag.step[0] == half;
      end else begin : g_no_product_port
        assign from_product = 1'b0;
      end
      assign from_sum = sum_write && sum_target == 3'(index) && bf_half_q == half;
      assign from_difference = difference_write && difference_target == 3'(index) && bf_half_q == half;
      assign write = from_product | from_sum | from_difference;
      assign source = from_product ? mul_result : (from_difference ? bf_difference_q : bf_sum_q);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write | ~reset_n),
        .test_enable (scan_en),
        .clk_gated   (clk_position)
      );

      pair_t value;

      always_ff @(posedge clk_position)
        value <= source;

      assign position[index][half] = value;
    end
  end

  // Stage B reads the pairs from its own copy while stage A refills the positions
  logic clk_pending;
  logic copy;

  assign copy = a_valid && phase == PHASE_COPY;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (copy | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_pending)
  );

  always_ff @(posedge clk_pending)
    pending <= position;

  // Z REGISTERS
  // Written after stage B has read them for the last time in the frame
  for (genvar coset = 0; coset < 2; coset++) begin : g_zed
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic write;
      logic clk_zed;

      assign write = direct_write
                  && mul_tag.target == (coset == 1 ? TO_ZED1 : TO_ZED0)
                  && mul_tag.step[0] == half;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write | ~reset_n),
        .test_enable (scan_en),
        .clk_gated   (clk_zed)
      );

      pair_t value;

      always_ff @(posedge clk_zed)
        value <= mul_result;

      assign zed[coset][half] = value;
    end
  end

  // EXTENSION COMBINE
  // Products P0, P1, P01 arrive on consecutive cycles; the result is
  // (P0 + Y*P1 + d, P01 - P0 - P1 + d), one half a cycle, where the addend d
  // is a coefficient or the low chain.
  logic  extension_valid;
  logic  clk_hold0;
  logic  clk_hold1;
  pair_t hold0;
  pair_t hold1;

  assign extension_valid = mul_valid && mul_tag.extension;

  clock_gate u_hold0_gate (
    .clk         (clk),
    .enable      ((extension_valid && mul_tag.step == 2'd0) | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_hold0)
  );

  clock_gate u_hold1_gate (
    .clk         (clk),
    .enable      ((extension_valid && mul_tag.step == 2'd1) | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_hold1)
  );

  always_ff @(posedge clk_hold0)
    hold0 <= mul_result;

  always_ff @(posedge clk_hold1)
    hold1 <= mul_result;

  // Addend, read a cycle ahead by the tag of the coming result
  logic  addend_load;
  logic  addend_half;
  pair_t addend_next;

  assign addend_load = early_valid && early_tag.extension && early_tag.step != 2'd0;
  assign addend_half = (early_tag.step == 2'd2);

  always_comb begin
    case (early_tag.addend)
      ADD_PAIR: addend_next = pending[{early_tag.pair, early_tag.negate}][addend_half];
      ADD_LOW:  addend_next = work[ACC_LOW][addend_half];
      default:  addend_next = '0;
    endcase
  end

  logic  clk_addend;
  pair_t addend;

  clock_gate u_addend_gate (
    .clk         (clk),
    .enable      (addend_load | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_addend)
  );

  always_ff @(posedge clk_addend)
    addend <= addend_next;

  logic  combine_load;
  logic  combine_half;
  logic [34:0] combined [2];

  assign combine_load = extension_valid && mul_tag.step != 2'd0;
  assign combine_half = (mul_tag.step == 2'd2);

  // Subtracted terms enter as ~t and each adds 1 + p back; the sum is exact
  // modulo 2^35 and below 16p.
  localparam logic [34:0] NEGATE_BIAS = 35'h0_7800_0002;

  for (genvar part = 0; part < 2; part++) begin : g_combine
    base_t product;
    base_t other;

    assign product = mul_result[31*part +: 31];
    assign other = mul_result[31*(1-part) +: 31];

    always_comb begin
      if (!combine_half)
        combined[part] = 35'(hold0[31*part +: 31]) + ((part == 0) ? 35'(other) * 35'd11 : 35'(other))
                       + 35'(addend[31*part +: 31]);
      else
        combined[part] = 35'(product) + ~35'(hold0[31*part +: 31]) + ~35'(hold1[31*part +: 31])
                       + 35'(addend[31*part +: 31]) + NEGATE_BIAS + NEGATE_BIAS;
    end
  end

  logic       clk_combine;
  logic       combine_valid;
  logic [2:0] combine_target;
  logic       combine_half_q;
  logic [34:0] combined_q [2];

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (combine_load | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_combine)
  );

  always_ff @(posedge clk_combine) begin
    combined_q <= combined;
    combine_target <= mul_tag.target;
    combine_half_q <= combine_half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      combine_valid <= 1'b0;
    else
      combine_valid <= combine_load;
  end

  pair_t reduced;

  for (genvar part = 0; part < 2; part++) begin : g_reduce
    mod_reduce u_reduce (
      .value  (combined_q[part]),
      .result (reduced[31*part +: 31])
    );
  end

  // WORKING REGISTERS
  for (genvar index = 0; index < 5; index++) begin : g_work
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic write;
      logic clk_work;

      assign write = combine_valid && combine_target == 3'(index) && combine_half_q == half;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write | ~reset_n),
        .test_enable (scan_en),
        .clk_gated   (clk_work)
      );

      pair_t value;

      always_ff @(posedge clk_work)
        value <= reduced;

      assign work[index][half] = value;
    end
  end

  // OUTPUT
  // The first result leaves 127 cycles after the cycle in which
  // gather_valid is high, the second coset of an arity-4 gather two later.
  logic     take_first;
  logic     take_second;
  logic     take;
  element_t taken;
  element_t scaled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_first <= 1'b0;
      take_second <= 1'b0;
    end else begin
      take_first <= next_b_valid && next_phase == PHASE_FIRST;
      take_second <= next_b_valid && !next_b_arity8 && next_phase == PHASE_SECOND;
    end
  end

  assign take = take_first | take_second;
  assign taken = take_second ? {work[RESULT1][1], work[RESULT1][0]} : {work[RESULT0][1], work[RESULT0][0]};

  // Scale by 1/k: (v + t*p) / k with t = -v mod k is exact and below p
  for (genvar part = 0; part < 4; part++) begin : g_scale
    base_t       value;
    logic [2:0]  correction;

    assign value = taken[31*part +: 31];
    assign correction = b_arity8 ? 3'(-value[2:0]) : {1'b0, 2'(-value[1:0])};
    assign scaled[31*part +: 31] = 31'((34'(value) + 34'(correction) * 34'h0_7800_0001) >> (b_arity8 ? 3 : 2));
  end

  logic       clk_scale;
  logic       scale_valid;
  element_t   scale_data;
  logic [11:0] scale_tag;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (take | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    scale_data <= scaled;
    scale_tag <= take_second ? b_tag[23:12] : b_tag[11:0];
  end

  logic clk_output;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (scale_valid | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    fold_data <= word_from_element(scale_data);
    fold_tag <= scale_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_valid <= 1'b0;
      fold_valid <= 1'b0;
    end else begin
      scale_valid <= take;
      fold_valid <= scale_valid;
    end
  end

  // Scan chains are stitched by the flow. The addend fields of the tag are
  // read a cycle before the result, the target with the result.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, mul_tag.addend, mul_tag.pair, mul_tag.negate, early_tag.target};

endmodule
