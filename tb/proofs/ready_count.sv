// No result is counted for a slot that waits in READY.
module ready_count_check (
  input logic       clk,
  input logic       scan_en,
  input logic       rst_n,
  input logic [1:0] counted,
  input logic [1:0] ready,
  input logic       write_fire,
  input logic       write_slot,
  input logic [1:0] write_state,
  input logic [8:0] write_gathered,
  input logic [7:0] write_address
);

  // Mission mode: scan_en holds every gate on its functional enable
  always_comb
    mission: assume (!scan_en);

  logic reset_seen = 1'b0;

  // The sequencer's write order assertion, restated as the environment
  always_ff @(posedge clk)
    if (rst_n && write_fire)
      write_order: assume (write_state == carlow_pkg::ROUND_FOLDING && {1'b0, write_address} < write_gathered);

  // Judged from the first reset on, since power-up contents are free
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n)
      ready_count: assert ((counted & ready) == 2'b00);
  end

endmodule

bind round_sequencer ready_count_check u_ready_count_check (
  .clk     (clk),
  .scan_en (scan_en),
  .rst_n   (rst_n),
  .counted ({g_slot[1].counted, g_slot[0].counted}),
  .ready   ({g_slot[1].state == carlow_pkg::ROUND_READY, g_slot[0].state == carlow_pkg::ROUND_READY}),
  .write_fire     (write_fire),
  .write_slot     (write_slot),
  .write_state    (slot_state[write_slot]),
  .write_gathered (gathers_issued[write_slot]),
  .write_address  (write_address)
);
