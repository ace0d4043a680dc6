// Carry-save reduction of several operands to a sum and a carry word
module lancelet_csa_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 40
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(int rows);
    int depth;
    depth = 0;
    for (int level = 0; level < 16; level++) begin
      if (rows_after(rows, level) > 2) begin
        depth = level + 1;
      end
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth(OPERANDS);
  localparam int FINAL_ROWS = rows_after(OPERANDS, DEPTH);

  for (genvar level = 0; level <= DEPTH; level++) begin : g_level
    localparam int ROWS = rows_after(OPERANDS, level);
    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = operand[index];
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(OPERANDS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      // full adders per group of three rows
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      // rows left over pass down
      for (genvar index = 0; index < ABOVE % 3; index++) begin : g_pass
        assign row[2*GROUPS+index] = g_level[level-1].row[3*GROUPS+index];
      end
    end
  end

  assign sum = g_level[DEPTH].row[0];

  if (FINAL_ROWS > 1) begin : g_carry
    assign carry = g_level[DEPTH].row[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
