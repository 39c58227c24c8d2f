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
  localparam logic [5:0] PHASE_ZED    = 6'd40;
  localparam logic [5:0] PHASE_COPY   = 6'd49;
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
    logic [1:0] pair;        // coefficient pair (positions 2j and 2j+1)
    logic       negate;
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
  logic [1:0] period;
  logic [3:0] offset;

  assign frame_start = gather_valid | (phase == 6'd63);
  assign period = phase[5:4];
  assign offset = phase[3:0];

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

  // PRODUCT UNIT
  logic  mul_in_valid;
  pair_t mul_a;
  pair_t mul_b;
  tag_t  mul_in_tag;
  logic  mul_valid;
  pair_t mul_result;
  tag_t  mul_tag;

  fp2_mul #(.TAG_WIDTH($bits(tag_t))) u_mul (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (mul_in_valid),
    .in_a0     (mul_a[30:0]),
    .in_a1     (mul_a[61:31]),
    .in_b0     (mul_b[30:0]),
    .in_b1     (mul_b[61:31]),
    .in_tag    (mul_in_tag),
    .out_valid (mul_valid),
    .out_c0    (mul_result[30:0]),
    .out_c1    (mul_result[61:31]),
    .out_tag   (mul_tag)
  );

  // STAGE A: BUTTERFLIES
  // Pass 1 forms v_l +- v_(l+4) for l = 1, 2, 3, 0; pass 2 (arity 8 only)
  // works in place on the positions. The positions end up holding the
  // coefficient pairs that the Horner stage adds as x + y and x - y.
  pair_t position [8][2];
  pair_t pending [8][2];

  logic  bf_active;
  logic  bf_second;
  logic [1:0] bf_op;
  logic  bf_half;
  logic [1:0] bf_pair;
  logic [1:0] bf_lane;
  element_t bf_left_element;
  element_t bf_right_element;
  pair_t bf_left;
  pair_t bf_right;
  pair_t bf_sum;
  pair_t bf_difference;

  assign bf_active = a_valid
                   && ((phase >= PHASE_PASS1 && phase < PHASE_PASS1 + 6'd8)
                    || (in_arity8 && phase >= PHASE_PASS2 && phase < PHASE_PASS2 + 6'd8));
  assign bf_second = phase[4];
  assign bf_op = phase[2:1];
  assign bf_half = phase[0];
  assign bf_lane = bf_op + 2'd1;
  assign bf_pair = {bf_op[1], ~bf_op[0]};

  always_comb begin
    if (bf_second) begin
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

  for (genvar part = 0; part < 2; part++) begin : g_butterfly
    mod_add u_add (
      .left   (bf_left[31*part +: 31]),
      .right  (bf_right[31*part +: 31]),
      .result (bf_sum[31*part +: 31])
    );
    mod_sub u_sub (
      .left   (bf_left[31*part +: 31]),
      .right  (bf_right[31*part +: 31]),
      .result (bf_difference[31*part +: 31])
    );
  end

  logic  clk_butterfly;
  logic  bf_valid_q;
  logic  bf_second_q;
  logic [1:0] bf_op_q;
  logic  bf_half_q;
  pair_t bf_sum_q;
  pair_t bf_difference_q;

  clock_gate u_butterfly_gate (
    .clk         (clk),
    .enable      (bf_active | ~reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_butterfly)
  );

  always_ff @(posedge clk_butterfly) begin
    bf_sum_q <= bf_sum;
    bf_difference_q <= bf_difference;
    bf_second_q <= bf_second;
    bf_op_q <= bf_op;
    bf_half_q <= bf_half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      bf_valid_q <= 1'b0;
    else
      bf_valid_q <= bf_active;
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
    if (!bf_second_q) begin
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
    end else begin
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
    end
  end

  // STAGE A AND B: PRODUCT ISSUE
  op_t        op;
  logic [1:0] step;

  always_comb begin
    op = OP_NONE;
    step = 2'd0;
    if (b_valid && period != 2'd3 && offset < 4'd3) begin
      op = OP_CHAIN_LOW;
      step = offset[1:0];
    end else if (b_valid && period != 2'd3 && offset >= 4'd3 && offset < 4'd6) begin
      op = OP_CHAIN_HIGH;
      step = 2'(offset - 4'd3);
    end else if (b_valid && b_arity8 && !period[1] && offset >= 4'd6 && offset < 4'd9) begin
      op = OP_SQUARE;
      step = 2'(offset - 4'd6);
    end else if (b_valid && b_arity8 && period == 2'd3 && offset < 4'd3) begin
      op = OP_FINAL;
      step = offset[1:0];
    end else if (a_valid && period == 2'd3 && offset >= 4'd3 && offset < 4'd6) begin
      op = OP_INIT_LOW;
      step = 2'(offset - 4'd3);
    end else if (a_valid && period == 2'd3 && offset >= 4'd6 && offset < 4'd9) begin
      op = OP_INIT_HIGH;
      step = 2'(offset - 4'd6);
    end else if (twiddle_issue) begin
      op = OP_TWIDDLE;
      step = {1'b0, bf_half_q};
    end else if (a_valid && phase >= PHASE_ZED && phase < PHASE_ZED + (in_arity8 ? 6'd2 : 6'd4)) begin
      op = OP_ZED;
      step = {1'b0, phase[0]};
    end
  end

  pair_t    work [5][2];
  pair_t    zed [2][2];
  element_t a_element;
  element_t b_element;
  pair_t    a_sum;
  pair_t    b_sum;

  always_comb begin
    case (op)
      OP_CHAIN_LOW:           a_element = {work[ACC_LOW][1], work[ACC_LOW][0]};
      OP_CHAIN_HIGH, OP_FINAL: a_element = {work[ACC_HIGH][1], work[ACC_HIGH][0]};
      OP_SQUARE:              a_element = period[0] ? {work[POWER][1], work[POWER][0]} : {zed[0][1], zed[0][0]};
      default:                a_element = '0;
    endcase
    case (op)
      OP_CHAIN_HIGH:          b_element = b_arity8 ? {zed[0][1], zed[0][0]} : {zed[1][1], zed[1][0]};
      OP_SQUARE:              b_element = a_element;
      OP_FINAL:               b_element = {work[POWER][1], work[POWER][0]};
      default:                b_element = {zed[0][1], zed[0][0]};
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

  logic  in_coset;
  pair_t beta_half;

  assign in_coset = phase[1];
  assign beta_half = phase[0] ? in_beta[123:62] : in_beta[61:0];

  always_comb begin
    mul_in_valid = (op != OP_NONE);
    case (op)
      OP_TWIDDLE: begin
        mul_a = bf_difference_q;
        mul_b = {31'd0, twiddle};
      end
      OP_ZED: begin
        mul_a = beta_half;
        mul_b = {31'd0, in_inverse[in_coset]};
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

  // Coefficient pairs by period: pair j holds positions 2j and 2j+1
  logic [1:0] chain_pair;
  logic       chain_negate;

  always_comb begin
    if (b_arity8) begin
      case (period)
        2'd0:    chain_pair = 2'd0;
        2'd1:    chain_pair = 2'd3;
        default: chain_pair = 2'd1;
      endcase
      chain_negate = (op == OP_CHAIN_HIGH);
    end else begin
      case (period)
        2'd1:    chain_pair = (op == OP_CHAIN_HIGH) ? 2'd3 : 2'd2;
        default: chain_pair = (op == OP_CHAIN_HIGH) ? 2'd1 : 2'd0;
      endcase
      chain_negate = (period == 2'd0);
    end
  end

  always_comb begin
    mul_in_tag = '0;
    mul_in_tag.step = step;
    mul_in_tag.addend = ADD_NONE;
    case (op)
      OP_CHAIN_LOW, OP_CHAIN_HIGH: begin
        mul_in_tag.extension = 1'b1;
        if (!b_arity8 && period == 2'd2)
          mul_in_tag.target = (op == OP_CHAIN_HIGH) ? 3'(RESULT1) : 3'(RESULT0);
        else
          mul_in_tag.target = (op == OP_CHAIN_HIGH) ? 3'(ACC_HIGH) : 3'(ACC_LOW);
        mul_in_tag.addend = ADD_PAIR;
        mul_in_tag.pair = chain_pair;
        mul_in_tag.negate = chain_negate;
      end
      OP_SQUARE: begin
        mul_in_tag.extension = 1'b1;
        mul_in_tag.target = 3'(POWER);
      end
      OP_FINAL: begin
        mul_in_tag.extension = 1'b1;
        mul_in_tag.target = 3'(RESULT0);
        mul_in_tag.addend = ADD_LOW;
      end
      OP_INIT_LOW: begin
        mul_in_tag.extension = 1'b1;
        mul_in_tag.target = 3'(ACC_LOW);
        mul_in_tag.addend = ADD_PAIR;
        mul_in_tag.pair = 2'd2;
        mul_in_tag.negate = !in_arity8;
      end
      OP_INIT_HIGH: begin
        mul_in_tag.extension = 1'b1;
        mul_in_tag.target = 3'(ACC_HIGH);
        mul_in_tag.addend = ADD_PAIR;
        mul_in_tag.pair = in_arity8 ? 2'd2 : 2'd3;
        mul_in_tag.negate = 1'b1;
      end
      OP_TWIDDLE: mul_in_tag.target = twiddle_target;
      OP_ZED:     mul_in_tag.target = in_coset ? TO_ZED1 : TO_ZED0;
      default:    mul_in_tag.target = '0;
    endcase
  end

  // Twiddle results that land while the butterfly also writes always hit
  // other positions; the assertion guards the schedule.
  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!(twiddle_issue && op != OP_TWIDDLE));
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
  // (P0 + Y*P1 + x +- y, P01 - P0 - P1 + x +- y), one half a cycle.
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

  logic  combine_load;
  logic  combine_half;
  pair_t addend_x;
  pair_t addend_y;
  logic  addend_negate;
  logic [34:0] combined [2];

  assign combine_load = extension_valid && mul_tag.step != 2'd0;
  assign combine_half = (mul_tag.step == 2'd2);

  always_comb begin
    addend_x = '0;
    addend_y = '0;
    addend_negate = 1'b0;
    case (mul_tag.addend)
      ADD_PAIR: begin
        addend_x = pending[{mul_tag.pair, 1'b0}][combine_half];
        addend_y = pending[{mul_tag.pair, 1'b1}][combine_half];
        addend_negate = mul_tag.negate;
      end
      ADD_LOW:  addend_x = work[ACC_LOW][combine_half];
      default:  addend_x = '0;
    endcase
  end

  // Subtracted terms enter as ~t, and each adds 1 + p back; the sum is exact
  // modulo 2^35 and below 16p.
  localparam logic [34:0] NEGATE_BIAS = 35'h0_7800_0002;

  for (genvar part = 0; part < 2; part++) begin : g_combine
    logic [34:0] first_term;
    logic [34:0] second_term;
    logic [34:0] third_term;
    logic [34:0] y_term;
    logic [34:0] bias;
    base_t       product;
    base_t       other;

    assign product = mul_result[31*part +: 31];
    assign other = mul_result[31*(1-part) +: 31];

    always_comb begin
      if (!combine_half) begin
        first_term = 35'(hold0[31*part +: 31]);
        second_term = (part == 0) ? 35'(other) * 35'd11 : 35'(other);
        third_term = '0;
        bias = '0;
      end else begin
        first_term = 35'(product);
        second_term = ~35'(hold0[31*part +: 31]);
        third_term = ~35'(hold1[31*part +: 31]);
        bias = NEGATE_BIAS + NEGATE_BIAS;
      end
      if (addend_negate) begin
        y_term = ~35'(addend_y[31*part +: 31]);
        bias = bias + NEGATE_BIAS;
      end else begin
        y_term = 35'(addend_y[31*part +: 31]);
      end
      combined[part] = first_term + second_term + third_term + 35'(addend_x[31*part +: 31]) + y_term + bias;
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

  assign take_first = b_valid && phase == PHASE_FIRST;
  assign take_second = b_valid && !b_arity8 && phase == PHASE_SECOND;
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

  // Scan chains are stitched by the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;

endmodule
