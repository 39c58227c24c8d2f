// Gather control pipeline and the merge register shared by all lanes.
module gather_crossbar
  import carlow_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // GATHER ISSUE REGISTER
  input  logic               issue_valid,
  input  logic               issue_slot,
  input  logic [1:0]         issue_lane,
  input  logic [1:0]         issue_round,
  input  logic               issue_arity8,
  input  logic [7:0]         issue_address,
  input  logic [8:0]         issue_gathers,
  input  logic [2:0]         issue_shift,

  // BANK AND INVERSE READ REGISTERS
  input  logic [15:0][127:0] read_data,
  input  logic [63:0]        inverse,

  // CHALLENGE OF THE GATHER
  output logic [3:0][5:0]    beta_select,
  input  logic [127:0]       beta,

  // MERGE REGISTER
  output logic [LANES-1:0]   gather_valid,
  output logic [1023:0]      gather_data,
  output logic               gather_arity8,
  output logic [127:0]       gather_beta,
  output logic [63:0]        gather_inverse,
  output logic [23:0]        gather_tag
);

  // CONTROL PIPELINE
  // Stages follow the row request registers (edges before t), the bank address register (t), the SRAM
  // read (t+1) and the read data register (t+2)
  localparam int STAGES = REQUEST_STAGES + 3;
  localparam int FIELDS = 30;

  logic [STAGES-1:0]             stage_valid;
  logic [STAGES-1:0][FIELDS-1:0] stage_fields;
  logic [FIELDS-1:0]             issue_fields;

  // Destinations of the two results
  // Coset c of an output of n' elements goes to bank c / (n'/8) at address c mod (n'/8), or to bank c when n' < 8
  logic [8:0]  first_coset;
  logic [8:0]  second_coset;
  logic [8:0]  offset_mask;
  logic [23:0] issue_tag;

  assign first_coset = {1'b0, issue_address};
  assign second_coset = {1'b0, issue_address} | issue_gathers;
  assign offset_mask = ~(9'h1ff << issue_shift);
  assign issue_tag[11:0] = {issue_slot, 3'(first_coset >> issue_shift), 8'(first_coset & offset_mask)};
  assign issue_tag[23:12] = issue_arity8 ? 12'd0 : {issue_slot, 3'(second_coset >> issue_shift), 8'(second_coset & offset_mask)};

  assign issue_fields = {issue_slot, issue_lane, issue_round, issue_arity8, issue_tag};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic              stage_clk;
    logic              load;
    logic [FIELDS-1:0] fields_in;
    logic [FIELDS-1:0] fields;

    if (stage == 0) begin : g_first
      assign load = issue_valid;
      assign fields_in = issue_fields;
    end else begin : g_next
      assign load = stage_valid[stage - 1];
      assign fields_in = stage_fields[stage - 1];
    end

    assign stage_fields[stage] = fields;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      fields <= fields_in;
    end
  end

  // MERGE REGISTER
  logic [1:0]  merge_lane;
  logic        merge_arity8;
  logic [23:0] merge_tag;
  logic        merge_clk;

  assign merge_lane = stage_fields[STAGES-1][FIELDS-2:FIELDS-3];
  assign {merge_arity8, merge_tag} = stage_fields[STAGES-1][24:0];

  // The challenge select is decoded a stage early, one copy per word, so the merge register sees a
  // plain AND-OR
  logic [1:0] select_round;

  assign select_round = stage_fields[STAGES-2][FIELDS-4:FIELDS-5];

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++)
      beta_select[word] <= 6'd1 << (stage_fields[STAGES-2][FIELDS-1] ? 3'd3 + {1'b0, select_round} : {1'b0, select_round});
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n)
        gather_valid[lane] <= 1'b0;
      else
        gather_valid[lane] <= stage_valid[STAGES-1] & (merge_lane == 2'(lane));
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1] | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (merge_clk)
  );

  // The slot select is the only logic between the read data registers and the merge register. It is
  // held in one copy per 64 bits, decoded from the stage before, so no copy drives more than 64 muxes.
  logic [15:0] data_slot;

  always_ff @(posedge clk) begin
    data_slot <= {16{stage_fields[STAGES-2][FIELDS-1]}};
  end

  always_ff @(posedge merge_clk) begin
    for (int part = 0; part < 16; part++)
      gather_data[64 * part +: 64] <= data_slot[part] ? read_data[8 + part / 2][64 * (part % 2) +: 64] : read_data[part / 2][64 * (part % 2) +: 64];
    gather_arity8 <= merge_arity8;
    gather_beta <= beta;
    gather_inverse <= inverse;
    gather_tag <= merge_tag;
  end

endmodule
