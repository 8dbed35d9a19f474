// Replay queue that takes one macro row and hands LANES elements a cycle to the filter.
module lms_replay_queue #(
  parameter int WIDTH = 6,
  parameter int ROW   = 32,
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   append,
  input  logic [1:0]             position,   // elements left from the previous row
  input  logic [ROW*WIDTH-1:0]   row,
  output logic [LANES*WIDTH-1:0] head        // oldest element in the low bits
);

  localparam int DEPTH = ROW + LANES - 1;

  logic [WIDTH-1:0] element [DEPTH];

  // The queue shifts every cycle. The fetch schedule guarantees that a row
  // lands exactly when the elements ahead of it have moved to the head.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + LANES < DEPTH)
        element[i] <= element[i + LANES];
      else
        element[i] <= '0;
      for (int gap = 0; gap < LANES; gap++) begin
        if (append && position == 2'(gap) && i >= gap && i < gap + ROW)
          element[i] <= row[(i - gap)*WIDTH +: WIDTH];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      head[lane*WIDTH +: WIDTH] = element[lane];
  end

endmodule
