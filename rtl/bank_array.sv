// Slice banks of both slots with their address, write and read data registers.
module bank_array (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // GATHER READS
  input  logic              gather_read,
  input  logic              gather_slot,
  input  logic [7:0]        gather_address,

  // DRAIN READS
  input  logic              drain_read,
  input  logic [3:0]        drain_bank,
  input  logic [7:0]        drain_address,

  // SCATTER WRITES
  input  logic              scatter_write,
  input  logic [3:0]        scatter_bank,
  input  logic [7:0]        scatter_address,
  input  logic [127:0]      scatter_data,

  // LOAD WRITES
  input  logic [1:0]        slot_loading,
  input  logic              load_write,
  input  logic [3:0]        load_bank,
  input  logic [7:0]        load_address,
  input  logic [127:0]      load_data,

  // READ DATA REGISTERS
  output logic [15:0][127:0] read_data
);

  // WRITE BUS PER SLOT
  // A slot is never loading and folding at once, so each slot needs one write bus, steered by the
  // registered LOADING state
  logic [1:0][127:0] slot_write_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_write_bus
    assign slot_write_data[slot] = slot_loading[slot] ? load_data : scatter_data;
  end

  // BANKS
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic         read_gather;
    logic         read_drain;
    logic         write_scatter;
    logic         write_load;
    logic         access_next;
    logic         write_next;
    logic [7:0]   address_next;
    logic         access;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic         read_pending;
    logic [127:0] ram_data;
    logic [127:0] data;
    logic         write_clk;
    logic         read_clk;

    assign read_gather = gather_read & (gather_slot == 1'(bank / 8));
    assign read_drain = drain_read & (drain_bank == 4'(bank));
    assign write_scatter = scatter_write & (scatter_bank == 4'(bank));
    assign write_load = load_write & (load_bank == 4'(bank));
    assign access_next = read_gather | read_drain | write_scatter | write_load;
    assign write_next = write_scatter | write_load;

    always_comb begin
      if (read_gather)
        address_next = gather_address;
      else if (read_drain)
        address_next = drain_address;
      else if (write_scatter)
        address_next = scatter_address;
      else
        address_next = load_address;
    end

    // Address register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access <= 1'b0;
        write <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        access <= access_next;
        write <= write_next;
        read_pending <= access & ~write;
      end
    end

    always_ff @(posedge clk) begin
      address <= address_next;
    end

    // Write register
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= slot_write_data[bank / 8];
    end

    bank_ram u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .access     (access),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (ram_data)
    );

    // Read data register
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= ram_data;
    end

    assign read_data[bank] = data;

    // The sequencer, the drain, the write queue and the parser never meet on one bank
    load_steered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_load |-> slot_loading[bank / 8]);
    single_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_gather & (read_drain | write_scatter | write_load)) && !(read_drain & (write_scatter | write_load)) && !(write_scatter & write_load));
  end

endmodule
