// Carlow-FRI top level: inbound parser, slice banks, gather and scatter paths, fold lanes and drain.
module carlow_fri #(
  parameter int LANES = 2,
  localparam int TOP_CHAINS = 16,
  localparam int LANE_CHAINS = 8,
  localparam int SCAN_CHAINS = TOP_CHAINS + LANE_CHAINS * LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // INBOUND STREAM
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [127:0]           in_data,
  input  logic                   in_last,

  // OUTBOUND STREAM
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_data,
  output logic                   out_last,

  output logic                   status_error,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET
  // Each unit takes one register stage after the synchronizer. The bank side has one register per bank,
  // per row and per block, so that no reset register reaches across the die.
  logic             rst_sync_n;
  logic             rst_parser_n;
  logic             rst_sequencer_n;
  logic [15:0]      rst_bank_n;
  logic [1:0]       rst_row_n;
  logic             rst_inverse_n;
  logic             rst_crossbar_n;
  logic             rst_scatter_n;
  logic             rst_drain_n;
  logic [LANES-1:0] rst_lane_n;
  logic             units_ready;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_parser_n <= rst_sync_n;
    rst_sequencer_n <= rst_sync_n;
    rst_bank_n <= {16{rst_sync_n}};
    rst_row_n <= {2{rst_sync_n}};
    rst_inverse_n <= rst_sync_n;
    rst_crossbar_n <= rst_sync_n;
    rst_scatter_n <= rst_sync_n;
    rst_drain_n <= rst_sync_n;
    rst_lane_n <= {LANES{rst_sync_n}};
  end

  // in_ready opens only once the units have left reset. Every unit register loads rst_sync_n on the same
  // edge, so the parser's own copy, which sits beside in_ready, stands for all of them.
  assign units_ready = rst_parser_n;

  // INBOUND PARSER
  logic             challenge_write;
  logic             packet_slot;
  logic [1:0]       packet_round;
  logic [127:0]     beat_data;
  logic             load_write;
  logic [3:0]       load_bank;
  logic [7:0]       load_address;
  logic             inverse_write;
  logic [7:0]       inverse_address;
  logic             drop_pulse;
  logic             handoff;
  logic             handoff_slot;
  logic [1:0]       slot_freed;
  logic [1:0][1:0]  slot_rounds;
  logic [1:0][2:0]  slot_arity8;
  logic [1:0][11:0] slot_round_logs;
  logic [1:0][2:0]  slot_challenges;

  inbound_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_parser_n),
    .rst_sync_n      (rst_sync_n),
    .units_ready     (units_ready),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .slot_freed      (slot_freed),
    .slot_rounds     (slot_rounds),
    .slot_arity8     (slot_arity8),
    .slot_round_logs (slot_round_logs),
    .slot_challenges (slot_challenges),
    .handoff         (handoff),
    .handoff_slot    (handoff_slot),
    .challenge_write (challenge_write),
    .packet_slot     (packet_slot),
    .packet_round    (packet_round),
    .beat_data       (beat_data),
    .load_write      (load_write),
    .load_bank       (load_bank),
    .load_address    (load_address),
    .inverse_write   (inverse_write),
    .inverse_address (inverse_address),
    .drop_pulse      (drop_pulse)
  );

  // ROUND SEQUENCER
  logic             issue_valid;
  logic             issue_slot;
  logic [1:0]       issue_lane;
  logic [1:0]       issue_round;
  logic             issue_arity8;
  logic [7:0]       issue_address;
  logic [8:0]       issue_gathers;
  logic [2:0]       issue_shift;
  logic [1:0]       next_read;
  logic [3:0][5:0]  beta_select;
  logic [127:0]     beta;
  logic             scatter_write;
  logic [3:0]       scatter_bank;
  logic [7:0]       scatter_address;
  logic [127:0]     scatter_data;
  logic [1:0]       round_finish;
  logic [1:0][1:0]  slot_round;
  logic [1:0][3:0]  slot_output_log;
  logic [1:0][2:0]  slot_shift;
  logic             drain_done;
  logic             drain_slot;

  round_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_sequencer_n),
    .scan_en               (scan_en),
    .handoff               (handoff),
    .handoff_slot          (handoff_slot),
    .slot_freed            (slot_freed),
    .slot_rounds           (slot_rounds),
    .slot_arity8           (slot_arity8),
    .slot_round_logs       (slot_round_logs),
    .slot_challenges       (slot_challenges),
    .challenge_write       (challenge_write),
    .packet_slot           (packet_slot),
    .packet_round          (packet_round),
    .challenge_beta        (beat_data),
    .issue_valid           (issue_valid),
    .issue_slot            (issue_slot),
    .issue_lane            (issue_lane),
    .issue_round           (issue_round),
    .issue_arity8          (issue_arity8),
    .issue_address         (issue_address),
    .issue_gathers         (issue_gathers),
    .issue_shift           (issue_shift),
    .next_read             (next_read),
    .beta_select           (beta_select),
    .beta                  (beta),
    .write_fire            (scatter_write),
    .write_slot            (scatter_bank[3]),
    .write_address         (scatter_address),
    .round_finish          (round_finish),
    .slot_round            (slot_round),
    .slot_output_log       (slot_output_log),
    .slot_shift            (slot_shift),
    .drain_done            (drain_done),
    .drain_slot            (drain_slot)
  );

  // SLICE BANKS
  logic               drain_read;
  logic [3:0]         drain_bank;
  logic [7:0]         drain_address;
  logic [15:0][127:0] read_data;
  logic [1:0][127:0]  drain_data;

  bank_array u_banks (
    .clk             (clk),
    .rst_row_n       (rst_row_n),
    .rst_bank_n      (rst_bank_n),
    .scan_en         (scan_en),
    .gather_read     (issue_valid),
    .gather_slot     (issue_slot),
    .gather_address  (issue_address),
    .drain_read      (drain_read),
    .drain_bank      (drain_bank),
    .drain_address   (drain_address),
    .scatter_write   (scatter_write),
    .scatter_bank    (scatter_bank),
    .scatter_address (scatter_address),
    .scatter_data    (scatter_data),
    .load_write      (load_write),
    .load_bank       (load_bank),
    .load_address    (load_address),
    .load_data       (beat_data),
    .read_data       (read_data),
    .drain_data      (drain_data)
  );

  // INVERSE MEMORIES
  logic [63:0] inverse;

  inverse_array u_inverses (
    .clk            (clk),
    .rst_n          (rst_inverse_n),
    .scan_en        (scan_en),
    .load_write     (inverse_write),
    .load_slot      (packet_slot),
    .load_address   (inverse_address),
    .load_data      (beat_data),
    .gather_read    (issue_valid),
    .gather_slot    (issue_slot),
    .gather_round   (issue_round),
    .gather_arity8  (issue_arity8),
    .gather_address (issue_address),
    .inverse        (inverse)
  );

  // GATHER CROSSBAR
  logic [LANES-1:0] gather_valid;
  logic [1023:0]    gather_data;
  logic             gather_arity8;
  logic [127:0]     gather_beta;
  logic [63:0]      gather_inverse;
  logic [23:0]      gather_tag;

  gather_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk            (clk),
    .rst_n          (rst_crossbar_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_lane     (issue_lane),
    .issue_round    (issue_round),
    .issue_arity8   (issue_arity8),
    .issue_address  (issue_address),
    .issue_gathers  (issue_gathers),
    .issue_shift    (issue_shift),
    .read_data      (read_data),
    .inverse        (inverse),
    .beta_select    (beta_select),
    .beta           (beta),
    .gather_valid   (gather_valid),
    .gather_data    (gather_data),
    .gather_arity8  (gather_arity8),
    .gather_beta    (gather_beta),
    .gather_inverse (gather_inverse),
    .gather_tag     (gather_tag)
  );

  // FOLD LANES
  logic [LANES-1:0]        fold_valid;
  logic [LANES-1:0][127:0] fold_data;
  logic [LANES-1:0][11:0]  fold_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fold_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_lane_n[lane]),
      .gather_valid   (gather_valid[lane]),
      .gather_data    (gather_data),
      .gather_arity8  (gather_arity8),
      .gather_beta    (gather_beta),
      .gather_inverse (gather_inverse),
      .gather_tag     (gather_tag),
      .fold_valid     (fold_valid[lane]),
      .fold_data      (fold_data[lane]),
      .fold_tag       (fold_tag[lane]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TOP_CHAINS + LANE_CHAINS * lane +: LANE_CHAINS]),
      .scan_out       (scan_out[TOP_CHAINS + LANE_CHAINS * lane +: LANE_CHAINS])
    );
  end

  // SCATTER PATH
  scatter_queue #(
    .LANES (LANES)
  ) u_scatter (
    .clk           (clk),
    .rst_n         (rst_scatter_n),
    .scan_en       (scan_en),
    .fold_valid    (fold_valid),
    .fold_data     (fold_data),
    .fold_tag      (fold_tag),
    .read_slots    (next_read),
    .write         (scatter_write),
    .write_bank    (scatter_bank),
    .write_address (scatter_address),
    .write_data    (scatter_data)
  );

  // DRAIN AND OUTBOUND STREAM
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_pop;

  drain_engine u_drain (
    .clk             (clk),
    .rst_n           (rst_drain_n),
    .scan_en         (scan_en),
    .round_finish    (round_finish),
    .slot_round      (slot_round),
    .slot_output_log (slot_output_log),
    .slot_shift      (slot_shift),
    .drain_done      (drain_done),
    .drain_slot      (drain_slot),
    .drain_read      (drain_read),
    .drain_bank      (drain_bank),
    .drain_address   (drain_address),
    .drain_data      (drain_data),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_pop        (head_pop)
  );

  outbound_port u_outbound (
    .clk          (clk),
    .rst_n        (rst_drain_n),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_last    (head_last),
    .head_pop     (head_pop),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .drop_pulse   (drop_pulse),
    .status_error (status_error)
  );

  // SCAN
  // The top's own chains are stitched by the flow
  logic unused_scan_in;

  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign unused_scan_in = ^scan_in[TOP_CHAINS-1:0];

endmodule
