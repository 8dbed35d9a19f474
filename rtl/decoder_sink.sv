// Decoder stream sink that writes each window of corrected bits into its bank's memory.
module decoder_sink (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            dec_valid,
  output logic            dec_ready,
  input  logic [63:0]     dec_data,
  input  logic [3:0]      dec_tag,
  input  logic            dec_last,

  input  logic            tag_taken,
  input  logic [3:0]      taken_tag,
  input  logic [4:0]      taken_seq,

  input  logic [1:0][2:0] bank_state,
  input  logic [1:0][3:0] bank_tag,
  input  logic [1:0][4:0] bank_seq,
  output logic [1:0]      bank_bits_ready,
  output logic [1:0]      bank_drop,
  output logic            window_discarded,

  input  logic            read_enable,
  input  logic            read_bank,
  input  logic [7:0]      read_address,
  output logic [63:0]     read_data
);

  localparam logic [2:0] CAPTURED = 3'd2;

  typedef enum logic [1:0] {
    FLUSH,    // after reset, up to the first dec_last
    IDLE,     // waiting for word 0
    WRITE,    // words 1 to 255 into the target bank
    DISCARD   // up to the dec_last that ends the window
  } sink_state_t;

  // INPUT REGISTER
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_tag;
  logic        word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ready  <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      dec_ready  <= 1'b1;
      word_valid <= dec_valid & dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= dec_data;
    word_tag  <= dec_tag;
    word_last <= dec_last;
  end

  // BANK MATCH
  sink_state_t state;
  logic [7:0]  word_index;
  logic        target;         // bank of the window in progress
  logic [3:0]  window_tag;
  logic [1:0]  captured;
  logic [1:0]  tag_match;
  logic        first_word;
  logic        match_found;
  logic        match_bank;
  logic        target_alive;

  assign first_word = word_valid & (state == IDLE);

  for (genvar bank = 0; bank < 2; bank++) begin : g_match
    assign captured[bank]  = (bank_state[bank] == CAPTURED);
    assign tag_match[bank] = captured[bank] & (bank_tag[bank] == word_tag);
  end

  assign match_found = |tag_match;
  assign match_bank = ~tag_match[0];

  // A timeout may free the target while its window is still arriving
  assign target_alive = captured[target] & (bank_tag[target] == window_tag);

  // WINDOW CONTROL
  logic       last_index;
  logic       write_word;
  logic       window_end;
  logic [3:0] end_tag;
  logic [1:0] target_drop;

  assign last_index = &word_index;

  always_comb begin
    write_word       = 1'b0;
    window_end       = 1'b0;
    window_discarded = 1'b0;
    bank_bits_ready  = '0;
    target_drop      = '0;
    end_tag          = window_tag;
    if (word_valid) begin
      case (state)
        IDLE: begin
          end_tag = word_tag;
          if (word_last) begin
            window_end                = 1'b1;
            window_discarded          = 1'b1;
            target_drop[match_bank] = match_found;
          end else if (match_found) begin
            write_word = 1'b1;
          end else begin
            window_discarded = 1'b1;
          end
        end

        WRITE: begin
          write_word = target_alive;
          if (last_index & word_last & target_alive) begin
            window_end              = 1'b1;
            bank_bits_ready[target] = 1'b1;
          end else if (last_index | word_last) begin
            window_end          = word_last;
            window_discarded    = 1'b1;
            target_drop[target] = target_alive;
          end
        end

        DISCARD: begin
          window_end = word_last;
        end

        FLUSH: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= FLUSH;
      word_index <= '0;
    end else if (word_valid) begin
      case (state)
        FLUSH: begin
          if (word_last)
            state <= IDLE;
        end

        IDLE: begin
          if (word_last)
            state <= IDLE;
          else if (match_found)
            state <= WRITE;
          else
            state <= DISCARD;
          word_index <= {7'b0, match_found & ~word_last};
        end

        WRITE: begin
          if (word_last)
            state <= IDLE;
          else if (last_index)
            state <= DISCARD;
          word_index <= word_last ? 8'd0 : word_index + 8'd1;
        end

        DISCARD: begin
          if (word_last)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (first_word) begin
      target     <= match_bank;
      window_tag <= word_tag;
    end
  end

  // TAG TABLE
  logic [15:0]      entry_valid;
  logic [15:0][4:0] entry_seq;

  // A new grant may reuse the tag of the window that ends in the same cycle, so
  // the write takes precedence over the clear.
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else begin
      if (window_end)
        entry_valid[end_tag] <= 1'b0;
      if (tag_taken)
        entry_valid[taken_tag] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_taken)
      entry_seq[taken_tag] <= taken_seq;
  end

  // SEQUENCE DROPS
  // The table lookup and the modulo-32 compare take a cycle of their own, so the
  // other bank is freed one cycle after word 0. It cannot be the target.
  logic [1:0] drop_candidate;
  logic [4:0] window_seq;
  logic [1:0] sequence_drop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_candidate <= '0;
    else begin
      drop_candidate[0] <= first_word & entry_valid[word_tag] & ~tag_match[0];
      drop_candidate[1] <= first_word & entry_valid[word_tag] & ~(tag_match[1] & match_bank);
    end
  end

  always_ff @(posedge clk) begin
    window_seq <= entry_seq[word_tag];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_drop
    logic [4:0] distance;

    assign distance            = window_seq - bank_seq[bank];
    assign sequence_drop[bank] = drop_candidate[bank] & captured[bank] & ~distance[4] & (|distance[3:0]);
  end

  assign bank_drop = target_drop | sequence_drop;

  // DECODER MEMORIES
  logic [1:0]  bank_write;
  logic [1:0]  bank_access;
  logic [1:0]  bank_clk;
  logic [1:0][63:0] bank_data;

  assign bank_write[0] = write_word & (state == IDLE ? ~match_bank : ~target);
  assign bank_write[1] = write_word & (state == IDLE ? match_bank : target);

  for (genvar bank = 0; bank < 2; bank++) begin : g_memory
    logic [7:0] address;

    assign bank_access[bank] = bank_write[bank] | (read_enable & (read_bank == 1'(bank)));
    assign address           = bank_write[bank] ? word_index : read_address;

    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (bank_access[bank]),
      .scan_en  (scan_en),
      .gated_clk(bank_clk[bank])
    );

    sram_256x64 u_sram (
      .clk         (bank_clk[bank]),
      .scan_en     (scan_en),
      .chip_enable (bank_access[bank]),
      .write_enable(bank_write[bank]),
      .address     (address),
      .write_data  (word_data),
      .read_data   (bank_data[bank])
    );
  end

  // READ REGISTER
  logic read_pending;
  logic read_source;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    read_source  <= read_bank;
  end

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_pending),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data[read_source];
  end

endmodule
