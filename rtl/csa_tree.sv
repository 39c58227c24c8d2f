// Carry-save adder tree that reduces a set of rows to a sum row and a carry row.
module csa_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 compression, leftover rows pass through
  for (genvar lv = 0; lv <= LEVELS; lv++) begin : g_level
    localparam int COUNT = rows_after(lv);
    logic [WIDTH-1:0] row [COUNT];

    if (lv == 0) begin : g_input
      assign row = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(lv - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;
        assign first = g_level[lv-1].row[3*group];
        assign second = g_level[lv-1].row[3*group+1];
        assign third = g_level[lv-1].row[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = majority << 1;
      end
      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign row[index-GROUPS] = g_level[lv-1].row[index];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else begin : g_tree
    assign sum = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
