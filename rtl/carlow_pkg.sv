// Constants and helper functions shared by the top-level units.
package carlow_pkg;

  // PACKET TYPES
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_INVERSES = 4'd2;
  localparam logic [3:0] TYPE_CHALLENGE = 4'd3;
  localparam logic [3:0] TYPE_DATA = 4'd4;
  localparam logic [3:0] TYPE_RESULT = 4'd5;

  // BANK REQUEST STAGES
  // Registers between a bank request's source and the bank address register, the same for gathers, drain
  // reads, fold writes and loads
  localparam int REQUEST_STAGES = 2;

  // SLOT STATES
  // The parser holds a slot up to the end of its DATA packet, the sequencer from then until the drain
  // of its last round
  localparam logic [1:0] INTAKE_FREE = 2'd0;
  localparam logic [1:0] INTAKE_CONFIGURED = 2'd1;
  localparam logic [1:0] INTAKE_LOADING = 2'd2;
  localparam logic [1:0] INTAKE_ACTIVE = 2'd3;

  localparam logic [1:0] ROUND_IDLE = 2'd0;
  localparam logic [1:0] ROUND_READY = 2'd1;
  localparam logic [1:0] ROUND_FOLDING = 2'd2;
  localparam logic [1:0] ROUND_DRAINING = 2'd3;

  // Word at or above the modulus 0x78000001
  function automatic logic above_modulus(input logic [31:0] word);
    return word[31] | ((word[30:27] == 4'hf) & (word[26:0] != 27'd0));
  endfunction

  // Any of the four words of an element at or above the modulus
  function automatic logic element_noncanonical(input logic [127:0] element);
    return above_modulus(element[31:0]) | above_modulus(element[63:32]) | above_modulus(element[95:64]) | above_modulus(element[127:96]);
  endfunction

  // Per-round bit of a three-bit field (round index 0 to 2)
  function automatic logic round_bit(input logic [2:0] bits, input logic [1:0] round);
    case (round)
      2'd0: return bits[0];
      2'd1: return bits[1];
      default: return bits[2];
    endcase
  endfunction

  // log2 of the folding step of one arity bit
  function automatic logic [3:0] arity_log(input logic arity8);
    return arity8 ? 4'd3 : 4'd2;
  endfunction

  // log2 of the input length of a round (round index 0 to 2)
  function automatic logic [3:0] round_log_size(input logic [3:0] log_length, input logic [1:0] arity8, input logic [1:0] round);
    logic [3:0] size;
    size = log_length;
    if (round != 2'd0)
      size = size - arity_log(arity8[0]);
    if (round == 2'd2)
      size = size - arity_log(arity8[1]);
    return size;
  endfunction

  // log2 of the INVERSES length of a round: four inverses a beat at arity 8, the two cosets of two gathers at arity 4
  function automatic logic [3:0] inverse_log_length(input logic [3:0] log_size, input logic arity8);
    if (arity8)
      return (log_size > 4'd5) ? log_size - 4'd5 : 4'd0;
    else
      return (log_size > 4'd4) ? log_size - 4'd4 : 4'd0;
  endfunction

  // Inverse memory base of a round (round index 0 to 2)
  function automatic logic [7:0] inverse_base(input logic [1:0] round);
    return {round != 2'd0, round == 2'd2, 6'd0};
  endfunction

endpackage
