// The merge register that a lane takes with gather_valid is the same without its reset load.
module merge_reset_check (
  input logic          clk,
  input logic          scan_en,
  input logic          rst_n,
  input logic          merge_load,
  input logic          gather_any,
  input logic [1264:0] merge_in,
  input logic [1264:0] merge_held
);

  // Mission mode: scan_en holds every gate on its functional enable
  always_comb
    mission: assume (!scan_en);

  // The register as it is without the reset term in its gate enable
  logic [1264:0] shadow;
  logic          reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (merge_load)
      shadow <= merge_in;

  // Judged from the first reset on, since power-up contents are free
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && gather_any)
      merge_equal: assert (merge_held == shadow);
  end

endmodule

module merge_input #(
  parameter int LANES = 2
) (
  input  logic [15:0]        data_slot,
  input  logic [15:0][127:0] read_data,
  output logic [1023:0]      gather_next
);

  always_comb
    for (int part = 0; part < 16; part++)
      gather_next[64 * part +: 64] = data_slot[part] ? read_data[8 + part / 2][64 * (part % 2) +: 64]
                                                      : read_data[part / 2][64 * (part % 2) +: 64];

endmodule

bind gather_crossbar merge_input u_merge_input (
  .data_slot   (data_slot),
  .read_data   (read_data),
  .gather_next ()
);

bind gather_crossbar merge_reset_check u_merge_reset_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .rst_n      (rst_n),
  .merge_load (stage_valid[STAGES-1]),
  .gather_any (|gather_valid),
  .merge_in   ({u_merge_input.gather_next, merge_arity8, beta, inverse, merge_tag}),
  .merge_held ({gather_data, gather_arity8, gather_beta, gather_inverse, gather_tag})
);
