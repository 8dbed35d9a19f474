`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real LANE_PERIOD = 1.2797;
  localparam real HOST_PERIOD = 4.0;
  localparam int  CORE_RESET  = 32;      // minimum lengths in cycles of each clock
  localparam int  LANE_RESET  = 8;
  localparam int  HOST_RESET  = 4;
  localparam int  SETTLE      = 4;       // edges after release before the check starts
  localparam int  RUN_CYCLES  = 400;
  localparam logic [31:0] ID_VALUE = 32'h4D51_0001;

  // CLOCKS
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic       hclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2) hclk = ~hclk;

  // Lane phases are spread over one lane period
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clk
    initial begin
      #(LANE_PERIOD * lane / 4);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // IDLE INPUTS
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = '0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = '0;

  // DUT
  logic         eq_valid;
  logic         eq_marker;
  logic [191:0] eq_data;
  logic         dec_ready;
  logic         tap_valid;
  logic [7:0]   tap_onu;
  logic [159:0] tap_data;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [12:0]  scan_out;

  merseburg_eqt dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (48'b0),
    .lane_data1  (48'b0),
    .lane_data2  (48'b0),
    .lane_data3  (48'b0),
    .lane_marker0(1'b0),
    .lane_marker1(1'b0),
    .lane_marker2(1'b0),
    .lane_marker3(1'b0),
    .eq_valid    (eq_valid),
    .eq_marker   (eq_marker),
    .eq_data     (eq_data),
    .grant_frame (1'b0),
    .grant_valid (1'b0),
    .grant_onu   (8'b0),
    .grant_tag   (4'b0),
    .grant_start (17'b0),
    .grant_length(16'b0),
    .grant_train (1'b0),
    .dec_valid   (1'b0),
    .dec_ready   (dec_ready),
    .dec_data    (64'b0),
    .dec_tag     (4'b0),
    .dec_last    (1'b0),
    .tap_valid   (tap_valid),
    .tap_ready   (1'b0),
    .tap_onu     (tap_onu),
    .tap_data    (tap_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (1'b0),
    .hsize       (hsize),
    .hwdata      (32'b0),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (13'b0),
    .scan_out    (scan_out)
  );

  // RESETS
  // Every reset is asserted from time 0 and released after its minimum length
  logic core_checked = 1'b0;
  logic host_checked = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET) @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= 1'b1;
    end
  end

  initial begin
    repeat (HOST_RESET) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (SETTLE) @(posedge hclk);
    host_checked <= 1'b1;
  end

  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (SETTLE) @(posedge core_clk);
    core_checked <= 1'b1;
  end

  // X AND Z WATCH
  // Outputs are sampled in the middle of each cycle of their clock
`ifdef TAP_ZERO
  localparam int OUTPUTS = 8;
`else
  localparam int OUTPUTS = 7;
`endif

  int    bad_cycles [OUTPUTS];
  int    first_bad [OUTPUTS];
  int    core_cycle = 0;
  int    host_cycle = 0;
`ifdef TAP_ZERO
  string names [OUTPUTS] = '{"eq_valid", "eq_marker", "dec_ready", "tap_valid", "scan_out", "hreadyout", "hresp",
                             "tap_data"};
`else
  string names [OUTPUTS] = '{"eq_valid", "eq_marker", "dec_ready", "tap_valid", "scan_out", "hreadyout", "hresp"};
`endif

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      bad_cycles[index] = 0;
      first_bad[index]  = -1;
    end
  end

  function automatic void watch(input int index, input logic [12:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (bad_cycles[index] == 0)
        first_bad[index] = cycle;
      bad_cycles[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_checked) begin
      watch(0, 13'(eq_valid), core_cycle);
      watch(1, 13'(eq_marker), core_cycle);
      watch(2, 13'(dec_ready), core_cycle);
      watch(3, 13'(tap_valid), core_cycle);
`ifndef NETLIST
      watch(4, scan_out, core_cycle);
`endif
`ifdef TAP_ZERO
      // Any unknown bit of tap_data makes its parity unknown
      watch(7, 13'(^tap_data), core_cycle);
`endif
    end
  end

  always @(negedge hclk) begin
    host_cycle++;
    if (host_checked) begin
      watch(5, 13'(hreadyout), host_cycle);
      watch(6, 13'(hresp), host_cycle);
    end
  end

  // ID READ
  logic [31:0] id_read;
  logic        id_error;
  logic        id_done = 1'b0;

  initial begin
    wait (core_checked && host_checked);
    repeat (8) @(posedge hclk);
    hsel   <= 1'b1;
    haddr  <= 16'h0000;
    htrans <= 2'b10;
    hsize  <= 3'd2;
    @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    for (int count = 0; count < 64; count++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b0)
        break;
    end
    id_read  = hrdata;
    id_error = hresp;
    id_done  = hreadyout === 1'b1;
  end

  // RESULT
  int passed = 0;
  int failed = 0;

  initial begin
    wait (core_checked);
    repeat (RUN_CYCLES) @(posedge core_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
`ifdef NETLIST
      // Each chain ends on a register without reset, so scan_out follows its value
      if (names[index] == "scan_out") begin
        $display("NOT WATCHED scan_out, which follows the last register of its chain in a netlist");
        continue;
      end
`endif
      if (bad_cycles[index] == 0) begin
        passed++;
        $display("PASS %s never X or Z", names[index]);
      end else begin
        failed++;
        $display("FAIL %s X or Z in %0d sampled cycles, first in cycle %0d of its clock",
                 names[index], bad_cycles[index], first_bad[index]);
      end
    end
    if (id_done && id_read === ID_VALUE && id_error === 1'b0) begin
      passed++;
      $display("PASS ID read 0x%08h", id_read);
    end else begin
      failed++;
      $display("FAIL ID read: done %0b, data 0x%08h, hresp %b", id_done, id_read, id_error);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
