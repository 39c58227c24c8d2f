// Unsigned product in carry-save form from radix-4 Booth partial products.
module booth_product #(
  parameter int A_WIDTH = 31,
  parameter int DIGITS  = 16,
  parameter int WIDTH   = 62
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [DIGITS-1:0]  negative,
  input  logic [DIGITS-1:0]  single,
  input  logic [DIGITS-1:0]  double,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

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

  logic [WIDTH-1:0] rows [DIGITS+2];
  logic [WIDTH-1:0] correction;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [FIELD-1:0] magnitude;
    logic [FIELD-1:0] field;

    assign magnitude = single[digit] ? {1'b0, a} : (double[digit] ? {a, 1'b0} : '0);
    assign field = magnitude ^ {FIELD{negative[digit]}};
    assign rows[digit] = WIDTH'({~negative[digit], field}) << (2 * digit);
    assign correction[2*digit] = negative[digit];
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
