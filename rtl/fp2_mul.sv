// Pipelined Karatsuba product in F_p[Y]/(Y^2 - 11) on Montgomery residues.
module fp2_mul #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [30:0]          in_a0,
  input  logic [30:0]          in_a1,
  input  logic [30:0]          in_b0,
  input  logic [30:0]          in_b1,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [30:0]          out_c0,
  output logic [30:0]          out_c1,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 early_valid,
  output logic [TAG_WIDTH-1:0] early_tag
);

  localparam int STAGES = 7;
  localparam logic [31:0] PRIME = 32'h7800_0001;

  // VALID PIPELINE AND STAGE CLOCKS
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:0] stage_load;

  assign stage_load = {valid[STAGES-2:0], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= stage_load;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage] | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (stage_clk[stage])
    );
  end

  logic [TAG_WIDTH-1:0] tag [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_tag
    logic [TAG_WIDTH-1:0] value;
    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage])
        value <= in_tag;
    end else begin : g_next
      always_ff @(posedge stage_clk[stage])
        value <= tag[stage-1];
    end
    assign tag[stage] = value;
  end

  // STAGE 0: OPERANDS
  logic [30:0] a0_s0, a1_s0, b0_s0, b1_s0;

  always_ff @(posedge stage_clk[0]) begin
    a0_s0 <= in_a0;
    a1_s0 <= in_a1;
    b0_s0 <= in_b0;
    b1_s0 <= in_b1;
  end

  // STAGE 1: KARATSUBA SUMS AND BOOTH DIGITS
  logic [30:0] a0_s1, a1_s1;
  logic [31:0] a_sum_s1;
  logic [31:0] b_sum;
  logic [15:0] low_negative, low_single, low_double;
  logic [15:0] high_negative, high_single, high_double;
  logic [16:0] cross_negative, cross_single, cross_double;

  assign b_sum = {1'b0, b0_s0} + {1'b0, b1_s0};

  booth_encode #(.B_WIDTH(31)) u_low_digits (
    .b        (b0_s0),
    .negative (low_negative),
    .single   (low_single),
    .double   (low_double)
  );

  booth_encode #(.B_WIDTH(31)) u_high_digits (
    .b        (b1_s0),
    .negative (high_negative),
    .single   (high_single),
    .double   (high_double)
  );

  booth_encode #(.B_WIDTH(32)) u_cross_digits (
    .b        (b_sum),
    .negative (cross_negative),
    .single   (cross_single),
    .double   (cross_double)
  );

  logic [15:0] low_negative_s1, low_single_s1, low_double_s1;
  logic [15:0] high_negative_s1, high_single_s1, high_double_s1;
  logic [16:0] cross_negative_s1, cross_single_s1, cross_double_s1;

  always_ff @(posedge stage_clk[1]) begin
    a0_s1 <= a0_s0;
    a1_s1 <= a1_s0;
    a_sum_s1 <= {1'b0, a0_s0} + {1'b0, a1_s0};
    low_negative_s1 <= low_negative;
    low_single_s1 <= low_single;
    low_double_s1 <= low_double;
    high_negative_s1 <= high_negative;
    high_single_s1 <= high_single;
    high_double_s1 <= high_double;
    cross_negative_s1 <= cross_negative;
    cross_single_s1 <= cross_single;
    cross_double_s1 <= cross_double;
  end

  // STAGE 2: PARTIAL PRODUCT TREES
  // Booth rows wrap, so each pair of rows sums to its product only modulo
  // 2^WIDTH; the trees are as wide as the combine that reads them.
  logic [65:0] low_sum, low_carry, high_sum, high_carry;
  logic [63:0] cross_sum, cross_carry;

  booth_product #(.A_WIDTH(31), .DIGITS(16), .WIDTH(66)) u_low (
    .a        (a0_s1),
    .negative (low_negative_s1),
    .single   (low_single_s1),
    .double   (low_double_s1),
    .sum      (low_sum),
    .carry    (low_carry)
  );

  booth_product #(.A_WIDTH(31), .DIGITS(16), .WIDTH(66)) u_high (
    .a        (a1_s1),
    .negative (high_negative_s1),
    .single   (high_single_s1),
    .double   (high_double_s1),
    .sum      (high_sum),
    .carry    (high_carry)
  );

  booth_product #(.A_WIDTH(32), .DIGITS(17), .WIDTH(64)) u_cross (
    .a        (a_sum_s1),
    .negative (cross_negative_s1),
    .single   (cross_single_s1),
    .double   (cross_double_s1),
    .sum      (cross_sum),
    .carry    (cross_carry)
  );

  logic [65:0] low_sum_s2, low_carry_s2, high_sum_s2, high_carry_s2;
  logic [63:0] cross_sum_s2, cross_carry_s2;

  always_ff @(posedge stage_clk[2]) begin
    low_sum_s2 <= low_sum;
    low_carry_s2 <= low_carry;
    high_sum_s2 <= high_sum;
    high_carry_s2 <= high_carry;
    cross_sum_s2 <= cross_sum;
    cross_carry_s2 <= cross_carry;
  end

  // STAGE 3: COMBINE BEFORE REDUCTION
  // c0 = a0*b0 + 11*a1*b1 and c1 = (a0+a1)*(b0+b1) - a0*b0 - a1*b1 stay exact
  // integers, so one Montgomery reduction serves each coefficient.
  logic [65:0] even_rows [8];
  logic [63:0] odd_rows [7];
  logic [65:0] even_sum, even_carry;
  logic [63:0] odd_sum, odd_carry;

  assign even_rows[0] = low_sum_s2;
  assign even_rows[1] = low_carry_s2;
  assign even_rows[2] = high_sum_s2 << 3;
  assign even_rows[3] = high_carry_s2 << 3;
  assign even_rows[4] = high_sum_s2 << 1;
  assign even_rows[5] = high_carry_s2 << 1;
  assign even_rows[6] = high_sum_s2;
  assign even_rows[7] = high_carry_s2;

  // Four negated rows, each short of its two's complement by one
  assign odd_rows[0] = cross_sum_s2;
  assign odd_rows[1] = cross_carry_s2;
  assign odd_rows[2] = ~low_sum_s2[63:0];
  assign odd_rows[3] = ~low_carry_s2[63:0];
  assign odd_rows[4] = ~high_sum_s2[63:0];
  assign odd_rows[5] = ~high_carry_s2[63:0];
  assign odd_rows[6] = 64'd4;

  csa_tree #(.ROWS(8), .WIDTH(66)) u_even_tree (
    .rows  (even_rows),
    .sum   (even_sum),
    .carry (even_carry)
  );

  csa_tree #(.ROWS(7), .WIDTH(64)) u_odd_tree (
    .rows  (odd_rows),
    .sum   (odd_sum),
    .carry (odd_carry)
  );

  logic [65:0] even_sum_s3, even_carry_s3;
  logic [63:0] odd_sum_s3, odd_carry_s3;

  always_ff @(posedge stage_clk[3]) begin
    even_sum_s3 <= even_sum;
    even_carry_s3 <= even_carry;
    odd_sum_s3 <= odd_sum;
    odd_carry_s3 <= odd_carry;
  end

  // STAGE 4: MONTGOMERY QUOTIENT
  // m = c * (-1/p) mod 2^32 with -1/p = 2^31 - 2^27 - 1, taken straight from
  // the two carry-save rows while the full sum settles beside it.
  logic [65:0] even_s4_total;
  logic [63:0] odd_s4_total;
  logic [31:0] even_quotient_s4, odd_quotient_s4;
  logic [33:0] even_high_s4;
  logic [31:0] odd_high_s4;
  logic even_nonzero_s4, odd_nonzero_s4;

  function automatic logic [31:0] montgomery_quotient(input logic [31:0] first, input logic [31:0] second);
    return {first[0], 31'd0} + ~{first[4:0], 27'd0} + ~first
         + {second[0], 31'd0} + ~{second[4:0], 27'd0} + ~second + 32'd4;
  endfunction

  assign even_s4_total = even_sum_s3 + even_carry_s3;
  assign odd_s4_total = odd_sum_s3 + odd_carry_s3;

  always_ff @(posedge stage_clk[4]) begin
    even_quotient_s4 <= montgomery_quotient(even_sum_s3[31:0], even_carry_s3[31:0]);
    odd_quotient_s4 <= montgomery_quotient(odd_sum_s3[31:0], odd_carry_s3[31:0]);
    even_high_s4 <= even_s4_total[65:32];
    odd_high_s4 <= odd_s4_total[63:32];
    even_nonzero_s4 <= |even_s4_total[31:0];
    odd_nonzero_s4 <= |odd_s4_total[31:0];
  end

  // STAGE 5: MONTGOMERY SHIFT
  // (c + m*p) / 2^32 = c_high + (m*p) / 2^32 + (c_low != 0), since the low
  // halves of c and m*p add up to exactly 0 or 2^32.
  logic [33:0] even_s5;
  logic [31:0] odd_s5;

  always_ff @(posedge stage_clk[5]) begin
    even_s5 <= 34'(({even_high_s4, 32'd0} + {33'd0, even_nonzero_s4, 32'd0}
                    + {3'd0, even_quotient_s4, 31'd0} - {7'd0, even_quotient_s4, 27'd0}
                    + 66'(even_quotient_s4)) >> 32);
    odd_s5 <= 32'(({2'd0, odd_high_s4, 32'd0} + {33'd0, odd_nonzero_s4, 32'd0}
                   + {3'd0, odd_quotient_s4, 31'd0} - {7'd0, odd_quotient_s4, 27'd0}
                   + 66'(odd_quotient_s4)) >> 32);
  end

  // STAGE 6: CANONICAL OUTPUT
  logic [30:0] even_result;

  mod_reduce u_even_reduce (
    .value  ({1'b0, even_s5}),
    .result (even_result)
  );

  always_ff @(posedge stage_clk[6]) begin
    out_c0 <= even_result;
    out_c1 <= (odd_s5 >= PRIME) ? 31'(odd_s5 - PRIME) : odd_s5[30:0];
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag[STAGES-1];

  // The tag of the result due next cycle
  assign early_valid = valid[STAGES-2];
  assign early_tag = tag[STAGES-2];

endmodule
