// FFE outputs and quantized errors of the replay lanes, with the sample window they share.
module lms_filter #(
  parameter int LANES = 2
) (
  input  logic                         clk,

  // ISSUE STAGE
  input  logic [LANES*6-1:0]           issue_samples,
  input  logic [LANES-1:0]             issue_bits,
  input  logic                         issue_valid,
  input  logic [13:0]                  issue_symbol,
  input  logic                         issue_chained,
  input  logic [159:0]                 start_taps,
  input  logic [159:0]                 latest_taps,

  // PRODUCT STAGE
  input  logic                         delay_load,
  input  logic [3:0]                   cursor_delay,
  input  logic                         product_valid,
  input  logic [13:0]                  product_symbol,
  input  logic                         amplitude_load,
  input  logic [15:0]                  amplitude,

  // ERROR STAGE
  input  logic [13:0]                  error_symbol,

  // GRADIENT STAGE
  output logic signed [13:0]           error_step [LANES],
  output logic signed [5:0]            gradient_sample [LANES+15]
);

  localparam int SYMBOLS  = 16384;
  localparam int HISTORY  = 4*LANES + 15;             // filter view plus three cycles for the gradient
  localparam int BITS     = LANES + 15;
  localparam int TAP_SETS = (64 % LANES == 0) ? 1 : LANES;

  // SAMPLE WINDOW
  logic signed [5:0] window [HISTORY];                 // window[0] is the newest sample
  logic [14:0]       product_mask;
  logic [14:0]       gradient_mask;

  always_ff @(posedge clk) begin
    for (int t = 0; t < HISTORY; t++) begin
      if (t < LANES)
        window[t] <= issue_samples[(LANES-1-t)*6 +: 6];
      else
        window[t] <= window[t - LANES];
    end
  end

  // Samples before the window's first are zero
  always_ff @(posedge clk) begin
    for (int m = 0; m < 15; m++) begin
      product_mask[m]  <= 15'(issue_symbol) + 15'(m) < 15'd15;
      gradient_mask[m] <= 15'(error_symbol) + 15'(m) < 15'd15;
    end
  end

  // TAP SETS
  // Lane i of symbol n uses the taps of block n/64. At width 3 one cycle can
  // span two blocks, so every lane then keeps its own set. When a window ends
  // the lanes take its P[256], which a chained window uses for its block 0.
  logic signed [9:0] taps [TAP_SETS][16];
  logic              window_ended;

  always_ff @(posedge clk) begin
    window_ended <= issue_valid && 15'(issue_symbol) + 15'(LANES) >= 15'(SYMBOLS);
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < TAP_SETS; set++) begin
      if (issue_valid && 15'(issue_symbol) + 15'(set) < 15'(SYMBOLS) && 6'(issue_symbol + 14'(set)) < 6'(LANES)) begin
        for (int k = 0; k < 16; k++) begin
          if (issue_symbol + 14'(set) >= 64 || (issue_chained && window_ended))
            taps[set][k] <= latest_taps[10*k +: 10];
          else if (!issue_chained)
            taps[set][k] <= start_taps[10*k +: 10];
        end
      end else if (window_ended) begin
        for (int k = 0; k < 16; k++)
          taps[set][k] <= latest_taps[10*k +: 10];
      end
    end
  end

  // PRODUCTS
  // Each group of four products is reduced to a carry-save pair. All rows are
  // as wide as the error, so the pairs can be added in any order.
  logic signed [5:0] product_sample [LANES+15];
  logic [20:0]       partial_sum [LANES][4];
  logic [20:0]       partial_carry [LANES][4];

  always_comb begin
    for (int m = 0; m < LANES + 15; m++) begin
      if (m < 15 && product_mask[m])
        product_sample[m] = '0;
      else
        product_sample[m] = window[LANES + 14 - m];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic [15:0][20:0] rows;
      logic [20:0]       sum;
      logic [20:0]       carry;

      for (genvar term = 0; term < 4; term++) begin : g_term
        lms_booth_rows #(
          .MULTIPLICAND(10),
          .WIDTH       (21)
        ) u_booth (
          .multiplicand(taps[TAP_SETS == 1 ? 0 : lane][4*group + term]),
          .sample      (product_sample[15 + lane - 4*group - term]),
          .rows        (rows[4*term +: 4])
        );
      end

      lms_carry_save #(
        .ROWS (16),
        .WIDTH(21)
      ) u_group (
        .rows (rows),
        .sum  (sum),
        .carry(carry)
      );

      always_ff @(posedge clk) begin
        partial_sum[lane][group]   <= sum;
        partial_carry[lane][group] <= carry;
      end
    end
  end

  // DECISION BITS
  logic [BITS-1:0]  bit_history;                       // bit_history[0] is the newest bit
  logic [3:0]       delay;
  logic [LANES-1:0] decision;
  logic [LANES-1:0] error_enable;

  always_ff @(posedge clk) begin
    for (int t = 0; t < BITS; t++) begin
      if (t < LANES)
        bit_history[t] <= issue_bits[LANES-1-t];
      else
        bit_history[t] <= bit_history[t - LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (delay_load)
      delay <= cursor_delay;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      decision[lane]     <= bit_history[LANES - 1 - lane + int'(delay)];
      error_enable[lane] <= product_valid && 15'(product_symbol) + 15'(lane) < 15'(SYMBOLS) && 15'(product_symbol) + 15'(lane) >= 15'(delay);
    end
  end

  // SUM
  // The amplitude enters the tree as A or its complement, and the +1 that
  // completes -A as a row of its own.
  logic [15:0] amplitude_held;
  logic [20:0] error_sum [LANES];
  logic [20:0] error_carry [LANES];
  logic [LANES-1:0] error_valid;

  always_ff @(posedge clk) begin
    if (amplitude_load)
      amplitude_held <= amplitude;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    logic [9:0][20:0] rows;
    logic [20:0]      sum;
    logic [20:0]      carry;

    for (genvar group = 0; group < 4; group++) begin : g_group
      assign rows[2*group]     = partial_sum[lane][group];
      assign rows[2*group + 1] = partial_carry[lane][group];
    end
    assign rows[8] = decision[lane] ? ~21'(amplitude_held) : 21'(amplitude_held);
    assign rows[9] = 21'(decision[lane]);

    lms_carry_save #(
      .ROWS (10),
      .WIDTH(21)
    ) u_sum (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      error_sum[lane]   <= sum;
      error_carry[lane] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    error_valid <= error_enable;
  end

  // ERROR
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (error_valid[lane])
        error_step[lane] <= quantize(error_sum[lane] + error_carry[lane]);
      else
        error_step[lane] <= '0;
    end
  end

  function automatic logic signed [13:0] quantize(input logic signed [20:0] error);
    logic signed [16:0] scaled;
    scaled = 17'(error >>> 4);
    if (scaled > 17'sd8191)
      return 14'sd8191;
    else if (scaled < -17'sd8192)
      return -14'sd8192;
    else
      return 14'(scaled);
  endfunction

  // GRADIENT VIEW
  always_comb begin
    for (int m = 0; m < LANES + 15; m++) begin
      if (m < 15 && gradient_mask[m])
        gradient_sample[m] = '0;
      else
        gradient_sample[m] = window[4*LANES + 14 - m];
    end
  end

endmodule
