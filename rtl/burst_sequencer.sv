// Grant queue, pairing of burst markers with grants, and sample bank ownership.
module burst_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            grant_frame,
  input  logic            grant_valid,
  input  logic [7:0]      grant_onu,
  input  logic [3:0]      grant_tag,
  input  logic [16:0]     grant_start,
  input  logic [15:0]     grant_length,
  input  logic            grant_train,
  input  logic            eq_valid,
  input  logic            eq_marker,
  input  logic            lock_lost,
  input  logic [7:0]      tolerance,
  input  logic            train_enable,
  input  logic [15:0]     dec_timeout,
  output logic            capture_start,
  output logic            capture_bank,
  input  logic            capture_done,
  input  logic            capture_abandon,
  output logic            tag_taken,
  output logic [3:0]      taken_tag,
  output logic [4:0]      taken_seq,
  output logic [1:0][2:0] bank_state,
  output logic [1:0][3:0] bank_tag,
  output logic [1:0][4:0] bank_seq,
  input  logic [1:0]      bank_bits_ready,
  input  logic [1:0]      bank_drop,
  output logic            replay_request,
  output logic            replay_bank,
  output logic [7:0]      replay_onu,
  input  logic            replay_accept,
  input  logic            replay_done,
  input  logic            replay_done_bank,
  output logic            offer_request,
  output logic [7:0]      offer_onu,
  output logic            offer_window_open,
  input  logic            offer_done,
  output logic            grant_overflow,
  output logic [1:0]      grant_missed,
  output logic            marker_unexpected,
  output logic [1:0]      burst_skipped,
  output logic [1:0]      bank_drops,
  output logic            window_trained
);

  localparam int FRAME_CYCLES = 125000;
  localparam int QUEUE_DEPTH  = 8;

  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] CAPTURING = 3'd1;
  localparam logic [2:0] CAPTURED  = 3'd2;
  localparam logic [2:0] READY     = 3'd3;
  localparam logic [2:0] REPLAYING = 3'd4;

  typedef struct packed {
    logic [7:0]  onu;
    logic [3:0]  tag;
    logic [4:0]  seq;
    logic        frame;   // frame parity of the target
    logic [16:0] start;
    logic [15:0] length;
    logic        train;
  } grant_t;

  // FRAME TIMER
  logic [16:0] timer;
  logic        frame;
  logic        frame_last;
  logic        wrap;
  logic        wrapped;
  logic [16:0] timer_prev;
  logic        frame_prev;

  assign wrap = grant_frame || frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer      <= '0;
      frame      <= 1'b0;
      frame_last <= 1'b0;
      wrapped    <= 1'b0;
    end else begin
      timer      <= wrap ? 17'd0 : timer + 17'd1;
      frame      <= frame ^ wrap;
      frame_last <= !wrap && timer == 17'(FRAME_CYCLES - 2);
      wrapped    <= wrap;
    end
  end

  always_ff @(posedge clk) begin
    timer_prev <= timer;
    frame_prev <= frame;
  end

  // WINDOW BOUNDS FOR THE NEXT CYCLE
  // Each bound holds timer + 1 plus a tolerance offset, so that a grant is checked
  // against the next cycle's time with one comparator per bound.
  logic signed [18:0] next_time;      // T + 1
  logic signed [18:0] retire_same;    // T + 1 - tol
  logic signed [18:0] open_same;      // T + 1 + tol
  logic signed [18:0] retire_prior;   // T + 1 + 125000 - tol
  logic signed [18:0] open_next;      // T + 1 + tol - 125000
  logic        [16:0] retire_wrap;    // 125000 - tol
  logic signed [18:0] timer_ext;
  logic signed [18:0] tol_ext;

  assign timer_ext = 19'(signed'({2'b00, timer}));
  assign tol_ext   = 19'(signed'({11'd0, tolerance}));

  always_ff @(posedge clk) begin
    next_time    <= wrap ? 19'sd1 : timer_ext + 19'sd2;
    retire_same  <= wrap ? 19'sd1 - tol_ext : timer_ext + 19'sd2 - tol_ext;
    open_same    <= wrap ? 19'sd1 + tol_ext : timer_ext + 19'sd2 + tol_ext;
    retire_prior <= wrap ? 19'(FRAME_CYCLES + 1) - tol_ext : timer_ext + 19'(FRAME_CYCLES + 2) - tol_ext;
    open_next    <= wrap ? tol_ext - 19'(FRAME_CYCLES - 1) : timer_ext + tol_ext - 19'(FRAME_CYCLES - 2);
    retire_wrap  <= 17'(FRAME_CYCLES) - {9'd0, tolerance};
  end

  // GRANT INTAKE
  logic        intake_valid;
  logic        intake_reject;
  logic [7:0]  intake_onu;
  logic [3:0]  intake_tag;
  logic [16:0] intake_start;
  logic [15:0] intake_length;
  logic        intake_train;
  logic        intake_after_take;
  logic [4:0]  sequence_count;
  grant_t      intake_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid  <= 1'b0;
      intake_reject <= 1'b0;
    end else begin
      intake_valid  <= grant_valid && grant_start < 17'(FRAME_CYCLES);
      intake_reject <= grant_valid && grant_start >= 17'(FRAME_CYCLES);
    end
  end

  always_ff @(posedge clk) begin
    intake_onu    <= grant_onu;
    intake_tag    <= grant_tag;
    intake_start  <= grant_start;
    intake_length <= grant_length;
    intake_train  <= grant_train;
  end

  // The grant was taken last cycle, so its target frame follows from that cycle's timer
  assign intake_after_take = intake_start > timer_prev;

  assign intake_grant.onu    = intake_onu;
  assign intake_grant.tag    = intake_tag;
  assign intake_grant.seq    = sequence_count;
  assign intake_grant.frame  = intake_after_take ? frame_prev : !frame_prev;
  assign intake_grant.start  = intake_start;
  assign intake_grant.length = intake_length;
  assign intake_grant.train  = intake_train;

  // Sequence numbers
  assign tag_taken = intake_valid && intake_train;
  assign taken_tag = intake_tag;
  assign taken_seq = sequence_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else if (tag_taken) begin
      sequence_count <= sequence_count + 5'd1;
    end
  end

  // GRANT QUEUE
  grant_t     queue [QUEUE_DEPTH];
  grant_t     oldest;
  grant_t     second;
  logic [3:0] count;
  logic       flush;
  logic       head_valid;
  logic       head_fresh;
  grant_t     head;
  logic       shift;
  logic       write;
  logic [3:0] write_index;

  // A grant taken while eight are queued was flushed with them in its own cycle
  assign flush      = intake_valid && count == 4'(QUEUE_DEPTH);
  assign head_fresh = count == 4'd0;
  assign oldest     = queue[0];
  assign second     = queue[1];
  assign head       = head_fresh ? intake_grant : oldest;
  assign head_valid = head_fresh ? intake_valid : !flush;

  // CANDIDATE CHECKS FOR THE NEXT CYCLE
  // Candidate 0 is the grant at the head next cycle if none leaves now, candidate 1
  // the one behind it.
  logic [16:0]      candidate_start [2];
  logic             candidate_frame [2];
  logic             candidate_retire [2];
  logic             candidate_open [2];
  logic             start_below_open_same;
  logic             start_below_open_next;
  logic             start_within_tol;
  logic             start_below_retire_wrap;

  assign candidate_start[0] = head_fresh ? intake_start : oldest.start;
  assign candidate_frame[0] = head_fresh ? intake_grant.frame : oldest.frame;
  assign candidate_start[1] = count >= 4'd2 ? second.start : intake_start;
  assign candidate_frame[1] = count >= 4'd2 ? second.frame : intake_grant.frame;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic signed [18:0] start_ext;
    logic               same_frame;
    logic               after_now;
    logic               below_open_same;
    logic               below_open_next;
    logic               within_tol;
    logic               below_retire_wrap;
    logic               step_retire;
    logic               step_open;
    logic               wrap_retire;
    logic               wrap_open;

    assign start_ext         = 19'(signed'({2'b00, candidate_start[c]}));
    assign same_frame        = candidate_frame[c] == frame;
    assign after_now         = start_ext > next_time;
    assign below_open_same   = start_ext < open_same;
    assign below_open_next   = start_ext < open_next;
    assign within_tol        = candidate_start[c] <= {9'd0, tolerance};
    assign below_retire_wrap = candidate_start[c] < retire_wrap;

    // Timer counts on
    assign step_retire = same_frame ? start_ext < retire_same : after_now && start_ext < retire_prior;
    assign step_open   = same_frame ? below_open_same || start_ext == open_same
                                    : after_now || below_open_next || start_ext == open_next;

    // Timer restarts, so the frame parity flips
    assign wrap_retire = same_frame && candidate_start[c] != 17'd0 && below_retire_wrap;
    assign wrap_open   = same_frame ? candidate_start[c] != 17'd0 : within_tol;

    assign candidate_retire[c] = wrap ? wrap_retire : step_retire;
    assign candidate_open[c]   = wrap ? wrap_open : step_open;

    if (c == 0) begin : g_fresh
      assign start_below_open_same   = below_open_same;
      assign start_below_open_next   = below_open_next;
      assign start_within_tol        = within_tol;
      assign start_below_retire_wrap = below_retire_wrap;
    end
  end

  // HEAD CHECK
  // A grant taken last cycle has no registered check yet. Its distance is at most
  // one cycle past the take, where it was negative, so a short form suffices.
  logic flag_retire;
  logic flag_open;
  logic fresh_retire;
  logic fresh_open;
  logic head_retire;
  logic head_open;
  logic retire;
  logic pair;
  logic pop;

  assign fresh_retire = wrapped && intake_after_take && start_below_retire_wrap;
  assign fresh_open   = wrapped ? intake_after_take || start_within_tol
                                : intake_after_take ? start_below_open_same : start_below_open_next;

  assign head_retire = head_fresh ? fresh_retire : flag_retire;
  assign head_open   = head_fresh ? fresh_open : flag_open;
  assign retire      = head_valid && head_retire;
  assign pair        = head_valid && !head_retire && head_open && eq_marker;
  assign pop         = retire || pair;

  always_ff @(posedge clk) begin
    flag_retire <= pop ? candidate_retire[1] : candidate_retire[0];
    flag_open   <= pop ? candidate_open[1] : candidate_open[0];
  end

  // QUEUE UPDATE
  assign shift       = pop && !head_fresh;
  assign write       = intake_valid && !flush && !(head_fresh && pop);
  assign write_index = count - 4'(shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count - 4'(shift) + 4'(write);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_index == 4'(i)) begin
        queue[i] <= intake_grant;
      end else if (shift && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // BURST IN PROGRESS
  logic [15:0] burst_remaining;
  logic        burst_idle_next;

  assign burst_idle_next = lock_lost || eq_marker || burst_remaining == 16'd0
                           || (burst_remaining == 16'd1 && eq_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_remaining <= '0;
    end else if (pair) begin
      burst_remaining <= head.length == 16'd0 ? 16'd0 : head.length - 16'd1;
    end else if (lock_lost || eq_marker) begin
      burst_remaining <= '0;
    end else if (eq_valid && burst_remaining != 16'd0) begin
      burst_remaining <= burst_remaining - 16'd1;
    end
  end

  // TAP SET OFFER
  logic offered;
  logic offered_next;
  logic head_changed;
  logic offer_pending;

  // An offer_done that follows a change of head belongs to the grant that left.
  // A window that opens during a burst raises the request anyway, so that tap_push
  // counts the set as late.
  assign offered_next = !pop && !flush && (offered || (offer_done && !head_changed));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered       <= 1'b0;
      head_changed  <= 1'b0;
      offer_pending <= 1'b0;
    end else begin
      offered       <= offered_next;
      head_changed  <= pop || flush;
      offer_pending <= head_valid && !pop && !offered_next && (burst_idle_next || candidate_open[0]);
    end
  end

  always_ff @(posedge clk) begin
    offer_onu <= head.onu;
  end

  assign offer_request     = offer_pending && !flush;
  assign offer_window_open = candidate_open[0];

  // SAMPLE BANKS
  logic [1:0][2:0]  state;
  logic [1:0][7:0]  onu;
  logic [1:0][3:0]  tag;
  logic [1:0][4:0]  seq;
  logic [1:0][19:0] wait_count;
  logic [1:0]       abandoned;
  logic [1:0]       free_now;
  logic [1:0]       timed_out;
  logic [1:0]       dropped;
  logic [1:0]       trained;
  logic             capture_go;
  logic             skip;

  for (genvar b = 0; b < 2; b++) begin : g_bank_status
    assign abandoned[b] = capture_abandon && state[b] == CAPTURING;
    assign free_now[b]  = state[b] == FREE || abandoned[b];
    assign timed_out[b] = dec_timeout != 16'd0 && wait_count[b][19:4] >= dec_timeout;
    assign dropped[b]   = state[b] == CAPTURED && !bank_bits_ready[b] && (bank_drop[b] || timed_out[b]);
    assign trained[b]   = state[b] == REPLAYING && replay_done && replay_done_bank == 1'(b);
  end

  // A marker that abandons a capture may start the next one in the same bank
  assign capture_go    = pair && head.train && head.length >= 16'd512 && train_enable && free_now != 2'b00;
  assign capture_bank  = !free_now[0];
  assign capture_start = capture_go;
  assign skip          = pair && head.train && !capture_go;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else if (capture_go && capture_bank == 1'(b)) begin
        state[b] <= CAPTURING;
      end else if (abandoned[b] || dropped[b] || trained[b]) begin
        state[b] <= FREE;
      end else if (state[b] == CAPTURING && capture_done) begin
        state[b] <= CAPTURED;
      end else if (state[b] == CAPTURED && bank_bits_ready[b]) begin
        state[b] <= READY;
      end else if (state[b] == READY && replay_accept && replay_bank == 1'(b)) begin
        state[b] <= REPLAYING;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_go && capture_bank == 1'(b)) begin
        onu[b] <= head.onu;
        tag[b] <= head.tag;
        seq[b] <= head.seq;
      end
    end

    always_ff @(posedge clk) begin
      if (state[b] == CAPTURED) begin
        wait_count[b] <= wait_count[b] + 20'd1;
      end else begin
        wait_count[b] <= '0;
      end
    end
  end

  assign bank_state = state;
  assign bank_tag   = tag;
  assign bank_seq   = seq;

  // REPLAY SELECTION
  logic [1:0] ready;
  logic [4:0] seq_difference;

  assign ready          = {state[1] == READY, state[0] == READY};
  assign seq_difference = seq[1] - seq[0];
  assign replay_request = ready != 2'b00;
  assign replay_bank    = ready[1] && (!ready[0] || seq_difference[4]);
  assign replay_onu     = replay_bank ? onu[1] : onu[0];

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_overflow    <= 1'b0;
      grant_missed      <= '0;
      marker_unexpected <= 1'b0;
      burst_skipped     <= '0;
      bank_drops        <= '0;
      window_trained    <= 1'b0;
    end else begin
      grant_overflow    <= flush;
      grant_missed      <= 2'(retire) + 2'(intake_reject);
      marker_unexpected <= eq_marker && !pair;
      burst_skipped     <= 2'(skip) + 2'(capture_abandon);
      bank_drops        <= 2'(dropped[0]) + 2'(dropped[1]);
      window_trained    <= trained != 2'b00;
    end
  end

endmodule
