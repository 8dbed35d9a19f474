// Lane input register and write side of the lane's elastic buffer.
module lane_ingress (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [47:0] lane_data,
  input  logic        lane_marker,
  output logic        rf_write_enable,
  output logic [5:0]  rf_write_address,
  output logic [63:0] rf_write_data,
  output logic [6:0]  write_gray,
  input  logic [6:0]  read_gray,
  output logic        overflow_toggle
);

  // INPUT REGISTER
  logic [47:0] input_data;
  logic        input_marker;
  logic        input_valid;     // low for the first edge after reset

  always_ff @(posedge lane_clk) begin
    input_data   <= lane_data;
    input_marker <= lane_marker;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  // READ POINTER FROM THE CORE
  logic [6:0] read_gray_sync;

  sync_cell #(
    .WIDTH(7)
  ) u_read_gray_sync (
    .clk     (lane_clk),
    .rst_n   (rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // Full when the write pointer is 64 ahead, which in Gray code is the two
  // upper bits inverted and the rest equal
  logic full;

  assign full = (write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]});

  // BUFFER WRITE
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;

  assign rf_write_enable    = input_valid & ~full;
  assign rf_write_address   = write_pointer[5:0];
  assign rf_write_data      = {15'd0, input_marker, input_data};
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (rf_write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // OVERFLOW
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (input_valid && full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

endmodule
