// Position register 3, half 0, is never written in a cycle whose edge samples it, outside reset.
module position_read_check (
  input logic       clk,
  input logic       scan_en,
  input logic       reset_n,
  input logic       write,
  input logic       bf_active,
  input logic [1:0] bf_pass,
  input logic [1:0] bf_pair,
  input logic       bf_half,
  input logic       copy
);

  // Mission mode: scan_en holds every gate on its functional enable
  always_comb
    mission: assume (!scan_en);

  logic read;
  logic reset_seen = 1'b0;

  // The butterfly operands take position 3 as the right half of pair 1; the pending copy takes all
  assign read = (bf_active && bf_pass != 2'd0 && bf_pair == 2'd1 && !bf_half) || copy;

  // Judged from the first reset on, since power-up contents are free
  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
    if (reset_seen && reset_n)
      position_read: assert (!(write && read));
  end

endmodule

bind fold_lane position_read_check u_position_read_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .reset_n   (reset_n),
  .write     (g_position[3].g_half[0].write),
  .bf_active (bf_active),
  .bf_pass   (bf_pass),
  .bf_pair   (bf_pair),
  .bf_half   (bf_half),
  .copy      (copy)
);
