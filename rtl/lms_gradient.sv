// Gradient products and block accumulators of the LMS engine, kept in carry-save form.
module lms_gradient #(
  parameter int LANES        = 2,
  parameter int UPDATE_LANES = 1,
  // Each group of 16/CLOCK_GROUPS taps has its own gated clock, so that no clock gate drives
  // more than about 400 registers (see the clock tree record of run P2).
  parameter int CLOCK_GROUPS = 4
) (
  input  logic [CLOCK_GROUPS-1:0] clk,

  // GRADIENT STAGE
  input  logic signed [13:0]  error_step [LANES],
  input  logic signed [5:0]   gradient_sample [LANES+15],
  input  logic [LANES-1:0]    old_block,        // lane still belongs to the block of lane 0
  input  logic                block_start,      // lane 0 holds the first symbol of a block
  input  logic                block_end,

  output logic [25:0]         gradient_sum [UPDATE_LANES],
  output logic [25:0]         gradient_carry [UPDATE_LANES]
);

  localparam bit SPLIT = (64 % LANES != 0);

  // Sums stay in carry-save form until the tap update, so no stage has a
  // carry chain. The update adds the two rows of one tap at a time.
  logic [15:0][25:0] accumulator_sum;
  logic [15:0][25:0] accumulator_carry;
  logic [15:0][25:0] finished_sum;
  logic [15:0][25:0] finished_carry;
  logic [25:0] block_sum [16];
  logic [25:0] block_carry [16];
  logic [25:0] next_sum [16];
  logic [25:0] next_carry [16];

  for (genvar k = 0; k < 16; k++) begin : g_tap
    logic [LANES-1:0][3:0][25:0] product_rows;
    logic [4*LANES+1:0][25:0]    old_rows;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      lms_booth_rows #(
        .MULTIPLICAND(14),
        .WIDTH       (26)
      ) u_booth (
        .multiplicand(error_step[lane]),
        .sample      (gradient_sample[15 + lane - k]),
        .rows        (product_rows[lane])
      );

      assign old_rows[4*lane +: 4] = (!SPLIT || old_block[lane]) ? product_rows[lane] : '0;
    end

    assign old_rows[4*LANES]     = block_start ? '0 : accumulator_sum[k];
    assign old_rows[4*LANES + 1] = block_start ? '0 : accumulator_carry[k];

    lms_carry_save #(
      .ROWS (4*LANES + 2),
      .WIDTH(26)
    ) u_block (
      .rows (old_rows),
      .sum  (block_sum[k]),
      .carry(block_carry[k])
    );

    // At width 3 the lanes past a block end start the next block
    if (SPLIT) begin : g_split
      logic [4*LANES-1:0][25:0] new_rows;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign new_rows[4*lane +: 4] = old_block[lane] ? '0 : product_rows[lane];
      end

      lms_carry_save #(
        .ROWS (4*LANES),
        .WIDTH(26)
      ) u_next (
        .rows (new_rows),
        .sum  (next_sum[k]),
        .carry(next_carry[k])
      );
    end else begin : g_whole
      assign next_sum[k]   = block_sum[k];
      assign next_carry[k] = block_carry[k];
    end
  end

  // ACCUMULATORS
  // Finished block totals shift out to the tap update.
  localparam int GROUP_TAPS = 16 / CLOCK_GROUPS;

  for (genvar k = 0; k < 16; k++) begin : g_register
    always_ff @(posedge clk[k / GROUP_TAPS]) begin
      if (block_end) begin
        accumulator_sum[k]   <= next_sum[k];
        accumulator_carry[k] <= next_carry[k];
      end else begin
        accumulator_sum[k]   <= block_sum[k];
        accumulator_carry[k] <= block_carry[k];
      end
    end

    always_ff @(posedge clk[k / GROUP_TAPS]) begin
      if (block_end) begin
        finished_sum[k]   <= block_sum[k];
        finished_carry[k] <= block_carry[k];
      end else if (k + UPDATE_LANES < 16) begin
        finished_sum[k]   <= finished_sum[(k + UPDATE_LANES) % 16];
        finished_carry[k] <= finished_carry[(k + UPDATE_LANES) % 16];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < UPDATE_LANES; lane++) begin
      gradient_sum[lane]   = finished_sum[lane];
      gradient_carry[lane] = finished_carry[lane];
    end
  end

endmodule
