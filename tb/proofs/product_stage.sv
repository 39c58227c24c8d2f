// An always-open stage gate of the product unit changes nothing that the next stage loads.
module product_stage_shadow #(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic             scan_en,
  input logic             stage_valid,
  input logic [WIDTH-1:0] stage_in,
  input logic [WIDTH-1:0] stage_held
);

  // Mission mode: scan_en holds every gate on its functional enable
  always_comb
    mission: assume (!scan_en);

  // The stage as a gate stuck open holds it: loaded on every edge
  logic [WIDTH-1:0] shadow;
  logic             started = 1'b0;

  always_ff @(posedge clk) begin
    shadow <= stage_in;
    started <= 1'b1;
  end

  // Power-up contents are free, so nothing is judged before the first edge
  always_ff @(posedge clk)
    if (started && stage_valid)
      stage_equal: assert (stage_held == shadow);

endmodule

`ifdef STAGE1
bind fp2_mul product_stage_shadow #(
  .WIDTH (31 + 31 + 32 + 3 * 16 + 3 * 16 + 3 * 17 + TAG_WIDTH)
) u_stage_shadow (
  .clk         (clk),
  .scan_en     (scan_en),
  .stage_valid (valid[1]),
  .stage_in    ({a0_s0, a1_s0, {1'b0, a0_s0} + {1'b0, a1_s0},
                 low_negative, low_single, low_double,
                 high_negative, high_single, high_double,
                 cross_negative, cross_single, cross_double, tag[0]}),
  .stage_held  ({a0_s1, a1_s1, a_sum_s1,
                 low_negative_s1, low_single_s1, low_double_s1,
                 high_negative_s1, high_single_s1, high_double_s1,
                 cross_negative_s1, cross_single_s1, cross_double_s1, tag[1]})
);
`endif

`ifdef STAGE3
bind fp2_mul product_stage_shadow #(
  .WIDTH (66 + 66 + 64 + 64 + TAG_WIDTH)
) u_stage_shadow (
  .clk         (clk),
  .scan_en     (scan_en),
  .stage_valid (valid[3]),
  .stage_in    ({even_sum, even_carry, odd_sum, odd_carry, tag[2]}),
  .stage_held  ({even_sum_s3, even_carry_s3, odd_sum_s3, odd_carry_s3, tag[3]})
);
`endif
