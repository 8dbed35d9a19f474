`timescale 1ns/1ps

module lms_widths_tb;

  parameter int    W       = 2;
  parameter int    WINDOWS = 11;
  parameter string CASE    = "case";
  parameter string LOG     = "result.txt";

  localparam int COMMIT     = 1;
  localparam int INVALIDATE = 2;
  localparam int SAMPLE_AT  = 32;       // window_cycles is read this many cycles after a start
  localparam int WATCHDOG   = 600000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;
  logic rst_n = 1'b0;

  // DUT
  logic [15:0]       amplitude;
  logic [3:0]        step;
  logic [3:0]        cursor_delay;
  logic              replay_request;
  logic              replay_bank;
  logic [7:0]        replay_onu;
  logic              replay_accept;
  logic              replay_done;
  logic              replay_done_bank;
  logic [1:0]        sample_read_enable;
  logic [8:0]        sample_read_row;
  logic [1:0][191:0] sample_read_data;
  logic              bits_read_enable;
  logic              bits_read_bank;
  logic [7:0]        bits_read_address;
  logic [63:0]       bits_read_data;
  logic              cache_read_request;
  logic [7:0]        cache_read_onu;
  logic              cache_read_accept;
  logic              cache_read_done = 1'b0;
  logic [191:0]      cache_read_data;
  logic              cache_host_change = 1'b0;
  logic              writeback_request;
  logic [7:0]        writeback_onu;
  logic [191:0]      writeback_data;
  logic [15:0]       window_cycles;

  lms_engine #(
    .REPLAY_WIDTH(W)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .amplitude         (amplitude),
    .step              (step),
    .cursor_delay      (cursor_delay),
    .replay_request    (replay_request),
    .replay_bank       (replay_bank),
    .replay_onu        (replay_onu),
    .replay_accept     (replay_accept),
    .replay_done       (replay_done),
    .replay_done_bank  (replay_done_bank),
    .sample_read_enable(sample_read_enable),
    .sample_read_row   (sample_read_row),
    .sample_read_data  (sample_read_data),
    .bits_read_enable  (bits_read_enable),
    .bits_read_bank    (bits_read_bank),
    .bits_read_address (bits_read_address),
    .bits_read_data    (bits_read_data),
    .cache_read_request(cache_read_request),
    .cache_read_onu    (cache_read_onu),
    .cache_read_accept (cache_read_accept),
    .cache_read_done   (cache_read_done),
    .cache_read_data   (cache_read_data),
    .cache_host_change (cache_host_change),
    .writeback_request (writeback_request),
    .writeback_onu     (writeback_onu),
    .writeback_data    (writeback_data),
    .window_cycles     (window_cycles)
  );

  // CASE FILES
  logic [191:0] rows [WINDOWS*512];
  logic [63:0]  words [WINDOWS*256];
  logic [7:0]   window_onu [WINDOWS];
  logic [3:0]   window_bank [WINDOWS];
  logic [15:0]  window_amplitude [WINDOWS];
  logic [3:0]   window_step [WINDOWS];
  logic [3:0]   window_delay [WINDOWS];
  logic [23:0]  window_gap [WINDOWS];
  logic [23:0]  change_offset [WINDOWS];
  logic [3:0]   change_op [WINDOWS];
  logic [7:0]   change_onu [WINDOWS];
  logic [191:0] change_data [WINDOWS];
  logic [191:0] cache_entry [256];
  logic [3:0]   cache_valid [256];
  logic [159:0] default_taps [1];

  initial begin
    $readmemh({CASE, "/rows.hex"}, rows);
    $readmemh({CASE, "/words.hex"}, words);
    $readmemh({CASE, "/onu.hex"}, window_onu);
    $readmemh({CASE, "/bank.hex"}, window_bank);
    $readmemh({CASE, "/amplitude.hex"}, window_amplitude);
    $readmemh({CASE, "/step.hex"}, window_step);
    $readmemh({CASE, "/delay.hex"}, window_delay);
    $readmemh({CASE, "/gap.hex"}, window_gap);
    $readmemh({CASE, "/change.hex"}, change_offset);
    $readmemh({CASE, "/op.hex"}, change_op);
    $readmemh({CASE, "/change_onu.hex"}, change_onu);
    $readmemh({CASE, "/change_data.hex"}, change_data);
    $readmemh({CASE, "/cache.hex"}, cache_entry);
    $readmemh({CASE, "/cache_valid.hex"}, cache_valid);
    $readmemh({CASE, "/default.hex"}, default_taps);
  end

  int cycle = 0;
  int errors = 0;
  int log_file;

  always @(posedge clk)
    cycle <= cycle + 1;

  // SAMPLE BANKS AND BIT MEMORIES
  // Two cycles from read enable to data, as through the macro and the read register
  logic [191:0] bank_rows [2][512];
  logic [63:0]  bank_words [2][256];
  logic [191:0] macro_row [2];
  logic [63:0]  macro_word;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (sample_read_enable[bank])
        macro_row[bank] <= bank_rows[bank][sample_read_row];
      sample_read_data[bank] <= macro_row[bank];
    end
    if (bits_read_enable)
      macro_word <= bank_words[bits_read_bank][bits_read_address];
    bits_read_data <= macro_word;
  end

  // SEQUENCER
  localparam int FREE      = 0;
  localparam int READY     = 1;
  localparam int REPLAYING = 2;

  int bank_state [2] = '{FREE, FREE};
  int bank_window [2];
  int release_cycle [2] = '{0, 0};
  int row_count [2];
  int word_count [2];
  int next_window = 0;
  int accepted = 0;
  int done_count = 0;
  int start_cycle [WINDOWS];
  int sample_cycle = -1;
  int sample_window = 0;
  int change_cycle = -1;
  int change_window = 0;

  // The READY bank with the earlier window is offered
  always_comb begin
    replay_request = 1'b0;
    replay_bank    = 1'b0;
    replay_onu     = 8'd0;
    for (int bank = 1; bank >= 0; bank--) begin
      if (bank_state[bank] == READY && (!replay_request || bank_window[bank] < bank_window[replay_bank])) begin
        replay_request = 1'b1;
        replay_bank    = bank[0];
        replay_onu     = window_onu[bank_window[bank]];
      end
    end
  end

  task automatic fail(input string message);
    $fdisplay(log_file, "error %0d %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // Windows are loaded in order, each into its bank once that is free
      if (next_window < WINDOWS) begin
        automatic int bank = int'(window_bank[next_window]);
        if (bank_state[bank] == FREE && cycle >= release_cycle[bank] + int'(window_gap[next_window])) begin
          for (int row = 0; row < 512; row++)
            bank_rows[bank][row] = rows[next_window*512 + row];
          for (int word = 0; word < 256; word++)
            bank_words[bank][word] = words[next_window*256 + word];
          bank_state[bank]  <= READY;
          bank_window[bank] <= next_window;
          next_window       <= next_window + 1;
        end
      end

      if (replay_accept) begin
        if (bank_window[replay_bank] != accepted)
          fail($sformatf("window %0d accepted out of order", bank_window[replay_bank]));
        bank_state[replay_bank] <= REPLAYING;
        row_count[replay_bank]  <= 0;
        word_count[replay_bank] <= 0;
        accepted                <= accepted + 1;
      end

      if (replay_done) begin
        if (bank_state[replay_done_bank] != REPLAYING || bank_window[replay_done_bank] != done_count)
          fail($sformatf("replay_done for bank %0d, window %0d expected", replay_done_bank, done_count));
        if (!writeback_request)
          fail("replay_done without a write-back");
        bank_state[replay_done_bank]    <= FREE;
        release_cycle[replay_done_bank] <= cycle;
        done_count                      <= done_count + 1;
      end

      // Row 0 marks the start of a window and brings its settings
      for (int bank = 0; bank < 2; bank++) begin
        if (sample_read_enable[bank]) begin
          if (bank_state[bank] != REPLAYING)
            fail($sformatf("row read of bank %0d, which is not replaying", bank));
          if (int'(sample_read_row) != row_count[bank])
            fail($sformatf("bank %0d read row %0d, expected %0d", bank, sample_read_row, row_count[bank]));
          if (row_count[bank] == 0) begin
            automatic int window = bank_window[bank];
            start_cycle[window] <= cycle;
            sample_cycle        <= cycle + SAMPLE_AT;
            sample_window       <= window;
            amplitude           <= window_amplitude[window];
            step                <= window_step[window];
            cursor_delay        <= window_delay[window];
            if (change_offset[window] != 0) begin
              change_cycle  <= cycle + int'(change_offset[window]);
              change_window <= window;
            end
          end
          row_count[bank] <= row_count[bank] + 1;
        end
      end
      if (sample_read_enable == 2'b11)
        fail("both banks read in one cycle");

      if (bits_read_enable) begin
        automatic int bank = int'(bits_read_bank);
        if (bank_state[bank] != REPLAYING)
          fail($sformatf("bit read of bank %0d, which is not replaying", bank));
        if (int'(bits_read_address) != word_count[bank])
          fail($sformatf("bank %0d read word %0d, expected %0d", bank, bits_read_address, word_count[bank]));
        word_count[bank] <= word_count[bank] + 1;
      end

      if (cycle == sample_cycle)
        $fdisplay(log_file, "start %0d %0d %0d", sample_window, start_cycle[sample_window], window_cycles);
    end
  end

  // TAP CACHE
  // The engine's read is held off at random, as by a write-back or a tap-set read
  logic         accept_allowed;
  logic         read_pending = 1'b0;
  logic [191:0] read_entry;

  assign cache_read_accept = cache_read_request && !writeback_request && accept_allowed;

  always @(posedge clk) begin
    accept_allowed <= ($urandom % 3) != 0;
    read_pending   <= cache_read_accept;
    if (cache_read_accept)
      read_entry <= cache_valid[cache_read_onu][0] ? cache_entry[cache_read_onu] : {32'b0, default_taps[0]};
    cache_read_done <= read_pending;
    cache_read_data <= read_pending ? read_entry : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    cache_host_change <= 1'b0;
    if (cycle == change_cycle) begin
      cache_host_change <= 1'b1;
      if (int'(change_op[change_window]) == COMMIT) begin
        cache_entry[change_onu[change_window]] <= change_data[change_window];
        cache_valid[change_onu[change_window]] <= 4'd1;
      end else if (int'(change_op[change_window]) == INVALIDATE) begin
        cache_valid[change_onu[change_window]] <= 4'd0;
      end
    end

    if (writeback_request) begin
      cache_entry[writeback_onu] <= writeback_data;
      cache_valid[writeback_onu] <= 4'd1;
      $fdisplay(log_file, "writeback %0d %02x %048x", cycle, writeback_onu, writeback_data);
    end
  end

  // RUN
  initial begin
    log_file = $fopen(LOG, "w");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    while (done_count < WINDOWS && cycle < WATCHDOG)
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (done_count < WINDOWS)
      fail($sformatf("watchdog, %0d of %0d windows written back", done_count, WINDOWS));
    $fdisplay(log_file, "errors %0d", errors);
    $fclose(log_file);
    $display("W=%0d: %0d windows written back in %0d cycles, %0d bench errors", W, done_count, cycle, errors);
    $finish;
  end

endmodule
