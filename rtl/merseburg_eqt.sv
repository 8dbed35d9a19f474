// Upstream sample ingress and FFE retrainer of one 50G PON port.
module merseburg_eqt #(
  parameter int REPLAY_WIDTH = 1
) (
  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AFE LANES
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic [47:0]  lane_data0,
  input  logic [47:0]  lane_data1,
  input  logic [47:0]  lane_data2,
  input  logic [47:0]  lane_data3,
  input  logic         lane_marker0,
  input  logic         lane_marker1,
  input  logic         lane_marker2,
  input  logic         lane_marker3,

  // ALIGNED SAMPLES
  output logic         eq_valid,
  output logic         eq_marker,
  output logic [191:0] eq_data,

  // GRANTS
  input  logic         grant_frame,
  input  logic         grant_valid,
  input  logic [7:0]   grant_onu,
  input  logic [3:0]   grant_tag,
  input  logic [16:0]  grant_start,
  input  logic [15:0]  grant_length,
  input  logic         grant_train,

  // DECODER STREAM
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [63:0]  dec_data,
  input  logic [3:0]   dec_tag,
  input  logic         dec_last,

  // TAP SET
  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [7:0]   tap_onu,
  output logic [159:0] tap_data,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // RESETS
  logic       core_rst_sync_n;
  logic       host_rst_core_n;
  logic       host_rst_sync_n;
  logic [3:0] lane_clk;
  logic [3:0] lane_rst_pin_n;
  logic [3:0] lane_rst_sync_n;
  logic [3:0] buffer_rst_core_n;

  assign lane_clk       = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_pin_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

  reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  reset_sync u_host_rst_sync (
    .clk        (hclk),
    .async_rst_n(hresetn),
    .test_mode  (test_mode),
    .sync_rst_n (host_rst_sync_n)
  );

  // The core side of the AHB handshake is cleared by either reset
  reset_sync u_host_rst_core_sync (
    .clk        (core_clk),
    .async_rst_n(hresetn & core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (host_rst_core_n)
  );

  // LANE INGRESS AND ELASTIC BUFFERS
  logic [3:0][47:0] lane_data;
  logic [3:0]       lane_marker;
  logic [3:0]       rf_write_enable;
  logic [3:0][5:0]  rf_write_address;
  logic [3:0][63:0] rf_write_data;
  logic [3:0][6:0]  write_gray;
  logic [3:0][6:0]  read_gray;
  logic [3:0]       overflow_toggle;
  logic [3:0]       overflow_pulse;
  logic [3:0]       head_valid;
  logic [3:0]       head_marker;
  logic [3:0][47:0] head_data;
  logic [3:0][6:0]  buffer_level;
  logic [3:0]       head_pop;

  assign lane_data   = {lane_data3, lane_data2, lane_data1, lane_data0};
  assign lane_marker = {lane_marker3, lane_marker2, lane_marker1, lane_marker0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // Either side's reset clears both sides of the buffer
    reset_sync u_lane_rst_sync (
      .clk        (lane_clk[lane]),
      .async_rst_n(lane_rst_pin_n[lane] & core_rst_n),
      .test_mode  (test_mode),
      .sync_rst_n (lane_rst_sync_n[lane])
    );

    reset_sync u_buffer_rst_sync (
      .clk        (core_clk),
      .async_rst_n(lane_rst_pin_n[lane] & core_rst_n),
      .test_mode  (test_mode),
      .sync_rst_n (buffer_rst_core_n[lane])
    );

    lane_ingress u_lane_ingress (
      .lane_clk        (lane_clk[lane]),
      .rst_n           (lane_rst_sync_n[lane]),
      .lane_data       (lane_data[lane]),
      .lane_marker     (lane_marker[lane]),
      .rf_write_enable (rf_write_enable[lane]),
      .rf_write_address(rf_write_address[lane]),
      .rf_write_data   (rf_write_data[lane]),
      .write_gray      (write_gray[lane]),
      .read_gray       (read_gray[lane]),
      .overflow_toggle (overflow_toggle[lane])
    );

    elastic_buffer u_elastic_buffer (
      .lane_clk        (lane_clk[lane]),
      .rf_write_enable (rf_write_enable[lane]),
      .rf_write_address(rf_write_address[lane]),
      .rf_write_data   (rf_write_data[lane]),
      .clk             (core_clk),
      .rst_n           (buffer_rst_core_n[lane]),
      .scan_en         (scan_en),
      .write_gray      (write_gray[lane]),
      .read_gray       (read_gray[lane]),
      .overflow_toggle (overflow_toggle[lane]),
      .overflow_pulse  (overflow_pulse[lane]),
      .head_valid      (head_valid[lane]),
      .head_marker     (head_marker[lane]),
      .head_data       (head_data[lane]),
      .level           (buffer_level[lane]),
      .pop             (head_pop[lane])
    );
  end

  // DESKEW
  logic locked;
  logic lock_lost;

  deskew u_deskew (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .lane_reset  (~buffer_rst_core_n),
    .overflow    (overflow_pulse),
    .head_valid  (head_valid),
    .head_marker (head_marker),
    .head_data   (head_data),
    .level       (buffer_level),
    .pop         (head_pop),
    .eq_valid    (eq_valid),
    .eq_marker   (eq_marker),
    .eq_data     (eq_data),
    .locked      (locked),
    .lock_lost   (lock_lost)
  );

  // CONFIGURATION AND EVENTS
  logic         train_enable;
  logic [15:0]  amplitude;
  logic [3:0]   lms_step;
  logic [3:0]   cursor_delay;
  logic [7:0]   tolerance;
  logic [15:0]  dec_timeout;
  logic [159:0] default_taps;
  logic [15:0]  window_cycles;
  logic [1:0][2:0] bank_state;
  logic         grant_overflow;
  logic         window_trained;
  logic [1:0]   grant_missed;       // increments, 0 to 2 a cycle
  logic         marker_unexpected;
  logic [1:0]   burst_skipped;      // increments, 0 to 2 a cycle
  logic         window_discarded;
  logic [1:0]   bank_drops;         // increments, 0 to 2 a cycle
  logic         tap_late;

  // CAPTURE AND SAMPLE BANKS
  logic         capture_start;
  logic         capture_bank;
  logic         capture_done;
  logic         capture_abandon;
  logic [1:0]   bank_write_enable;
  logic [8:0]   bank_write_row;
  logic [191:0] bank_write_data;
  logic [1:0]   bank_read_enable;
  logic [8:0]   bank_read_row;
  logic [1:0][191:0] bank_read_data;

  capture u_capture (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .eq_valid         (eq_valid),
    .eq_marker        (eq_marker),
    .eq_data          (eq_data),
    .lock_lost        (lock_lost),
    .start            (capture_start),
    .start_bank       (capture_bank),
    .done             (capture_done),
    .abandon          (capture_abandon),
    .bank_write_enable(bank_write_enable),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sample_bank u_sample_bank (
      .clk         (core_clk),
      .scan_en     (scan_en),
      .write_enable(bank_write_enable[bank]),
      .write_row   (bank_write_row),
      .write_data  (bank_write_data),
      .read_enable (bank_read_enable[bank]),
      .read_row    (bank_read_row),
      .read_data   (bank_read_data[bank])
    );
  end

  // BURST SEQUENCER
  logic            tag_taken;
  logic [3:0]      taken_tag;
  logic [4:0]      taken_seq;
  logic [1:0][3:0] bank_tag;
  logic [1:0][4:0] bank_seq;
  logic [1:0]      bank_bits_ready;
  logic [1:0]      bank_drop;
  logic            replay_request;
  logic            replay_bank;
  logic [7:0]      replay_onu;
  logic            replay_accept;
  logic            replay_done;
  logic            replay_done_bank;
  logic            offer_request;
  logic [7:0]      offer_onu;
  logic            offer_window_open;
  logic            offer_done;

  burst_sequencer u_burst_sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .grant_frame      (grant_frame),
    .grant_valid      (grant_valid),
    .grant_onu        (grant_onu),
    .grant_tag        (grant_tag),
    .grant_start      (grant_start),
    .grant_length     (grant_length),
    .grant_train      (grant_train),
    .eq_valid         (eq_valid),
    .eq_marker        (eq_marker),
    .lock_lost        (lock_lost),
    .tolerance        (tolerance),
    .train_enable     (train_enable),
    .dec_timeout      (dec_timeout),
    .capture_start    (capture_start),
    .capture_bank     (capture_bank),
    .capture_done     (capture_done),
    .capture_abandon  (capture_abandon),
    .tag_taken        (tag_taken),
    .taken_tag        (taken_tag),
    .taken_seq        (taken_seq),
    .bank_state       (bank_state),
    .bank_tag         (bank_tag),
    .bank_seq         (bank_seq),
    .bank_bits_ready  (bank_bits_ready),
    .bank_drop        (bank_drop),
    .replay_request   (replay_request),
    .replay_bank      (replay_bank),
    .replay_onu       (replay_onu),
    .replay_accept    (replay_accept),
    .replay_done      (replay_done),
    .replay_done_bank (replay_done_bank),
    .offer_request    (offer_request),
    .offer_onu        (offer_onu),
    .offer_window_open(offer_window_open),
    .offer_done       (offer_done),
    .grant_overflow   (grant_overflow),
    .grant_missed     (grant_missed),
    .marker_unexpected(marker_unexpected),
    .burst_skipped    (burst_skipped),
    .bank_drops       (bank_drops),
    .window_trained   (window_trained)
  );

  // DECODER SINK
  logic       bits_read_enable;
  logic       bits_read_bank;
  logic [7:0] bits_read_address;
  logic [63:0] bits_read_data;

  decoder_sink u_decoder_sink (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data),
    .dec_tag          (dec_tag),
    .dec_last         (dec_last),
    .tag_taken        (tag_taken),
    .taken_tag        (taken_tag),
    .taken_seq        (taken_seq),
    .bank_state       (bank_state),
    .bank_tag         (bank_tag),
    .bank_seq         (bank_seq),
    .bank_bits_ready  (bank_bits_ready),
    .bank_drop        (bank_drop),
    .window_discarded (window_discarded),
    .read_enable      (bits_read_enable),
    .read_bank        (bits_read_bank),
    .read_address     (bits_read_address),
    .read_data        (bits_read_data)
  );

  // TAP CACHE AND TAP PUSH
  logic         writeback_request;
  logic [7:0]   writeback_onu;
  logic [191:0] writeback_data;
  logic         push_read_request;
  logic [7:0]   push_read_onu;
  logic         push_read_accept;
  logic         push_read_done;
  logic         lms_read_request;
  logic [7:0]   lms_read_onu;
  logic         lms_read_accept;
  logic         lms_read_done;
  logic         host_tap_request;
  logic [1:0]   host_tap_op;
  logic [7:0]   host_tap_onu;
  logic [191:0] host_tap_write_data;
  logic         host_tap_accept;
  logic         host_read_done;
  logic         host_tap_change;
  logic [191:0] cache_read_data;
  logic         cache_read_valid;

  tap_cache u_tap_cache (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .default_taps       (default_taps),
    .writeback_request  (writeback_request),
    .writeback_onu      (writeback_onu),
    .writeback_data     (writeback_data),
    .push_read_request  (push_read_request),
    .push_read_onu      (push_read_onu),
    .push_read_accept   (push_read_accept),
    .push_read_done     (push_read_done),
    .lms_read_request   (lms_read_request),
    .lms_read_onu       (lms_read_onu),
    .lms_read_accept    (lms_read_accept),
    .lms_read_done      (lms_read_done),
    .host_request       (host_tap_request),
    .host_op            (host_tap_op),
    .host_onu           (host_tap_onu),
    .host_write_data    (host_tap_write_data),
    .host_accept        (host_tap_accept),
    .host_read_done     (host_read_done),
    .host_change        (host_tap_change),
    .read_data          (cache_read_data),
    .read_valid         (cache_read_valid)
  );

  tap_push u_tap_push (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .offer_request    (offer_request),
    .offer_onu        (offer_onu),
    .offer_window_open(offer_window_open),
    .offer_done       (offer_done),
    .read_request     (push_read_request),
    .read_onu         (push_read_onu),
    .read_accept      (push_read_accept),
    .read_done        (push_read_done),
    .read_data        (cache_read_data),
    .tap_valid        (tap_valid),
    .tap_ready        (tap_ready),
    .tap_onu          (tap_onu),
    .tap_data         (tap_data),
    .tap_late         (tap_late)
  );

  // LMS ENGINE
  lms_engine #(
    .REPLAY_WIDTH(REPLAY_WIDTH)
  ) u_lms_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .amplitude        (amplitude),
    .step             (lms_step),
    .cursor_delay     (cursor_delay),
    .replay_request   (replay_request),
    .replay_bank      (replay_bank),
    .replay_onu       (replay_onu),
    .replay_accept    (replay_accept),
    .replay_done      (replay_done),
    .replay_done_bank (replay_done_bank),
    .sample_read_enable(bank_read_enable),
    .sample_read_row  (bank_read_row),
    .sample_read_data (bank_read_data),
    .bits_read_enable (bits_read_enable),
    .bits_read_bank   (bits_read_bank),
    .bits_read_address(bits_read_address),
    .bits_read_data   (bits_read_data),
    .cache_read_request(lms_read_request),
    .cache_read_onu   (lms_read_onu),
    .cache_read_accept(lms_read_accept),
    .cache_read_done  (lms_read_done),
    .cache_read_data  (cache_read_data),
    .cache_host_change(host_tap_change),
    .writeback_request(writeback_request),
    .writeback_onu    (writeback_onu),
    .writeback_data   (writeback_data),
    .window_cycles    (window_cycles)
  );

  // AHB SLAVE AND REGISTER FILE
  logic        host_request;
  logic [15:0] host_address;
  logic        host_write;
  logic [31:0] host_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_active;

  ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .rst_n           (host_rst_sync_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .host_request    (host_request),
    .host_address    (host_address),
    .host_write      (host_write),
    .host_write_data (host_write_data),
    .core_acknowledge(core_acknowledge),
    .core_read_data  (core_read_data),
    .core_active     (core_active)
  );

  register_file #(
    .REPLAY_WIDTH(REPLAY_WIDTH)
  ) u_register_file (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .handshake_rst_n   (host_rst_core_n),
    .host_request      (host_request),
    .host_address      (host_address),
    .host_write        (host_write),
    .host_write_data   (host_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .core_active       (core_active),
    .train_enable      (train_enable),
    .amplitude         (amplitude),
    .lms_step          (lms_step),
    .cursor_delay      (cursor_delay),
    .tolerance         (tolerance),
    .dec_timeout       (dec_timeout),
    .default_taps      (default_taps),
    .locked            (locked),
    .bank_state        (bank_state),
    .window_cycles     (window_cycles),
    .lane_overflow     (overflow_pulse),
    .grant_overflow    (grant_overflow),
    .window_trained    (window_trained),
    .grant_missed      (grant_missed),
    .marker_unexpected (marker_unexpected),
    .burst_skipped     (burst_skipped),
    .window_discarded  (window_discarded),
    .bank_drops        (bank_drops),
    .tap_late          (tap_late),
    .lock_lost         (lock_lost),
    .tap_request       (host_tap_request),
    .tap_op            (host_tap_op),
    .tap_onu           (host_tap_onu),
    .tap_write_data    (host_tap_write_data),
    .tap_accept        (host_tap_accept),
    .tap_read_done     (host_read_done),
    .tap_read_data     (cache_read_data),
    .tap_read_valid    (cache_read_valid)
  );

  // SCAN
  // Chains are stitched after synthesis and drive scan_out then
  assign scan_out = '0;

endmodule
