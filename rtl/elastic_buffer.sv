// Two-clock 64-word lane buffer with a first-word-fall-through read side in the core domain.
module elastic_buffer (
  input  logic        lane_clk,
  input  logic        rf_write_enable,
  input  logic [5:0]  rf_write_address,
  input  logic [63:0] rf_write_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  write_gray,
  output logic [6:0]  read_gray,
  input  logic        overflow_toggle,
  output logic        overflow_pulse,
  output logic        head_valid,
  output logic        head_marker,
  output logic [47:0] head_data,
  output logic [6:0]  level,
  input  logic        pop
);

  // WRITE POINTER FROM THE LANE
  logic [6:0] write_gray_sync;
  logic [6:0] write_binary;

  sync_cell #(
    .WIDTH(7)
  ) u_write_gray_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  for (genvar i = 0; i < 7; i++) begin : g_write_binary
    assign write_binary[i] = ^write_gray_sync[6:i];
  end

  // READ POINTER
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray_next;

  assign read_pointer_next = read_pointer + 7'd1;
  assign read_gray_next    = read_pointer_next ^ (read_pointer_next >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_gray_next;
    end
  end

  // HEAD PREFETCH
  // The word at the new read pointer is read at every pop, so the next head is
  // in the macro's output register one edge later and pops can run every cycle.
  // A word counts only once its write pointer has passed both synchronizer
  // stages, which also covers the macro's write-to-read time.
  logic [63:0] read_data;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        word_at_pointer;
  logic        word_after_pointer;

  assign read_enable        = pop | ~head_valid;
  assign read_address       = pop ? read_pointer_next[5:0] : read_pointer[5:0];
  assign word_at_pointer    = (write_gray_sync != read_gray);
  assign word_after_pointer = (write_gray_sync != read_gray_next);

  regfile_64x64 u_regfile (
    .write_clk    (lane_clk),
    .write_enable (rf_write_enable),
    .write_address(rf_write_address),
    .write_data   (rf_write_data),
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .scan_en      (scan_en)
  );

  assign head_marker = read_data[48];
  assign head_data   = read_data[47:0];

  // HEAD STATUS AND LEVEL
  // The level is counted against the read pointer before the pop and the pop is
  // taken off at the output, so the subtracter stays out of the pop path.
  logic [6:0] level_before_pop;
  logic       popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid       <= 1'b0;
      level_before_pop <= '0;
      popped           <= 1'b0;
    end else begin
      head_valid       <= pop ? word_after_pointer : word_at_pointer;
      level_before_pop <= write_binary - read_pointer;
      popped           <= pop;
    end
  end

  assign level = level_before_pop - 7'(popped);

  // OVERFLOW EVENTS
  logic overflow_sync;
  logic overflow_seen;

  sync_cell #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(overflow_toggle),
    .sync_out(overflow_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign overflow_pulse = overflow_sync ^ overflow_seen;

endmodule
