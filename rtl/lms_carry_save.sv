// Carry-save adder tree that reduces a set of rows to a sum row and a carry row.
module lms_carry_save #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 26
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count, input int levels);
    for (int level = 0; level < levels; level++)
      count = 2*(count/3) + count%3;
    return count;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = 2*(count/3) + count%3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows[row];
  end

  // Full adders on three rows at a time, the rest passes to the next level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    for (genvar group = 0; group < COUNT/3; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group + 1];
      assign c = level_rows[level][3*group + 2];
      assign level_rows[level + 1][2*group]     = a ^ b ^ c;
      assign majority                           = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_rows[level + 1][2*group + 1] = {majority, 1'b0};
    end
    for (genvar rest = 0; rest < COUNT%3; rest++) begin : g_pass
      assign level_rows[level + 1][2*(COUNT/3) + rest] = level_rows[level][3*(COUNT/3) + rest];
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = (ROWS > 1) ? level_rows[LEVELS][1] : '0;

endmodule
