// Two-flop synchronizer for the asynchronous reset pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic meta_n;

  // Both edges are synchronous because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta_n <= rst_n_async;
    rst_n_sync <= meta_n;
  end

endmodule
