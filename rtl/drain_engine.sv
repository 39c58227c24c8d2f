// Drain of finished rounds from the banks into the outbound skid buffer.
module drain_engine
  import carlow_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // FINISHED ROUNDS
  input  logic [1:0]         round_finish,
  input  logic [1:0][1:0]    slot_round,
  input  logic [1:0][3:0]    slot_output_log,
  input  logic [1:0][2:0]    slot_shift,
  output logic               drain_done,
  output logic               drain_slot,

  // BANK READS
  output logic               drain_read,
  output logic [3:0]         drain_bank,
  output logic [7:0]         drain_address,
  input  logic [1:0][127:0]  drain_data,

  // SKID BUFFER HEAD
  output logic               head_valid,
  output logic [127:0]       head_data,
  output logic               head_last,
  input  logic               head_pop
);

  // READ PIPELINE STAGES
  // The row request registers, the bank address register, the SRAM read, the read data register, the
  // row's drain select register and the drain input register
  localparam int STAGES = REQUEST_STAGES + 5;

  // The entries cover the loop from a read decision to the pop that frees its entry, which is the read
  // pipeline, the skid entry and the pop
  localparam int DEPTH = STAGES + 2;
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  // FINISH ORDER
  // Rounds that finish on one edge queue slot 0 first
  logic [1:0] order;
  logic [1:0] order_count;
  logic       start;
  logic       active;

  assign start = ~active & (order_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= 2'b00;
      order_count <= 2'd0;
    end else begin
      logic [1:0] queue;
      logic [1:0] fill;
      queue = order;
      fill = order_count;
      if (start) begin
        queue = {1'b0, queue[1]};
        fill = fill - 2'd1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (round_finish[slot]) begin
          queue[fill[0]] = 1'(slot);
          fill = fill + 2'd1;
        end
      end
      order <= queue;
      order_count <= fill;
    end
  end

  // PACKET CONTEXT
  logic       header_pending;
  logic       slot;
  logic [1:0] round;
  logic [3:0] output_log;
  logic [9:0] remaining;
  logic [2:0] bank;
  logic [7:0] address;
  logic [7:0] address_mask;
  logic [COUNT-1:0] reserved;
  logic       credit;
  logic       issue_header;
  logic       context_clk;

  assign credit = reserved < COUNT'(DEPTH);
  assign issue_header = active & header_pending & credit;
  assign drain_read = active & ~header_pending & credit;
  assign drain_done = drain_read & (remaining == 10'd1);
  assign drain_slot = slot;
  assign drain_bank = {slot, bank};
  assign drain_address = address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_pending <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      header_pending <= 1'b1;
    end else begin
      if (issue_header)
        header_pending <= 1'b0;
      if (drain_done)
        active <= 1'b0;
    end
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start | drain_read | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (start) begin
      slot <= order[0];
      round <= slot_round[order[0]];
      output_log <= slot_output_log[order[0]];
      remaining <= 10'd1 << slot_output_log[order[0]];
      bank <= 3'd0;
      address <= 8'd0;
      address_mask <= ~(8'hff << slot_shift[order[0]]);
    end else if (drain_read) begin
      remaining <= remaining - 10'd1;
      if (address == address_mask) begin
        address <= 8'd0;
        bank <= bank + 3'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // READ PIPELINE
  localparam int FIELDS = 9;

  logic [STAGES-1:0]             stage_valid;
  logic [STAGES-1:0][FIELDS-1:0] stage_fields;
  logic [FIELDS-1:0]             issue_fields;

  assign issue_fields = {issue_header, drain_done, slot, round, output_log};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], issue_header | drain_read};
  end

  always_ff @(posedge clk) begin
    stage_fields[0] <= issue_fields;
    for (int stage = 1; stage < STAGES; stage++)
      stage_fields[stage] <= stage_fields[stage - 1];
  end

  // DRAIN INPUT REGISTER
  // The rows' select registers may sit anywhere between their banks and the merge column, so the word
  // takes one more register before the skid buffer. The row select is decoded a stage early and held in
  // one copy per word, which keeps each copy's load to 32 gates.
  logic             fill_header;
  logic             fill_last;
  logic             fill_slot;
  logic [1:0]       fill_round;
  logic [3:0]       fill_output_log;
  logic [3:0][1:0]  fill_select;
  logic [15:0]      fill_count;
  logic [127:0]     fill_data;
  logic [127:0]     input_data;
  logic             input_clk;
  logic [128:0]     fill_entry;

  assign {fill_header, fill_last, fill_slot, fill_round, fill_output_log} = stage_fields[STAGES-1];
  assign fill_count = 16'd1 << fill_output_log;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++)
      fill_select[word] <= stage_fields[STAGES-3][FIELDS-1] ? 2'd0 : 2'd1 << stage_fields[STAGES-3][FIELDS-3];
  end

  always_comb begin
    input_data = '0;
    for (int word = 0; word < 4; word++) begin
      for (int row = 0; row < 2; row++) begin
        if (fill_select[word][row])
          input_data[32 * word +: 32] = input_data[32 * word +: 32] | drain_data[row][32 * word +: 32];
      end
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-2] | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    fill_data <= input_data;
  end

  // SKID BUFFER
  always_comb begin
    if (fill_header)
      fill_entry = {1'b0, 96'd0, fill_count, 9'd0, fill_round, fill_slot, TYPE_RESULT};
    else
      fill_entry = {fill_last, fill_data};
  end

  logic [DEPTH-1:0][128:0] entry;
  logic [POINTER-1:0]      write_pointer;
  logic [POINTER-1:0]      read_pointer;
  logic [COUNT-1:0]        fill;
  logic                    push;

  assign push = stage_valid[STAGES-1];
  assign head_valid = fill != '0;

  always_comb begin
    {head_last, head_data} = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER'(index))
        {head_last, head_data} = entry[index];
    end
  end

  // head_pop follows out_ready within the cycle, and the credit bit starts the read decision, so each
  // count is formed one up and one down from the register alone and the late signals only pick
  logic [COUNT-1:0] fill_up;
  logic [COUNT-1:0] fill_down;
  logic [COUNT-1:0] reserved_up;
  logic [COUNT-1:0] reserved_down;
  logic       reserve;

  assign fill_up = fill + 1'b1;
  assign fill_down = fill - 1'b1;
  assign reserved_up = reserved + 1'b1;
  assign reserved_down = reserved - 1'b1;
  assign reserve = issue_header | drain_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      reserved <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (head_pop)
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push & ~head_pop)
        fill <= fill_up;
      else if (head_pop & ~push)
        fill <= fill_down;
      if (reserve & ~head_pop)
        reserved <= reserved_up;
      else if (head_pop & ~reserve)
        reserved <= reserved_down;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [128:0] value;
    logic         entry_clk;
    logic         load;

    assign load = push & (write_pointer == POINTER'(index));
    assign entry[index] = value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= fill_entry;
    end
  end

  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_pop |-> head_valid);
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (fill != COUNT'(DEPTH)) || head_pop);

endmodule
