// A gather that takes slot 0's round-3 challenge finds it as it is without the reset load.
module beta_reset_check (
  input logic         clk,
  input logic         scan_en,
  input logic         beta_load,
  input logic [127:0] beta_in,
  input logic [127:0] beta_held,
  input logic         merge_load,
  input logic         selected,
  input logic [2:0]   unit_resets,
  input logic         present,
  input logic         waiting,
  input logic         issued,
  input logic [4:0]   staged
);

  // Mission mode: scan_en holds every gate on its functional enable
  always_comb
    mission: assume (!scan_en);

  // The register as it is without the reset term in its gate enable
  logic [127:0] shadow;
  logic         synced;
  logic         started = 1'b0;
  logic         reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (beta_load)
      shadow <= beta_in;

  // Both registers hold the same beta from a challenge load until the next reset load
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (beta_load)
      synced <= 1'b1;
    else if (!unit_resets[1])
      synced <= 1'b0;
  end

  // Judged from the first reset of the units on, since power-up contents are free
  always_ff @(posedge clk) begin
    if (unit_resets == 3'b000)
      reset_seen <= 1'b1;
    if (reset_seen && merge_load && selected)
      beta_equal: assert (beta_held == shadow);
  end

  // Steps of the proof: the flag, the sequencer's wait, the issue register and each crossbar
  // stage of a round-3 gather of slot 0 all imply a challenge load since reset
  always_ff @(posedge clk) begin
    if (started)
      same_resets: assert (unit_resets[0] == unit_resets[1] && unit_resets[1] == unit_resets[2]);
    if (reset_seen && synced)
      synced_equal: assert (beta_held == shadow);
    if (reset_seen && present)
      present_synced: assert (synced);
    if (reset_seen && waiting)
      waiting_synced: assert (synced);
    if (reset_seen && issued)
      issued_synced: assert (synced);
    if (reset_seen && staged != 5'd0)
      staged_synced: assert (synced);
  end

endmodule

bind carlow_fri beta_reset_check u_beta_reset_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .beta_load  (u_sequencer.g_beta_slot[0].g_beta_round[2].beta_load),
  .beta_in    (beat_data),
  .beta_held  (u_sequencer.g_beta_slot[0].g_beta_round[2].value),
  .merge_load (rst_crossbar_n && u_crossbar.stage_valid[4]),
  .selected   (u_crossbar.beta_select[0][2]),
  .unit_resets ({rst_crossbar_n, rst_sequencer_n, rst_parser_n}),
  .present    (slot_challenges[0][2]),
  .waiting    (u_sequencer.g_slot[0].waiting && u_sequencer.g_slot[0].round == 2'd2),
  .issued     (issue_valid && !issue_slot && issue_round == 2'd2),
  .staged     ({u_crossbar.stage_valid[4] && !u_crossbar.stage_fields[4][29] && u_crossbar.stage_fields[4][26:25] == 2'd2,
                u_crossbar.stage_valid[3] && !u_crossbar.stage_fields[3][29] && u_crossbar.stage_fields[3][26:25] == 2'd2,
                u_crossbar.stage_valid[2] && !u_crossbar.stage_fields[2][29] && u_crossbar.stage_fields[2][26:25] == 2'd2,
                u_crossbar.stage_valid[1] && !u_crossbar.stage_fields[1][29] && u_crossbar.stage_fields[1][26:25] == 2'd2,
                u_crossbar.stage_valid[0] && !u_crossbar.stage_fields[0][29] && u_crossbar.stage_fields[0][26:25] == 2'd2})
);
