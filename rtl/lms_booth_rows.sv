// Radix-4 Booth partial products of a signed multiplicand and a 6-bit signed sample.
module lms_booth_rows #(
  parameter int MULTIPLICAND = 14,
  parameter int WIDTH        = 26
) (
  input  logic signed [MULTIPLICAND-1:0] multiplicand,
  input  logic [5:0]                     sample,
  output logic [3:0][WIDTH-1:0]          rows        // three products and their negation bits
);

  logic [6:0] digits;

  assign digits = {sample, 1'b0};

  // A negative digit inverts its row, and the missing +1 goes into the fourth row
  always_comb begin
    rows[3] = '0;
    for (int digit = 0; digit < 3; digit++) begin
      logic             one;
      logic             two;
      logic             negative;
      logic [WIDTH-1:0] magnitude;
      one      = digits[2*digit + 1] ^ digits[2*digit];
      two      = (digits[2*digit + 2] && !digits[2*digit + 1] && !digits[2*digit])
              || (!digits[2*digit + 2] && digits[2*digit + 1] && digits[2*digit]);
      negative = digits[2*digit + 2];
      if (one)
        magnitude = WIDTH'(multiplicand);
      else if (two)
        magnitude = WIDTH'(multiplicand) << 1;
      else
        magnitude = '0;
      if (negative)
        rows[digit] = ~magnitude << (2*digit);
      else
        rows[digit] = magnitude << (2*digit);
      rows[3][2*digit] = negative;
    end
  end

endmodule
