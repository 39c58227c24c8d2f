`timescale 1ns/1ps

// SCAN_SHIFT_LANE selects the lane alone, and SCAN_SHIFT_CYCLES and
// SCAN_SHIFT_SEED may be set ahead of this file in the same compilation unit.
`ifndef SCAN_SHIFT_CYCLES
`define SCAN_SHIFT_CYCLES 1100
`endif
`ifndef SCAN_SHIFT_SEED
`define SCAN_SHIFT_SEED 1
`endif

module scan_shift_tb;

`ifdef SCAN_SHIFT_LANE
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 32;
`endif
  localparam int CYCLES = `SCAN_SHIFT_CYCLES;
  localparam real PERIOD_NS = 5.0;             // 200 MHz shift clock

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DUT
  // Functional inputs are held at 0. Their outputs are left open.
`ifdef SCAN_SHIFT_LANE
  fold_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .gather_valid   (1'b0),
    .gather_data    (1024'b0),
    .gather_arity8  (1'b0),
    .gather_beta    (128'b0),
    .gather_inverse (64'b0),
    .gather_tag     (24'b0),
    .fold_valid     (),
    .fold_data      (),
    .fold_tag       (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  carlow_fri dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b0),
    .in_ready     (),
    .in_data      (128'b0),
    .in_last      (1'b0),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_data     (),
    .out_last     (),
    .status_error (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // PATTERN
  // A splitmix64 step per cycle gives every chain its own bit of one word,
  // so no two chains carry the same sequence at any offset.
  logic [63:0] state = 64'(`SCAN_SHIFT_SEED) * 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] mix(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // SHIFT
  // Each line gives the bits applied for the next rising edge and the
  // scan outputs as that edge finds them, chain 0 rightmost.
  logic [CHAINS-1:0] observed;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed = scan_out;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      scan_in = CHAINS'(mix(state));
      $display("SHIFT %0d %b %b", cycle, scan_in, observed);
    end
    $display("SHIFT END %0d", CYCLES);
    $finish;
  end

endmodule
