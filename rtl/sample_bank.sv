// One 512-row sample bank of 192-bit words, built from six SRAM macros.
module sample_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [8:0]   write_row,
  input  logic [191:0] write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_row,
  output logic [191:0] read_data
);

  // HALF SELECT
  logic [1:0]        half_access;
  logic [7:0]        address;
  logic [1:0]        half_clk;
  logic [1:0][191:0] half_data;

  assign half_access[0] = (write_enable & ~write_row[8]) | (read_enable & ~read_row[8]);
  assign half_access[1] = (write_enable & write_row[8]) | (read_enable & read_row[8]);

  // A read and a write never share a cycle, so the write decides the address
  assign address = write_enable ? write_row[7:0] : read_row[7:0];

  // MACROS
  for (genvar half = 0; half < 2; half++) begin : g_half
    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (half_access[half]),
      .scan_en  (scan_en),
      .gated_clk(half_clk[half])
    );

    for (genvar column = 0; column < 3; column++) begin : g_column
      sram_256x64 u_sram (
        .clk         (half_clk[half]),
        .scan_en     (scan_en),
        .chip_enable (half_access[half]),
        .write_enable(write_enable),
        .address     (address),
        .write_data  (write_data[64*column +: 64]),
        .read_data   (half_data[half][64*column +: 64])
      );
    end
  end

  // READ REGISTER
  logic read_pending;
  logic read_half;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    read_half    <= read_row[8];
  end

  // Gating the clock instead of muxing a load enable saves two cells a bit
  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_pending),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= half_data[read_half];
  end

endmodule
