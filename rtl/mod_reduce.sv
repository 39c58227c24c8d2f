// Reduction of a value below 16p to its canonical residue.
module mod_reduce (
  input  logic [34:0] value,
  output logic [30:0] result
);

  localparam logic [35:0] PRIME = 36'h0_7800_0001;

  // The quotient estimate from the top eight bits is exact or one too high,
  // because p is just above 15 * 2^27. Either remainder lies within 2^31 of
  // zero, so 32 bits carry it with its sign.
  logic [4:0]  quotient;
  logic [31:0] multiple;
  logic [30:0] smaller;
  logic [31:0] first;
  logic [30:0] second;

  assign quotient = 5'(value[34:27] / 8'd15);
  assign multiple = 32'(36'(quotient) * PRIME);
  assign smaller = multiple[30:0] - PRIME[30:0];
  assign first = value[31:0] - multiple;
  assign second = value[30:0] - smaller;
  assign result = first[31] ? second : first[30:0];

endmodule
