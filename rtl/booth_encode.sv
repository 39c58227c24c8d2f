// Radix-4 Booth digits of an unsigned multiplier.
module booth_encode #(
  parameter int B_WIDTH = 31,
  parameter int DIGITS  = B_WIDTH / 2 + 1
) (
  input  logic [B_WIDTH-1:0] b,
  output logic [DIGITS-1:0]  negative,
  output logic [DIGITS-1:0]  single,
  output logic [DIGITS-1:0]  double
);

  // One digit more than half the width keeps the top digit non-negative
  logic [2*DIGITS:0] padded;

  assign padded = (2 * DIGITS + 1)'({b, 1'b0});

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] triple;

    assign triple = padded[2*digit +: 3];
    assign negative[digit] = triple[2];
    assign single[digit] = triple[1] ^ triple[0];
    assign double[digit] = (triple == 3'b100) || (triple == 3'b011);
  end

endmodule
