// Slice banks of both slots with their row request, address, write, read data and drain select registers.
module bank_array
  import carlow_pkg::*;
(
  input  logic              clk,
  input  logic [1:0]        rst_row_n,        // row request and drain select registers, per slot
  input  logic [15:0]       rst_bank_n,       // bank-side registers, per bank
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
  input  logic              load_write,
  input  logic [3:0]        load_bank,
  input  logic [7:0]        load_address,
  input  logic [127:0]      load_data,

  // READ DATA REGISTERS
  output logic [15:0][127:0] read_data,
  output logic [1:0][127:0]  drain_data
);

  // ROW REQUEST REGISTERS
  // Every bank request passes REQUEST_STAGES registers on its way to the row, the last one near the row.
  // Gathers, drain reads, fold writes and loads all take these edges, so their order at the banks is their
  // order at the source.
  logic [1:0]        row_valid;
  logic [1:0]        row_all;
  logic [1:0]        row_write;
  logic [1:0]        row_drain;
  logic [1:0][2:0]   row_bank;
  logic [1:0][7:0]   row_address;
  logic [1:0][127:0] row_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_row
    logic         gather_here;
    logic         drain_here;
    logic         scatter_here;
    logic         load_here;
    logic [2:0]   bank;
    logic [7:0]   address;

    logic [REQUEST_STAGES-1:0]        valid;
    logic [REQUEST_STAGES-1:0]        all;
    logic [REQUEST_STAGES-1:0]        write;
    logic [REQUEST_STAGES-1:0]        drain;
    logic [REQUEST_STAGES-1:0][2:0]   stage_bank;
    logic [REQUEST_STAGES-1:0][7:0]   stage_address;
    logic [REQUEST_STAGES-1:0][127:0] stage_data;

    assign gather_here = gather_read & (gather_slot == 1'(slot));
    assign drain_here = drain_read & (drain_bank[3] == 1'(slot));
    assign scatter_here = scatter_write & (scatter_bank[3] == 1'(slot));
    assign load_here = load_write & (load_bank[3] == 1'(slot));

    // A slot is loading, folding or draining, and a gather and a write of one slot never meet, so a row
    // takes at most one request a cycle
    always_comb begin
      if (gather_here) begin
        bank = 3'd0;
        address = gather_address;
      end else if (drain_here) begin
        bank = drain_bank[2:0];
        address = drain_address;
      end else if (scatter_here) begin
        bank = scatter_bank[2:0];
        address = scatter_address;
      end else begin
        bank = load_bank[2:0];
        address = load_address;
      end
    end

    for (genvar stage = 0; stage < REQUEST_STAGES; stage++) begin : g_stage
      logic         valid_in;
      logic         all_in;
      logic         write_in;
      logic         drain_in;
      logic [2:0]   bank_in;
      logic [7:0]   address_in;
      logic [127:0] data_in;
      logic         request_clk;
      logic         data_clk;

      if (stage == 0) begin : g_first
        assign valid_in = gather_here | drain_here | scatter_here | load_here;
        assign all_in = gather_here;
        assign write_in = scatter_here | load_here;
        assign drain_in = drain_here;
        assign bank_in = bank;
        assign address_in = address;
        assign data_in = scatter_here ? scatter_data : load_data;
      end else begin : g_next
        assign valid_in = valid[stage - 1];
        assign all_in = all[stage - 1];
        assign write_in = write[stage - 1];
        assign drain_in = drain[stage - 1];
        assign bank_in = stage_bank[stage - 1];
        assign address_in = stage_address[stage - 1];
        assign data_in = stage_data[stage - 1];
      end

      always_ff @(posedge clk) begin
        if (!rst_row_n[slot]) begin
          valid[stage] <= 1'b0;
          all[stage] <= 1'b0;
          write[stage] <= 1'b0;
          drain[stage] <= 1'b0;
        end else begin
          valid[stage] <= valid_in;
          all[stage] <= all_in;
          write[stage] <= write_in;
          drain[stage] <= drain_in;
        end
      end

      clock_gate u_request_gate (
        .clk         (clk),
        .enable      (valid_in | ~rst_row_n[slot]),
        .test_enable (scan_en),
        .clk_gated   (request_clk)
      );

      always_ff @(posedge request_clk) begin
        stage_bank[stage] <= bank_in;
        stage_address[stage] <= address_in;
      end

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_in | ~rst_row_n[slot]),
        .test_enable (scan_en),
        .clk_gated   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        stage_data[stage] <= data_in;
      end
    end

    assign row_valid[slot] = valid[REQUEST_STAGES-1];
    assign row_all[slot] = all[REQUEST_STAGES-1];
    assign row_write[slot] = write[REQUEST_STAGES-1];
    assign row_drain[slot] = drain[REQUEST_STAGES-1];
    assign row_bank[slot] = stage_bank[REQUEST_STAGES-1];
    assign row_address[slot] = stage_address[REQUEST_STAGES-1];
    assign row_data[slot] = stage_data[REQUEST_STAGES-1];

    single_source: assert property (@(posedge clk) disable iff (rst_row_n[slot] !== 1'b1) $onehot0({gather_here, drain_here, scatter_here, load_here}));
  end

  // BANKS
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    localparam int SLOT = bank / 8;

    logic         access_next;
    logic         write_next;
    logic         access;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic         read_pending;
    logic [127:0] ram_data;
    logic [127:0] data;
    logic         write_clk;
    logic         read_clk;

    assign access_next = row_valid[SLOT] & (row_all[SLOT] | (row_bank[SLOT] == 3'(bank % 8)));
    assign write_next = row_write[SLOT] & (row_bank[SLOT] == 3'(bank % 8));

    // Address register
    always_ff @(posedge clk) begin
      if (!rst_bank_n[bank]) begin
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
      address <= row_address[SLOT];
    end

    // Write register
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next | ~rst_bank_n[bank]),
      .test_enable (scan_en),
      .clk_gated   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= row_data[SLOT];
    end

    bank_ram u_bank (
      .clk        (clk),
      .rst_n      (rst_bank_n[bank]),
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
      .enable      (read_pending | ~rst_bank_n[bank]),
      .test_enable (scan_en),
      .clk_gated   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= ram_data;
    end

    assign read_data[bank] = data;
  end

  // DRAIN SELECT REGISTERS
  // A drain read is followed along its row to the read data register, and the row's word is selected
  // into a register near the row on the next edge. The one-hot select is held in one copy per word.
  for (genvar slot = 0; slot < 2; slot++) begin : g_drain
    logic [2:0]      valid;
    logic [1:0][2:0] bank;
    logic [3:0][7:0] select;
    logic [127:0]    selected;
    logic [127:0]    row_word;
    logic            select_clk;

    always_ff @(posedge clk) begin
      if (!rst_row_n[slot])
        valid <= 3'b000;
      else
        valid <= {valid[1:0], row_valid[slot] & row_drain[slot]};
    end

    always_ff @(posedge clk) begin
      bank[0] <= row_bank[slot];
      bank[1] <= bank[0];
      for (int word = 0; word < 4; word++)
        select[word] <= valid[1] ? 8'd1 << bank[1] : 8'd0;
    end

    always_comb begin
      selected = '0;
      for (int word = 0; word < 4; word++) begin
        for (int index = 0; index < 8; index++) begin
          if (select[word][index])
            selected[32 * word +: 32] = selected[32 * word +: 32] | read_data[8 * slot + index][32 * word +: 32];
        end
      end
    end

    clock_gate u_select_gate (
      .clk         (clk),
      .enable      (valid[2] | ~rst_row_n[slot]),
      .test_enable (scan_en),
      .clk_gated   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      row_word <= selected;
    end

    assign drain_data[slot] = row_word;
  end

endmodule
