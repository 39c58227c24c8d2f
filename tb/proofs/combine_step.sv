// Wherever the combine registers load outside reset, the half taken from step bit 0 alone is the RTL's.
module combine_step_check (
  input logic       clk,
  input logic       scan_en,
  input logic       reset_n,
  input logic       combine_load,
  input logic       combine_half,
  input logic [1:0] step
);

  // Mission mode: scan_en holds every gate on its functional enable
  always_comb
    mission: assume (!scan_en);

  logic half_from_bit0;
  logic reset_seen = 1'b0;

  assign half_from_bit0 = ({1'b1, step[0]} == 2'd2);

  // Judged from the first reset on, since power-up contents are free
  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
    if (reset_seen && reset_n && combine_load)
      combine_step: assert (combine_half == half_from_bit0);
  end

endmodule

bind fold_lane combine_step_check u_combine_step_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .reset_n      (reset_n),
  .combine_load (combine_load),
  .combine_half (combine_half),
  .step         (mul_tag.step)
);
