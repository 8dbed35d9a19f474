// Per-ONU tap cache with a single SRAM port shared by four requesters.
module tap_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [159:0] default_taps,

  input  logic         writeback_request,
  input  logic [7:0]   writeback_onu,
  input  logic [191:0] writeback_data,

  input  logic         push_read_request,
  input  logic [7:0]   push_read_onu,
  output logic         push_read_accept,
  output logic         push_read_done,

  input  logic         lms_read_request,
  input  logic [7:0]   lms_read_onu,
  output logic         lms_read_accept,
  output logic         lms_read_done,

  input  logic         host_request,
  input  logic [1:0]   host_op,
  input  logic [7:0]   host_onu,
  input  logic [191:0] host_write_data,
  output logic         host_accept,
  output logic         host_read_done,
  output logic         host_change,

  output logic [191:0] read_data,
  output logic         read_valid
);

  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_COMMIT     = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;

  // ARBITER
  logic       host_read;
  logic       host_commit;
  logic       host_invalidate;
  logic       access;
  logic       write;
  logic [7:0] onu;

  assign push_read_accept = push_read_request & ~writeback_request;
  assign lms_read_accept  = lms_read_request & ~writeback_request & ~push_read_request;
  assign host_accept      = host_request & ~writeback_request & ~push_read_request & ~lms_read_request;

  assign host_read       = host_accept & (host_op == OP_READ);
  assign host_commit     = host_accept & (host_op == OP_COMMIT);
  assign host_invalidate = host_accept & (host_op == OP_INVALIDATE);
  assign host_change     = host_commit | host_invalidate;

  assign write  = writeback_request | host_commit;
  assign access = write | push_read_accept | lms_read_accept | host_read;

  always_comb begin
    if (writeback_request)
      onu = writeback_onu;
    else if (push_read_request)
      onu = push_read_onu;
    else if (lms_read_request)
      onu = lms_read_onu;
    else
      onu = host_onu;
  end

  // VALID BITS
  // The entry select is decoded from the two halves of the ONU-ID, which keeps
  // the path behind the arbiter short.
  logic [15:0]  onu_high;
  logic [15:0]  onu_low;
  logic [255:0] entry_select;
  logic [255:0] entry_valid;

  for (genvar half = 0; half < 16; half++) begin : g_decode
    assign onu_high[half] = (onu[7:4] == 4'(half));
    assign onu_low[half]  = (onu[3:0] == 4'(half));
  end

  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    assign entry_select[entry] = onu_high[entry / 16] & onu_low[entry % 16];

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_valid[entry] <= 1'b0;
      else if (entry_select[entry] & (write | host_invalidate))
        entry_valid[entry] <= write;
    end
  end

  // MACROS
  logic         cache_clk;
  logic [191:0] write_data;
  logic [191:0] sram_data;

  // Selecting on the commit keeps the 192 data loads off writeback_request,
  // which heads the arbiter path
  assign write_data = host_commit ? host_write_data : writeback_data;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(cache_clk)
  );

  for (genvar column = 0; column < 3; column++) begin : g_column
    sram_256x64 u_sram (
      .clk         (cache_clk),
      .scan_en     (scan_en),
      .chip_enable (access),
      .write_enable(write),
      .address     (onu),
      .write_data  (write_data[64*column +: 64]),
      .read_data   (sram_data[64*column +: 64])
    );
  end

  // READ PIPELINE
  logic [2:0] read_pending;   // push, LMS, host
  logic       hit;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= '0;
      push_read_done <= 1'b0;
      lms_read_done  <= 1'b0;
      host_read_done <= 1'b0;
    end else begin
      read_pending   <= {host_read, lms_read_accept, push_read_accept};
      push_read_done <= read_pending[0];
      lms_read_done  <= read_pending[1];
      host_read_done <= read_pending[2];
    end
  end

  // The valid bit lookup is split over the access cycle and the next one,
  // because the arbiter already takes half of the access cycle.
  logic [15:0] group_valid;
  logic [15:0] hit_group;
  logic [3:0]  hit_index;

  always_comb begin
    group_valid = '0;
    for (int group = 0; group < 16; group++)
      group_valid = group_valid | (entry_valid[16*group +: 16] & {16{onu_high[group]}});
  end

  always_ff @(posedge clk) begin
    hit_group <= group_valid;
    hit_index <= onu[3:0];
  end

  assign hit = hit_group[hit_index];

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (|read_pending),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_valid <= hit;
    read_data  <= hit ? sram_data : {32'b0, default_taps};
  end

endmodule
