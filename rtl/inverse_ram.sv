// Coset-shift inverse SRAM with its own clock gate.
module inverse_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (access | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (access)
  );

endmodule
