`timescale 1ns/1ps

module merseburg_eqt_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS        = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0008;
  localparam logic [15:0] ADDR_AMPLITUDE     = 16'h000C;
  localparam logic [15:0] ADDR_LMS_CONFIG    = 16'h0010;
  localparam logic [15:0] ADDR_TOLERANCE     = 16'h0014;
  localparam logic [15:0] ADDR_DEC_TIMEOUT   = 16'h0018;
  localparam logic [15:0] ADDR_STATUS        = 16'h001C;
  localparam logic [15:0] ADDR_STICKY        = 16'h0020;
  localparam logic [15:0] ADDR_WINDOW_CYCLES = 16'h0024;
  localparam logic [15:0] ADDR_COUNTER       = 16'h0028;
  localparam logic [15:0] ADDR_DEFAULT_TAPS  = 16'h0050;
  localparam logic [15:0] ADDR_STAGE         = 16'h0070;
  localparam logic [15:0] ADDR_TAP_CMD       = 16'h0088;

  localparam logic [31:0] ID_VALUE = 32'h4D51_0001;

  // counters in address order from ADDR_COUNTER
  localparam int WINDOWS_TRAINED    = 0;
  localparam int GRANTS_MISSED      = 1;
  localparam int MARKERS_UNEXPECTED = 2;
  localparam int BURSTS_SKIPPED     = 3;
  localparam int WINDOWS_DISCARDED  = 4;
  localparam int BANK_DROPS         = 5;
  localparam int TAP_LATE           = 6;
  localparam int LOCK_LOSSES        = 7;
  localparam int COUNTERS           = 8;

  // bank states
  localparam int BANK_FREE      = 0;
  localparam int BANK_CAPTURING = 1;
  localparam int BANK_CAPTURED  = 2;
  localparam int BANK_READY     = 3;
  localparam int BANK_REPLAYING = 4;

  // AHB responses as seen by the bench
  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT   = 3;

  localparam int  FRAME_CYCLES = 125000;
  localparam real LANE_PERIOD  = 1.28;     // 781.25 MHz, nominal
  localparam real HOST_PERIOD  = 4.0;
  localparam real INGRESS_LIMIT = 12.0;
  localparam int  RING         = 1 << 18;
  localparam int  MAX_BURSTS   = 512;
  localparam int  MAX_GRANTS   = 512;
  localparam int  MAX_OFFERS   = 512;
  localparam int  MAX_WINDOWS  = 24;
  localparam int  MAX_EVENTS   = 16;
  localparam int  MAX_CHANGES  = 256;
  localparam logic [159:0] RESET_DEFAULT_TAPS = 160'h100;

  // DUT PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         lane_clock [4];
  logic         lane_reset_n [4];
  logic [47:0]  lane_word [4];
  logic         lane_flag [4];
  logic         eq_valid;
  logic         eq_marker;
  logic [191:0] eq_data;
  logic         grant_frame;
  logic         grant_valid;
  logic [7:0]   grant_onu;
  logic [3:0]   grant_tag;
  logic [16:0]  grant_start;
  logic [15:0]  grant_length;
  logic         grant_train;
  logic         dec_valid;
  logic         dec_ready;
  logic [63:0]  dec_data;
  logic [3:0]   dec_tag;
  logic         dec_last;
  logic         tap_valid;
  logic         tap_ready;
  logic [7:0]   tap_onu;
  logic [159:0] tap_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [12:0]  scan_out;

  merseburg_eqt dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clock[0]),
    .lane_clk1   (lane_clock[1]),
    .lane_clk2   (lane_clock[2]),
    .lane_clk3   (lane_clock[3]),
    .lane_rst_n0 (lane_reset_n[0]),
    .lane_rst_n1 (lane_reset_n[1]),
    .lane_rst_n2 (lane_reset_n[2]),
    .lane_rst_n3 (lane_reset_n[3]),
    .lane_data0  (lane_word[0]),
    .lane_data1  (lane_word[1]),
    .lane_data2  (lane_word[2]),
    .lane_data3  (lane_word[3]),
    .lane_marker0(lane_flag[0]),
    .lane_marker1(lane_flag[1]),
    .lane_marker2(lane_flag[2]),
    .lane_marker3(lane_flag[3]),
    .eq_valid    (eq_valid),
    .eq_marker   (eq_marker),
    .eq_data     (eq_data),
    .grant_frame (grant_frame),
    .grant_valid (grant_valid),
    .grant_onu   (grant_onu),
    .grant_tag   (grant_tag),
    .grant_start (grant_start),
    .grant_length(grant_length),
    .grant_train (grant_train),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_tag     (dec_tag),
    .dec_last    (dec_last),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_onu     (tap_onu),
    .tap_data    (tap_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (13'd0),
    .scan_out    (scan_out)
  );

  // RESULTS
  string test_name = "";
  string group_name = "setup";
  string first_failure = "";
  int    failure_count = 0;
  int    group_checks = 0;
  int    group_failures = 0;

  function automatic void check(input bit condition, input string what);
    group_checks++;
    if (!condition) begin
      failure_count++;
      group_failures++;
      if (failure_count == 1)
        first_failure = what;
      if (failure_count <= 80)
        $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, group_name, what);
    end
  endfunction

  function automatic void begin_group(input string name);
    group_name = name;
    group_checks = 0;
    group_failures = 0;
  endfunction

  function automatic void end_group();
    if (group_failures == 0)
      $display("CHECK %-34s pass (%0d checks)", group_name, group_checks);
    else
      $display("CHECK %-34s FAILED (%0d of %0d checks)", group_name, group_failures, group_checks);
    group_name = "background";
    group_checks = 0;
    group_failures = 0;
  endfunction

  task automatic finish_run();
    if (group_checks != 0)
      end_group();
    $display("NOTE aligned words %0d, bursts %0d, grants %0d, tap sets %0d, write-backs %0d, locks %0d",
             eq_words, burst_count, grant_count, offer_count, trainings_done, locks_seen);
`ifdef TAP_ZERO
    $display("NOTE tap_data zero in %0d cycles with tap_valid low, offers ended %0d, cut by core reset %0d",
             tap_zero_cycles, offers_ended, offers_cut_by_reset);
`endif
    if (failure_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks, first: %s", failure_count, first_failure);
    $finish;
  endtask

  // CLOCKS
  real core_period = 1.0;
  real lane_period [4];
  real lane_phase [4];
  real lane_ppm;
  int  lane_edges [4];
  bit  lane_stopped [4];
  bit  clocks_ready = 1'b0;
  real host_phase;

  initial begin : core_clock_generator
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : host_clock_generator
    hclk = 1'b0;
    wait (clocks_ready);
    #(host_phase);
    forever begin
      #(HOST_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Edges are placed on absolute times, so a ppm offset below the 1 ps grid still averages out
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      real rise_time;
      real launch;
      lane_clock[lane] = 1'b0;
      lane_word[lane] = '0;
      lane_flag[lane] = 1'b0;
      wait (clocks_ready);
      forever begin
        rise_time = lane_phase[lane] + lane_edges[lane] * lane_period[lane];
        if (rise_time > $realtime)
          #(rise_time - $realtime);
        if (!lane_stopped[lane])
          lane_clock[lane] = 1'b1;
        launch = $realtime;
        #0.1;
        if (!lane_stopped[lane])
          lane_launch(lane, lane_edges[lane], launch);
        #(rise_time + lane_period[lane] / 2.0 - $realtime);
        lane_clock[lane] = 1'b0;
        lane_edges[lane]++;
      end
    end
  end

  // SAMPLE WINDOWS
  logic [191:0] window_samples [MAX_WINDOWS][512];
  logic [63:0]  window_bits [MAX_WINDOWS][256];
  int           window_count = 0;
  logic [191:0] load_samples [512];
  logic [63:0]  load_bits [256];
  logic [159:0] load_expect [16];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Loads samples and bits into a new window, or returns -1 when a file is missing
  function automatic int load_window(input string samples_path, input string bits_path);
    int window;
    if (!file_exists(samples_path) || !file_exists(bits_path)) begin
      check(1'b0, $sformatf("test input missing: %s or %s", samples_path, bits_path));
      return -1;
    end
    $readmemh(samples_path, load_samples);
    $readmemh(bits_path, load_bits);
    window = window_count;
    window_count++;
    for (int row = 0; row < 512; row++)
      window_samples[window][row] = load_samples[row];
    for (int row = 0; row < 256; row++)
      window_bits[window][row] = load_bits[row];
    return window;
  endfunction

  function automatic bit load_expect_file(input string path);
    for (int line = 0; line < 16; line++)
      load_expect[line] = '0;
    if (!file_exists(path)) begin
      check(1'b0, $sformatf("test input missing: %s", path));
      return 1'b0;
    end
    $readmemh(path, load_expect);
    return 1'b1;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ filler_seed;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Random window from a short channel, so that the taps move without all saturating
  function automatic int make_window(input int seed);
    return make_channel_window(seed, 11, 4, -2, 3'b111, 3);
  endfunction

  // Channel of a cursor and two post-cursors, plus noise from 0 to noise_mask less noise_offset
  function automatic int make_channel_window(input int seed, input int cursor, input int post1, input int post2,
                                             input logic [2:0] noise_mask, input int noise_offset);
    int window;
    int symbol [16384];
    int value;
    logic [31:0] random;
    window = window_count;
    window_count++;
    for (int n = 0; n < 16384; n++) begin
      random = mix(seed * 40000 + n + 12345);
      symbol[n] = random[0] ? 1 : -1;
      window_bits[window][n / 64][n % 64] = random[0];
    end
    for (int n = 0; n < 16384; n++) begin
      random = mix(seed * 40000 + n + 900001);
      value = cursor * symbol[n];
      if (n >= 1)
        value = value + post1 * symbol[n - 1];
      if (n >= 2)
        value = value + post2 * symbol[n - 2];
      value = value + $signed({1'b0, random[2:0] & noise_mask}) - noise_offset;
      if (value > 31)
        value = 31;
      if (value < -32)
        value = -32;
      window_samples[window][n / 32][6 * (n % 32) +: 6] = value[5:0];
    end
    return window;
  endfunction

  // LMS REFERENCE
  int lms_x [16384 + 16];
  int lms_bit [16384];
  int lms_taps [258][16];

  function automatic void lms_reference(
    input  int           window,
    input  logic [159:0] start_first,
    input  logic [159:0] start_second,
    input  int           amplitude,
    input  int           step,
    input  int           delay,
    output logic [159:0] taps_256,
    output logic [159:0] taps_257
  );
    int shift;
    int y;
    int e;
    int q;
    int gradient [16];
    int next;
    logic signed [5:0] sample;
    logic signed [9:0] tap;

    for (int n = 0; n < 16; n++)
      lms_x[n] = 0;
    for (int n = 0; n < 16384; n++) begin
      sample = window_samples[window][n / 32][6 * (n % 32) +: 6];
      lms_x[n + 16] = sample;
      lms_bit[n] = window_bits[window][n / 64][n % 64];
    end
    for (int k = 0; k < 16; k++) begin
      tap = start_first[10 * k +: 10];
      lms_taps[0][k] = tap;
      tap = start_second[10 * k +: 10];
      lms_taps[1][k] = tap;
    end
    shift = 8 + step;

    for (int block = 0; block < 256; block++) begin
      for (int k = 0; k < 16; k++)
        gradient[k] = 0;
      for (int n = 64 * block; n < 64 * block + 64; n++) begin
        y = 0;
        for (int k = 0; k < 16; k++)
          y = y + lms_taps[block][k] * lms_x[n + 16 - k];
        if (n < delay)
          e = 0;
        else if (lms_bit[n - delay] != 0)
          e = y - amplitude;
        else
          e = y + amplitude;
        q = e >>> 4;
        if (q > 8191)
          q = 8191;
        if (q < -8192)
          q = -8192;
        for (int k = 0; k < 16; k++)
          gradient[k] = gradient[k] + q * lms_x[n + 16 - k];
      end
      for (int k = 0; k < 16; k++) begin
        if (gradient[k] > 8388607)
          gradient[k] = 8388607;
        if (gradient[k] < -8388608)
          gradient[k] = -8388608;
        next = lms_taps[block + 1][k] - ((gradient[k] + (1 << (shift - 1))) >>> shift);
        if (next > 511)
          next = 511;
        if (next < -512)
          next = -512;
        lms_taps[block + 2][k] = next;
      end
    end

    for (int k = 0; k < 16; k++) begin
      taps_256[10 * k +: 10] = lms_taps[256][k][9:0];
      taps_257[10 * k +: 10] = lms_taps[257][k][9:0];
    end
  endfunction

  // LANE STREAMS
  logic [31:0] filler_seed = 32'h1234_5678;
  bit          lane_file_mode = 1'b0;
  int          lane_offset [4];
  int          group_burst [RING];
  real         launch_time [4][RING];
  logic [48:0] lane_file [4][1024];
  int          lane_file_length [4];
  int          lane_file_first_edge [4];
  int          lane_file_marker [4];
  real         lane_file_launch [4][1024];

  // bursts placed on the lane streams
  int         burst_count = 0;
  int         burst_first [MAX_BURSTS];
  int         burst_length [MAX_BURSTS];
  int         burst_window [MAX_BURSTS];
  logic [3:0] burst_mask [MAX_BURSTS];
  int         burst_break_index [MAX_BURSTS];
  logic [3:0] burst_break_mask [MAX_BURSTS];
  int         burst_grant [MAX_BURSTS];
  real        burst_marker_time [MAX_BURSTS];
  int         burst_marker_e [MAX_BURSTS];
  int         burst_words [MAX_BURSTS];
  real        burst_last_time [MAX_BURSTS];
  real        burst_release_time [MAX_BURSTS];
  int         next_free_group = 0;
  real        latency_estimate = 9.0;

  function automatic logic [191:0] filler_word(input int group);
    logic [191:0] word;
    for (int part = 0; part < 6; part++)
      word[32 * part +: 32] = mix(group * 6 + part);
    return word;
  endfunction

  function automatic logic [191:0] group_data(input int group);
    int burst;
    int index;
    burst = group_burst[group & (RING - 1)];
    if (burst < 0)
      return filler_word(group);
    index = group - burst_first[burst];
    if (burst_window[burst] >= 0 && index < 512)
      return window_samples[burst_window[burst]][index];
    return filler_word(group);
  endfunction

  function automatic logic [3:0] group_mask(input int group);
    int burst;
    burst = group_burst[group & (RING - 1)];
    if (burst < 0)
      return 4'b0000;
    if (group == burst_first[burst])
      return burst_mask[burst];
    if (group == burst_first[burst] + burst_break_index[burst])
      return burst_break_mask[burst];
    return 4'b0000;
  endfunction

  function automatic void lane_launch(input int lane, input int edge_index, input real launch);
    int group;
    int index;
    logic [191:0] data;
    logic [3:0] mask;
    if (lane_file_mode) begin
      index = edge_index - lane_file_first_edge[lane];
      if (index >= 0 && index < lane_file_length[lane]) begin
        lane_word[lane] = lane_file[lane][index][47:0];
        lane_flag[lane] = lane_file[lane][index][48];
        lane_file_launch[lane][index] = launch;
      end else begin
        data = filler_word(edge_index * 4 + lane + 77777);
        lane_word[lane] = data[47:0];
        lane_flag[lane] = 1'b0;
      end
    end else begin
      group = edge_index - lane_offset[lane];
      data = group_data(group);
      mask = group_mask(group);
      lane_word[lane] = data[48 * lane +: 48];
      lane_flag[lane] = mask[lane];
      launch_time[lane][group & (RING - 1)] = launch;
    end
  endfunction

  function automatic int current_group_max();
    int most;
    int group;
    most = -1000000;
    for (int lane = 0; lane < 4; lane++) begin
      group = lane_edges[lane] + 1 - lane_offset[lane];
      if (group > most)
        most = group;
    end
    return most;
  endfunction

  function automatic int plan_burst_at(
    input int         first,
    input int         length,
    input int         window,
    input logic [3:0] mask,
    input int         gap
  );
    int burst;
    burst = burst_count;
    burst_count++;
    burst_first[burst] = first;
    burst_length[burst] = length;
    burst_window[burst] = window;
    burst_mask[burst] = mask;
    burst_break_index[burst] = -1;
    burst_break_mask[burst] = 4'b0000;
    burst_grant[burst] = -1;
    burst_marker_time[burst] = 0.0;
    burst_marker_e[burst] = 0;
    burst_words[burst] = 0;
    burst_last_time[burst] = 0.0;
    burst_release_time[burst] = 0.0;
    for (int group = first; group < first + length; group++)
      group_burst[group & (RING - 1)] = burst;
    if (next_free_group < first + length + gap)
      next_free_group = first + length + gap;
    return burst;
  endfunction

  // Places a burst on the lanes at least lead_ns ahead and returns its number
  function automatic int plan_burst(
    input int         length,
    input int         window,
    input logic [3:0] mask,
    input real        lead_ns,
    input int         gap
  );
    int first;
    first = current_group_max() + $rtoi(lead_ns / LANE_PERIOD) + 1;
    if (first < next_free_group)
      first = next_free_group;
    return plan_burst_at(first, length, window, mask, gap);
  endfunction

  // A granted burst that the ONU never sends
  function automatic int plan_silent_burst(input int length, input real lead_ns, input int gap);
    int burst;
    burst = plan_burst(length, -1, 4'hF, lead_ns, gap);
    for (int group = burst_first[burst]; group < burst_first[burst] + length; group++)
      group_burst[group & (RING - 1)] = -1;
    return burst;
  endfunction

  // Edge index of the n-th rising edge of a lane after a moment
  function automatic int lane_edge_after(input int lane, input real moment, input int n);
    int edge_index;
    edge_index = $rtoi((moment - lane_phase[lane]) / lane_period[lane]);
    while (edge_index > 0 && lane_rise_time(lane, edge_index - 1) > moment)
      edge_index--;
    while (lane_rise_time(lane, edge_index) <= moment)
      edge_index++;
    return edge_index + n - 1;
  endfunction

  // Puts a group on one lane's given edge and on the nearest edges of the other lanes
  function automatic void align_lanes(input int group, input int reference_lane, input int reference_edge);
    real moment;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == reference_lane) begin
        lane_offset[lane] = reference_edge - group;
      end else begin
        moment = lane_rise_time(reference_lane, reference_edge) - 0.4 * lane_period[lane];
        lane_offset[lane] = lane_edge_after(lane, moment, 1) - group;
      end
    end
  endfunction

  // Moves the next bursts to start no earlier than the given group
  function automatic void skip_groups(input int group);
    if (next_free_group < group)
      next_free_group = group;
  endfunction

  // Removes bursts that have not been sent yet, used when the lanes restart
  function automatic void cancel_future_bursts();
    int from;
    from = current_group_max() - 200;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_first[burst] > from && burst_marker_time[burst] == 0.0) begin
        for (int group = burst_first[burst]; group < burst_first[burst] + burst_length[burst]; group++)
          group_burst[group & (RING - 1)] = -1;
      end
    end
  endfunction

  function automatic real lane_rise_time(input int lane, input int edge_index);
    return lane_phase[lane] + edge_index * lane_period[lane];
  endfunction

  function automatic real burst_predicted_time(input int burst);
    real latest;
    real launch;
    latest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      launch = lane_rise_time(lane, burst_first[burst] + lane_offset[lane]);
      if (launch > latest)
        latest = launch;
    end
    return latest + latency_estimate;
  endfunction

  // FRAME TIMER MODEL
  int  frame_timer = 0;
  int  frame_parity = 0;
  int  core_release_edges = 0;
  bit  core_running = 1'b0;
  bit  core_reset_acted = 1'b0;
  longint core_cycle = 0;
  real core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_cycle++;
    if (!core_rst_n)
      core_release_edges = 0;
    else if (core_release_edges < 3)
      core_release_edges++;
    core_running = core_rst_n && core_release_edges >= 3;
    if (!core_running) begin
      core_reset_acted = 1'b1;
      frame_timer = 0;
      frame_parity = 0;
    end else if (grant_frame || frame_timer == FRAME_CYCLES - 1) begin
      frame_timer = 0;
      frame_parity = 1 - frame_parity;
    end else begin
      frame_timer++;
    end
  end

  // Core edges up to a moment, counting one that falls on it. The hclk phase is drawn on a
  // 1 ps grid, so hclk edges can land exactly on core edges, and core_cycle read at such an
  // edge then depends on the order of the processes.
  function automatic longint core_edges_until(input real moment);
    if (moment < core_period / 2.0)
      return 0;
    return longint'($floor((moment - core_period / 2.0) / core_period + 1.0e-6)) + 1;
  endfunction

  function automatic int extended_time();
    return frame_parity * FRAME_CYCLES + frame_timer;
  endfunction

  function automatic int distance(input int now, input int target);
    int d;
    d = now - target;
    while (d >= FRAME_CYCLES)
      d = d - 2 * FRAME_CYCLES;
    while (d < -FRAME_CYCLES)
      d = d + 2 * FRAME_CYCLES;
    return d;
  endfunction

  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  task automatic host_step(input int cycles);
    repeat (cycles) @(posedge hclk);
    #0.1;
  endtask

  // REGISTER MODEL
  int           tolerance_model = 16;
  int           amplitude_model = 16'h1000;
  int           step_model = 6;
  int           delay_model = 0;
  logic [159:0] default_taps_model = RESET_DEFAULT_TAPS;
  int           replay_width = 2;
  int           replay_cycles = 8192;
  int           expected_count [COUNTERS];
  bit           loose_count [COUNTERS];
  string        counter_name [COUNTERS] = '{"WINDOWS_TRAINED", "GRANTS_MISSED", "MARKERS_UNEXPECTED",
                                            "BURSTS_SKIPPED", "WINDOWS_DISCARDED", "BANK_DROPS",
                                            "TAP_LATE", "LOCK_LOSSES"};

  // GRANTS
  int  grant_count = 0;
  int  grant_onu_of [MAX_GRANTS];
  int  grant_tag_of [MAX_GRANTS];
  bit  grant_train_of [MAX_GRANTS];
  int  grant_eg [MAX_GRANTS];
  real grant_time [MAX_GRANTS];
  int  grant_burst_of [MAX_GRANTS];
  bit  grant_busy = 1'b0;
  int  offer_expect [$];
  bit  offer_late_allowed [MAX_GRANTS];

  // Drives one grant in the current cycle; the caller is 0.1 ns after a core edge
  task automatic drive_grant(
    input  int onu,
    input  int tag,
    input  int start,
    input  int length,
    input  bit train,
    input  bit expect_offer,
    output int grant
  );
    while (grant_busy)
      core_step(1);
    grant_busy = 1'b1;
    grant_valid = 1'b1;
    grant_onu = onu[7:0];
    grant_tag = tag[3:0];
    grant_start = start[16:0];
    grant_length = length[15:0];
    grant_train = train;
    grant = grant_count;
    grant_count++;
    grant_onu_of[grant] = onu;
    grant_tag_of[grant] = tag;
    grant_train_of[grant] = train;
    grant_time[grant] = $realtime;
    grant_burst_of[grant] = -1;
    offer_late_allowed[grant] = 1'b0;
    if (start > frame_timer)
      grant_eg[grant] = frame_parity * FRAME_CYCLES + start;
    else
      grant_eg[grant] = (1 - frame_parity) * FRAME_CYCLES + start;
    if (expect_offer)
      offer_expect.push_back(grant);
    core_step(1);
    grant_valid = 1'b0;
    grant_onu = 8'($urandom);
    grant_tag = 4'($urandom);
    grant_start = 17'($urandom);
    grant_length = 16'($urandom);
    grant_train = 1'($urandom);
    grant_busy = 1'b0;
  endtask

  // Grants a planned burst with a start that matches its predicted marker cycle
  task automatic grant_burst(
    input  int burst,
    input  int onu,
    input  int tag,
    input  bit train,
    output int grant
  );
    int cycles;
    int start;
    while (grant_busy)
      core_step(1);
    cycles = $rtoi((burst_predicted_time(burst) - core_edge_time) / core_period + 0.5);
    start = (frame_timer + cycles) % FRAME_CYCLES;
    drive_grant(onu, tag, start, burst_length[burst], train, 1'b1, grant);
    burst_grant[burst] = grant;
    grant_burst_of[grant] = burst;
  endtask

  // Grants a planned burst with a grant length of its own
  task automatic grant_burst_length(
    input  int burst,
    input  int onu,
    input  int tag,
    input  bit train,
    input  int length,
    output int grant
  );
    int cycles;
    int start;
    while (grant_busy)
      core_step(1);
    cycles = $rtoi((burst_predicted_time(burst) - core_edge_time) / core_period + 0.5);
    start = (frame_timer + cycles) % FRAME_CYCLES;
    drive_grant(onu, tag, start, length, train, 1'b1, grant);
    burst_grant[burst] = grant;
    grant_burst_of[grant] = burst;
  endtask

  // EQ MONITOR
  bit  tracking = 1'b0;
  int  track_group = 0;
  int  relock_allowed = 0;
  bit  garbage_allowed = 1'b0;
  int  locks_seen = 0;
  int  eq_words = 0;
  real ingress_max = 0.0;
  int  marker_pairs = 0;
  int  model_unexpected = 0;
  int  file_index = 0;
  int  file_expected = 0;
  int  file_matched = 0;
  logic [192:0] file_aligned [1024];
  int  eq_valid_cycles = 0;
  int  eq_cycles = 0;

  function automatic int find_marker_burst(input logic [191:0] data);
    for (int burst = burst_count - 1; burst >= 0; burst--) begin
      if (burst_mask[burst] == 4'hF && group_burst[burst_first[burst] & (RING - 1)] == burst) begin
        if (group_data(burst_first[burst]) == data)
          return burst;
      end
    end
    return -1;
  endfunction

  // Finds a recent group by its data, for messages only
  function automatic int find_group(input logic [191:0] data);
    int newest;
    newest = current_group_max();
    for (int group = newest; group > newest - 400; group--) begin
      if (group_data(group) == data)
        return group;
    end
    return -1;
  endfunction

  function automatic void account_group(input int group, input real appear);
    int burst;
    int slot;
    int index;
    int d;
    real latest;
    real latency;
    slot = group & (RING - 1);
    latest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (launch_time[lane][slot] > latest)
        latest = launch_time[lane][slot];
    end
    latency = appear - latest;
    if (latency > ingress_max)
      ingress_max = latency;
    if (latency > INGRESS_LIMIT || latency < 0.0)
      check(1'b0, $sformatf("ingress latency of group %0d: expected <= %0.2f ns, seen %0.3f ns",
                            group, INGRESS_LIMIT, latency));
    burst = group_burst[slot];
    if (burst < 0)
      return;
    index = group - burst_first[burst];
    if (index == 0) begin
      burst_marker_time[burst] = appear;
      burst_marker_e[burst] = extended_time();
      latency_estimate = latency;
      if (burst_grant[burst] < 0) begin
        model_unexpected++;
      end else begin
        d = distance(extended_time(), grant_eg[burst_grant[burst]]);
        marker_pairs++;
        if (d > tolerance_model - 3 || d < 3 - tolerance_model)
          check(1'b0, $sformatf("bench timing: burst %0d marker at distance %0d from its grant", burst, d));
      end
    end
    burst_words[burst] = index + 1;
    burst_last_time[burst] = appear;
    if (index == 511 || index == burst_length[burst] - 1)
      burst_release_time[burst] = appear;
  endfunction

  function automatic void group_track(input real appear);
    int burst;
    logic [3:0] mask;
    logic [191:0] expected;
    if (tracking) begin
      expected = group_data(track_group);
      mask = group_mask(track_group);
      if (eq_data == expected && eq_marker == (mask == 4'hF)) begin
        account_group(track_group, appear);
        track_group++;
      end else begin
        burst = eq_marker ? find_marker_burst(eq_data) : -1;
        if (burst >= 0 && burst_first[burst] > track_group && relock_allowed > 0) begin
          relock_allowed--;
          locks_seen++;
          track_group = burst_first[burst];
          account_group(track_group, appear);
          track_group++;
        end else begin
          check(garbage_allowed, $sformatf("aligned word %0d: expected %h marker %0d, seen %h marker %0d",
                                           track_group, expected, mask == 4'hF, eq_data, eq_marker));
          tracking = 1'b0;
        end
      end
    end else begin
      burst = eq_marker ? find_marker_burst(eq_data) : -1;
      if (burst < 0) begin
        check(garbage_allowed, $sformatf("aligned word without lock: marker %0d data %h (group %0d, last burst at %0d)",
                                         eq_marker, eq_data, find_group(eq_data),
                                         burst_count > 0 ? burst_first[burst_count - 1] : -1));
      end else begin
        tracking = 1'b1;
        locks_seen++;
        track_group = burst_first[burst];
        account_group(track_group, appear);
        track_group++;
      end
    end
    // A group with some markers is not sent, and the search starts after it
    mask = group_mask(track_group);
    if (tracking && mask != 4'h0 && mask != 4'hF)
      tracking = 1'b0;
  endfunction

  function automatic void file_track(input real appear);
    real latest;
    real latency;
    int index;
    if (file_index >= file_expected) begin
      if (file_expected == 0)
        check(1'b0, $sformatf("aligned word seen where the skew must never lock: %h", eq_data));
      file_index++;
      return;
    end
    if (eq_data != file_aligned[file_index][191:0] || eq_marker != file_aligned[file_index][192]) begin
      check(1'b0, $sformatf("aligned word %0d: expected %h marker %0d, seen %h marker %0d", file_index,
                            file_aligned[file_index][191:0], file_aligned[file_index][192], eq_data, eq_marker));
    end else begin
      file_matched++;
    end
    latest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      index = lane_file_marker[lane] + file_index;
      if (index < lane_file_length[lane] && lane_file_launch[lane][index] > latest)
        latest = lane_file_launch[lane][index];
    end
    latency = appear - latest;
    if (latency > ingress_max)
      ingress_max = latency;
    if (latency > INGRESS_LIMIT)
      check(1'b0, $sformatf("ingress latency of aligned word %0d: expected <= %0.2f ns, seen %0.3f ns",
                            file_index, INGRESS_LIMIT, latency));
    file_index++;
  endfunction

  always @(posedge core_clk) begin
    #0.1;
    if (core_reset_acted) begin
      if (!core_running) begin
        if (eq_valid !== 1'b0 || tap_valid !== 1'b0 || dec_ready !== 1'b0)
          check(1'b0, $sformatf("core in reset: eq_valid %b tap_valid %b dec_ready %b, expected 0",
                                eq_valid, tap_valid, dec_ready));
        tracking = 1'b0;
      end else begin
        eq_cycles++;
        if (dec_ready !== 1'b1)
          check(1'b0, "dec_ready low while the core is out of reset");
        if (eq_valid === 1'b1) begin
          eq_valid_cycles++;
          eq_words++;
          if (lane_file_mode)
            file_track(core_edge_time);
          else
            group_track(core_edge_time);
        end else if (eq_valid !== 1'b0 || eq_marker !== 1'b0 || eq_data !== '0) begin
          check(1'b0, $sformatf("eq outputs while eq_valid is 0: valid %b marker %b data %h",
                                eq_valid, eq_marker, eq_data));
        end
      end
    end
  end

  // DECODER STREAM
  typedef struct {
    int  tag;
    int  window;
    int  words;
    int  last_at;
    int  after_burst;
    real not_before;
    int  id;
  } decoder_job_t;

  decoder_job_t decoder_jobs [$];
  decoder_job_t decoder_job;
  bit  decoder_busy = 1'b0;
  int  decoder_word = 0;
  int  decoder_done = 0;
  int  decoder_issued = 0;
  int  decoder_gap_percent = 20;
  bit  decoder_hold = 1'b0;
  int  decoder_stop_at = -1;
  int  decoder_stop_job = -1;
  int  decoder_tag_word = -1;
  int  decoder_tag_value = 0;
  bit  dec_ready_seen = 1'b0;
  longint decoder_last_cycle = 0;   // core edge that took the last word of a window

  function automatic int queue_window(input int tag, input int window, input int after_burst);
    decoder_job_t job;
    job.tag = tag;
    job.window = window;
    job.words = 256;
    job.last_at = 255;
    job.after_burst = after_burst;
    job.not_before = 0.0;
    job.id = decoder_issued;
    decoder_issued++;
    decoder_jobs.push_back(job);
    return job.id;
  endfunction

  function automatic int queue_odd_window(input int tag, input int window, input int after_burst,
                                          input int words, input int last_at);
    decoder_job_t job;
    job.tag = tag;
    job.window = window;
    job.words = words;
    job.last_at = last_at;
    job.after_burst = after_burst;
    job.not_before = 0.0;
    job.id = decoder_issued;
    decoder_issued++;
    decoder_jobs.push_back(job);
    return job.id;
  endfunction

  function automatic void queue_flush_word();
    void'(queue_odd_window(int'($urandom_range(15)), -1, -1, 1, 0));
  endfunction

  function automatic bit decoder_job_released(input decoder_job_t job);
    if ($realtime < job.not_before)
      return 1'b0;
    if (job.after_burst < 0)
      return 1'b1;
    if (burst_release_time[job.after_burst] == 0.0)
      return 1'b0;
    return $realtime > burst_release_time[job.after_burst] + 12.0;
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    accepted = dec_valid && dec_ready_seen;
    #0.1;
    dec_ready_seen = dec_ready;
    if (accepted) begin
      decoder_word++;
      if (decoder_word >= decoder_job.words) begin
        decoder_busy = 1'b0;
        decoder_done++;
        decoder_last_cycle = core_cycle;
      end
    end
    if (!decoder_busy && decoder_jobs.size() > 0) begin
      if (decoder_job_released(decoder_jobs[0])) begin
        decoder_job = decoder_jobs.pop_front();
        decoder_busy = 1'b1;
        decoder_word = 0;
      end
    end
    if (dec_valid && !accepted) begin
      // valid stays with its word until the sink takes it
    end else if (decoder_busy && !decoder_hold && !(decoder_word == decoder_stop_at && decoder_job.id == decoder_stop_job) &&
                 $urandom_range(99) >= decoder_gap_percent) begin
      dec_valid = 1'b1;
      if (decoder_job.window >= 0 && decoder_word < 256)
        dec_data = window_bits[decoder_job.window][decoder_word];
      else
        dec_data = {mix(decoder_word + 5000), mix(decoder_word + 9000)};
      if (decoder_word == 0)
        dec_tag = decoder_job.tag[3:0];
      else if (decoder_word == decoder_tag_word)
        dec_tag = decoder_tag_value[3:0];
      else
        dec_tag = 4'($urandom);
      dec_last = (decoder_word == decoder_job.last_at);
    end else begin
      dec_valid = 1'b0;
      dec_data = {$urandom, $urandom};
      dec_tag = 4'($urandom);
      dec_last = 1'($urandom);
    end
  end

  // TAP SET MONITOR
  int           tap_ready_percent = 100;
  bit           tap_valid_seen = 1'b0;
  bit           offer_open = 1'b0;
  int           offer_count = 0;
  int           offer_onu [MAX_OFFERS];
  logic [159:0] offer_data [MAX_OFFERS];
  real          offer_start [MAX_OFFERS];
  real          offer_end [MAX_OFFERS];
  bit           offer_taken [MAX_OFFERS];
  int           offer_grant [MAX_OFFERS];
  int           withdrawals = 0;
  int           late_skipped = 0;
  bit           offer_check_enable = 1'b1;
  int           offers_verified = 0;

  // per ONU history of the offered value: taps while valid, else the defaults
  logic [159:0] history_value [256][MAX_EVENTS];
  real          history_earliest [256][MAX_EVENTS];
  real          history_latest [256][MAX_EVENTS];
  int           history_length [256];

  function automatic void history_push(input int onu, input logic [159:0] value, input real earliest, input real latest);
    if (history_length[onu] == MAX_EVENTS) begin
      for (int index = 1; index < MAX_EVENTS; index++) begin
        history_value[onu][index - 1] = history_value[onu][index];
        history_earliest[onu][index - 1] = history_earliest[onu][index];
        history_latest[onu][index - 1] = history_latest[onu][index];
      end
      history_length[onu]--;
    end
    history_value[onu][history_length[onu]] = value;
    history_earliest[onu][history_length[onu]] = earliest;
    history_latest[onu][history_length[onu]] = latest;
    history_length[onu]++;
  endfunction

  function automatic bit history_allows(input int onu, input logic [159:0] value, input real from, input real to);
    for (int index = 0; index < history_length[onu]; index++) begin
      if (history_value[onu][index] == value && history_earliest[onu][index] <= to) begin
        if (index == history_length[onu] - 1)
          return 1'b1;
        if (history_latest[onu][index + 1] >= from)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Tap data is judged later, once the bench has seen every cache change around the offer
  function automatic void verify_offers();
    real from;
    int grant;
    while (offers_verified < offer_count && !(offer_open && offers_verified == offer_count - 1)) begin
      grant = offer_grant[offers_verified];
      if (grant >= 0) begin
        from = offer_start[offers_verified] - 24.0 * core_period;
        if (from < grant_time[grant])
          from = grant_time[grant];
        if (!history_allows(offer_onu[offers_verified], offer_data[offers_verified], from, offer_start[offers_verified]))
          check(1'b0, $sformatf("tap set for ONU %0d at %0.1f ns: data %h is not the cached or default value then",
                                offer_onu[offers_verified], offer_start[offers_verified], offer_data[offers_verified]));
      end
      offers_verified++;
    end
  endfunction

  function automatic void offer_begins();
    int grant;
    int burst;
    offer_onu[offer_count] = tap_onu;
    offer_data[offer_count] = tap_data;
    offer_start[offer_count] = core_edge_time;
    offer_taken[offer_count] = 1'b0;
    offer_grant[offer_count] = -1;
    if (offer_check_enable) begin
      grant = -1;
      while (offer_expect.size() > 0) begin
        if (grant_onu_of[offer_expect[0]] == int'(tap_onu)) begin
          grant = offer_expect.pop_front();
          break;
        end
        if (!offer_late_allowed[offer_expect[0]])
          break;
        void'(offer_expect.pop_front());
        late_skipped++;
      end
      if (grant < 0) begin
        check(1'b0, $sformatf("tap set offered for ONU %0d, expected ONU %0d", tap_onu,
                              offer_expect.size() > 0 ? grant_onu_of[offer_expect[0]] : -1));
      end else begin
        offer_grant[offer_count] = grant;
        // the set must wait until the previous grant's burst has ended
        if (grant > 0) begin
          burst = grant_burst_of[grant - 1];
          if (burst >= 0 && burst_marker_time[burst] > 0.0 && burst_words[burst] < burst_length[burst] &&
              burst_words[burst] > 0 && $realtime - burst_last_time[burst] < 3.0 * core_period)
            check(1'b0, $sformatf("tap set for ONU %0d offered while the previous burst is in progress (word %0d of %0d)",
                                  tap_onu, burst_words[burst], burst_length[burst]));
        end
      end
    end
    offer_count++;
    offer_open = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    bit transfer;
    transfer = tap_valid_seen && tap_ready;
    #0.1;
    if (!core_running) begin
      offer_open = 1'b0;
      tap_valid_seen = 1'b0;
    end else begin
      if (transfer && offer_open) begin
        offer_taken[offer_count - 1] = 1'b1;
        offer_end[offer_count - 1] = core_edge_time;
        offer_open = 1'b0;
      end else if (offer_open && tap_valid !== 1'b1) begin
        offer_end[offer_count - 1] = core_edge_time;
        offer_open = 1'b0;
        withdrawals++;
      end else if (offer_open) begin
        if (tap_onu != offer_onu[offer_count - 1] || tap_data != offer_data[offer_count - 1])
          check(1'b0, $sformatf("tap set changed while offered: ONU %0d to %0d", offer_onu[offer_count - 1], tap_onu));
      end
      if (tap_valid === 1'b1 && !offer_open)
        offer_begins();
      tap_valid_seen = (tap_valid === 1'b1);
    end
    tap_ready = ($urandom_range(99) < tap_ready_percent);
  end

`ifdef TAP_ZERO
  // TAP DATA WHILE TAP_VALID IS LOW
  // Checked from the first core edge with core_rst_n low, at which tap_valid is cleared.
  // Before that edge the start state is random in gate-level runs.
  bit tap_zero_armed = 1'b0;
  bit tap_zero_reported = 1'b0;   // one report for each stretch with tap_valid low
  bit tap_valid_before = 1'b0;
  int tap_zero_cycles = 0;
  int offers_ended = 0;
  int offers_cut_by_reset = 0;

  always @(posedge core_clk) begin
    bit in_reset;
    in_reset = !core_rst_n;
    if (in_reset)
      tap_zero_armed = 1'b1;
    #0.1;
    if (tap_zero_armed) begin
      if (tap_valid === 1'b1) begin
        tap_zero_reported = 1'b0;
      end else begin
        tap_zero_cycles++;
        if (tap_valid_before && in_reset)
          offers_cut_by_reset++;
        else if (tap_valid_before)
          offers_ended++;
        if (tap_data !== '0 && !tap_zero_reported) begin
          tap_zero_reported = 1'b1;
          check(1'b0, $sformatf("tap_data while tap_valid is low: expected 0, seen %h", tap_data));
        end
      end
      tap_valid_before = (tap_valid === 1'b1);
    end
  end

  task automatic wait_offer_open(input int limit_cycles);
    int waited;
    waited = 0;
    while (!offer_open && waited < limit_cycles) begin
      core_step(1);
      waited++;
    end
  endtask
`endif

  // AHB MASTER
  int host_reset_epoch = 0;
  int host_low_edges = 0;
  real ahb_last_start = 0.0;
  real ahb_last_end = 0.0;
  real ahb_address_time = 0.0;      // hclk edge that samples the address phase
  longint ahb_address_cycle = 0;    // core edges up to that hclk edge, from core_edges_until
  event ahb_address_driven;

  always @(posedge hclk) begin
    if (!hresetn)
      host_low_edges++;
    else
      host_low_edges = 0;
    #0.1;
    hready = hreadyout;
    if (!hresetn && host_low_edges >= 1 && hreadyout !== 1'b1)
      check(1'b0, "hreadyout low while hresetn is low");
  end

  // Callers are served in arrival order, so the polling watcher cannot starve a test
  int ahb_ticket_next = 0;
  int ahb_ticket_serving = 0;

  task automatic ahb_acquire();
    int ticket;
    ticket = ahb_ticket_next;
    ahb_ticket_next++;
    while (ahb_ticket_serving != ticket)
      @(posedge hclk);
  endtask

  task automatic ahb_release();
    ahb_ticket_serving++;
  endtask

  function automatic bit ahb_busy();
    return ahb_ticket_serving != ahb_ticket_next;
  endfunction

  // One process runs every transfer, so that callers stay small
  event        ahb_go;
  event        ahb_finished;
  bit          ahb_request_write;
  logic [15:0] ahb_request_address;
  logic [31:0] ahb_request_data;
  logic [2:0]  ahb_request_size;
  logic [31:0] ahb_response_data;
  int          ahb_response_status;

  task automatic ahb_raw(
    input  bit          write,
    input  logic [15:0] address,
    input  logic [31:0] write_data,
    input  logic [2:0]  size,
    output logic [31:0] read_data,
    output int          status
  );
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_size = size;
    -> ahb_go;
    @(ahb_finished);
    read_data = ahb_response_data;
    status = ahb_response_status;
  endtask

  initial begin : ahb_server
    int  waited;
    int  epoch;
    bit  error_first;
    forever begin
      @(ahb_go);
      epoch = host_reset_epoch;
      @(posedge hclk);
      #0.1;
      ahb_last_start = $realtime;
      ahb_address_time = $realtime - 0.1 + HOST_PERIOD;
      -> ahb_address_driven;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = ahb_request_address;
      hwrite = ahb_request_write;
      hsize = ahb_request_size;
      @(posedge hclk);
      ahb_address_cycle = core_edges_until($realtime);
      #0.1;
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 16'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'd2;
      hwdata = ahb_request_data;
      error_first = 1'b0;
      waited = 0;
      ahb_response_status = AHB_OKAY;
      ahb_response_data = '0;
      forever begin
        if (host_reset_epoch != epoch) begin
          ahb_response_status = AHB_ABANDONED;
          break;
        end
        if (hreadyout === 1'b1) begin
          ahb_response_data = hrdata;
          ahb_response_status = (hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
          if (hresp === 1'b1 && !error_first)
            check(1'b0, $sformatf("ERROR response to 0x%03h without its first cycle", ahb_request_address));
          break;
        end
        if (hresp === 1'b1)
          error_first = 1'b1;
        waited++;
        if (waited > 64) begin
          check(1'b0, $sformatf("AHB transfer to 0x%03h never completed", ahb_request_address));
          ahb_response_status = AHB_TIMEOUT;
          break;
        end
        @(posedge hclk);
        #0.1;
      end
      if (ahb_response_status == AHB_OKAY || ahb_response_status == AHB_ERROR) begin
        @(posedge hclk);
        #0.1;
      end
      hwdata = $urandom;
      ahb_last_end = $realtime;
      -> ahb_finished;
    end
  end

  task automatic reg_access(
    input  bit          write,
    input  logic [15:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output int          status
  );
    ahb_acquire();
    ahb_raw(write, address, write_data, 3'd2, read_data, status);
    ahb_release();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    int status;
    reg_access(1'b0, address, 32'h0, value, status);
    if (status != AHB_OKAY)
      check(1'b0, $sformatf("read of 0x%03h: expected OKAY, seen response %0d", address, status));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int status;
    reg_access(1'b1, address, value, unused, status);
    if (status != AHB_OKAY)
      check(1'b0, $sformatf("write of 0x%03h: expected OKAY, seen response %0d", address, status));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      check(1'b0, $sformatf("%s (0x%03h): expected %h, seen %h", name, address, expected & mask, value & mask));
    else
      check(1'b1, name);
  endtask

  task automatic set_tolerance(input int value);
    reg_write(ADDR_TOLERANCE, value);
    tolerance_model = value;
  endtask

  task automatic set_lms(input int amplitude, input int step, input int delay);
    reg_write(ADDR_AMPLITUDE, amplitude);
    reg_write(ADDR_LMS_CONFIG, (delay << 8) | step);
    amplitude_model = amplitude;
    step_model = step;
    delay_model = delay;
  endtask

  task automatic read_counters(output int value [COUNTERS]);
    logic [31:0] word;
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read(ADDR_COUNTER + 16'(4 * index), word);
      value[index] = word[15:0];
    end
  endtask

  // Counts since the last check; every check ends by clearing the counters with a write
  int trained_clear_base = 0;
  int unexpected_clear_base = 0;

  task automatic check_counters(input string label);
    int value [COUNTERS];
    logic [31:0] again;
    expected_count[WINDOWS_TRAINED] = trainings_done - trained_clear_base;
    expected_count[MARKERS_UNEXPECTED] = model_unexpected - unexpected_clear_base;
    read_counters(value);
    for (int index = 0; index < COUNTERS; index++) begin
      if (!loose_count[index] && value[index] != (expected_count[index] & 16'hFFFF))
        check(1'b0, $sformatf("%s: %s expected %0d, seen %0d", label, counter_name[index],
                              expected_count[index] & 16'hFFFF, value[index]));
      else
        check(1'b1, counter_name[index]);
      if (value[index] != 0) begin
        reg_read(ADDR_COUNTER + 16'(4 * index), again);
        if (again[15:0] != value[index][15:0])
          check(1'b0, $sformatf("%s: a read cleared %s (read %0d, then %0d), counters clear on a write", label,
                                counter_name[index], value[index], again[15:0]));
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      reg_write(ADDR_COUNTER + 16'(4 * index), 32'h0);
      expected_count[index] = 0;
      loose_count[index] = 1'b0;
    end
    trained_clear_base = trainings_done;
    unexpected_clear_base = model_unexpected;
  endtask

  task automatic read_bank_states(output int bank0, output int bank1, output bit locked);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    bank0 = value[6:4];
    bank1 = value[10:8];
    locked = value[0];
  endtask

  // TAP CACHE MODEL
  real host_change_time [MAX_CHANGES];
  int  host_change_count = 0;
  logic [191:0] stage_model = '0;

  task automatic cache_read(input int onu, output logic [191:0] entry, output bit valid);
    logic [31:0] value;
    int status;
    ahb_acquire();
    ahb_raw(1'b1, ADDR_TAP_CMD, 32'(onu), 3'd2, value, status);
    check(status == AHB_OKAY, $sformatf("TAP_CMD read command for ONU %0d, response %0d", onu, status));
    ahb_raw(1'b0, ADDR_TAP_CMD, 32'h0, 3'd2, value, status);
    check(status == AHB_OKAY, "TAP_CMD read back");
    if (value[7:0] != onu[7:0])
      check(1'b0, $sformatf("TAP_CMD last ONU: expected %0d, seen %0d", onu, value[7:0]));
    valid = value[31];
    for (int word = 0; word < 6; word++) begin
      ahb_raw(1'b0, ADDR_STAGE + 16'(4 * word), 32'h0, 3'd2, value, status);
      check(status == AHB_OKAY, "STAGE read");
      entry[32 * word +: 32] = value;
    end
    stage_model = entry;
    ahb_release();
  endtask

  // Valid bit alone, from the read-back of a TAP_CMD read
  task automatic cache_valid(input int onu, output bit valid);
    logic [31:0] value;
    int status;
    ahb_acquire();
    ahb_raw(1'b1, ADDR_TAP_CMD, 32'(onu), 3'd2, value, status);
    check(status == AHB_OKAY, $sformatf("TAP_CMD read command for ONU %0d, response %0d", onu, status));
    ahb_raw(1'b0, ADDR_TAP_CMD, 32'h0, 3'd2, value, status);
    check(status == AHB_OKAY && value[7:0] == onu[7:0],
          $sformatf("TAP_CMD read back for ONU %0d: response %0d, last ONU %0d", onu, status, value[7:0]));
    valid = value[31];
    ahb_release();
  endtask

  function automatic void note_host_change(input real moment);
    if (host_change_count < MAX_CHANGES) begin
      host_change_time[host_change_count] = moment;
      host_change_count++;
    end
  endfunction

  // Commits an entry and returns the start and end of the TAP_CMD transfer
  task automatic cache_commit(input int onu, input logic [191:0] entry, output real from, output real to);
    logic [31:0] value;
    int status;
    ahb_acquire();
    for (int word = 0; word < 6; word++) begin
      ahb_raw(1'b1, ADDR_STAGE + 16'(4 * word), entry[32 * word +: 32], 3'd2, value, status);
      check(status == AHB_OKAY, "STAGE write");
    end
    stage_model = entry;
    note_host_change($realtime);
    cache_event(onu, 1'b1, entry, $realtime, $realtime + 80.0);
    ahb_raw(1'b1, ADDR_TAP_CMD, 32'(onu) | 32'h100, 3'd2, value, status);
    check(status == AHB_OKAY, $sformatf("TAP_CMD commit for ONU %0d, response %0d", onu, status));
    from = ahb_last_start;
    to = ahb_last_end;
    ahb_release();
  endtask

  task automatic cache_invalidate(input int onu);
    logic [31:0] value;
    int status;
    ahb_acquire();
    note_host_change($realtime);
    cache_event(onu, 1'b0, '0, $realtime, $realtime + 80.0);
    ahb_raw(1'b1, ADDR_TAP_CMD, 32'(onu) | 32'h200, 3'd2, value, status);
    check(status == AHB_OKAY, $sformatf("TAP_CMD invalidate for ONU %0d", onu));
    ahb_release();
  endtask

  // the cache as the bench knows it, one list of changes per ONU
  logic [191:0] event_entry [256][MAX_EVENTS];
  bit           event_valid [256][MAX_EVENTS];
  real          event_earliest [256][MAX_EVENTS];
  real          event_latest [256][MAX_EVENTS];
  int           event_length [256];

  function automatic void cache_event(input int onu, input bit valid, input logic [191:0] entry,
                                      input real earliest, input real latest);
    if (event_length[onu] == MAX_EVENTS) begin
      for (int index = 1; index < MAX_EVENTS; index++) begin
        event_entry[onu][index - 1] = event_entry[onu][index];
        event_valid[onu][index - 1] = event_valid[onu][index];
        event_earliest[onu][index - 1] = event_earliest[onu][index];
        event_latest[onu][index - 1] = event_latest[onu][index];
      end
      event_length[onu]--;
    end
    event_entry[onu][event_length[onu]] = entry;
    event_valid[onu][event_length[onu]] = valid;
    event_earliest[onu][event_length[onu]] = earliest;
    event_latest[onu][event_length[onu]] = latest;
    event_length[onu]++;
    history_push(onu, valid ? entry[159:0] : default_taps_model, earliest, latest);
  endfunction

  // Entry and valid bit at a moment; ambiguous when a change may fall on either side
  function automatic void cache_at(input int onu, input real moment, output logic [191:0] entry, output bit valid,
                                   output bit ambiguous);
    entry = {16'h0, 16'h0, default_taps_model};
    valid = 1'b0;
    ambiguous = 1'b0;
    for (int index = 0; index < event_length[onu]; index++) begin
      if (event_latest[onu][index] < moment) begin
        entry = event_entry[onu][index];
        valid = event_valid[onu][index];
      end else if (event_earliest[onu][index] < moment) begin
        ambiguous = 1'b1;
      end
    end
    if (!valid)
      entry = {16'h0, 16'h0, default_taps_model};
  endfunction

  // TRAINING CHECKER
  typedef struct {
    int           onu;
    int           window;
    int           amplitude;
    int           step;
    int           delay;
    bit           use_start;
    logic [159:0] start_first;
    logic [159:0] start_second;
    int           start_count;
    bit           has_expect;
    logic [159:0] expect_taps;
    int           expect_count;
    bit           has_expect_256;
    logic [159:0] expect_256;
    bit           commit_may_win;
    logic [191:0] commit_entry;
    string        label;
  } training_t;

  training_t trainings [$];
  bit  watch_trainings = 1'b0;
  bit  watch_paused = 1'b0;
  int  trainings_done = 0;
  int  banks_busy = 0;
  int  chain_onu = -1;
  logic [159:0] chain_256;
  logic [159:0] chain_257;
  int  chain_count = 0;
  real chain_written = 0.0;
  real last_writeback_time = 0.0;
  bit  last_commit_won = 1'b0;
  int  training_epoch = 0;

  function automatic training_t new_training(input int onu, input int window, input string label);
    training_t item;
    item.onu = onu;
    item.window = window;
    item.amplitude = amplitude_model;
    item.step = step_model;
    item.delay = delay_model;
    item.use_start = 1'b0;
    item.start_first = '0;
    item.start_second = '0;
    item.start_count = 0;
    item.has_expect = 1'b0;
    item.expect_taps = '0;
    item.expect_count = 0;
    item.has_expect_256 = 1'b0;
    item.expect_256 = '0;
    item.commit_may_win = 1'b0;
    item.commit_entry = '0;
    item.label = label;
    return item;
  endfunction

  // A commit or invalidate since the previous window started ends the chain
  function automatic bit chain_holds(input int onu, input real this_start, output bit ambiguous);
    real previous_start;
    bit broken;
    ambiguous = 1'b0;
    if (chain_onu != onu)
      return 1'b0;
    previous_start = chain_written - replay_cycles * core_period;
    broken = 1'b0;
    for (int index = 0; index < host_change_count; index++) begin
      if (host_change_time[index] > previous_start + 150.0 && host_change_time[index] < this_start - 150.0)
        broken = 1'b1;
      else if (host_change_time[index] > previous_start - 150.0 && host_change_time[index] < this_start + 150.0)
        ambiguous = 1'b1;
    end
    return !broken;
  endfunction

  task automatic process_training(input real earliest, input real latest);
    training_t item;
    logic [191:0] entry;
    logic [191:0] expected;
    logic [191:0] start_entry;
    logic [159:0] start_first;
    logic [159:0] start_second;
    logic [159:0] taps_256;
    logic [159:0] taps_257;
    int start_count;
    int count;
    bit valid;
    bit start_valid;
    bit ambiguous;
    bit chained;
    real this_start;
    if (trainings.size() == 0) begin
      check(1'b0, "write-back seen with no window expected");
      return;
    end
    item = trainings.pop_front();
    this_start = earliest - replay_cycles * core_period;
    chained = 1'b0;
    if (item.use_start) begin
      start_first = item.start_first;
      start_second = item.start_second;
      start_count = item.start_count;
    end else if (chain_holds(item.onu, this_start, ambiguous)) begin
      chained = 1'b1;
      start_first = chain_256;
      start_second = chain_257;
      start_count = chain_count;
      if (ambiguous)
        check(1'b0, $sformatf("bench: commit too close to a window start of ONU %0d", item.onu));
    end else begin
      if (chain_onu == item.onu && ambiguous)
        check(1'b0, $sformatf("bench: commit too close to a window start of ONU %0d", item.onu));
      cache_at(item.onu, this_start, start_entry, start_valid, ambiguous);
      if (ambiguous)
        check(1'b0, $sformatf("bench: cache change of ONU %0d too close to its window start", item.onu));
      start_first = start_entry[159:0];
      start_second = start_entry[159:0];
      start_count = start_valid ? int'(start_entry[175:160]) : 0;
    end
    lms_reference(item.window, start_first, start_second, item.amplitude, item.step, item.delay, taps_256, taps_257);
    count = start_count + 1;
    if (count > 65535)
      count = 65535;
    expected = {16'h0, 16'(count), taps_257};
    if (item.has_expect) begin
      if (item.expect_taps != taps_257 || item.expect_count != count)
        check(1'b0, $sformatf("%s: bench model and expect file differ: file %h count %0d, bench %h count %0d",
                              item.label, item.expect_taps, item.expect_count, taps_257, count));
      else
        check(1'b1, "expect file");
    end
    if (item.has_expect_256 && item.expect_256 != taps_256)
      check(1'b0, $sformatf("%s: bench P[256] %h differs from the expect file %h", item.label, taps_256, item.expect_256));
    cache_read(item.onu, entry, valid);
    last_commit_won = 1'b0;
    if (item.commit_may_win && entry == item.commit_entry) begin
      last_commit_won = 1'b1;
      check(valid, "valid bit after a commit");
    end else if (entry != expected || !valid) begin
      check(1'b0, $sformatf("%s: write-back of ONU %0d (%s): expected %h valid 1, seen %h valid %0d",
                            item.label, item.onu, chained ? "chained" : "from cache", expected, entry, valid));
    end else begin
      check(1'b1, item.label);
    end
    if (!last_commit_won)
      cache_event(item.onu, 1'b1, expected, earliest, latest);
    chain_onu = item.onu;
    chain_256 = taps_256;
    chain_257 = taps_257;
    chain_count = count;
    chain_written = earliest;
    last_writeback_time = latest;
    trainings_done++;
    banks_busy--;
  endtask

  // A bank that leaves REPLAYING has written its taps back
  task automatic training_watcher();
    logic [31:0] value;
    int status;
    int epoch;
    int previous [2];
    int state [2];
    real poll_start;
    real previous_start;
    previous[0] = -1;
    previous[1] = -1;
    previous_start = $realtime;
    forever begin
      if (!watch_trainings || !core_running) begin
        core_step(16);
        previous[0] = -1;
        previous[1] = -1;
        continue;
      end
      if (watch_paused) begin
        core_step(16);
        continue;
      end
      epoch = training_epoch;
      poll_start = $realtime;
      reg_access(1'b0, ADDR_STATUS, 32'h0, value, status);
      if (status != AHB_OKAY || epoch != training_epoch) begin
        previous[0] = -1;
        previous[1] = -1;
        continue;
      end
      state[0] = value[6:4];
      state[1] = value[10:8];
      for (int bank = 0; bank < 2; bank++) begin
        if (previous[bank] == BANK_REPLAYING && state[bank] != BANK_REPLAYING) begin
          if (verbose)
            $display("NOTE %0.1f ns bank %0d left REPLAYING", $realtime, bank);
          process_training(previous_start - 40.0, $realtime + 40.0);
        end
      end
      if (previous[0] < 0 && previous[1] < 0)
        previous_start = $realtime;
      else
        previous_start = poll_start;
      previous[0] = state[0];
      previous[1] = state[1];
    end
  endtask

  // Stops the polling without losing the bank states, and waits for the bus to be free
  task automatic pause_watcher();
    watch_paused = 1'b1;
    while (ahb_busy())
      @(posedge hclk);
  endtask

  task automatic wait_trainings(input int total, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (trainings_done < total && $realtime < deadline)
      core_step(50);
    if (trainings_done < total)
      check(1'b0, $sformatf("trainings: expected %0d write-backs, seen %0d after %0.0f ns", total, trainings_done, limit_ns));
  endtask

  // RESETS
  task automatic note_core_reset();
    for (int index = 0; index < COUNTERS; index++)
      expected_count[index] = 0;
    training_epoch++;
    trainings.delete();
    banks_busy = 0;
    chain_onu = -1;
    tolerance_model = 16;
    amplitude_model = 16'h1000;
    step_model = 6;
    delay_model = 0;
    default_taps_model = RESET_DEFAULT_TAPS;
    stage_model = '0;
    for (int onu = 0; onu < 256; onu++)
      cache_event(onu, 1'b0, '0, $realtime, $realtime + 4.0 * core_period);
    for (int burst = 0; burst < burst_count; burst++)
      burst_grant[burst] = -1;
    offer_expect.delete();
    model_unexpected = 0;
    unexpected_clear_base = 0;
    trained_clear_base = trainings_done;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    note_core_reset();
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic lane_reset_pulse(input int lane, input int cycles);
    @(posedge lane_clock[lane]);
    #0.1;
    lane_reset_n[lane] = 1'b0;
    repeat (cycles) @(posedge lane_clock[lane]);
    #0.1;
    lane_reset_n[lane] = 1'b1;
  endtask

  task automatic host_reset_pulse(input int cycles);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    host_reset_epoch++;
    repeat (cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // Holds all lanes in reset, used while the lane streams are rearranged
  task automatic lanes_hold(input bit hold);
    for (int lane = 0; lane < 4; lane++)
      lane_reset_n[lane] = !hold;
  endtask

  // Waits for a moment inside one Gray pointer step of a lane. Positions 0 to 3 follow a
  // write pointer step from its lane edge through the next four core cycles, positions 4
  // to 6 a read pointer step from a core edge through the next three lane cycles.
  task automatic wait_gray_step(input int lane, input int position);
    real start;
    real next;
    real target;
    if (position < 4) begin
      @(posedge lane_clock[lane]);
      start = $realtime;
      next = core_edge_time + core_period;
      target = (position == 0) ? (start + next) / 2.0 : next + (position - 0.5) * core_period;
    end else begin
      @(posedge core_clk);
      start = $realtime;
      next = lane_rise_time(lane, lane_edge_after(lane, start, 1));
      target = (position == 4) ? (start + next) / 2.0 : next + (position - 4.5) * lane_period[lane];
    end
    #(target - $realtime);
  endtask

  // Leaves registers, counters, a valid bit, the grant queue and a tap offer away from their
  // reset values, and returns the committed ONU
  task automatic random_core_state(output int onu);
    logic [191:0] entry;
    real from;
    real to;
    int grant;
    set_tolerance(20 + $urandom_range(100));
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_AMPLITUDE, 32'($urandom_range(16'hFFFF, 1)));
    reg_write(ADDR_LMS_CONFIG, 32'h0F0F & $urandom);
    reg_write(ADDR_DEC_TIMEOUT, 32'($urandom_range(16'hFFFE, 1)));
    onu = 100 + $urandom_range(99);
    entry = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    cache_commit(onu, entry, from, to);
    drive_grant(onu, $urandom_range(15), 125000 + $urandom_range(5000), 40, 1'b0, 1'b0, grant);
    expected_count[GRANTS_MISSED]++;
    drive_grant(onu, $urandom_range(15), (frame_timer + 20000) % FRAME_CYCLES, 600, 1'($urandom), 1'b1, grant);
    core_step($urandom_range(40));
  endtask

  // Registers, valid bit and status that a core reset must have cleared
  task automatic core_reset_checks(input string label, input int onu, input bit check_lock);
    bit valid;
    // offers are judged before later resets push their cache history out
    verify_offers();
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, {label, ": CONTROL"});
    reg_expect(ADDR_AMPLITUDE, 32'hFFFF, 32'h1000, {label, ": AMPLITUDE"});
    reg_expect(ADDR_LMS_CONFIG, 32'h0F0F, 32'h6, {label, ": LMS_CONFIG"});
    reg_expect(ADDR_DEC_TIMEOUT, 32'hFFFF, 32'hFFFF, {label, ": DEC_TIMEOUT"});
    reg_expect(ADDR_STATUS, check_lock ? 32'h0771 : 32'h0770, 32'h0, {label, ": STATUS banks free, not locked"});
    reg_expect(ADDR_STICKY, 32'h1F, 32'h0, {label, ": STICKY"});
    reg_expect(ADDR_STAGE, 32'hFFFF_FFFF, 32'h0, {label, ": STAGE 0"});
    reg_expect(ADDR_TAP_CMD, 32'h8000_00FF, 32'h0, {label, ": TAP_CMD"});
    cache_valid(onu, valid);
    check(!valid, $sformatf("%s: valid bit of the committed ONU %0d cleared", label, onu));
  endtask

  // The first transfer that must get OKAY starts more than four hclk cycles after core_rst_n rises
  task automatic first_access_after_core_reset(input real released, input string label);
    logic [31:0] value;
    int status;
    ahb_acquire();
    do
      @(posedge hclk);
    while ($realtime + 2.0 * HOST_PERIOD < released + 4.0 * HOST_PERIOD);
    #0.1;
    ahb_raw(1'b0, ADDR_ID, 32'h0, 3'd2, value, status);
    ahb_release();
    check(ahb_address_time < released + 5.0 * HOST_PERIOD,
          $sformatf("bench: %s: first transfer started %0.1f ns after the release", label, ahb_address_time - released));
    check(status == AHB_OKAY && value == ID_VALUE,
          $sformatf("%s: read of ID %0.1f ns after core_rst_n rises: expected OKAY with %h, seen response %0d with %h",
                    label, ahb_address_time - released, ID_VALUE, status, value));
  endtask

  // Every reset asserted at once and each released after its own minimum length
  task automatic all_resets_now(output real core_released);
    real asserted;
    asserted = $realtime;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    host_reset_epoch++;
    lanes_hold(1'b1);
    note_core_reset();
    fork
      begin
        #(32.0 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        #(4.0 * HOST_PERIOD);
        hresetn = 1'b1;
      end
      begin
        #(8.0 * lane_period[0]);
        lane_reset_n[0] = 1'b1;
      end
      begin
        #(8.0 * lane_period[1]);
        lane_reset_n[1] = 1'b1;
      end
      begin
        #(8.0 * lane_period[2]);
        lane_reset_n[2] = 1'b1;
      end
      begin
        #(8.0 * lane_period[3]);
        lane_reset_n[3] = 1'b1;
      end
    join
    core_released = asserted + 32.0 * core_period;
  endtask

  // BRING-UP
  task automatic initial_state();
    for (int slot = 0; slot < RING; slot++)
      group_burst[slot] = -1;
    for (int onu = 0; onu < 256; onu++) begin
      event_length[onu] = 0;
      history_length[onu] = 0;
      cache_event(onu, 1'b0, '0, 0.0, 0.0);
    end
    filler_seed = $urandom;
    // The four lanes carry one serial stream, so they share one rate and differ only in phase
    lane_ppm = $itor($urandom_range(400)) - 200.0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD * (1.0 + lane_ppm * 1.0e-6);
      lane_phase[lane] = $itor($urandom_range(1279)) / 1000.0 + 0.0003;
      lane_edges[lane] = 0;
      lane_stopped[lane] = 1'b0;
      lane_offset[lane] = $urandom_range(3);
      lane_reset_n[lane] = 1'b0;
    end
    host_phase = $itor($urandom_range(3000)) / 1000.0 + 0.2033;
    for (int index = 0; index < COUNTERS; index++) begin
      expected_count[index] = 0;
      loose_count[index] = 1'b0;
    end
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    grant_frame = 1'b0;
    grant_valid = 1'b0;
    grant_onu = '0;
    grant_tag = '0;
    grant_start = '0;
    grant_length = '0;
    grant_train = 1'b0;
    dec_valid = 1'b0;
    dec_data = '0;
    dec_tag = '0;
    dec_last = 1'b0;
    tap_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    clocks_ready = 1'b1;
  endtask

  // All resets from time zero, each released after its minimum length
  task automatic release_resets();
    fork
      begin
        repeat (32) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[0]);
        #0.1;
        lane_reset_n[0] = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[1]);
        #0.1;
        lane_reset_n[1] = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[2]);
        #0.1;
        lane_reset_n[2] = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[3]);
        #0.1;
        lane_reset_n[3] = 1'b1;
      end
    join
  endtask

  task automatic read_params();
    logic [31:0] value;
    reg_read(ADDR_PARAMS, value);
    replay_width = value[1:0];
    if (replay_width < 1 || replay_width > 3) begin
      check(1'b0, $sformatf("PARAMS replay width: expected 1 to 3, seen %0d", replay_width));
      replay_width = 2;
    end
    replay_cycles = (16384 + replay_width - 1) / replay_width;
  endtask

  task automatic power_up();
    initial_state();
    release_resets();
    core_step(8);
    host_step(5);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-up");
    read_params();
    queue_flush_word();
    core_step(4);
  endtask

  task automatic check_register_defaults(input string label);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {label, " ID"});
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, {label, " CONTROL"});
    reg_expect(ADDR_AMPLITUDE, 32'hFFFF, 32'h1000, {label, " AMPLITUDE"});
    reg_expect(ADDR_LMS_CONFIG, 32'h0F0F, 32'h6, {label, " LMS_CONFIG"});
    reg_expect(ADDR_TOLERANCE, 32'hFF, 32'h10, {label, " TOLERANCE"});
    reg_expect(ADDR_DEC_TIMEOUT, 32'hFFFF, 32'hFFFF, {label, " DEC_TIMEOUT"});
    reg_expect(ADDR_STATUS, 32'h0770, 32'h0, {label, " STATUS banks"});
    reg_expect(ADDR_STICKY, 32'h1F, 32'h0, {label, " STICKY"});
    reg_expect(ADDR_WINDOW_CYCLES, 32'hFFFF, 32'h0, {label, " WINDOW_CYCLES"});
    for (int word = 0; word < 5; word++)
      reg_expect(ADDR_DEFAULT_TAPS + 16'(4 * word), 32'hFFFF_FFFF, RESET_DEFAULT_TAPS[32 * word +: 32],
                 $sformatf("%s DEFAULT_TAPS %0d", label, word));
    for (int word = 0; word < 6; word++)
      reg_expect(ADDR_STAGE + 16'(4 * word), 32'hFFFF_FFFF, 32'h0, $sformatf("%s STAGE %0d", label, word));
    reg_expect(ADDR_TAP_CMD, 32'h8000_00FF, 32'h0, {label, " TAP_CMD"});
  endtask

  // Locks the deskew on a short granted burst that trains nothing
  task automatic lock_lanes(input int onu);
    int burst;
    int grant;
    int waited;
    burst = plan_burst(40, -1, 4'hF, 200.0, 60);
    grant_burst(burst, onu, 0, 1'b0, grant);
    waited = 0;
    while (burst_marker_time[burst] == 0.0 && waited < 2000) begin
      core_step(10);
      waited = waited + 10;
    end
    check(burst_marker_time[burst] != 0.0, $sformatf("lock on burst %0d", burst));
  endtask

  task automatic wait_burst_done(input int burst, input int limit_cycles);
    int waited;
    waited = 0;
    while (burst_release_time[burst] == 0.0 && waited < limit_cycles) begin
      core_step(8);
      waited = waited + 8;
    end
    if (burst_release_time[burst] == 0.0)
      check(1'b0, $sformatf("burst %0d never passed the aligned output", burst));
    core_step(16);
  endtask

  // Plans a training burst with its grant, its decoder window and its expected write-back
  task automatic train_window(
    input  int    onu,
    input  int    tag,
    input  int    window,
    input  int    length,
    input  real   lead_ns,
    input  string label,
    output int    burst
  );
    int grant;
    training_t item;
    burst = plan_burst(length, window, 4'hF, lead_ns, 48);
    grant_burst(burst, onu, tag, 1'b1, grant);
    void'(queue_window(tag, window, burst));
    item = new_training(onu, window, label);
    trainings.push_back(item);
    banks_busy++;
  endtask

  task automatic wait_bank_free(input int limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (banks_busy >= 2 && $realtime < deadline)
      core_step(20);
    check(banks_busy < 2, "a bank frees in time");
  endtask

  task automatic wait_banks_state(input int bank0, input int bank1, input int limit_cycles, input string label);
    int state0;
    int state1;
    bit locked;
    int waited;
    waited = 0;
    read_bank_states(state0, state1, locked);
    while ((state0 != bank0 || state1 != bank1) && waited < limit_cycles) begin
      core_step(20);
      waited = waited + 40;
      read_bank_states(state0, state1, locked);
    end
    if (state0 != bank0 || state1 != bank1)
      check(1'b0, $sformatf("%s: bank states expected %0d/%0d, seen %0d/%0d", label, bank0, bank1, state0, state1));
    else
      check(1'b1, label);
  endtask

  task automatic expect_banks(input int bank0, input int bank1, input string label);
    int state0;
    int state1;
    bit locked;
    read_bank_states(state0, state1, locked);
    if (state0 != bank0 || state1 != bank1)
      check(1'b0, $sformatf("%s: bank states expected %0d/%0d, seen %0d/%0d", label, bank0, bank1, state0, state1));
    else
      check(1'b1, label);
  endtask

  task automatic check_offers_settled(input string label);
    if (offer_open)
      core_step(40);
    verify_offers();
    if (offer_expect.size() != 0)
      check(1'b0, $sformatf("%s: %0d tap sets never offered, first for ONU %0d", label, offer_expect.size(),
                            grant_onu_of[offer_expect[0]]));
    else
      check(1'b1, label);
  endtask

  // TESTS
  // WORKLOAD
  task automatic run_workload();
    int window [8];
    int onu [8];
    int total;
    int burst;
    int grant;
    int rest;
    bit have_expect;
    logic [31:0] value;
    training_t item;
    string label;

    power_up();
    begin_group("workload setup");
    for (int index = 0; index < 4; index++)
      window[index] = load_window($sformatf("tests/cases/workload/win%0d_samples.hex", index),
                                  $sformatf("tests/cases/workload/win%0d_bits.hex", index));
    have_expect = load_expect_file("tests/cases/workload/expect.hex");
    onu[0] = 5;
    onu[1] = 9;
    onu[2] = 9;
    onu[3] = 5;
    onu[4] = 77;
    onu[5] = 77;
    window[4] = make_window(41);
    window[5] = make_window(42);
    total = 6;
    for (int index = 0; index < 4; index++) begin
      if (have_expect && int'(load_expect[3 * index][7:0]) != onu[index])
        check(1'b0, $sformatf("workload expect file: window %0d ONU %0d, expected %0d", index,
                              load_expect[3 * index][7:0], onu[index]));
    end
    tap_ready_percent = 70;
    decoder_gap_percent = 20;
    watch_trainings = 1'b1;
    lock_lanes(1);
    end_group();

    begin_group("workload back-to-back windows");
    for (int index = 0; index < total; index++) begin
      rest = 0;
      while (banks_busy >= 2 && rest < 40) begin
        // a burst that trains nothing keeps the grant queue and the tap push busy
        burst = plan_burst(64 + $urandom_range(64), -1, 4'hF, 250.0, 48);
        grant_burst(burst, 100 + $urandom_range(50), $urandom_range(15), 1'b0, grant);
        core_step(1200);
        rest++;
      end
      check(banks_busy < 2, "a bank frees for the next window");
      if (window[index] < 0)
        continue;
      label = $sformatf("workload window %0d ONU %0d", index, onu[index]);
      item = new_training(onu[index], window[index], label);
      if (index < 4 && have_expect) begin
        item.has_expect = 1'b1;
        item.expect_taps = load_expect[3 * index + 1];
        item.expect_count = load_expect[3 * index + 2][15:0];
      end
      burst = plan_burst(512 + $urandom_range(100), window[index], 4'hF, 250.0, 48);
      grant_burst(burst, onu[index], index, 1'b1, grant);
      void'(queue_window(index, window[index], burst));
      trainings.push_back(item);
      banks_busy++;
    end
    wait_trainings(total, 140000.0);
    end_group();

    begin_group("workload figures and counters");
    reg_read(ADDR_WINDOW_CYCLES, value);
    $display("FIGURE retrain_cycles %0d", value[15:0]);
    $display("FIGURE replay_width %0d", replay_width);
    $display("FIGURE ingress_ns %0.3f", ingress_max);
    if (int'(value[15:0]) != replay_cycles)
      check(1'b0, $sformatf("WINDOW_CYCLES after back-to-back windows: expected %0d, seen %0d", replay_cycles, value[15:0]));
    if (int'(value[15:0]) * replay_width > 16384)
      check(1'b0, $sformatf("retrain_cycles * replay_width: expected <= 16384, seen %0d", int'(value[15:0]) * replay_width));
    check(ingress_max <= INGRESS_LIMIT && ingress_max > 0.0, $sformatf("ingress_ns %0.3f", ingress_max));
    check_counters("workload");
    check(withdrawals == 0, $sformatf("tap sets withdrawn: expected 0, seen %0d", withdrawals));
    check_offers_settled("every grant got its tap set");
    check(eq_valid_cycles * 32 >= eq_cycles * 24 && eq_valid_cycles * 32 <= eq_cycles * 26,
          $sformatf("eq_valid rate: expected about 25 of 32 cycles, seen %0d of %0d", eq_valid_cycles, eq_cycles));
    end_group();
  endtask

  // SKEW
  logic [15:0] skew_meta [2];
  logic [48:0] lane_load [1024];
  logic [192:0] aligned_load [1024];

  function automatic bit load_skew_case(input int skew);
    string base;
    base = $sformatf("tests/cases/skew_%0d/", skew);
    if (!file_exists({base, "meta.hex"}) || !file_exists({base, "aligned.hex"})) begin
      check(1'b0, $sformatf("test input missing: %s", base));
      return 1'b0;
    end
    $readmemh({base, "meta.hex"}, skew_meta);
    for (int lane = 0; lane < 4; lane++) begin
      if (!file_exists($sformatf("%slane%0d.hex", base, lane))) begin
        check(1'b0, $sformatf("test input missing: %slane%0d.hex", base, lane));
        return 1'b0;
      end
      for (int index = 0; index < 1024; index++)
        lane_load[index] = {1'b1, 48'hDEAD_0BAD_F00D};
      $readmemh($sformatf("%slane%0d.hex", base, lane), lane_load);
      lane_file_length[lane] = 0;
      lane_file_marker[lane] = -1;
      for (int index = 0; index < 1024; index++) begin
        if (lane_load[index] == {1'b1, 48'hDEAD_0BAD_F00D})
          break;
        lane_file[lane][index] = lane_load[index];
        if (lane_load[index][48] && lane_file_marker[lane] < 0)
          lane_file_marker[lane] = index;
        lane_file_length[lane] = index + 1;
      end
    end
    $readmemh({base, "aligned.hex"}, aligned_load);
    for (int index = 0; index < 1024; index++)
      file_aligned[index] = aligned_load[index];
    return 1'b1;
  endfunction

  task automatic run_skew();
    int skews [5];
    int phase_sets;
    int markers;
    real start;
    real last_launch;
    bit locked;
    int state0;
    int state1;
    int lock_cases;
    skews[0] = 22;
    skews[1] = 23;
    skews[2] = 24;
    skews[3] = 30;
    skews[4] = 0;
    power_up();
    lock_cases = 0;
    markers = 0;
    for (int skew_index = 0; skew_index < 5; skew_index++) begin
      begin_group($sformatf("skew %0d words", skews[skew_index]));
      if (!load_skew_case(skews[skew_index])) begin
        end_group();
        continue;
      end
      phase_sets = (skews[skew_index] == 0) ? 1 : 5;
      for (int phase_set = 0; phase_set < phase_sets; phase_set++) begin
        lanes_hold(1'b1);
        if (locked_before_hold())
          expected_count[LOCK_LOSSES]++;
        core_step(12);
        // new lane phases: each lane is only ever delayed, so no clock pulse gets shorter
        for (int lane = 0; lane < 4; lane++)
          lane_phase[lane] = lane_phase[lane] + $itor($urandom_range(1279)) / 1000.0;
        lane_file_mode = 1'b1;
        file_index = 0;
        file_matched = 0;
        file_expected = skew_meta[1] != 0 ? int'(skew_meta[0]) : 0;
        start = $realtime + 40.0;
        for (int lane = 0; lane < 4; lane++)
          lane_file_first_edge[lane] = lane_edge_after(lane, start, 1);
        core_step(4);
        lanes_hold(1'b0);
        last_launch = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_rise_time(lane, lane_file_first_edge[lane] + lane_file_length[lane]) > last_launch)
            last_launch = lane_rise_time(lane, lane_file_first_edge[lane] + lane_file_length[lane]);
        end
        while ($realtime < last_launch + 60.0)
          core_step(20);
        read_bank_states(state0, state1, locked);
        if (skew_meta[1] != 0) begin
          lock_cases++;
          if (file_matched != file_expected || file_index < file_expected)
            check(1'b0, $sformatf("skew %0d phase set %0d: expected %0d aligned words, matched %0d of %0d seen",
                                  skews[skew_index], phase_set, file_expected, file_matched, file_index));
          check(locked, $sformatf("skew %0d phase set %0d: STATUS.locked", skews[skew_index], phase_set));
          for (int index = 0; index < file_expected; index++)
            markers = markers + file_aligned[index][192];
        end else begin
          check(file_index == 0, $sformatf("skew %0d phase set %0d: %0d aligned words seen, expected none",
                                           skews[skew_index], phase_set, file_index));
          check(!locked, $sformatf("skew %0d phase set %0d: STATUS.locked must stay 0", skews[skew_index], phase_set));
        end
      end
      end_group();
    end
    begin_group("skew counters");
    lanes_hold(1'b1);
    if (locked_before_hold())
      expected_count[LOCK_LOSSES]++;
    core_step(20);
    lanes_hold(1'b0);
    lane_file_mode = 1'b0;
    model_unexpected = markers;
    check_counters("skew");
    reg_expect(ADDR_STICKY, 32'h1F, 32'h0, "no lane overflow");
    $display("FIGURE ingress_ns %0.3f", ingress_max);
    end_group();
  endtask

  bit deskew_locked_view = 1'b0;

  // The deskew was locked when the last aligned word came without a later loss
  function automatic bit locked_before_hold();
    bit result;
    result = (lane_file_mode && file_expected > 0 && file_index > 0);
    return result;
  endfunction
  // CORE RESET ALONE
  task automatic run_reset_core();
    int burst_a;
    int burst_b;
    int burst_lock;
    int burst_next;
    int grant;
    int ignored;
    int window_a;
    int window_b;
    int window_next;
    int job;
    int status;
    int state0;
    int state1;
    int first_lock_group;
    int reference_edge;
    bit locked;
    bit valid;
    real from;
    real to;
    real release_time;
    logic [31:0] value;
    logic [191:0] entry;
    logic [191:0] random_entry;
    training_t item;

    power_up();
    begin_group("core reset setup");
    watch_trainings = 1'b1;
    tap_ready_percent = 80;
    window_a = make_window(3);
    window_b = make_window(4);
    window_next = make_window(5);
    set_tolerance(32);
    reg_write(ADDR_DEC_TIMEOUT, 32'h1234);
    random_entry = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    cache_commit(77, random_entry, from, to);
    cache_read(77, entry, valid);
    check(entry == random_entry && valid, $sformatf("commit read back: expected %h, seen %h valid %0d", random_entry, entry, valid));
    lock_lanes(1);
    train_window_simple(60, 3, window_a, burst_a);
    burst_b = plan_burst(520, window_b, 4'hF, 300.0, 48);
    grant_burst(burst_b, 61, 4, 1'b1, grant);
    decoder_stop_at = 140;
    decoder_stop_job = queue_window(4, window_b, burst_b);
    // a queued grant whose burst comes after the reset
    burst_next = plan_burst(40, -1, 4'hF, 3000.0, 48);
    grant_burst(burst_next, 62, 0, 1'b0, grant);
    wait_banks_state(BANK_REPLAYING, BANK_CAPTURED, 20000, "bank 0 replaying, bank 1 captured");
    while (!(decoder_busy && decoder_word == 140 && decoder_job.id == decoder_stop_job))
      core_step(4);
    end_group();

    begin_group("core reset in mid-traffic");
    watch_trainings = 1'b0;
    fork
      begin
        int status_across;
        logic [31:0] value_across;
        host_step(1);
        reg_access(1'b0, ADDR_STATUS, 32'h0, value_across, status_across);
        check(status_across == AHB_OKAY || status_across == AHB_ERROR, "transfer across the core reset completes");
      end
      begin
        int status_inside;
        logic [31:0] value_inside;
        host_step(7);
        reg_access(1'b0, ADDR_ID, 32'h0, value_inside, status_inside);
        check(status_inside == AHB_ERROR, $sformatf("read inside core reset: expected ERROR, seen response %0d", status_inside));
        reg_access(1'b1, ADDR_TOLERANCE, 32'h44, value_inside, status_inside);
        check(status_inside == AHB_ERROR, $sformatf("write inside core reset: expected ERROR, seen response %0d", status_inside));
      end
    join_none
    // a long reset, so that transfers well inside it must get ERROR
    core_reset_pulse(100);
    end_group();

    begin_group("first cycle after core reset");
    release_time = $realtime;
    // lanes: each lane's word sampled at its third edge carries the lock marker
    first_lock_group = next_free_group + 200;
    for (int lane = 0; lane < 4; lane++)
      lane_offset[lane] = lane_edge_after(lane, release_time, 2) - first_lock_group;
    cancel_future_bursts();
    burst_lock = plan_burst_at(first_lock_group, 40, -1, 4'hF, 60);
    burst_next = plan_burst(520, window_next, 4'hF, 600.0, 48);
    fork
      begin
        int status_first;
        logic [31:0] value_first;
        reg_access(1'b0, ADDR_ID, 32'h0, value_first, status_first);
        if (status_first == AHB_OKAY)
          check(value_first == ID_VALUE, $sformatf("first AHB read after core reset: OKAY with %h, expected ID", value_first));
        else
          check(status_first == AHB_ERROR, "first AHB read after core reset completes");
      end
    join_none
    // grants at the first two edges are ignored, the one at the third is taken
    drive_grant(201, 1, 100, 64, 1'b1, 1'b0, ignored);
    drive_grant(202, 2, 100, 64, 1'b1, 1'b0, ignored);
    grant_burst(burst_next, 77, 0, 1'b1, grant);
    // the rest of the interrupted window goes first, and must be dropped
    decoder_stop_at = -1;
    void'(queue_window(0, window_next, burst_next));
    item = new_training(77, window_next, "window after core reset from defaults");
    trainings.push_back(item);
    banks_busy = 1;
    host_step(6);
    check_register_defaults("after core reset");
    cache_read(77, entry, valid);
    check(!valid && entry == {32'h0, RESET_DEFAULT_TAPS},
          $sformatf("ONU 77 after core reset: expected defaults and valid 0, seen %h valid %0d", entry, valid));
    watch_trainings = 1'b1;
    wait_trainings(1, 40000.0);
    check(burst_marker_time[burst_lock] != 0.0, "lock on the marker sampled at each lane's third edge");
    if (offer_count > 0)
      check(offer_data[offer_count - 1] == RESET_DEFAULT_TAPS || offer_onu[offer_count - 1] != 77,
            "tap set of the first grant holds DEFAULT_TAPS");
    end_group();

    begin_group("core reset counters");
    loose_count[WINDOWS_DISCARDED] = 1'b1;
    check_counters("after core reset");
    check_offers_settled("tap sets after core reset");
    expect_banks(BANK_FREE, BANK_FREE, "banks free at the end");
    end_group();

    begin_group("core reset of 32 cycles in each cycle of an AHB transfer");
    watch_trainings = 1'b0;
    for (int offset = 0; offset < 28; offset++)
      core_reset_in_transfer(offset);
    end_group();

    begin_group("core reset of 32 cycles across a Gray pointer step");
    for (int position = 0; position < 7; position++)
      core_reset_at_step(position % 4, position);
    check_offers_settled("tap sets after the short core resets");
    end_group();
`ifdef TAP_ZERO

    begin_group("tap set cut by a core reset, next one offered at once");
    tap_set_across_core_reset();
    end_group();
`endif
  endtask

  // A TOLERANCE write in flight meets a core reset of exactly 32 cycles, asserted in the
  // middle of the given core cycle after the address phase
  task automatic core_reset_in_transfer(input int offset);
    int onu;
    int status;
    int ignored;
    real released;
    real ended;
    logic [31:0] value;
    logic [31:0] written;
    string label;
    label = $sformatf("core reset at cycle %0d of a transfer", offset);
    random_core_state(onu);
    written = 32'h40 + $urandom_range(63);
    fork
      begin
        reg_access(1'b1, ADDR_TOLERANCE, written, value, status);
        check(status == AHB_OKAY || status == AHB_ERROR,
              $sformatf("%s: write in flight, expected OKAY or ERROR, seen response %0d", label, status));
        ended = ahb_last_end;
      end
      begin
        @(ahb_address_driven);
        #(ahb_address_time - $realtime + (offset + 0.5) * core_period);
        core_rst_n = 1'b0;
        note_core_reset();
        released = $realtime + 32.0 * core_period;
        // a grant while the core is in reset is ignored, or it would count as missed
        core_step(12);
        drive_grant(onu, 0, 125000 + $urandom_range(5000), 40, 1'b0, 1'b0, ignored);
        #(released - $realtime);
        core_rst_n = 1'b1;
      end
    join
    first_access_after_core_reset(released, label);
    // only a write that is acknowledged after the release may have been made after the reset
    reg_read(ADDR_TOLERANCE, value);
    if (status == AHB_OKAY && ended > released)
      check(value[7:0] == 8'h10 || value[7:0] == written[7:0],
            $sformatf("%s: TOLERANCE expected 10 or %h, seen %h", label, written[7:0], value[7:0]));
    else
      check(value[7:0] == 8'h10, $sformatf("%s: TOLERANCE expected 10, seen %h (response %0d)", label, value[7:0], status));
    core_reset_checks(label, onu, 1'b1);
    lock_lanes(1);
    check_counters(label);
  endtask

  task automatic core_reset_at_step(input int lane, input int position);
    int onu;
    real released;
    string label;
    label = $sformatf("core reset at lane %0d step position %0d", lane, position);
    random_core_state(onu);
    wait_gray_step(lane, position);
    core_rst_n = 1'b0;
    note_core_reset();
    released = $realtime + 32.0 * core_period;
    #(released - $realtime);
    core_rst_n = 1'b1;
    first_access_after_core_reset(released, label);
    core_reset_checks(label, onu, 1'b1);
    reg_expect(ADDR_TOLERANCE, 32'hFF, 32'h10, {label, ": TOLERANCE"});
    lock_lanes(1);
    check_counters(label);
  endtask

`ifdef TAP_ZERO
  // tap_ready is held low, so the offer is still up when core_rst_n falls. The grant at the
  // first edge that takes grants after the release is offered within a few cycles.
  task automatic tap_set_across_core_reset();
    int grant;
    int cut_before;
    int first_offer;
    real released;
    tap_ready_percent = 0;
    cut_before = offers_cut_by_reset;
    drive_grant(90, 0, (frame_timer + 20000) % FRAME_CYCLES, 40, 1'b0, 1'b1, grant);
    wait_offer_open(40);
    check(offer_open, "tap set of ONU 90 offered before the core reset");
    core_step(3);
    core_reset_pulse(32);
    released = $realtime;
    check(offers_cut_by_reset == cut_before + 1, "core reset ends the offer of ONU 90");

    tap_ready_percent = 100;
    first_offer = offer_count;
    core_step(2);
    drive_grant(91, 0, (frame_timer + 20000) % FRAME_CYCLES, 40, 1'b0, 1'b1, grant);
    core_step(12);
    check(offer_count > first_offer && offer_onu[first_offer] == 91 && offer_start[first_offer] < released + 12.0 * core_period,
          $sformatf("tap set of ONU 91 offered within 12 cycles of the release, %0d offers since", offer_count - first_offer));
    check_offers_settled("tap set after the core reset");
  endtask
`endif

  task automatic train_window_simple(input int onu, input int tag, input int window, output int burst);
    int grant;
    training_t item;
    burst = plan_burst(512 + $urandom_range(40), window, 4'hF, 300.0, 48);
    grant_burst(burst, onu, tag, 1'b1, grant);
    void'(queue_window(tag, window, burst));
    item = new_training(onu, window, $sformatf("window of ONU %0d", onu));
    trainings.push_back(item);
    banks_busy++;
  endtask

  // LANE RESETS
  task automatic run_reset_lane();
    int window;
    int burst;
    int burst_lock;
    int grant;
    int lock_group;
    int lane_edge;
    int waited;
    real release_time;
    logic [31:0] value;

    power_up();
    watch_trainings = 1'b1;
    tap_ready_percent = 90;
    lock_lanes(1);
    for (int lane = 0; lane < 4; lane++) begin
      begin_group($sformatf("lane %0d reset during capture", lane));
      window = make_window(20 + lane);
      burst = plan_burst(560, window, 4'hF, 300.0, 48);
      grant_burst(burst, 80 + lane, lane, 1'b1, grant);
      waited = 0;
      while (burst_words[burst] < 200 && waited < 4000) begin
        core_step(2);
        waited = waited + 2;
      end
      check(burst_words[burst] >= 200, "burst reaches word 200");
      relock_allowed = 1;
      fork
        lane_reset_pulse(lane, lane == 0 ? 20 : 8);
      join
      release_time = $realtime;
      // the lane's first accepted word carries a marker, the other lanes meet it
      lock_group = next_free_group + 100;
      lane_edge = lane_edge_after(lane, release_time, 2);
      align_lanes(lock_group, lane, lane_edge);
      // a marker on this lane alone, sampled at its second edge, must be ignored,
      // or the lane would lock one group ahead of the others
      void'(plan_burst_at(lock_group - 1, 1, -1, 4'(1 << lane), 0));
      burst_lock = plan_burst_at(lock_group, 40, -1, 4'hF, 60);
      expected_count[LOCK_LOSSES]++;
      expected_count[BURSTS_SKIPPED]++;
      expected_count[WINDOWS_DISCARDED]++;
      core_step(300);
      check(burst_marker_time[burst_lock] != 0.0,
            $sformatf("lane %0d: lock on the marker sampled at its third edge after reset", lane));
      check(burst_words[burst] < 512, "capture stopped at the loss of lock");
      void'(queue_window(lane, window, -1));
      expect_banks(BANK_FREE, BANK_FREE, "abandoned bank is free");
      reg_expect(ADDR_STICKY, 32'h1F, 32'h0, "no overflow from a lane reset");
      reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked again");
      end_group();
    end

    begin_group("lane resets of 8 cycles across a Gray pointer step");
    for (int lane = 0; lane < 4; lane++) begin
      for (int position = 0; position < 7; position++)
        lane_reset_at_step(lane, position);
    end
    reg_expect(ADDR_STICKY, 32'h1F, 32'h0, "no overflow from the lane resets");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked after the lane resets");
    end_group();

    begin_group("lane overflow by a stopped lane clock");
    core_step(400);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked before the stop");
    relock_allowed = 1;
    lane_stopped[2] = 1'b1;
    core_step(160);
    lane_stopped[2] = 1'b0;
    expected_count[LOCK_LOSSES]++;
    core_step(200);
    reg_expect(ADDR_STICKY, 32'h1F, 32'h0B, "overflow on lanes 0, 1 and 3");
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "lock lost by the overflow");
    burst_lock = plan_burst(40, -1, 4'hF, 300.0, 60);
    grant_burst(burst_lock, 3, 0, 1'b0, grant);
    core_step(500);
    check(burst_marker_time[burst_lock] != 0.0, "relock after the overflow");
    reg_write(ADDR_STICKY, 32'h0000_0005);
    reg_expect(ADDR_STICKY, 32'h1F, 32'h0A, "STICKY write one to clear, bits 0 and 2");
    reg_write(ADDR_STICKY, 32'h0000_001F);
    reg_expect(ADDR_STICKY, 32'h1F, 32'h00, "STICKY cleared");
    end_group();

    begin_group("lane reset recovery");
    window = make_window(30);
    train_window_simple(90, 9, window, burst);
    wait_trainings(1, 40000.0);
    check_counters("lane resets");
    check_offers_settled("tap sets across lane resets");
    end_group();
  endtask

  // A lane reset of exactly 8 lane cycles. Single-lane markers ride on the words that the
  // lane must drop or ignore, so a word kept by mistake locks the lanes one group apart,
  // and the lock marker is on the first word that the lane must accept.
  task automatic lane_reset_at_step(input int lane, input int position);
    real released;
    int first_edge;
    int lock_group;
    int burst_lock;
    wait_gray_step(lane, position);
    lane_reset_n[lane] = 1'b0;
    released = $realtime + 8.0 * lane_period[lane];
    first_edge = lane_edge_after(lane, released, 1);

    // new streams only after the words sent before the reset have left the port
    #(lane_rise_time(lane, first_edge - 2) - 0.3 - $realtime);
    lock_group = next_free_group + 100;
    if (lock_group < current_group_max() + 40)
      lock_group = current_group_max() + 40;
    align_lanes(lock_group, lane, first_edge + 1);
    void'(plan_burst_at(lock_group - 3, 1, -1, 4'(1 << lane), 0));
    void'(plan_burst_at(lock_group - 2, 1, -1, 4'(1 << lane), 0));
    void'(plan_burst_at(lock_group - 1, 1, -1, 4'(1 << lane), 0));
    burst_lock = plan_burst_at(lock_group, 40, -1, 4'hF, 60);
    relock_allowed = 1;
    expected_count[LOCK_LOSSES]++;

    #(released - $realtime);
    lane_reset_n[lane] = 1'b1;
    core_step(90);
    check(burst_marker_time[burst_lock] != 0.0,
          $sformatf("lane %0d reset at step position %0d: lock on the first word sampled at the third edge", lane, position));
    relock_allowed = 0;
  endtask

  // HRESETN ALONE
  task automatic run_reset_host();
    int window;
    int burst;
    int status;
    int first_trained;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [15:0] unmapped [8];
    logic [31:0] stage_words [6];
    logic [191:0] host_entry;
    real from;
    real to;

    power_up();
    watch_trainings = 1'b1;
    lock_lanes(1);

    begin_group("AHB access rules");
    unmapped[0] = 16'h0048;
    unmapped[1] = 16'h004C;
    unmapped[2] = 16'h0064;
    unmapped[3] = 16'h006C;
    unmapped[4] = 16'h008C;
    unmapped[5] = 16'h0100;
    unmapped[6] = 16'h8000;
    unmapped[7] = 16'hFFFC;
    for (int index = 0; index < 8; index++) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%04h reads 0", unmapped[index]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_acquire();
      ahb_raw(1'b0, ADDR_ID, 32'h0, 3'(size), value, status);
      check(status == AHB_ERROR, $sformatf("read with hsize %0d: expected ERROR, seen %0d", size, status));
      ahb_raw(1'b1, ADDR_TOLERANCE, 32'h77, 3'(size), value, status);
      check(status == AHB_ERROR, $sformatf("write with hsize %0d: expected ERROR, seen %0d", size, status));
      ahb_release();
    end
    reg_expect(ADDR_TOLERANCE, 32'hFF, 32'h10, "writes with a wrong hsize are not made");
    // IDLE and BUSY transfers with hsel high get a zero-wait OKAY and are ignored
    ahb_acquire();
    host_step(1);
    for (int cycle = 0; cycle < 8; cycle++) begin
      hsel = 1'b1;
      htrans = (cycle % 2 == 0) ? 2'b00 : 2'b01;
      haddr = ADDR_TOLERANCE;
      hwrite = (cycle < 4);
      hsize = 3'd2;
      hwdata = 32'h5A;
      host_step(1);
      check(hreadyout === 1'b1 && hresp === 1'b0,
            $sformatf("%s transfer: expected hreadyout 1 and OKAY, seen hreadyout %b hresp %b",
                      htrans == 2'b00 ? "IDLE" : "BUSY", hreadyout, hresp));
    end
    hsel = 1'b0;
    htrans = 2'b00;
    for (int cycle = 0; cycle < 8; cycle++) begin
      host_step(1);
      check(hreadyout === 1'b1 && hresp === 1'b0, "no response after IDLE and BUSY transfers");
    end
    ahb_release();
    reg_expect(ADDR_TOLERANCE, 32'hFF, 32'h10, "IDLE and BUSY writes are not made");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_PARAMS, 32'h0);
    reg_write(ADDR_WINDOW_CYCLES, 32'hFFFF);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID is read-only");
    reg_expect(ADDR_PARAMS, 32'h3, 32'(replay_width), "PARAMS is read-only");
    reg_expect(ADDR_WINDOW_CYCLES, 32'hFFFF, 32'h0, "WINDOW_CYCLES is read-only");
    set_lms(16'h0ABC, 3, 5);
    reg_expect(ADDR_AMPLITUDE, 32'hFFFF, 32'h0ABC, "AMPLITUDE read back");
    reg_expect(ADDR_LMS_CONFIG, 32'h0F0F, 32'h0503, "LMS_CONFIG read back");
    set_lms(16'h1000, 6, 0);
    end_group();

    begin_group("hresetn in mid-traffic");
    window = make_window(50);
    train_window_simple(70, 7, window, burst);
    wait_banks_state(BANK_REPLAYING, BANK_FREE, 20000, "window replaying");
    pause_watcher();
    fork
      begin
        reg_access(1'b1, ADDR_TOLERANCE, 32'h20, value, status);
        check(status == AHB_ABANDONED || status == AHB_OKAY, "write in flight at hresetn");
      end
      begin
        host_step(2);
        host_reset_pulse(4);
        // transfers at the first two edges are ignored, the third is served
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = ADDR_TOLERANCE;
        hwrite = 1'b1;
        hsize = 3'd2;
        host_step(1);
        hwdata = 32'h33;
        haddr = ADDR_AMPLITUDE;
        host_step(1);
        hwdata = 32'h0777;
        haddr = ADDR_AMPLITUDE;
        hwrite = 1'b0;
        host_step(1);
        hsel = 1'b0;
        htrans = 2'b00;
        for (int wait_cycles = 0; wait_cycles < 40 && hreadyout !== 1'b1; wait_cycles++)
          host_step(1);
        check(hresp === 1'b0, "read at the third edge after hresetn: OKAY");
        check(hrdata == 32'h1000, $sformatf("read at the third edge after hresetn: AMPLITUDE expected 1000, seen %h", hrdata));
        host_step(1);
      end
    join
    reg_read(ADDR_TOLERANCE, value);
    check(value[7:0] == 8'h10 || value[7:0] == 8'h20,
          $sformatf("TOLERANCE after an abandoned write: expected 10 or 20, seen %h", value[7:0]));
    set_tolerance(16);
    reg_expect(ADDR_AMPLITUDE, 32'hFFFF, 32'h1000, "writes in the two edges after hresetn are not made");
    watch_paused = 1'b0;
    wait_trainings(1, 40000.0);
    end_group();

    begin_group("hresetn in each cycle of a transfer");
    previous = 32'h10;
    pause_watcher();
    for (int offset = 0; offset < 10; offset++) begin
      written = 32'h40 + offset;
      fork
        begin
          reg_access(1'b1, ADDR_TOLERANCE, written, value, status);
        end
        begin
          host_step(offset);
          host_reset_pulse(4);
        end
      join
      host_step(3);
      reg_read(ADDR_TOLERANCE, value);
      check(value[7:0] == previous[7:0] || value[7:0] == written[7:0],
            $sformatf("offset %0d: TOLERANCE expected %h or %h, seen %h", offset, previous[7:0], written[7:0], value[7:0]));
      previous = value;
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn");
    end
    set_tolerance(16);
    watch_paused = 1'b0;
    end_group();

    begin_group("hresetn leaves the core running");
    window = make_window(51);
    train_window_simple(71, 8, window, burst);
    wait_trainings(2, 40000.0);
    check_counters("hresetn");
    check_offers_settled("tap sets across hresetn");
    end_group();

    // The sweep runs while a window replays, which must finish as if nothing happened
    begin_group("hresetn of 4 cycles in each core cycle of a transfer");
    host_entry = random_entry();
    cache_commit(95, host_entry, from, to);
    window = make_window(52);
    train_window_simple(73, 10, window, burst);
    wait_banks_state(BANK_REPLAYING, BANK_FREE, 20000, "window replaying");
    pause_watcher();
    for (int word = 0; word < 6; word++) begin
      stage_words[word] = $urandom;
      reg_write(ADDR_STAGE + 16'(4 * word), stage_words[word]);
    end
    for (int offset = 0; offset < 32; offset++)
      host_reset_in_transfer(offset, offset % 3, stage_words, host_entry);
    set_tolerance(16);
    watch_paused = 1'b0;
    wait_trainings(3, 40000.0);
    check_counters("hresetn sweep");
    end_group();
  endtask

  // A TOLERANCE write, a STAGE read or a TAP_CMD commit in flight meets an hresetn of exactly
  // four hclk cycles, asserted in the middle of the given core cycle after the address phase.
  // Writes driven while hresetn is low and in the two hclk cycles after it rises go to STAGE 0
  // and must be ignored. The read at the third edge must return STAGE 5.
  task automatic host_reset_in_transfer(input int offset, input int kind, inout logic [31:0] stage_words [6],
                                        inout logic [191:0] host_entry);
    logic [31:0] value;
    logic [31:0] written;
    logic [191:0] staged;
    logic [191:0] entry;
    bit valid;
    int status;
    real asserted;
    string label;
    label = $sformatf("hresetn at cycle %0d of a %s", offset, kind == 0 ? "write" : kind == 1 ? "read" : "commit");
    written = 32'h20 + $urandom_range(95);
    if (kind == 2) begin
      staged = random_entry();
      for (int word = 0; word < 6; word++) begin
        stage_words[word] = staged[32 * word +: 32];
        reg_write(ADDR_STAGE + 16'(4 * word), stage_words[word]);
      end
      note_host_change($realtime);
    end
    fork
      begin
        case (kind)
          0: reg_access(1'b1, ADDR_TOLERANCE, written, value, status);
          1: reg_access(1'b0, ADDR_STAGE + 16'd16, 32'h0, value, status);
          default: reg_access(1'b1, ADDR_TAP_CMD, 32'd95 | 32'h100, value, status);
        endcase
        check(status == AHB_OKAY || status == AHB_ABANDONED,
              $sformatf("%s: expected OKAY or an abandoned transfer, seen response %0d", label, status));
        if (kind == 1 && status == AHB_OKAY)
          check(value == stage_words[4], $sformatf("%s: STAGE 4 expected %h, seen %h", label, stage_words[4], value));
      end
      begin
        @(ahb_address_driven);
        #(ahb_address_time - $realtime + (offset + 0.5) * core_period);
        hresetn = 1'b0;
        host_reset_epoch++;
        asserted = $realtime;
        @(posedge hclk);
        @(posedge hclk);
        #0.1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = ADDR_STAGE;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(posedge hclk);
        #0.1;
        hwdata = ~stage_words[0];
        hsel = 1'b0;
        htrans = 2'b00;
        #(asserted + 4.0 * HOST_PERIOD - $realtime);
        hresetn = 1'b1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = ADDR_STAGE;
        hwrite = 1'b1;
        @(posedge hclk);
        #0.1;
        hwdata = ~stage_words[0] ^ 32'h1;
        @(posedge hclk);
        #0.1;
        hwdata = ~stage_words[0] ^ 32'h2;
        haddr = ADDR_STAGE + 16'd20;
        hwrite = 1'b0;
        @(posedge hclk);
        #0.1;
        hsel = 1'b0;
        htrans = 2'b00;
        for (int wait_cycles = 0; wait_cycles < 40 && hreadyout !== 1'b1; wait_cycles++)
          host_step(1);
        check(hreadyout === 1'b1 && hresp === 1'b0 && hrdata == stage_words[5],
              $sformatf("%s: read at the third edge after hresetn: expected OKAY with %h, seen hreadyout %b hresp %b data %h",
                        label, stage_words[5], hreadyout, hresp, hrdata));
        host_step(1);
      end
    join

    reg_read(ADDR_TOLERANCE, value);
    if (kind == 0)
      check(value[7:0] == tolerance_model[7:0] || value[7:0] == written[7:0],
            $sformatf("%s: TOLERANCE expected %h or %h, seen %h", label, tolerance_model[7:0], written[7:0], value[7:0]));
    else
      check(value[7:0] == tolerance_model[7:0], $sformatf("%s: TOLERANCE expected %h, seen %h", label, tolerance_model[7:0], value[7:0]));
    tolerance_model = value[7:0];
    reg_expect(ADDR_STAGE, 32'hFFFF_FFFF, stage_words[0], {label, ": writes during and just after hresetn are ignored"});
    if (kind == 2) begin
      cache_read(95, entry, valid);
      check(valid && (entry == host_entry || entry == staged),
            $sformatf("%s: entry of ONU 95 expected %h or %h, seen %h valid %0d", label, host_entry, staged, entry, valid));
      host_entry = entry;
      for (int word = 0; word < 6; word++)
        stage_words[word] = entry[32 * word +: 32];
    end
  endtask

  // ALL RESETS TOGETHER
  task automatic all_resets_pulse();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    host_reset_epoch++;
    lanes_hold(1'b1);
    note_core_reset();
    fork
      begin
        repeat (32) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[0]);
        #0.1;
        lane_reset_n[0] = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[1]);
        #0.1;
        lane_reset_n[1] = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[2]);
        #0.1;
        lane_reset_n[2] = 1'b1;
      end
      begin
        repeat (8) @(posedge lane_clock[3]);
        #0.1;
        lane_reset_n[3] = 1'b1;
      end
    join
  endtask

  task automatic run_reset_all();
    int window;
    int burst;
    int status;
    int onu;
    real released;
    logic [31:0] value;

    power_up();
    begin_group("resets at minimum length from power-up");
    check_register_defaults("power-up");
    check_counters("power-up");
    end_group();

    begin_group("all resets in each cycle of a transfer");
    for (int offset = 0; offset < 30; offset++) begin
      if (offset % 6 == 0) begin
        burst = plan_burst(40, -1, 4'hF, 60.0, 40);
      end
      random_core_state(onu);
      while (ahb_busy())
        @(posedge hclk);
      fork
        begin
          reg_access(offset % 2 == 0, ADDR_TOLERANCE, 32'h40 + offset, value, status);
        end
        begin
          core_step(offset + 1);
          all_resets_pulse();
          released = $realtime;
        end
      join
      first_access_after_core_reset(released, $sformatf("resets together at offset %0d", offset));
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("ID after resets at offset %0d", offset));
      reg_expect(ADDR_TOLERANCE, 32'hFF, 32'h10, $sformatf("TOLERANCE cleared at offset %0d", offset));
      reg_expect(ADDR_STATUS, 32'h770, 32'h0, $sformatf("banks free at offset %0d", offset));
      reg_expect(ADDR_COUNTER + 16'(4 * GRANTS_MISSED), 32'hFFFF, 32'h0, "counter cleared");
      core_reset_checks($sformatf("resets together at offset %0d", offset), onu, 1'b0);
    end
    end_group();

    begin_group("all resets together across a Gray pointer step");
    cancel_future_bursts();
    for (int position = 0; position < 7; position++) begin
      lock_lanes(1);
      random_core_state(onu);
      wait_gray_step(position % 4, position);
      all_resets_now(released);
      first_access_after_core_reset(released, $sformatf("resets together at step position %0d", position));
      core_reset_checks($sformatf("resets together at step position %0d", position), onu, 1'b1);
    end
    end_group();

    begin_group("operation after resets together");
    queue_flush_word();
    cancel_future_bursts();
    watch_trainings = 1'b1;
    lock_lanes(1);
    window = make_window(60);
    train_window_simple(72, 3, window, burst);
    wait_trainings(1, 40000.0);
    check_register_defaults_light();
    loose_count[WINDOWS_DISCARDED] = 1'b1;
    check_counters("after resets together");
    check_offers_settled("tap sets after resets together");
    end_group();
  endtask

  task automatic check_register_defaults_light();
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    reg_expect(ADDR_AMPLITUDE, 32'hFFFF, 32'h1000, "AMPLITUDE");
    reg_expect(ADDR_TOLERANCE, 32'hFF, 32'h10, "TOLERANCE");
  endtask
  // GRANT PAIRING AND TAP SETS
  task automatic overflow_round(input int first_onu, input int first_tag, input int trainings_in_round,
                                input bit expect_first_offer);
    int grant;
    int start;
    // starts far ahead, so nothing pairs before the flush
    for (int index = 0; index < 9; index++) begin
      start = (frame_timer + 30000 + 300 * index) % FRAME_CYCLES;
      drive_grant(first_onu + index, (first_tag + index) % 16, start, 600, index < trainings_in_round,
                  expect_first_offer && index == 0, grant);
      if (index == 0)
        core_step(30);
    end
    for (int index = 0; index < trainings_in_round; index++)
      void'(queue_window((first_tag + index) % 16, -1, -1));
    expected_count[WINDOWS_DISCARDED] += trainings_in_round;
  endtask

`ifdef TAP_ZERO
  // tap_ready is held low, so the first offer is still up when an overflow flushes the queue,
  // which drops it without counting it late. The second is up when a grant_frame pulse ends
  // the frame, which opens its grant's window: the offer is withdrawn as late, and the grant
  // is retired as missed in the next cycle.
  task automatic tap_sets_ended_by_grants();
    int grant;
    int withdrawn_before;
    tap_ready_percent = 0;
    withdrawn_before = withdrawals;
    overflow_round(150, 0, 0, 1'b1);
    core_step(10);
    check(withdrawals == withdrawn_before + 1, "tap set of ONU 150 dropped by the overflow");
    reg_write(ADDR_STICKY, 32'h10);
    check_counters("tap set dropped by the overflow");

    grant_frame = 1'b1;
    core_step(1);
    grant_frame = 1'b0;
    drive_grant(160, 0, 2000, 40, 1'b0, 1'b1, grant);
    wait_offer_open(40);
    check(offer_open, "tap set of ONU 160 offered");
    grant_frame = 1'b1;
    core_step(1);
    grant_frame = 1'b0;
    expected_count[TAP_LATE]++;
    expected_count[GRANTS_MISSED]++;
    core_step(10);
    check(withdrawals == withdrawn_before + 2, "tap set of ONU 160 withdrawn at the frame restart");
    tap_ready_percent = 100;
    check_counters("tap set withdrawn at the frame restart");
    check_offers_settled("tap sets ended by their grants");
  endtask
`endif

  task automatic run_grants();
    int window [8];
    int burst;
    int burst_first_train;
    int burst_extra;
    int burst_silent;
    int burst_third;
    int burst_a;
    int burst_b;
    int burst_c;
    int grant;
    int grant_b;
    int grant_c;
    int pulse_cycles;
    int start;
    int offer;
    int job;
    int adjacent;
    real marker_time;
    training_t item;
    logic [31:0] value;

    power_up();
    watch_trainings = 1'b1;
    tap_ready_percent = 100;
    lock_lanes(1);
    for (int index = 0; index < 8; index++)
      window[index] = make_window(70 + index);

    begin_group("DR1 silent ONU and extra marker");
    burst_first_train = plan_burst(560, window[0], 4'hF, 400.0, 48);
    grant_burst(burst_first_train, 5, 15, 1'b1, grant);
    burst_extra = plan_burst(40, -1, 4'hF, 0.0, 100);
    burst_silent = plan_silent_burst(40, 0.0, 160);
    grant_burst(burst_silent, 7, 0, 1'b1, grant);
    burst_third = plan_burst(540, window[1], 4'hF, 0.0, 48);
    grant_burst(burst_third, 9, 5, 1'b1, grant);
    void'(queue_window(15, window[0], burst_first_train));
    void'(queue_window(0, window[2], -1));
    void'(queue_window(5, window[1], burst_third));
    item = new_training(5, window[0], "DR1 ONU 5 tag 15");
    trainings.push_back(item);
    item = new_training(9, window[1], "DR1 ONU 9 tag 5");
    trainings.push_back(item);
    banks_busy = 2;
    expected_count[GRANTS_MISSED]++;
    expected_count[WINDOWS_DISCARDED]++;
    wait_trainings(2, 60000.0);
    check(burst_marker_time[burst_extra] != 0.0, "extra marker seen");
    check_counters("DR1 first part");
    // later grants of the trained ONUs push the trained taps
    burst = plan_burst(40, -1, 4'hF, 300.0, 60);
    grant_burst(burst, 5, 1, 1'b0, grant);
    burst = plan_burst(40, -1, 4'hF, 0.0, 60);
    grant_burst(burst, 9, 2, 1'b0, grant);
    wait_burst_done(burst, 4000);
    check_offers_settled("tap sets of ONUs 1, 5, 7, 9, 5, 9");
    end_group();

    begin_group("DR1 grant queue overflow");
    overflow_round(110, 1, 2, 1'b1);
    core_step(40);
    reg_expect(ADDR_STICKY, 32'h1F, 32'h10, "GRANT_OVERFLOW set");
    check(offer_expect.size() == 0, "first queued grant was offered before the flush");
    burst = plan_burst(530, window[3], 4'hF, 400.0, 48);
    grant_burst(burst, 11, 3, 1'b1, grant);
    void'(queue_window(3, window[3], burst));
    item = new_training(11, window[3], "ONU 11 after the overflow");
    trainings.push_back(item);
    banks_busy++;
    wait_trainings(3, 40000.0);
    reg_write(ADDR_STICKY, 32'h10);
    reg_expect(ADDR_STICKY, 32'h1F, 32'h00, "GRANT_OVERFLOW cleared");
    // more flushes of training grants move the sequence counter past its wrap
    overflow_round(120, 4, 9, 1'b1);
    core_step(300);
    overflow_round(130, 13, 9, 1'b1);
    core_step(300);
    overflow_round(140, 6, 9, 1'b1);
    while (decoder_jobs.size() > 0 || decoder_busy)
      core_step(50);
    reg_write(ADDR_STICKY, 32'h10);
    check_counters("after overflows");
    end_group();

    begin_group("tags 15 then 0 and 5 then 3");
    wait_banks_state(BANK_FREE, BANK_FREE, 20000, "banks free");
    burst_a = plan_burst(520, window[4], 4'hF, 400.0, 48);
    grant_burst(burst_a, 12, 15, 1'b1, grant);
    burst_b = plan_burst(520, window[5], 4'hF, 0.0, 48);
    grant_burst(burst_b, 13, 0, 1'b1, grant);
    void'(queue_window(0, window[5], burst_b));
    item = new_training(13, window[5], "tag 0 after a missing tag 15 window");
    trainings.push_back(item);
    banks_busy++;
    expected_count[BANK_DROPS]++;
    wait_trainings(4, 40000.0);
    burst_a = plan_burst(520, window[6], 4'hF, 400.0, 48);
    grant_burst(burst_a, 14, 5, 1'b1, grant);
    burst_b = plan_burst(520, window[7], 4'hF, 0.0, 48);
    grant_burst(burst_b, 15, 3, 1'b1, grant);
    void'(queue_window(3, window[7], burst_b));
    item = new_training(15, window[7], "tag 3 after a missing tag 5 window");
    trainings.push_back(item);
    banks_busy++;
    expected_count[BANK_DROPS]++;
    wait_trainings(5, 40000.0);
    wait_banks_state(BANK_FREE, BANK_FREE, 2000, "both banks free after the drops");
    check_counters("sequence rule");
    end_group();

    begin_group("tap sets wait for the previous burst");
    burst_a = plan_burst(40, -1, 4'hF, 400.0, 38);
    grant_burst(burst_a, 20, 0, 1'b0, grant);
    burst_b = plan_burst(40, -1, 4'hF, 0.0, 60);
    grant_burst(burst_b, 21, 0, 1'b0, grant_b);
    wait_burst_done(burst_b, 4000);
    offer = -1;
    for (int index = 0; index < offer_count; index++) begin
      if (offer_grant[index] == grant_b)
        offer = index;
    end
    check(offer >= 0, "second grant offered");
    if (offer >= 0)
      check(offer_start[offer] > burst_last_time[burst_a],
            $sformatf("second set offered at %0.1f ns, first burst ended at %0.1f ns", offer_start[offer], burst_last_time[burst_a]));
    // a burst that follows the previous one at once leaves no time for its set
    burst_a = plan_burst(40, -1, 4'hF, 400.0, 3);
    grant_burst(burst_a, 22, 0, 1'b0, grant);
    burst_b = plan_burst(40, -1, 4'hF, 0.0, 60);
    grant_burst(burst_b, 23, 0, 1'b0, grant_b);
    offer_late_allowed[grant_b] = 1'b1;
    expected_count[TAP_LATE]++;
    wait_burst_done(burst_b, 4000);
    // a set not taken by the time its window opens is withdrawn
    tap_ready_percent = 0;
    burst_c = plan_burst(40, -1, 4'hF, 400.0, 60);
    grant_burst(burst_c, 24, 0, 1'b0, grant_c);
    offer_late_allowed[grant_c] = 1'b1;
    expected_count[TAP_LATE]++;
    wait_burst_done(burst_c, 4000);
    tap_ready_percent = 100;
    check(withdrawals == 1, $sformatf("withdrawn tap sets: expected 1, seen %0d", withdrawals));
    check_counters("tap set timing");
    end_group();

    // A grant_length of 0 gives a burst without words, so it has ended by the cycle
    // after its marker pairs. The next set must then be offered before its window opens.
    begin_group("zero-length grant");
    burst_a = plan_burst(1, -1, 4'hF, 400.0, 60);
    burst_b = plan_burst(40, -1, 4'hF, 0.0, 60);
    grant_burst_length(burst_a, 33, 0, 1'b0, 0, grant);
    grant_burst(burst_b, 34, 0, 1'b0, grant_b);
    wait_burst_done(burst_b, 4000);
    offer = -1;
    for (int index = 0; index < offer_count; index++) begin
      if (offer_grant[index] == grant_b)
        offer = index;
    end
    check(offer >= 0, "set after the zero-length burst offered");
    if (offer >= 0)
      check(offer_taken[offer] && offer_start[offer] < burst_marker_time[burst_b] - tolerance_model * core_period,
            $sformatf("set after the zero-length burst offered at %0.1f ns, window of its grant opened at %0.1f ns",
                      offer_start[offer], burst_marker_time[burst_b] - tolerance_model * core_period));
    check_counters("zero-length grant");
    end_group();

    // A one-word burst followed at once by an ungranted marker, which must not pair
    // with the next grant in the cycle in which that grant becomes the oldest. The
    // two markers meet in consecutive cycles only on some lane phases, so the case
    // is repeated until they do.
    begin_group("marker in the cycle after a pairing");
    adjacent = 0;
    for (int attempt = 0; attempt < 6 && adjacent == 0; attempt++) begin
      burst_a = plan_burst(1, -1, 4'hF, 400.0, 0);
      burst_b = plan_burst(40, -1, 4'hF, 0.0, 300);
      burst_c = plan_burst(40, -1, 4'hF, 0.0, 60);
      grant_burst(burst_a, 25, 0, 1'b0, grant);
      grant_burst(burst_c, 26, 0, 1'b0, grant_c);
      wait_burst_done(burst_c, 4000);
      check(burst_marker_time[burst_a] != 0.0 && burst_marker_time[burst_b] != 0.0 && burst_marker_time[burst_c] != 0.0,
            "three markers seen");
      if (burst_marker_time[burst_b] - burst_marker_time[burst_a] < 1.5 * core_period)
        adjacent++;
    end
    check(adjacent > 0, "bench: no marker came in the cycle after a paired one");
    check_counters("marker after a pairing");
    check_offers_settled("tap sets around adjacent markers");
    end_group();

    // The window of the second grant opens during the first burst, so its set is late.
    // A lower TOLERANCE then closes the window before the burst ends, and the set
    // must not be offered after all.
    begin_group("late set after its window closes again");
    set_tolerance(255);
    burst_a = plan_burst(400, -1, 4'hF, 400.0, 60);
    burst_b = plan_burst(40, -1, 4'hF, 0.0, 60);
    grant_burst(burst_a, 27, 0, 1'b0, grant);
    grant_burst(burst_b, 28, 0, 1'b0, grant_b);
    offer_late_allowed[grant_b] = 1'b1;
    expected_count[TAP_LATE]++;
    marker_time = burst_predicted_time(burst_b);
    while (core_edge_time < marker_time - 200.0)
      core_step(1);
    set_tolerance(16);
    check(burst_words[burst_a] > 0 && burst_release_time[burst_a] == 0.0, "bench: TOLERANCE written during the first burst");
    wait_burst_done(burst_b, 4000);
    for (int index = 0; index < offer_count; index++) begin
      if (offer_grant[index] == grant_b)
        check(1'b0, $sformatf("tap set for ONU 28 offered at %0.1f ns after it was counted late", offer_start[index]));
    end
    check_counters("late set");
    end_group();

    begin_group("frame start between grant and burst");
    // grant_frame restarts the timer 200 cycles before the marker, the start names the next frame
    burst_a = plan_burst(40, -1, 4'hF, 800.0, 150);
    marker_time = burst_predicted_time(burst_a);
    start = 200;
    drive_grant(30, 0, start, 40, 1'b0, 1'b1, grant);
    burst_grant[burst_a] = grant;
    grant_burst_of[grant] = burst_a;
    burst_b = plan_burst(40, -1, 4'hF, 0.0, 60);
    while (core_edge_time + core_period < marker_time - (start + 1) * core_period)
      core_step(1);
    // a second grant in the pulse cycle uses the old frame for its target
    pulse_cycles = $rtoi((burst_predicted_time(burst_b) - core_edge_time) / core_period + 0.5);
    grant_frame = 1'b1;
    drive_grant(31, 0, pulse_cycles - 1, 40, 1'b0, 1'b1, grant_b);
    burst_grant[burst_b] = grant_b;
    grant_burst_of[grant_b] = burst_b;
    grant_frame = 1'b0;
    wait_burst_done(burst_b, 4000);
    check(burst_marker_time[burst_a] != 0.0 && burst_marker_time[burst_b] != 0.0, "both bursts seen");
    check_counters("frame start");
    end_group();

    begin_group("rejected start and counter clear");
    drive_grant(32, 0, 125000 + $urandom_range(5000), 40, 1'b0, 1'b0, grant);
    expected_count[GRANTS_MISSED]++;
    core_step(10);
    check_counters("rejected start");
    for (int index = 0; index < COUNTERS; index++) begin
      reg_write(ADDR_COUNTER + 16'(4 * index), $urandom);
      reg_expect(ADDR_COUNTER + 16'(4 * index), 32'hFFFF, 32'h0, $sformatf("%s cleared by a write", counter_name[index]));
    end
    check_offers_settled("every offer accounted");
    end_group();
`ifdef TAP_ZERO

    begin_group("tap sets ended by their grants");
    tap_sets_ended_by_grants();
    end_group();
`endif
  endtask

  // DECODER STREAM
  task automatic run_decoder();
    int window [10];
    int burst;
    int burst_b;
    int burst_c;
    int grant;
    int waited;
    int trained;
    training_t item;
    logic [31:0] value;

    power_up();
    watch_trainings = 1'b1;
    tap_ready_percent = 90;
    decoder_gap_percent = 30;
    lock_lanes(1);
    for (int index = 0; index < 10; index++)
      window[index] = make_window(100 + index);
    trained = 0;

    begin_group("windows of skipped bursts");
    reg_write(ADDR_CONTROL, 32'h0);
    burst = plan_burst(520, window[0], 4'hF, 400.0, 48);
    grant_burst(burst, 20, 1, 1'b1, grant);
    void'(queue_window(1, window[0], burst));
    wait_burst_done(burst, 4000);
    reg_write(ADDR_CONTROL, 32'h1);
    burst = plan_burst(300, window[0], 4'hF, 400.0, 48);
    grant_burst(burst, 20, 2, 1'b1, grant);
    void'(queue_window(2, window[0], burst));
    wait_burst_done(burst, 4000);
    core_step(600);
    expected_count[BURSTS_SKIPPED] += 2;
    expected_count[WINDOWS_DISCARDED] += 2;
    check_counters("skipped bursts");
    expect_banks(BANK_FREE, BANK_FREE, "no bank taken");
    end_group();

    begin_group("both banks busy");
    burst = plan_burst(520, window[1], 4'hF, 400.0, 48);
    grant_burst(burst, 21, 3, 1'b1, grant);
    burst_b = plan_burst(520, window[2], 4'hF, 0.0, 48);
    grant_burst(burst_b, 22, 4, 1'b1, grant);
    burst_c = plan_burst(520, window[3], 4'hF, 0.0, 48);
    grant_burst(burst_c, 23, 5, 1'b1, grant);
    decoder_hold = 1'b1;
    void'(queue_window(3, window[1], burst));
    void'(queue_window(4, window[2], burst_b));
    void'(queue_window(5, window[3], burst_c));
    wait_burst_done(burst_c, 6000);
    expect_banks(BANK_CAPTURED, BANK_CAPTURED, "both banks captured");
    decoder_hold = 1'b0;
    item = new_training(21, window[1], "bank 0 of three bursts");
    trainings.push_back(item);
    item = new_training(22, window[2], "bank 1 of three bursts");
    trainings.push_back(item);
    banks_busy = 2;
    trained = trained + 2;
    expected_count[BURSTS_SKIPPED]++;
    expected_count[WINDOWS_DISCARDED]++;
    wait_trainings(1, 30000.0);
    end_group();

    begin_group("short and long windows");
    burst = plan_burst(520, window[4], 4'hF, 400.0, 48);
    grant_burst(burst, 24, 6, 1'b1, grant);
    void'(queue_odd_window(6, window[4], burst, 101, 100));
    expected_count[BANK_DROPS]++;
    expected_count[WINDOWS_DISCARDED]++;
    wait_trainings(2, 30000.0);
    wait_banks_state(BANK_FREE, BANK_FREE, 4000, "short window frees its bank");
    burst = plan_burst(520, window[5], 4'hF, 400.0, 48);
    grant_burst(burst, 25, 7, 1'b1, grant);
    void'(queue_odd_window(7, window[5], burst, 300, 299));
    expected_count[BANK_DROPS]++;
    expected_count[WINDOWS_DISCARDED]++;
    wait_burst_done(burst, 4000);
    while (decoder_jobs.size() > 0 || decoder_busy)
      core_step(20);
    core_step(20);
    expect_banks(BANK_FREE, BANK_FREE, "long window frees its bank");
    check_counters("short and long windows");
    end_group();

    begin_group("missing window");
    burst = plan_burst(520, window[6], 4'hF, 400.0, 48);
    grant_burst(burst, 26, 8, 1'b1, grant);
    burst_b = plan_burst(520, window[7], 4'hF, 0.0, 48);
    grant_burst(burst_b, 27, 9, 1'b1, grant);
    void'(queue_window(9, window[7], burst_b));
    item = new_training(27, window[7], "window after a missing one");
    trainings.push_back(item);
    banks_busy = 1;
    trained++;
    expected_count[BANK_DROPS]++;
    wait_trainings(trained, 30000.0);
    end_group();

    begin_group("decoder timeout");
    reg_write(ADDR_DEC_TIMEOUT, 32'h8);
    burst = plan_burst(520, window[8], 4'hF, 400.0, 48);
    grant_burst(burst, 28, 10, 1'b1, grant);
    wait_burst_done(burst, 4000);
    expect_banks(BANK_CAPTURED, BANK_FREE, "captured before the timeout");
    core_step(220);
    expect_banks(BANK_FREE, BANK_FREE, "freed by the timeout");
    expected_count[BANK_DROPS]++;
    void'(queue_window(10, window[8], -1));
    expected_count[WINDOWS_DISCARDED]++;
    reg_write(ADDR_DEC_TIMEOUT, 32'h0);
    burst = plan_burst(520, window[8], 4'hF, 400.0, 48);
    grant_burst(burst, 28, 11, 1'b1, grant);
    wait_burst_done(burst, 4000);
    core_step(3000);
    expect_banks(BANK_CAPTURED, BANK_FREE, "no timeout at DEC_TIMEOUT 0");
    void'(queue_odd_window(11, window[8], -1, 50, 49));
    expected_count[BANK_DROPS]++;
    expected_count[WINDOWS_DISCARDED]++;
    core_step(200);
    reg_write(ADDR_DEC_TIMEOUT, 32'hFFFF);
    expect_banks(BANK_FREE, BANK_FREE, "short window frees the waiting bank");
    check_counters("timeout");
    end_group();

    begin_group("capture abandoned");
    burst = plan_burst(560, window[9], 4'hF, 400.0, 48);
    burst_break_index[burst] = 300;
    burst_break_mask[burst] = 4'b0011;
    grant_burst(burst, 29, 12, 1'b1, grant);
    core_step(1200);
    expected_count[LOCK_LOSSES]++;
    expected_count[BURSTS_SKIPPED]++;
    expect_banks(BANK_FREE, BANK_FREE, "loss of lock frees the bank");
    burst = plan_burst(40, -1, 4'hF, 300.0, 48);
    grant_burst(burst, 2, 0, 1'b0, grant);
    wait_burst_done(burst, 4000);
    void'(queue_window(12, window[9], -1));
    expected_count[WINDOWS_DISCARDED]++;
    // a marker at word 300 of a capture
    burst = plan_burst(300, window[9], 4'hF, 400.0, 0);
    grant_burst_length(burst, 29, 13, 1'b1, 560, grant);
    burst_b = plan_burst(40, -1, 4'hF, 0.0, 60);
    wait_burst_done(burst_b, 4000);
    core_step(100);
    expected_count[BURSTS_SKIPPED]++;
    expect_banks(BANK_FREE, BANK_FREE, "an early marker frees the bank");
    void'(queue_window(13, window[9], -1));
    expected_count[WINDOWS_DISCARDED]++;
    core_step(600);
    check_counters("abandoned captures");
    end_group();

    begin_group("core reset in mid-window");
    burst = plan_burst(520, window[1], 4'hF, 400.0, 48);
    grant_burst(burst, 30, 14, 1'b1, grant);
    decoder_stop_at = 140;
    decoder_stop_job = queue_window(14, window[1], burst);
    wait_burst_done(burst, 4000);
    while (!(decoder_busy && decoder_word == 140 && decoder_job.id == decoder_stop_job))
      core_step(4);
    watch_trainings = 1'b0;
    core_reset_pulse(40);
    core_step(3);
    cancel_future_bursts();
    lock_lanes(1);
    // a new capture waits with the tag of the word that resumes the old window
    burst = plan_burst(520, window[2], 4'hF, 400.0, 48);
    grant_burst(burst, 31, 0, 1'b1, grant);
    wait_burst_done(burst, 4000);
    check(decoder_busy && decoder_jobs.size() == 0, "the rest of the window waits");
    // the resumed word carries the tag of the waiting bank, which must not take it
    decoder_tag_word = 140;
    decoder_tag_value = 0;
    decoder_stop_at = -1;
    while (decoder_busy)
      core_step(4);
    decoder_tag_word = -1;
    core_step(100);
    expect_banks(BANK_CAPTURED, BANK_FREE, "bank still waits after the old window's rest");
    void'(queue_window(0, window[2], -1));
    item = new_training(31, window[2], "window after a core reset in mid-window");
    trainings.push_back(item);
    banks_busy = 1;
    watch_trainings = 1'b1;
    wait_trainings(trained + 1, 30000.0);
    loose_count[WINDOWS_DISCARDED] = 1'b1;
    check_counters("after the reset in mid-window");
    check_offers_settled("tap sets");
    end_group();
  endtask
  // TAP CACHE
  bit  commit_command_started = 1'b0;
  real commit_command_time = 0.0;

  // Stages an entry and commits it once the given time is reached, holding the bus throughout
  task automatic cache_commit_at(input int onu, input logic [191:0] entry, input real moment,
                                 output real from, output real to);
    logic [31:0] value;
    int status;
    ahb_acquire();
    for (int word = 0; word < 6; word++) begin
      ahb_raw(1'b1, ADDR_STAGE + 16'(4 * word), entry[32 * word +: 32], 3'd2, value, status);
      check(status == AHB_OKAY, "STAGE write");
    end
    stage_model = entry;
    while ($realtime < moment)
      @(posedge hclk);
    commit_command_started = 1'b1;
    commit_command_time = $realtime;
    note_host_change($realtime);
    cache_event(onu, 1'b1, entry, $realtime, $realtime + 80.0);
    ahb_raw(1'b1, ADDR_TAP_CMD, 32'(onu) | 32'h100, 3'd2, value, status);
    check(status == AHB_OKAY, $sformatf("TAP_CMD commit for ONU %0d", onu));
    from = ahb_last_start;
    to = ahb_last_end;
    commit_command_started = 1'b0;
    ahb_release();
  endtask

  function automatic logic [191:0] random_entry();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic wait_replaying(input int bank, output real seen);
    int state0;
    int state1;
    bit locked;
    int polls;
    polls = 0;
    forever begin
      read_bank_states(state0, state1, locked);
      if ((bank == 0 ? state0 : state1) == BANK_REPLAYING || polls > 2000)
        break;
      polls++;
    end
    check(polls <= 2000, "window starts its replay");
    seen = $realtime;
  endtask

  task automatic run_cache();
    logic [191:0] entry;
    logic [191:0] value_entry;
    logic [191:0] committed [8];
    logic [191:0] diagonal [16];
    logic [191:0] previous_entry;
    logic [159:0] defaults;
    logic [31:0] value;
    bit valid;
    bit expected_valid;
    bit ambiguous;
    int window [4];
    int burst;
    int grant;
    int ignored;
    int missed;
    int status;
    real from;
    real to;
    real replay_seen;
    real writeback_seen;
    real target;
    training_t item;

    power_up();
    watch_trainings = 1'b1;
    tap_ready_percent = 100;
    lock_lanes(1);
    for (int index = 0; index < 4; index++)
      window[index] = make_window(200 + index);
    missed = 0;

    begin_group("TAP_CMD commit, read, invalidate");
    for (int onu = 40; onu < 48; onu++) begin
      committed[onu - 40] = random_entry();
      cache_commit(onu, committed[onu - 40], from, to);
    end
    for (int onu = 40; onu < 48; onu++) begin
      cache_read(onu, entry, valid);
      check(entry == committed[onu - 40] && valid,
            $sformatf("ONU %0d read back: expected %h valid 1, seen %h valid %0d", onu, committed[onu - 40], entry, valid));
    end
    cache_invalidate(41);
    cache_read(41, entry, valid);
    check(entry == {32'h0, RESET_DEFAULT_TAPS} && !valid,
          $sformatf("invalidated ONU 41: expected defaults with count 0, seen %h valid %0d", entry, valid));
    reg_write(ADDR_TAP_CMD, 32'h0000_032A);
    cache_read(42, entry, valid);
    check(entry == committed[2] && valid, "op 3 changes nothing");
    defaults = {$urandom, $urandom, $urandom, $urandom, $urandom};
    for (int word = 0; word < 5; word++)
      reg_write(ADDR_DEFAULT_TAPS + 16'(4 * word), defaults[32 * word +: 32]);
    default_taps_model = defaults;
    for (int onu = 0; onu < 256; onu++) begin
      if (onu < 40 || onu == 41 || onu >= 48)
        history_push(onu, defaults, $realtime, $realtime);
    end
    cache_read(41, entry, valid);
    check(entry == {32'h0, defaults} && !valid, $sformatf("programmed defaults: expected %h, seen %h", defaults, entry[159:0]));
    for (int word = 0; word < 6; word++) begin
      value = $urandom;
      reg_write(ADDR_STAGE + 16'(4 * word), value);
      reg_expect(ADDR_STAGE + 16'(4 * word), 32'hFFFF_FFFF, value, "STAGE read back");
    end
    burst = plan_burst(40, -1, 4'hF, 300.0, 60);
    grant_burst(burst, 43, 0, 1'b0, grant);
    burst = plan_burst(40, -1, 4'hF, 0.0, 60);
    grant_burst(burst, 41, 0, 1'b0, grant);
    wait_burst_done(burst, 4000);
    check_offers_settled("pushed sets of a valid and an invalid ONU");
    end_group();

    // One ONU of each group of 16 is committed and every valid bit is read, then an ONU
    // of another group with the same low nibble is invalidated, so that a valid bit
    // which follows a wrong group or a wrong low nibble shows
    begin_group("valid bits of every ONU group");
    for (int group = 0; group < 16; group++) begin
      diagonal[group] = random_entry();
      cache_commit(17 * group, diagonal[group], from, to);
    end
    for (int onu = 0; onu < 256; onu++) begin
      cache_at(onu, $realtime, value_entry, expected_valid, ambiguous);
      cache_valid(onu, valid);
      if (!ambiguous && valid != expected_valid)
        check(1'b0, $sformatf("valid bit of ONU %0d after the commits: expected %0d, seen %0d", onu, expected_valid, valid));
    end
    for (int group = 0; group < 16; group++)
      cache_invalidate(16 * ((group + 1) % 16) + group);
    for (int group = 0; group < 16; group++) begin
      cache_read(17 * group, entry, valid);
      check(entry == diagonal[group] && valid,
            $sformatf("ONU %0d after invalidating ONU %0d: expected %h valid 1, seen %h valid %0d",
                      17 * group, 16 * ((group + 1) % 16) + group, diagonal[group], entry, valid));
    end
    cache_read(16, entry, valid);
    check(entry == {32'h0, defaults} && !valid,
          $sformatf("invalidated ONU 16: expected defaults with count 0, seen %h valid %0d", entry, valid));
    end_group();

    begin_group("DR3 grant in the first cycle after core reset");
    watch_trainings = 1'b0;
    core_reset_pulse(32);
    burst = plan_burst(540, window[0], 4'hF, 500.0, 48);
    drive_grant(41, 1, 300, 64, 1'b1, 1'b0, ignored);
    drive_grant(42, 2, 300, 64, 1'b1, 1'b0, ignored);
    grant_burst(burst, 40, 0, 1'b1, grant);
    queue_flush_word();
    void'(queue_window(0, window[0], burst));
    item = new_training(40, window[0], "ONU 40 from defaults after core reset");
    trainings.push_back(item);
    banks_busy = 1;
    core_step(40);
    check(offer_count > 0 && offer_onu[offer_count - 1] == 40 && offer_data[offer_count - 1] == RESET_DEFAULT_TAPS,
          "first grant after core reset pushes DEFAULT_TAPS");
    watch_trainings = 1'b1;
    wait_trainings(1, 40000.0);
    for (int onu = 41; onu < 48; onu++) begin
      cache_read(onu, entry, valid);
      check(!valid && entry == {32'h0, RESET_DEFAULT_TAPS}, $sformatf("ONU %0d after core reset: seen %h valid %0d", onu, entry, valid));
    end
    end_group();

    begin_group("DR4 commit against a grant");
    previous_entry = {32'h0, RESET_DEFAULT_TAPS};
    for (int offset = -8; offset < 28; offset++) begin
      entry = random_entry();
      target = $realtime + 300.0;
      fork
        begin
          cache_commit_at(44, entry, target, from, to);
        end
        begin
          while (core_edge_time + core_period < target + offset * core_period)
            core_step(1);
          drive_grant(44, 0, (frame_timer + 60) % FRAME_CYCLES, 40, 1'b0, 1'b1, grant);
        end
      join
      missed++;
      core_step(100);
      check(offer_count > 0 && offer_onu[offer_count - 1] == 44, "grant for ONU 44 offered");
      if (offer_count > 0 && grant_time[grant] > to + core_period && offer_data[offer_count - 1] != entry[159:0])
        check(1'b0, $sformatf("offset %0d: grant after the commit pushed %h, expected the committed %h",
                              offset, offer_data[offer_count - 1], entry[159:0]));
      if (offer_count > 0 && offer_start[offer_count - 1] < from && offer_data[offer_count - 1] == entry[159:0])
        check(1'b0, $sformatf("offset %0d: set offered before the commit already holds it", offset));
      verify_offers();
    end
    expected_count[GRANTS_MISSED] += missed;
    missed = 0;
    end_group();

    // The tap-set read has priority, so a commit that meets it waits a cycle and
    // must still land in its own ONU
    begin_group("commit against a grant of another ONU");
    for (int offset = -8; offset < 28; offset++) begin
      entry = random_entry();
      target = $realtime + 300.0;
      fork
        begin
          cache_commit_at(46, entry, target, from, to);
        end
        begin
          while (core_edge_time + core_period < target + offset * core_period)
            core_step(1);
          drive_grant(47, 0, (frame_timer + 60) % FRAME_CYCLES, 40, 1'b0, 1'b1, grant);
        end
      join
      missed++;
      core_step(100);
      check(offer_count > 0 && offer_onu[offer_count - 1] == 47, "grant for ONU 47 offered");
      if (offer_count > 0 && offer_data[offer_count - 1] != RESET_DEFAULT_TAPS)
        check(1'b0, $sformatf("offset %0d: ONU 47 pushed %h, expected DEFAULT_TAPS", offset, offer_data[offer_count - 1]));
      verify_offers();
    end
    cache_read(46, value_entry, valid);
    check(value_entry == entry && valid, $sformatf("ONU 46 after the last commit: expected %h valid 1, seen %h valid %0d",
                                                   entry, value_entry, valid));
    cache_read(47, value_entry, valid);
    check(value_entry == {32'h0, RESET_DEFAULT_TAPS} && !valid,
          $sformatf("ONU 47 never committed: expected defaults with count 0, seen %h valid %0d", value_entry, valid));
    expected_count[GRANTS_MISSED] += missed;
    missed = 0;
    end_group();

    begin_group("DR4 commit against a write-back");
    committed[0] = random_entry();
    committed[0][175:160] = 16'd100;
    cache_commit(45, committed[0], from, to);
    burst = plan_burst(530, window[1], 4'hF, 400.0, 48);
    grant_burst(burst, 45, 1, 1'b1, grant);
    void'(queue_window(1, window[1], burst));
    item = new_training(45, window[1], "ONU 45 with a commit during its replay");
    trainings.push_back(item);
    banks_busy++;
    wait_replaying(0, replay_seen);
    // a grant while the window replays gets the older cached taps
    drive_grant(45, 2, (frame_timer + 60) % FRAME_CYCLES, 40, 1'b0, 1'b1, grant);
    missed++;
    core_step(40);
    check(offer_count > 0 && offer_data[offer_count - 1] == committed[0][159:0], "grant during the replay gets the cached taps");
    core_step(400);
    committed[1] = random_entry();
    cache_commit(45, committed[1], from, to);
    wait_trainings(2, 30000.0);
    writeback_seen = last_writeback_time;
    committed[2] = random_entry();
    cache_commit(45, committed[2], from, to);
    cache_read(45, entry, valid);
    check(entry == committed[2] && valid, "commit after the write-back wins");
    // the next window starts from the commit and meets a commit near its write-back
    burst = plan_burst(530, window[2], 4'hF, 400.0, 48);
    grant_burst(burst, 45, 3, 1'b1, grant);
    void'(queue_window(3, window[2], burst));
    committed[3] = random_entry();
    item = new_training(45, window[2], "ONU 45 with a commit at its write-back");
    item.commit_may_win = 1'b1;
    item.commit_entry = committed[3];
    trainings.push_back(item);
    banks_busy++;
    wait_replaying(0, target);
    target = target + (writeback_seen - replay_seen) - 60.0;
    watch_trainings = 1'b1;
    cache_commit_at(45, committed[3], target, from, to);
    wait_trainings(3, 30000.0);
    cache_read(45, value_entry, valid);
    check(valid && (value_entry == committed[3] || value_entry[159:0] == chain_257),
          $sformatf("entry after a commit at the write-back: seen %h", value_entry));
    core_step(200);
    cache_read(45, entry, valid);
    check(entry == value_entry, "entry is stable after the collision");
    expected_count[GRANTS_MISSED] += missed;
    loose_count[WINDOWS_DISCARDED] = 1'b1;
    check_counters("cache");
    check_offers_settled("tap sets");
    end_group();
  endtask

  // COMMIT AGAINST A WRITE-BACK
  localparam int RACE_WINDOWS = 14;
  int           race_window [RACE_WINDOWS];
  int           race_onu [RACE_WINDOWS];
  int           race_job [RACE_WINDOWS];
  logic [191:0] race_writeback [RACE_WINDOWS];
  int           race_prepared = 0;
  int           race_used = 0;
  int           host_cycle_phase = 0;   // core edges up to an hclk edge, modulo 4
  int           commit_outcome [int];    // race outcome by offset

  // Captures the next window and holds back the last word of its decoder window
  task automatic race_prepare();
    int index;
    int burst;
    int grant;
    logic [159:0] taps_256;
    logic [159:0] taps_257;
    index = race_prepared;
    if (index >= RACE_WINDOWS)
      return;
    race_prepared++;
    race_onu[index] = 160 + index;
    race_window[index] = make_window(400 + index);
    burst = plan_burst(520, race_window[index], 4'hF, 300.0, 48);
    grant_burst(burst, race_onu[index], index % 16, 1'b1, grant);
    decoder_stop_at = 255;
    race_job[index] = queue_window(index % 16, race_window[index], burst);
    decoder_stop_job = race_job[index];
    lms_reference(race_window[index], default_taps_model, default_taps_model, amplitude_model, step_model, delay_model,
                  taps_256, taps_257);
    race_writeback[index] = {16'h0, 16'd1, taps_257};
  endtask

  // Releases the held word so that it is taken at core edge release_cycle, chosen so that
  // an hclk edge follows exactly offset core edges later. The engine is idle then, so the
  // window's write-back comes a fixed number of cycles after that edge.
  task automatic race_release(input int index, input int offset, output longint release_cycle);
    int waited;
    waited = 0;
    while (!(decoder_busy && decoder_job.id == race_job[index] && decoder_word == 255) && waited < 4000) begin
      core_step(4);
      waited = waited + 4;
    end
    check(waited < 4000, $sformatf("race window %0d: decoder reaches its last word", index));
    core_step(1);
    while ((core_cycle + 2 + offset - host_cycle_phase) % 4 != 0)
      core_step(1);
    #0.4;
    decoder_stop_at = -1;
    release_cycle = core_cycle + 2;
    core_step(3);
    check(decoder_last_cycle == release_cycle,
          $sformatf("bench: last decoder word taken at edge %0d, planned %0d", decoder_last_cycle, release_cycle));
    race_used = index + 1;
  endtask

  // Starts a TAP_CMD command whose address phase is sampled by the hclk edge that follows
  // core edge host_cycle, with the bus already held by the caller
  task automatic race_command(input longint host_cycle, input int onu, input int op, output int status);
    logic [31:0] value;
    while (core_cycle < host_cycle - 40)
      core_step(16);
    do
      @(posedge hclk);
    while (core_edges_until($realtime) < host_cycle - 8);
    #0.1;
    ahb_raw(1'b1, ADDR_TAP_CMD, 32'(onu) | (32'(op) << 8), 3'd2, value, status);
    check(ahb_address_cycle == host_cycle,
          $sformatf("bench: command sampled after core edge %0d, planned %0d", ahb_address_cycle, host_cycle));
    check(status == AHB_OKAY, $sformatf("TAP_CMD op %0d for ONU %0d, response %0d", op, onu, status));
  endtask

  // One window and one command at the given offset from its last decoder word. The outcome
  // is 0 when the write-back came last, 1 when the commit (or the read) came last, 2 otherwise.
  task automatic race_once(input int offset, input bit commit, input string label, output int outcome);
    int index;
    int status;
    longint release_cycle;
    logic [191:0] committed;
    logic [191:0] entry;
    logic [191:0] old_entry;
    logic [31:0] value;
    bit valid;
    string result;
    index = race_used;
    committed = random_entry();
    if (commit) begin
      for (int word = 0; word < 6; word++)
        reg_write(ADDR_STAGE + 16'(4 * word), committed[32 * word +: 32]);
    end
    race_release(index, offset, release_cycle);
    core_step(200);
    race_prepare();

    ahb_acquire();
    race_command(release_cycle + offset, race_onu[index], commit ? 1 : 0, status);
    if (!commit) begin
      ahb_raw(1'b0, ADDR_TAP_CMD, 32'h0, 3'd2, value, status);
      valid = value[31];
      for (int word = 0; word < 6; word++) begin
        ahb_raw(1'b0, ADDR_STAGE + 16'(4 * word), 32'h0, 3'd2, value, status);
        entry[32 * word +: 32] = value;
      end
    end
    ahb_release();
    old_entry = {32'h0, default_taps_model};
    if (!commit)
      outcome = (!valid && entry == old_entry) ? 0 : (valid && entry == race_writeback[index]) ? 1 : 2;
    core_step(300);
    cache_read(race_onu[index], entry, valid);
    trainings_done++;
    if (commit) begin
      outcome = (valid && entry == race_writeback[index]) ? 0 : (valid && entry == committed) ? 1 : 2;
      commit_outcome[offset] = outcome;
    end else begin
      check(valid && entry == race_writeback[index],
            $sformatf("%s: entry after the write-back expected %h valid 1, seen %h valid %0d",
                      label, race_writeback[index], entry, valid));
    end
    if (outcome == 2)
      check(1'b0, $sformatf("%s: ONU %0d holds neither the write-back %h nor the %s %h (valid %0d, seen %h)",
                            label, race_onu[index], race_writeback[index], commit ? "commit" : "old entry",
                            commit ? committed : old_entry, valid, entry));
    if (outcome == 0)
      result = commit ? "write-back wins" : "read returns the old entry";
    else if (outcome == 1)
      result = commit ? "commit wins" : "read returns the write-back";
    else
      result = "neither";
    $display("NOTE %s: window %0d, ONU %0d, %s %0d core cycles after the last decoder word, %s",
             label, index, race_onu[index], commit ? "commit" : "read", offset, result);
  endtask

  task automatic run_commit_race();
    int waited;
    int low;
    int high;
    int middle;
    int boundary;
    int outcome;
    int status;
    int polls;
    longint release_cycle;
    longint invalid_cycle;
    longint valid_cycle;
    longint command_cycle;
    logic [31:0] value;
    logic [191:0] entry;
    bit valid;

    power_up();
    begin_group("commit race setup");
    watch_trainings = 1'b0;
    tap_ready_percent = 100;
    decoder_gap_percent = 0;
    lock_lanes(1);
    @(posedge hclk);
    host_cycle_phase = int'(core_edges_until($realtime) % 4);
    race_prepare();
    end_group();

    // TAP_CMD reads every two transfers find the write-back of the first window within
    // about 50 cycles of its last decoder word
    begin_group("write-back located by TAP_CMD reads");
    race_release(0, 0, release_cycle);
    core_step(200);
    race_prepare();
    while (core_cycle < release_cycle + replay_cycles - 100)
      core_step(50);
    invalid_cycle = 0;
    valid_cycle = 0;
    for (polls = 0; polls < 60 && valid_cycle == 0; polls++) begin
      ahb_acquire();
      ahb_raw(1'b1, ADDR_TAP_CMD, 32'(race_onu[0]), 3'd2, value, status);
      check(status == AHB_OKAY, "TAP_CMD read command");
      command_cycle = ahb_address_cycle;
      ahb_raw(1'b0, ADDR_TAP_CMD, 32'h0, 3'd2, value, status);
      ahb_release();
      if (value[31])
        valid_cycle = command_cycle;
      else
        invalid_cycle = command_cycle;
    end
    check(invalid_cycle != 0 && valid_cycle != 0,
          $sformatf("first window: write-back bracketed by reads (last invalid at %0d, first valid at %0d)",
                    invalid_cycle, valid_cycle));
    cache_read(race_onu[0], entry, valid);
    check(valid && entry == race_writeback[0],
          $sformatf("first window: expected %h valid 1, seen %h valid %0d", race_writeback[0], entry, valid));
    trainings_done++;
    low = int'(invalid_cycle - release_cycle);
    high = int'(valid_cycle - release_cycle);
    $display("NOTE write-back of the first window between TAP_CMD reads at %0d and %0d core cycles after its last decoder word",
             low, high);
    end_group();

    begin_group("commit offset found by bisection");
    while (high - low > 1 && race_used < RACE_WINDOWS - 5) begin
      middle = (low + high) / 2;
      race_once(middle, 1'b1, "bisection", outcome);
      if (outcome == 1)
        high = middle;
      else
        low = middle;
    end
    check(high - low == 1, $sformatf("bisection ended between offsets %0d and %0d", low, high));
    boundary = high;
    $display("NOTE commits from %0d core cycles after the last decoder word win, which the bench takes as the write-back cycle",
             boundary);
    end_group();

    begin_group("commit one cycle before the write-back");
    if (!commit_outcome.exists(boundary - 1))
      race_once(boundary - 1, 1'b1, "one cycle before", outcome);
    check(commit_outcome[boundary - 1] == 0, "write-back after the commit wins");
    end_group();

    begin_group("commit in the write-back cycle");
    if (!commit_outcome.exists(boundary))
      race_once(boundary, 1'b1, "same cycle", outcome);
    check(commit_outcome[boundary] == 1, "commit in the cycle of the write-back wins");
    end_group();

    begin_group("commit one cycle after the write-back");
    if (!commit_outcome.exists(boundary + 1))
      race_once(boundary + 1, 1'b1, "one cycle after", outcome);
    check(commit_outcome[boundary + 1] == 1, "commit after the write-back wins");
    foreach (commit_outcome[offset])
      check(commit_outcome[offset] == (offset >= boundary ? 1 : 0),
            $sformatf("commit at offset %0d: outcome %0d against the boundary at %0d", offset, commit_outcome[offset], boundary));
    end_group();

    // A read is served after a write-back in its cycle, so it must turn at the same offset
    begin_group("TAP_CMD read against the write-back");
    race_once(boundary - 1, 1'b0, "read one cycle before", outcome);
    check(outcome == 0, $sformatf("read at offset %0d returns the entry from before the write-back", boundary - 1));
    race_once(boundary, 1'b0, "read in the same cycle", outcome);
    check(outcome == 1, $sformatf("read at offset %0d returns the write-back", boundary));
    end_group();

    begin_group("commit race counters");
    check_counters("commit race");
    check_offers_settled("tap sets of the race windows");
    end_group();
  endtask

  // LMS AGAINST THE MODEL
  task automatic run_lms();
    string names [4];
    int window;
    int chain_window;
    int burst;
    int grant;
    int done;
    real from;
    real to;
    logic [191:0] entry;
    logic [159:0] expect_line [8];
    training_t item;

    names[0] = "w_basic";
    names[1] = "w_delay";
    names[2] = "w_saturate";
    names[3] = "w_random";
    power_up();
    watch_trainings = 1'b1;
    tap_ready_percent = 75;
    lock_lanes(1);
    done = 0;
    for (int index = 0; index < 4; index++) begin
      begin_group($sformatf("LMS case %s", names[index]));
      window = load_window($sformatf("tests/cases/%s/samples.hex", names[index]),
                           $sformatf("tests/cases/%s/bits.hex", names[index]));
      if (window < 0 || !load_expect_file($sformatf("tests/cases/%s/expect.hex", names[index]))) begin
        end_group();
        continue;
      end
      for (int line = 0; line < 8; line++)
        expect_line[line] = load_expect[line];
      wait_trainings(done, 40000.0);
      set_lms(expect_line[0][15:0], expect_line[1][3:0], expect_line[2][3:0]);
      entry = {16'h0, expect_line[4][15:0], expect_line[3]};
      cache_commit(50 + index, entry, from, to);
      item = new_training(50 + index, window, names[index]);
      item.has_expect = 1'b1;
      item.expect_taps = expect_line[5];
      item.expect_count = expect_line[6][15:0];
      item.has_expect_256 = 1'b1;
      item.expect_256 = expect_line[7];
      burst = plan_burst(512, window, 4'hF, 400.0, 48);
      grant_burst(burst, 50 + index, index, 1'b1, grant);
      void'(queue_window(index, window, burst));
      trainings.push_back(item);
      banks_busy++;
      done++;
      if (index == 0 || index == 3) begin
        // the next window of the same ONU continues the recurrence
        chain_window = make_window(300 + index);
        burst = plan_burst(520, chain_window, 4'hF, 0.0, 48);
        grant_burst(burst, 50 + index, 8 + index, 1'b1, grant);
        void'(queue_window(8 + index, chain_window, burst));
        item = new_training(50 + index, chain_window, {names[index], " chained"});
        trainings.push_back(item);
        banks_busy++;
        done++;
      end
      wait_trainings(done, 40000.0);
      end_group();
    end

    // At step 0 a block gradient that is off by one changes the rounding of about one
    // tap update in 256. A quiet channel keeps the recurrence stable at this step, so
    // the taps stay clear of their limits and such an error is not clamped away.
    begin_group("LMS at step 0");
    set_lms(768, 0, 0);
    for (int index = 0; index < 2; index++) begin
      window = make_channel_window(320 + index, 3, 1, 0, 3'b011, 1);
      burst = plan_burst(512, window, 4'hF, 400.0, 48);
      grant_burst(burst, 60 + index, 12 + index, 1'b1, grant);
      void'(queue_window(12 + index, window, burst));
      item = new_training(60 + index, window, $sformatf("step 0 window of ONU %0d", 60 + index));
      trainings.push_back(item);
      banks_busy++;
      done++;
    end
    wait_trainings(done, 40000.0);
    end_group();

    begin_group("LMS counters");
    check_counters("lms");
    check_offers_settled("tap sets");
    end_group();
  endtask

  // FRAME BOUNDARY
  task automatic run_frame();
    int burst_silent;
    int burst_late;
    int burst_next;
    int grant;
    int start;
    int cycles;
    real lead;

    power_up();
    tap_ready_percent = 100;
    lock_lanes(1);
    set_tolerance(64);
    begin_group("frame timer wrap");
    // The lanes stop while the timer runs up to the wrap, which keeps the run short
    relock_allowed = 1;
    lanes_hold(1'b1);
    expected_count[LOCK_LOSSES]++;
    core_step(20);
    for (int lane = 0; lane < 4; lane++)
      lane_stopped[lane] = 1'b1;
    while (frame_timer < 121500)
      core_step(500);
    for (int lane = 0; lane < 4; lane++)
      lane_stopped[lane] = 1'b0;
    core_step(20);
    lanes_hold(1'b0);
    lock_lanes(2);
    while (frame_timer < 124300)
      core_step(1);
    // a silent grant retires before the wrap, a late marker pairs across it
    lead = (FRAME_CYCLES - frame_timer + 15) * core_period - latency_estimate;
    burst_late = plan_burst(40, -1, 4'hF, lead, 200);
    cycles = $rtoi((burst_predicted_time(burst_late) - core_edge_time) / core_period + 0.5);
    start = (frame_timer + cycles - 40) % FRAME_CYCLES;
    check(start > frame_timer, "late marker target lies in this frame");
    burst_silent = plan_silent_burst(40, 0.0, 0);
    drive_grant(60, 0, (start - 300) % FRAME_CYCLES, 40, 1'b0, 1'b1, grant);
    expected_count[GRANTS_MISSED]++;
    drive_grant(61, 0, start, 40, 1'b0, 1'b1, grant);
    burst_grant[burst_late] = grant;
    grant_burst_of[grant] = burst_late;
    // issued near the end of the frame, for a start in the next one
    burst_next = plan_burst(40, -1, 4'hF, 0.0, 60);
    grant_burst(burst_next, 62, 0, 1'b0, grant);
    check(grant_eg[grant] >= FRAME_CYCLES, "grant near the frame end targets the next frame");
    wait_burst_done(burst_next, 4000);
    check(burst_marker_time[burst_late] != 0.0 && burst_marker_time[burst_next] != 0.0, "both bursts seen");
    check(burst_marker_e[burst_late] >= FRAME_CYCLES || burst_marker_e[burst_late] < 100, "late marker after the wrap");
    check_counters("frame wrap");
    check_offers_settled("tap sets across the wrap");
    end_group();
  endtask

  // WATCHDOG AND DISPATCH
  real watchdog_ns = 150000.0;

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog expired at %0.1f ns in test %s, group %s", $realtime, test_name, group_name);
    $finish;
  end

  bit test_known = 1'b0;
  bit verbose = 1'b0;

  initial begin : dispatch
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (test_name == "frame" || test_name == "lms")
      watchdog_ns = 220000.0;
    if (test_name == "commit_race")
      watchdog_ns = 300000.0;
    fork
      training_watcher();
    join_none
    test_known = test_name == "workload" || test_name == "skew" || test_name == "reset_core" || test_name == "reset_lane" || test_name == "reset_host" || test_name == "reset_all" || test_name == "grants" || test_name == "decoder" || test_name == "cache" || test_name == "lms" || test_name == "frame" || test_name == "commit_race";
    if (!test_known) begin
      initial_state();
      check(1'b0, $sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin : test_workload
    #0;
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : test_skew
    #0;
    if (test_name == "skew") begin
      run_skew();
      finish_run();
    end
  end

  initial begin : test_reset_core
    #0;
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin : test_reset_lane
    #0;
    if (test_name == "reset_lane") begin
      run_reset_lane();
      finish_run();
    end
  end

  initial begin : test_reset_host
    #0;
    if (test_name == "reset_host") begin
      run_reset_host();
      finish_run();
    end
  end

  initial begin : test_reset_all
    #0;
    if (test_name == "reset_all") begin
      run_reset_all();
      finish_run();
    end
  end

  initial begin : test_grants
    #0;
    if (test_name == "grants") begin
      run_grants();
      finish_run();
    end
  end

  initial begin : test_decoder
    #0;
    if (test_name == "decoder") begin
      run_decoder();
      finish_run();
    end
  end

  initial begin : test_cache
    #0;
    if (test_name == "cache") begin
      run_cache();
      finish_run();
    end
  end

  initial begin : test_lms
    #0;
    if (test_name == "lms") begin
      run_lms();
      finish_run();
    end
  end

  initial begin : test_frame
    #0;
    if (test_name == "frame") begin
      run_frame();
      finish_run();
    end
  end

  initial begin : test_commit_race
    #0;
    if (test_name == "commit_race") begin
      run_commit_race();
      finish_run();
    end
  end

endmodule
