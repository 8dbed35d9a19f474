// Core-domain registers, event counters and AHB tap commands behind the host handshake.
module register_file #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  input  logic             host_request,
  input  logic [15:0]      host_address,
  input  logic             host_write,
  input  logic [31:0]      host_write_data,
  output logic             core_acknowledge,
  output logic [31:0]      core_read_data,
  output logic             core_active,
  output logic             train_enable,
  output logic [15:0]      amplitude,
  output logic [3:0]       lms_step,
  output logic [3:0]       cursor_delay,
  output logic [7:0]       tolerance,
  output logic [15:0]      dec_timeout,
  output logic [159:0]     default_taps,
  input  logic             locked,
  input  logic [1:0][2:0]  bank_state,
  input  logic [15:0]      window_cycles,
  input  logic [3:0]       lane_overflow,
  input  logic             grant_overflow,
  input  logic             window_trained,
  input  logic [1:0]       grant_missed,
  input  logic             marker_unexpected,
  input  logic [1:0]       burst_skipped,
  input  logic             window_discarded,
  input  logic [1:0]       bank_drops,
  input  logic             tap_late,
  input  logic             lock_lost,
  output logic             tap_request,
  output logic [1:0]       tap_op,
  output logic [7:0]       tap_onu,
  output logic [191:0]     tap_write_data,
  input  logic             tap_accept,
  input  logic             tap_read_done,
  input  logic [191:0]     tap_read_data,
  input  logic             tap_read_valid
);

  // REGISTER MAP, WORD INDEX
  localparam logic [5:0] ID_WORD            = 6'h00;
  localparam logic [5:0] PARAMS_WORD        = 6'h01;
  localparam logic [5:0] CONTROL_WORD       = 6'h02;
  localparam logic [5:0] AMPLITUDE_WORD     = 6'h03;
  localparam logic [5:0] LMS_CONFIG_WORD    = 6'h04;
  localparam logic [5:0] TOLERANCE_WORD     = 6'h05;
  localparam logic [5:0] DEC_TIMEOUT_WORD   = 6'h06;
  localparam logic [5:0] STATUS_WORD        = 6'h07;
  localparam logic [5:0] STICKY_WORD        = 6'h08;
  localparam logic [5:0] WINDOW_CYCLES_WORD = 6'h09;
  localparam logic [5:0] COUNTER_WORD       = 6'h0A;    // eight counters from here
  localparam logic [5:0] DEFAULT_TAPS_WORD  = 6'h14;    // five words
  localparam logic [5:0] STAGE_WORD         = 6'h1C;    // six words
  localparam logic [5:0] TAP_CMD_WORD       = 6'h22;

  localparam logic [31:0] BLOCK_ID = 32'h4D51_0001;

  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_NONE   = 2'd3;

  // CORE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // HOST HANDSHAKE
  logic       request_sync;
  logic       start;
  logic       command_pending;   // access waits for a tap command
  logic       tap_busy;
  logic       tap_done;
  logic       mapped;
  logic [5:0] word;
  logic       write_access;
  logic       command_start;

  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (handshake_rst_n),
    .async_in(host_request),
    .sync_out(request_sync)
  );

  assign start         = request_sync & ~core_acknowledge & ~command_pending & ~tap_busy;
  assign mapped        = (host_address[15:8] == 8'd0) & (host_address[1:0] == 2'd0);
  assign word          = host_address[7:2];
  assign write_access  = start & host_write & mapped;
  assign command_start = write_access & (word == TAP_CMD_WORD) & (host_write_data[9:8] != OP_NONE);

  // An hresetn in the middle of a tap command clears the handshake but lets the
  // command finish, so the next access waits on tap_busy and gets no stale acknowledge.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      core_acknowledge <= 1'b0;
      command_pending  <= 1'b0;
    end else if (core_acknowledge) begin
      core_acknowledge <= request_sync;
    end else if (command_pending) begin
      core_acknowledge <= tap_done;
      command_pending  <= ~tap_done;
    end else if (start) begin
      core_acknowledge <= ~command_start;
      command_pending  <= command_start;
    end
  end

  // CONFIGURATION REGISTERS
  logic [31:0] write_value;

  assign write_value = host_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_enable <= 1'b1;
      amplitude    <= 16'h1000;
      lms_step     <= 4'd6;
      cursor_delay <= 4'd0;
      tolerance    <= 8'h10;
      dec_timeout  <= 16'hFFFF;
    end else if (write_access) begin
      case (word)
        CONTROL_WORD: begin
          train_enable <= write_value[0];
        end
        AMPLITUDE_WORD: begin
          amplitude <= write_value[15:0];
        end
        LMS_CONFIG_WORD: begin
          lms_step     <= write_value[3:0];
          cursor_delay <= write_value[11:8];
        end
        TOLERANCE_WORD: begin
          tolerance <= write_value[7:0];
        end
        DEC_TIMEOUT_WORD: begin
          dec_timeout <= write_value[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_default_taps
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        default_taps[32 * i +: 32] <= (i == 0) ? 32'd256 : 32'd0;
      end else if (write_access && word == DEFAULT_TAPS_WORD + 6'(i)) begin
        default_taps[32 * i +: 32] <= write_value;
      end
    end
  end

  // STICKY FLAGS
  logic [4:0] sticky;
  logic [4:0] sticky_clear;

  assign sticky_clear = (write_access && word == STICKY_WORD) ? write_value[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | {grant_overflow, lane_overflow};
    end
  end

  // EVENT COUNTERS
  // An event in the cycle of a clearing write counts toward the new value.
  logic [7:0][15:0] counter;
  logic [7:0][1:0]  increment;

  assign increment[0] = {1'b0, window_trained};
  assign increment[1] = grant_missed;
  assign increment[2] = {1'b0, marker_unexpected};
  assign increment[3] = burst_skipped;
  assign increment[4] = {1'b0, window_discarded};
  assign increment[5] = bank_drops;
  assign increment[6] = {1'b0, tap_late};
  assign increment[7] = {1'b0, lock_lost};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        clear;
    logic [15:0] base;

    assign clear = write_access & (word == COUNTER_WORD + 6'(i));
    assign base  = clear ? 16'd0 : counter[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= base + 16'(increment[i]);
      end
    end
  end

  // TAP COMMANDS
  logic [191:0] stage;
  logic         tap_valid_bit;    // valid bit of tap_onu as the last command left it

  assign tap_write_data = stage;
  assign tap_done       = tap_busy & ((tap_op == OP_READ) ? tap_read_done : tap_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_request   <= 1'b0;
      tap_busy      <= 1'b0;
      tap_onu       <= '0;
      tap_valid_bit <= 1'b0;
    end else if (command_start) begin
      tap_request <= 1'b1;
      tap_busy    <= 1'b1;
      tap_onu     <= write_value[7:0];
    end else begin
      tap_request <= tap_request & ~tap_accept;
      tap_busy    <= tap_busy & ~tap_done;
      if (tap_done) begin
        tap_valid_bit <= (tap_op == OP_READ) ? tap_read_valid : (tap_op == OP_COMMIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      tap_op <= write_value[9:8];
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[32 * i +: 32] <= '0;
      end else if (tap_done && tap_op == OP_READ) begin
        stage[32 * i +: 32] <= tap_read_data[32 * i +: 32];
      end else if (write_access && word == STAGE_WORD + 6'(i)) begin
        stage[32 * i +: 32] <= write_value;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (word)
        ID_WORD:            read_value = BLOCK_ID;
        PARAMS_WORD:        read_value = 32'(REPLAY_WIDTH);
        CONTROL_WORD:       read_value = {31'd0, train_enable};
        AMPLITUDE_WORD:     read_value = {16'd0, amplitude};
        LMS_CONFIG_WORD:    read_value = {20'd0, cursor_delay, 4'd0, lms_step};
        TOLERANCE_WORD:     read_value = {24'd0, tolerance};
        DEC_TIMEOUT_WORD:   read_value = {16'd0, dec_timeout};
        STATUS_WORD:        read_value = {21'd0, bank_state[1], 1'b0, bank_state[0], 3'd0, locked};
        STICKY_WORD:        read_value = {27'd0, sticky};
        WINDOW_CYCLES_WORD: read_value = {16'd0, window_cycles};
        TAP_CMD_WORD:       read_value = {tap_valid_bit, 23'd0, tap_onu};
        default: begin
        end
      endcase

      for (int i = 0; i < 8; i++) begin
        if (word == COUNTER_WORD + 6'(i)) begin
          read_value = {16'd0, counter[i]};
        end
      end

      for (int i = 0; i < 5; i++) begin
        if (word == DEFAULT_TAPS_WORD + 6'(i)) begin
          read_value = default_taps[32 * i +: 32];
        end
      end

      for (int i = 0; i < 6; i++) begin
        if (word == STAGE_WORD + 6'(i)) begin
          read_value = stage[32 * i +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      core_read_data <= read_value;
    end
  end

endmodule
