// AHB-Lite slave that passes every transfer to the core over a four-phase handshake.
module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        host_request,
  output logic [15:0] host_address,
  output logic        host_write,
  output logic [31:0] host_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_active
);

  // CORE STATUS
  // Neither synchronizer is reset, so the first transfer after hresetn already
  // sees whether the core is up. A stale acknowledge only delays the next request.
  logic acknowledge_sync;
  logic active_sync;

  sync_cell #(
    .WIDTH(2)
  ) u_core_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .async_in({core_acknowledge, core_active}),
    .sync_out({acknowledge_sync, active_sync})
  );

  // TRANSFER STATE
  typedef enum logic [2:0] {
    IDLE,
    DATA,
    PENDING,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   accept;
  logic   size_ok;

  assign accept  = hsel & hready & htrans[1];
  assign size_ok = (hsize == 3'd2);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state        <= IDLE;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      host_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && size_ok && active_sync) begin
            state     <= DATA;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else if (accept) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else begin
            hresp     <= 1'b0;
          end
        end

        // Write data is taken here, one edge ahead of the request
        DATA: begin
          state <= PENDING;
        end

        PENDING: begin
          if (!active_sync) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state        <= REQUEST;
            host_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (!active_sync) begin
            state        <= ERROR;
            hresp        <= 1'b1;
            host_request <= 1'b0;
          end else if (acknowledge_sync) begin
            state        <= IDLE;
            hreadyout    <= 1'b1;
            host_request <= 1'b0;
          end
        end

        // Second cycle of the ERROR response
        ERROR: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TRANSFER ADDRESS AND DATA
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      host_address <= haddr;
      host_write   <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA && host_write) begin
      host_write_data <= hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (state == REQUEST && acknowledge_sync) begin
      hrdata <= core_read_data;
    end
  end

endmodule
