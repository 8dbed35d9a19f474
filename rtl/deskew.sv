// Marker search, lockstep read of the four lane buffers and the aligned sample output.
module deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_reset,
  input  logic [3:0]       overflow,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_marker,
  input  logic [3:0][47:0] head_data,
  input  logic [3:0][6:0]  level,
  output logic [3:0]       pop,
  output logic             eq_valid,
  output logic             eq_marker,
  output logic [191:0]     eq_data,
  output logic             locked,
  output logic             lock_lost
);

  // LANE STATUS
  logic [3:0] head_ready;
  logic [3:0] holding;
  logic [3:0] over_limit;       // more than 28 words waiting
  logic       all_ready;
  logic       all_markers;
  logic       no_markers;

  assign head_ready  = head_valid & ~lane_reset;
  assign holding     = head_ready & head_marker;
  assign all_ready   = &head_ready;
  assign all_markers = &head_marker;
  assign no_markers  = ~|head_marker;

  for (genvar lane = 0; lane < 4; lane++) begin : g_limit
    assign over_limit[lane] = (level[lane] > 7'd28);
  end

  // SEARCH
  // Four held markers lock even when a held lane is over the limit in the same cycle
  logic search_lock;
  logic search_restart;

  assign search_lock    = &holding;
  assign search_restart = |(holding & over_limit);

  // LOCKSTEP READ
  logic lockstep_read;
  logic group_partial;
  logic lose_lock;

  assign lockstep_read = all_ready & ~|overflow;
  assign group_partial = ~all_markers & ~no_markers;
  assign lose_lock     = |overflow | |lane_reset | (all_ready & group_partial);

  // DECISION
  logic send;

  always_comb begin
    if (locked) begin
      pop  = {4{lockstep_read}};
      send = lockstep_read & ~group_partial;
    end else begin
      pop  = head_ready & (~head_marker | {4{search_lock | search_restart}});
      send = search_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (locked) begin
      locked <= ~lose_lock;
    end else begin
      locked <= search_lock;
    end
  end

  // ALIGNED OUTPUT REGISTER
  // The loss of lock travels with the samples, so every word sent before the
  // loss reaches the port ahead of lock_lost.
  logic         aligned_valid;
  logic         aligned_marker;
  logic         aligned_lost;
  logic [191:0] aligned_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid  <= 1'b0;
      aligned_marker <= 1'b0;
      aligned_lost   <= 1'b0;
    end else begin
      aligned_valid  <= send;
      aligned_marker <= send & all_markers;
      aligned_lost   <= locked & lose_lock;
    end
  end

  always_ff @(posedge clk) begin
    aligned_data <= head_data;
  end

  // CROSSING STAGE
  logic         crossing_valid;
  logic         crossing_marker;
  logic         crossing_lost;
  logic [191:0] crossing_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_valid  <= 1'b0;
      crossing_marker <= 1'b0;
      crossing_lost   <= 1'b0;
    end else begin
      crossing_valid  <= aligned_valid;
      crossing_marker <= aligned_marker;
      crossing_lost   <= aligned_lost;
    end
  end

  always_ff @(posedge clk) begin
    crossing_data <= aligned_data;
  end

  // EAST PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid  <= 1'b0;
      eq_marker <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      eq_valid  <= crossing_valid;
      eq_marker <= crossing_marker;
      lock_lost <= crossing_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_data <= '0;
    end else begin
      eq_data <= crossing_data & {192{crossing_valid}};
    end
  end

endmodule
