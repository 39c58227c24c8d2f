// Unsigned product in carry-save form from radix-4 Booth partial products.
module booth_product #(
  parameter int A_WIDTH = 31,
  parameter int B_WIDTH = 31,
  parameter int WIDTH   = 62
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // One digit more than half the width keeps the top digit non-negative
  localparam int DIGITS = B_WIDTH / 2 + 1;
  localparam int FIELD = A_WIDTH + 1;

  // Each row is {~neg, a * |digit| with neg inverting it} at 4^i; the sign
  // extensions fold into one constant and the +1 of each negation into a
  // correction row.
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      total = total - (WIDTH'(1) << (FIELD + 2 * digit));
    return total;
  endfunction

  logic [2*DIGITS:0]  padded;
  logic [WIDTH-1:0]   rows [DIGITS+2];
  logic [WIDTH-1:0]   correction;

  assign padded = (2 * DIGITS + 1)'({b, 1'b0});

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       triple;
    logic             negative;
    logic             single;
    logic             double;
    logic [FIELD-1:0] magnitude;
    logic [FIELD-1:0] field;

    assign triple = padded[2*digit +: 3];
    assign negative = triple[2];
    assign single = triple[1] ^ triple[0];
    assign double = (triple == 3'b100) || (triple == 3'b011);
    assign magnitude = single ? {1'b0, a} : (double ? {a, 1'b0} : '0);
    assign field = magnitude ^ {FIELD{negative}};
    assign rows[digit] = WIDTH'({~negative, field}) << (2 * digit);
    assign correction[2*digit] = negative;
    if (2 * digit + 1 < WIDTH) begin : g_gap
      assign correction[2*digit+1] = 1'b0;
    end
  end

  for (genvar index = 2 * DIGITS; index < WIDTH; index++) begin : g_clear
    assign correction[index] = 1'b0;
  end

  assign rows[DIGITS] = correction;
  assign rows[DIGITS+1] = extension_constant();

  csa_tree #(.ROWS(DIGITS + 2), .WIDTH(WIDTH)) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
