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

  // Each level has rows of its own, so no level reads a signal that it drives
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(ROWS, level - 1);
      logic [ABOVE-1:0][WIDTH-1:0] above;
      assign above = g_level[level - 1].level_rows;

      // Full adders on three rows at a time, the rest passes down
      for (genvar group = 0; group < ABOVE/3; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;
        assign a = above[3*group];
        assign b = above[3*group + 1];
        assign c = above[3*group + 2];
        assign level_rows[2*group] = a ^ b ^ c;
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign level_rows[2*group + 1] = {majority, 1'b0};
      end
      for (genvar rest = 0; rest < ABOVE%3; rest++) begin : g_pass
        assign level_rows[2*(ABOVE/3) + rest] = above[3*(ABOVE/3) + rest];
      end
    end
  end

  assign sum   = g_level[LEVELS].level_rows[0];
  assign carry = (ROWS > 1) ? g_level[LEVELS].level_rows[ROWS > 1 ? 1 : 0] : '0;

endmodule
