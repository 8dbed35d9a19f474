// Writes the first 512 aligned words of a paired training burst into a sample bank.
module capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eq_valid,
  input  logic         eq_marker,
  input  logic [191:0] eq_data,
  input  logic         lock_lost,
  input  logic         start,
  input  logic         start_bank,
  output logic         done,
  output logic         abandon,
  output logic [1:0]   bank_write_enable,
  output logic [8:0]   bank_write_row,
  output logic [191:0] bank_write_data
);

  logic       active;
  logic       bank;
  logic [8:0] row_count;   // words written so far
  logic       write;

  // The marker word of a new burst is not part of the running capture
  assign abandon = active && (eq_marker || lock_lost);
  assign write   = active && eq_valid && !abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active            <= 1'b0;
      done              <= 1'b0;
      bank_write_enable <= '0;
    end else begin
      done              <= write && row_count == 9'd511;
      bank_write_enable <= '0;
      if (start) begin
        active                        <= 1'b1;
        bank_write_enable[start_bank] <= 1'b1;
      end else if (abandon || (write && row_count == 9'd511)) begin
        active <= 1'b0;
      end
      if (write) begin
        bank_write_enable[bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank           <= start_bank;
      row_count      <= 9'd1;
      bank_write_row <= 9'd0;
    end else if (write) begin
      row_count      <= row_count + 9'd1;
      bank_write_row <= row_count;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_data <= eq_data;
  end

endmodule
