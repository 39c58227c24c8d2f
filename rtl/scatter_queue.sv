// Write queues of the fold results and the bank write arbiter.
module scatter_queue #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FOLD RESULTS
  input  logic [LANES-1:0]        fold_valid,
  input  logic [LANES-1:0][127:0] fold_data,
  input  logic [LANES-1:0][11:0]  fold_tag,

  // SLOTS THAT MAY BE GATHERED AT THE NEXT EDGE
  input  logic [1:0]              read_slots,

  // BANK WRITE
  output logic                    write,
  output logic [3:0]              write_bank,
  output logic [7:0]              write_address,
  output logic [127:0]            write_data
);

  // Two entries per lane, so the queue holds 2 * LANES results
  localparam int DEPTH = 2;

  logic [LANES-1:0]            waiting;
  logic [LANES-1:0]            grant;
  logic [LANES-1:0][139:0]     head;

  // LANE QUEUES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DEPTH-1:0][139:0] entry;
    logic                    write_pointer;
    logic                    read_pointer;
    logic [1:0]              count;

    assign head[lane] = entry[read_pointer];
    assign waiting[lane] = (count != 2'd0) & ~read_slots[entry[read_pointer][139]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        count <= 2'd0;
      end else begin
        if (fold_valid[lane])
          write_pointer <= ~write_pointer;
        if (grant[lane])
          read_pointer <= ~read_pointer;
        count <= count + 2'(fold_valid[lane]) - 2'(grant[lane]);
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic [139:0] value;
      logic         entry_clk;
      logic         load;

      assign entry[index] = value;

      assign load = fold_valid[lane] & (write_pointer == 1'(index));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {fold_tag[lane], fold_data[lane]};
      end
    end

    // A lane sends at most two results a frame, at least two cycles apart, and each leaves within a few cycles
    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fold_valid[lane] |-> (count != 2'(DEPTH)) || grant[lane]);
  end

  // ARBITER
  // Lowest lane first, skipping results whose slot is being gathered
  always_comb begin
    grant = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (waiting[lane])
        grant = LANES'(1) << lane;
    end
  end

  logic [139:0] chosen;

  always_comb begin
    chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane])
        chosen = chosen | head[lane];
    end
  end

  // WRITE REGISTER
  // A result leaves the queue on the edge at which a gather decided in the same cycle enters the issue
  // register, and both then pass the same row request registers, so the result yields at every lane slot
  // at which its slot may be gathered, whether or not the gather goes to that slot
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write <= 1'b0;
    else
      write <= waiting != '0;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((waiting != '0) | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    {write_bank, write_address, write_data} <= chosen;
  end

endmodule
