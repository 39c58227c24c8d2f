// Outbound stream registers and the error flag.
module outbound_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // SKID BUFFER HEAD
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_last,
  output logic         head_pop,

  // OUTBOUND STREAM
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic         drop_pulse,
  output logic         status_error
);

  // OUTBOUND REGISTERS
  // out_ready reaches the load enable without a register, so a beat is taken on the edge that sees it
  logic load;
  logic data_clk;

  assign load = ~out_valid | out_ready;
  assign head_pop = load & head_valid;

  // out_last is a control output, so it is reset with out_valid and never unknown
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      out_valid <= head_valid;
      if (head_valid)
        out_last <= head_last;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_pop | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= head_data;
  end

  // ERROR FLAG
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      status_error <= 1'b0;
    else if (drop_pulse)
      status_error <= 1'b1;
  end

endmodule
