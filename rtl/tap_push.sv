// Reads the oldest grant's tap set from the cache and offers it on the tap port.
module tap_push (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         offer_request,
  input  logic [7:0]   offer_onu,
  input  logic         offer_window_open,
  output logic         offer_done,
  output logic         read_request,
  output logic [7:0]   read_onu,
  input  logic         read_accept,
  input  logic         read_done,
  input  logic [191:0] read_data,
  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [7:0]   tap_onu,
  output logic [159:0] tap_data,
  output logic         tap_late
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    OFFER,
    HOLD
  } push_state_t;

  push_state_t state;
  logic        taken;

  // offer_window_open already looks one cycle ahead, so tap_valid is low in the
  // first cycle of the window
  assign taken    = tap_valid && tap_ready;
  assign read_onu = tap_onu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      read_request <= 1'b0;
      tap_valid    <= 1'b0;
      tap_onu      <= '0;
      offer_done   <= 1'b0;
      tap_late     <= 1'b0;
    end else begin
      offer_done <= 1'b0;
      tap_late   <= 1'b0;
      case (state)
        IDLE: begin
          if (offer_request && offer_window_open) begin
            offer_done <= 1'b1;
            tap_late   <= 1'b1;
            state      <= HOLD;
          end else if (offer_request) begin
            read_request <= 1'b1;
            tap_onu      <= offer_onu;
            state        <= READ;
          end
        end

        READ: begin
          if (!offer_request) begin
            read_request <= 1'b0;
            state        <= IDLE;
          end else if (offer_window_open) begin
            read_request <= 1'b0;
            offer_done   <= 1'b1;
            tap_late     <= 1'b1;
            state        <= HOLD;
          end else if (read_accept) begin
            read_request <= 1'b0;
            state        <= WAIT;
          end
        end

        // The read is answered a fixed two cycles after its accept
        WAIT: begin
          if (read_done) begin
            if (!offer_request) begin
              state <= IDLE;
            end else if (offer_window_open) begin
              offer_done <= 1'b1;
              tap_late   <= 1'b1;
              state      <= HOLD;
            end else begin
              tap_valid <= 1'b1;
              state     <= OFFER;
            end
          end
        end

        OFFER: begin
          if (taken) begin
            tap_valid  <= 1'b0;
            offer_done <= 1'b1;
            state      <= HOLD;
          end else if (!offer_request) begin
            tap_valid <= 1'b0;
            state     <= IDLE;
          end else if (offer_window_open) begin
            tap_valid  <= 1'b0;
            offer_done <= 1'b1;
            tap_late   <= 1'b1;
            state      <= HOLD;
          end
        end

        default: begin
          if (!offer_request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && read_done) begin
      tap_data <= read_data[159:0];
    end
  end

endmodule
