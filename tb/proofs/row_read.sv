// Slot 0's read data are sampled exactly one edge after the read of the request that loaded them.
module row_read_check (
  input logic clk,
  input logic scan_en,
  input logic rst_n,
  input logic row_gather,
  input logic row_drain,
  input logic merge_load,
  input logic drain_select
);

  // Mission mode: scan_en holds every gate on its functional enable
  always_comb
    mission: assume (!scan_en);

  // Row requests of the last three cycles, the oldest in bit 2
  logic [2:0] gather_history;
  logic [2:0] drain_history;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    gather_history <= {gather_history[1:0], row_gather};
    drain_history <= {drain_history[1:0], row_drain};
  end

  // A request at the row in cycle c loads the read data registers at edge c + 3, and the merge
  // register or the drain select register must take them at edge c + 4. Judged from the first
  // reset on, since power-up contents are free.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && merge_load)
      gather_read: assert (gather_history[2]);
    if (reset_seen && drain_select)
      drain_read: assert (drain_history[2]);
  end

endmodule

bind carlow_fri row_read_check u_row_read_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .rst_n        (rst_sync_n),
  .row_gather   (u_banks.row_valid[0] && u_banks.row_all[0]),
  .row_drain    (u_banks.row_valid[0] && u_banks.row_drain[0]),
  .merge_load   (rst_crossbar_n && u_crossbar.stage_valid[4] && !u_crossbar.data_slot[0]),
  .drain_select (rst_row_n[0] && u_banks.g_drain[0].valid[2])
);
