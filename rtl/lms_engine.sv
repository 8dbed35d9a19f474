// Block-LMS engine that replays a captured window through the FFE and writes the refined taps back.
module lms_engine #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // SETTINGS
  input  logic [15:0]       amplitude,
  input  logic [3:0]        step,
  input  logic [3:0]        cursor_delay,

  // BURST SEQUENCER
  input  logic              replay_request,
  input  logic              replay_bank,
  input  logic [7:0]        replay_onu,
  output logic              replay_accept,
  output logic              replay_done,
  output logic              replay_done_bank,

  // SAMPLE BANKS AND DECODER BITS
  output logic [1:0]        sample_read_enable,
  output logic [8:0]        sample_read_row,
  input  logic [1:0][191:0] sample_read_data,
  output logic              bits_read_enable,
  output logic              bits_read_bank,
  output logic [7:0]        bits_read_address,
  input  logic [63:0]       bits_read_data,

  // TAP CACHE
  output logic              cache_read_request,
  output logic [7:0]        cache_read_onu,
  input  logic              cache_read_accept,
  input  logic              cache_read_done,
  input  logic [191:0]      cache_read_data,
  input  logic              cache_host_change,
  output logic              writeback_request,
  output logic [7:0]        writeback_onu,
  output logic [191:0]      writeback_data,

  output logic [15:0]       window_cycles
);

  localparam int LANES        = REPLAY_WIDTH;
  localparam int SYMBOLS      = 16384;
  localparam int UPDATE_LANES = (LANES == 3) ? 2 : 1;
  localparam int UPDATE_STEPS = 16 / UPDATE_LANES;

  // Stages after the fetch cycle. Stage 5 adds the products and needs no
  // control of its own.
  localparam int READ     = 0;
  localparam int MACRO    = 1;
  localparam int APPEND   = 2;
  localparam int ISSUE    = 3;
  localparam int PRODUCT  = 4;
  localparam int ERROR    = 6;
  localparam int GRADIENT = 7;
  localparam int STAGES   = 8;

  // Gated clocks, all opened by one enable: [0] the engine's own registers, queues and tap
  // update, [1] the filter, [5:2] the gradient's four tap groups. One gate for all 2,301
  // registers made a tree six levels deep (run P2).
  localparam int GRADIENT_CLOCKS = 4;
  logic [GRADIENT_CLOCKS+1:0] gated_clk;
  logic gate_enable;

  // WAITING WINDOW
  // One window can be accepted ahead of the one being replayed. Its start taps
  // come from the cache, or from the previous window when it continues the chain.
  logic       waiting;
  logic       waiting_bank;
  logic [7:0] waiting_onu;
  logic       waiting_same;     // same ONU as the last started window
  logic       read_wanted;
  logic       read_after_tail;  // wait until every started window is written back
  logic       read_issue;
  logic       taps_ready;
  logic       last_valid;
  logic [7:0] last_onu;
  logic       host_changed;
  logic       chain_ok;
  logic       chain_broken;
  logic       start;
  logic       fetch_free;
  logic       start_taps_free;
  logic       start_taps_issue;
  logic [1:0] inflight_count;

  assign replay_accept = replay_request && !waiting;
  assign chain_ok      = !host_changed && !cache_host_change;
  assign start         = waiting && fetch_free && (taps_ready || (waiting_same && chain_ok));
  assign chain_broken  = waiting && fetch_free && waiting_same && !chain_ok;
  assign read_issue    = read_wanted && start_taps_free && (!read_after_tail || inflight_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting         <= 1'b0;
      waiting_same    <= 1'b0;
      read_wanted     <= 1'b0;
      read_after_tail <= 1'b0;
    end else if (replay_accept) begin
      waiting         <= 1'b1;
      waiting_same    <= last_valid && replay_onu == last_onu;
      read_wanted     <= !(last_valid && replay_onu == last_onu);
      read_after_tail <= 1'b0;
    end else if (start) begin
      waiting         <= 1'b0;
      waiting_same    <= 1'b0;
    end else if (chain_broken) begin
      waiting_same    <= 1'b0;
      read_wanted     <= 1'b1;
      read_after_tail <= 1'b1;
    end else if (read_issue) begin
      read_wanted     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_accept) begin
      waiting_bank <= replay_bank;
      waiting_onu  <= replay_onu;
    end
  end

  // An AHB commit or invalidate in the start cycle ends both chains around it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid   <= 1'b0;
      host_changed <= 1'b0;
    end else if (start) begin
      last_valid   <= 1'b1;
      host_changed <= cache_host_change;
    end else if (cache_host_change) begin
      host_changed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      last_onu <= waiting_onu;
  end

  // START TAP READ
  logic [175:0] start_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_read_request <= 1'b0;
      taps_ready         <= 1'b0;
    end else begin
      if (read_issue)
        cache_read_request <= 1'b1;
      else if (cache_read_accept)
        cache_read_request <= 1'b0;
      if (cache_read_done)
        taps_ready <= 1'b1;
      else if (start)
        taps_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      cache_read_onu <= waiting_onu;
  end

  always_ff @(posedge gated_clk[0]) begin
    if (cache_read_done)
      start_entry <= cache_read_data[175:0];
  end

  // FETCH
  logic        fetch_active;
  logic        fetch_last;
  logic [13:0] fetch_symbol;
  logic        fetch_bank;
  logic        fetch_chained;
  logic [4:0]  row_gap;
  logic [5:0]  word_gap;
  logic        row_needed;
  logic        word_needed;

  assign fetch_last = fetch_active && fetch_symbol >= 14'(SYMBOLS - LANES);
  assign fetch_free = !fetch_active || fetch_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_active <= 1'b0;
    else if (start)
      fetch_active <= 1'b1;
    else if (fetch_last)
      fetch_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_symbol  <= '0;
      fetch_bank    <= waiting_bank;
      fetch_chained <= waiting_same;
    end else if (fetch_active) begin
      fetch_symbol  <= fetch_symbol + 14'(LANES);
    end
  end

  // A row or word is read when this cycle's symbols reach into it
  assign row_gap     = 5'(-fetch_symbol[4:0]);
  assign word_gap    = 6'(-fetch_symbol[5:0]);
  assign row_needed  = fetch_active && row_gap < 5'(LANES) && !(fetch_symbol[13:5] == '1 && fetch_symbol[4:0] != '0);
  assign word_needed = fetch_active && word_gap < 6'(LANES) && !(fetch_symbol[13:6] == '1 && fetch_symbol[5:0] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_read_enable <= '0;
      bits_read_enable   <= 1'b0;
    end else begin
      sample_read_enable <= {row_needed && fetch_bank, row_needed && !fetch_bank};
      bits_read_enable   <= word_needed;
    end
  end

  always_ff @(posedge clk) begin
    sample_read_row   <= fetch_symbol[13:5] + 9'(fetch_symbol[4:0] != '0);
    bits_read_bank    <= fetch_bank;
    bits_read_address <= fetch_symbol[13:6] + 8'(fetch_symbol[5:0] != '0);
  end

  // STAGE CONTROL
  logic [STAGES-1:0] stage_valid;
  logic [13:0]       stage_symbol [STAGES];
  logic              stage_bank [ISSUE];

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], fetch_active};
  end

  always_ff @(posedge gated_clk[0]) begin
    stage_symbol[READ] <= fetch_symbol;
    stage_bank[READ]   <= fetch_bank;
    for (int stage = 1; stage < STAGES; stage++)
      stage_symbol[stage] <= stage_symbol[stage - 1];
    stage_bank[MACRO]  <= stage_bank[READ];
    stage_bank[APPEND] <= stage_bank[MACRO];
  end

  logic first_issue;

  assign first_issue = stage_valid[ISSUE] && stage_symbol[ISSUE] == '0;

  // REPLAY QUEUES
  logic [13:0]          append_symbol;
  logic [4:0]           append_row_gap;
  logic [5:0]           append_word_gap;
  logic                 sample_append;
  logic                 bit_append;
  logic [191:0]         append_row;
  logic [LANES*6-1:0]   issue_samples;
  logic [LANES-1:0]     issue_bits;

  assign append_symbol   = stage_symbol[APPEND];
  assign append_row_gap  = 5'(-append_symbol[4:0]);
  assign append_word_gap = 6'(-append_symbol[5:0]);
  assign sample_append   = stage_valid[APPEND] && append_row_gap < 5'(LANES) && !(append_symbol[13:5] == '1 && append_symbol[4:0] != '0);
  assign bit_append      = stage_valid[APPEND] && append_word_gap < 6'(LANES) && !(append_symbol[13:6] == '1 && append_symbol[5:0] != '0);
  assign append_row      = stage_bank[APPEND] ? sample_read_data[1] : sample_read_data[0];

  lms_replay_queue #(
    .WIDTH(6),
    .ROW  (32),
    .LANES(LANES)
  ) u_sample_queue (
    .clk     (gated_clk[0]),
    .append  (sample_append),
    .position(append_row_gap[1:0]),
    .row     (append_row),
    .head    (issue_samples)
  );

  lms_replay_queue #(
    .WIDTH(1),
    .ROW  (64),
    .LANES(LANES)
  ) u_bit_queue (
    .clk     (gated_clk[0]),
    .append  (bit_append),
    .position(append_word_gap[1:0]),
    .row     (bits_read_data),
    .head    (issue_bits)
  );

  // FILTER AND ERROR
  logic [159:0]      latest_taps;
  logic signed [13:0] error_step [LANES];
  logic signed [5:0]  gradient_sample [LANES+15];

  lms_filter #(
    .LANES(LANES)
  ) u_filter (
    .clk            (gated_clk[1]),
    .issue_samples  (issue_samples),
    .issue_bits     (issue_bits),
    .issue_valid    (stage_valid[ISSUE]),
    .issue_symbol   (stage_symbol[ISSUE]),
    .issue_chained  (fetch_chained),
    .start_taps     (start_entry[159:0]),
    .latest_taps    (latest_taps),
    .delay_load     (first_issue),
    .cursor_delay   (cursor_delay),
    .product_valid  (stage_valid[PRODUCT]),
    .product_symbol (stage_symbol[PRODUCT]),
    .amplitude_load (stage_valid[PRODUCT] && stage_symbol[PRODUCT] == '0),
    .amplitude      (amplitude),
    .error_symbol   (stage_symbol[ERROR]),
    .error_step     (error_step),
    .gradient_sample(gradient_sample)
  );

  // GRADIENT
  logic [13:0]        gradient_symbol;
  logic [LANES-1:0]   old_block;
  logic               block_start;
  logic               block_end;
  logic               first_block;
  logic               last_block;
  logic [25:0]        gradient_sum [UPDATE_LANES];
  logic [25:0]        gradient_carry [UPDATE_LANES];

  assign gradient_symbol = stage_symbol[GRADIENT];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      old_block[lane] = 7'(gradient_symbol[5:0]) + 7'(lane) < 7'd64;
  end

  // A block ends in the lane that holds its symbol 63
  always_comb begin
    block_end = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (15'(gradient_symbol) + 15'(lane) < 15'(SYMBOLS) && 6'(gradient_symbol + 14'(lane)) == 6'd63)
        block_end = stage_valid[GRADIENT];
    end
  end

  assign block_start = stage_valid[GRADIENT] && gradient_symbol[5:0] == '0;
  assign first_block = gradient_symbol[13:6] == '0;
  assign last_block  = gradient_symbol[13:6] == '1;

  lms_gradient #(
    .LANES       (LANES),
    .UPDATE_LANES(UPDATE_LANES),
    .CLOCK_GROUPS(GRADIENT_CLOCKS)
  ) u_gradient (
    .clk            (gated_clk[GRADIENT_CLOCKS+1:2]),
    .error_step     (error_step),
    .gradient_sample(gradient_sample),
    .old_block      (old_block),
    .block_start    (block_start),
    .block_end      (block_end),
    .gradient_sum   (gradient_sum),
    .gradient_carry (gradient_carry)
  );

  // TAP UPDATE
  // The taps of block j+2 are due before its first symbol reaches the filter,
  // about 64/LANES cycles after block j is accumulated. The update takes
  // UPDATE_STEPS + 2 cycles, so width 3 updates two taps a cycle.
  logic [4:0] update_count;
  logic       update_last;
  logic       update_done;
  logic       load_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= '0;
      update_last  <= 1'b0;
    end else if (block_end) begin
      update_count <= 5'(UPDATE_STEPS + 2);
      update_last  <= last_block;
    end else if (update_count != '0) begin
      update_count <= update_count - 5'd1;
    end
  end

  assign update_done = update_count == 5'd1 && update_last;

  lms_update #(
    .UPDATE_LANES(UPDATE_LANES)
  ) u_update (
    .clk           (gated_clk[0]),
    .gradient_sum  (gradient_sum),
    .gradient_carry(gradient_carry),
    .step_load     (block_end && first_block),
    .step          (step),
    .shift         (update_count != '0 && update_count <= 5'(UPDATE_STEPS)),
    .load          (load_start),
    .start_taps    (start_entry[159:0]),
    .taps          (latest_taps)
  );

  // WINDOWS IN FLIGHT
  // A window is in flight from its start until its write-back. The next one
  // can start while the last block of the previous is still being updated.
  logic       inflight_bank [2];
  logic [7:0] inflight_onu [2];
  logic       inflight_load;        // the second window takes its start taps at the first's write-back
  logic [15:0] update_total;

  // The cache arbiter is free for a new read once both uses of the held start taps are done
  assign start_taps_free = !start_taps_issue && !(inflight_count == 2'd2 && inflight_load);
  assign load_start      = (start && !waiting_same && inflight_count == {1'b0, writeback_request})
                        || (writeback_request && inflight_count == 2'd2 && inflight_load);

  always_ff @(posedge clk) begin
    if (!rst_n)
      inflight_count <= '0;
    else
      inflight_count <= inflight_count + 2'(start) - 2'(writeback_request);
  end

  always_ff @(posedge clk) begin
    if (writeback_request) begin
      inflight_bank[0] <= inflight_bank[1];
      inflight_onu[0]  <= inflight_onu[1];
    end
    if (start && inflight_count == {1'b0, writeback_request}) begin
      inflight_bank[0] <= waiting_bank;
      inflight_onu[0]  <= waiting_onu;
    end else if (start) begin
      inflight_bank[1] <= waiting_bank;
      inflight_onu[1]  <= waiting_onu;
      inflight_load    <= !waiting_same;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_taps_issue <= 1'b0;
    else if (start)
      start_taps_issue <= !waiting_same;
    else if (first_issue)
      start_taps_issue <= 1'b0;
  end

  // WRITE-BACK
  always_ff @(posedge gated_clk[0]) begin
    if (load_start)
      update_total <= start_entry[175:160];
    else if (update_done && update_total != '1)
      update_total <= update_total + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_request <= 1'b0;
    else
      writeback_request <= update_done;
  end

  assign writeback_onu    = inflight_onu[0];
  assign writeback_data   = {16'b0, update_total, latest_taps};
  assign replay_done      = writeback_request;
  assign replay_done_bank = inflight_bank[0];

  // WINDOW CYCLES
  logic        issue_seen;
  logic [15:0] issue_interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_cycles  <= '0;
      issue_seen     <= 1'b0;
      issue_interval <= '0;
    end else if (first_issue) begin
      if (issue_seen)
        window_cycles <= issue_interval;
      issue_seen     <= 1'b1;
      issue_interval <= 16'd1;
    end else if (issue_interval != '1) begin
      issue_interval <= issue_interval + 16'd1;
    end
  end

  // CLOCK GATE
  assign gate_enable = fetch_active || stage_valid != '0 || update_count != '0 || load_start || cache_read_done;

  for (genvar g = 0; g < GRADIENT_CLOCKS + 2; g++) begin : g_clock_gate
    (* keep *)
    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (gate_enable),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[g])
    );
  end

endmodule
