// Difference of two canonical residues modulo p.
module mod_sub (
  input  logic [30:0] left,
  input  logic [30:0] right,
  output logic [30:0] result
);

  localparam logic [31:0] PRIME = 32'h7800_0001;

  logic [31:0] difference;

  // A negative difference wraps past 2^32 and adding p brings it back
  assign difference = {1'b0, left} - {1'b0, right};
  assign result = difference[31] ? 31'(difference + PRIME) : difference[30:0];

endmodule
