// Tap update of the LMS engine, a few taps per cycle, and the latest tap set.
module lms_update #(
  parameter int UPDATE_LANES = 1
) (
  input  logic               clk,
  input  logic [25:0]        gradient_sum [UPDATE_LANES],
  input  logic [25:0]        gradient_carry [UPDATE_LANES],
  input  logic               step_load,
  input  logic [3:0]         step,
  input  logic               shift,        // updated taps enter, oldest taps leave
  input  logic               load,
  input  logic [159:0]       start_taps,
  output logic [159:0]       taps          // tap k in bits [10k+9:10k]
);

  // BLOCK GRADIENT
  logic signed [25:0] gradient [UPDATE_LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < UPDATE_LANES; lane++)
      gradient[lane] <= gradient_sum[lane] + gradient_carry[lane];
  end

  // ROUNDED STEP
  // floor((G + 2^(s-1)) / 2^s) is taken as ceil(floor(G / 2^(s-1)) / 2), so
  // the rounding bit falls out of the subtraction in the last stage.
  logic [3:0]         step_held;
  logic signed [16:0] scaled [UPDATE_LANES];

  always_ff @(posedge clk) begin
    if (step_load)
      step_held <= step;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < UPDATE_LANES; lane++)
      scaled[lane] <= 17'(saturate(gradient[lane]) >>> (5'd7 + 5'(step_held)));
  end

  function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd8388607)
      return 24'sd8388607;
    else if (value < -26'sd8388608)
      return -24'sd8388608;
    else
      return 24'(value);
  endfunction

  // NEW TAPS
  logic signed [9:0] updated [UPDATE_LANES];

  always_comb begin
    for (int lane = 0; lane < UPDATE_LANES; lane++) begin
      logic signed [17:0] difference;
      logic signed [16:0] tap;
      difference = 18'sd2 * 18'(signed'(taps[10*lane +: 10])) - 18'(scaled[lane]);
      tap = 17'(difference >>> 1);
      if (tap > 17'sd511)
        updated[lane] = 10'sd511;
      else if (tap < -17'sd512)
        updated[lane] = -10'sd512;
      else
        updated[lane] = 10'(tap);
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      taps <= start_taps;
    else if (shift) begin
      taps[159 - 10*UPDATE_LANES:0] <= taps[159:10*UPDATE_LANES];
      for (int lane = 0; lane < UPDATE_LANES; lane++)
        taps[160 - 10*UPDATE_LANES + 10*lane +: 10] <= updated[lane];
    end
  end

endmodule
