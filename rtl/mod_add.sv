// Sum of two canonical residues modulo p.
module mod_add (
  input  logic [30:0] left,
  input  logic [30:0] right,
  output logic [30:0] result
);

  localparam logic [31:0] PRIME = 32'h7800_0001;

  logic [31:0] sum;

  assign sum = {1'b0, left} + {1'b0, right};
  assign result = (sum >= PRIME) ? 31'(sum - PRIME) : sum[30:0];

endmodule
