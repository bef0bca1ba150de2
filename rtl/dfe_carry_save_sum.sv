// Carry-save reduction of a set of operands to a sum and a carry vector
module dfe_carry_save_sum #(
  parameter int OPERANDS = 8,
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] operand [OPERANDS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = OPERANDS;
    levels = 0;
    while (rows > 2) begin
      rows = (rows / 3) * 2 + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] row [rows_after(level)];

    if (level == 0) begin : g_input
      assign row = operand;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // 3:2 compressors, carry already shifted into place
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
