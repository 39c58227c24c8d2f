// Coset-shift inverse memories of both slots and the inverse read register.
module inverse_array
  import carlow_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INVERSES PAYLOAD
  input  logic         load_write,
  input  logic         load_slot,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,

  // GATHER READS
  input  logic         gather_read,
  input  logic         gather_slot,
  input  logic [1:0]   gather_round,
  input  logic         gather_arity8,
  input  logic [7:0]   gather_address,

  output logic [63:0]  inverse
);

  // GATHER WORD
  // Gather a reads word a >> 1 at arity 8, taking half a[0], and word a at arity 4. Words alternate
  // between the slot's two memories, each round from its own base.
  logic       gather_memory;
  logic       gather_half;
  logic [7:0] gather_word;

  assign gather_memory = gather_arity8 ? gather_address[1] : gather_address[0];
  assign gather_half = gather_arity8 & gather_address[0];
  assign gather_word = inverse_base(gather_round) | (gather_arity8 ? {2'b00, gather_address[7:2]} : {1'b0, gather_address[7:1]});

  // REQUEST REGISTERS
  // A gather waits here as long as in the banks' row request registers, so the inverse address register
  // loads with the bank address registers
  logic [REQUEST_STAGES-1:0]      request_valid;
  logic [REQUEST_STAGES-1:0][1:0] request_memories;
  logic [REQUEST_STAGES-1:0]      request_halves;
  logic [REQUEST_STAGES-1:0][7:0] request_words;

  for (genvar stage = 0; stage < REQUEST_STAGES; stage++) begin : g_request
    logic       valid_in;
    logic [1:0] memory_in;
    logic       half_in;
    logic [7:0] word_in;
    logic       request_clk;

    if (stage == 0) begin : g_first
      assign valid_in = gather_read;
      assign memory_in = {gather_slot, gather_memory};
      assign half_in = gather_half;
      assign word_in = gather_word;
    end else begin : g_next
      assign valid_in = request_valid[stage - 1];
      assign memory_in = request_memories[stage - 1];
      assign half_in = request_halves[stage - 1];
      assign word_in = request_words[stage - 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        request_valid[stage] <= 1'b0;
      else
        request_valid[stage] <= valid_in;
    end

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (valid_in | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_memories[stage] <= memory_in;
      request_halves[stage] <= half_in;
      request_words[stage] <= word_in;
    end
  end

  logic       request_read;
  logic [1:0] request_memory;
  logic       request_half;
  logic [7:0] request_word;

  assign request_read = request_valid[REQUEST_STAGES-1];
  assign request_memory = request_memories[REQUEST_STAGES-1];
  assign request_half = request_halves[REQUEST_STAGES-1];
  assign request_word = request_words[REQUEST_STAGES-1];

  // SELECT PIPELINE
  logic       select_valid;
  logic [1:0] select_memory;
  logic       select_half;
  logic       pending_valid;
  logic [1:0] pending_memory;
  logic       pending_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      select_valid <= request_read;
      pending_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_memory <= request_memory;
    select_half <= request_half;
    pending_memory <= select_memory;
    pending_half <= select_half;
  end

  // MEMORIES
  // Memory 2s+h of slot s holds the words of half h of every INVERSES beat
  logic [3:0][63:0] ram_data;

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic        read_next;
    logic        write_next;
    logic        access;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic        write_clk;

    assign read_next = request_read & (request_memory == 2'(memory));
    assign write_next = load_write & (load_slot == 1'(memory / 2));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access <= 1'b0;
        write <= 1'b0;
      end else begin
        access <= read_next | write_next;
        write <= write_next;
      end
    end

    always_ff @(posedge clk) begin
      address <= read_next ? request_word : load_address;
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= load_data[64 * (memory % 2) +: 64];
    end

    inverse_ram u_inverse (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .access     (access),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (ram_data[memory])
    );

    // Inverses are written only while the slot is CONFIGURED, so never during its gathers
    no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_next & write_next));
  end

  // INVERSE READ REGISTER
  // An arity-8 gather takes the odd coset from the upper half of the word
  logic [63:0] word;
  logic        read_clk;

  assign word = ram_data[pending_memory];

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pending_valid | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    inverse <= pending_half ? {word[63:32], word[63:32]} : word;
  end

endmodule
