// Radix-4 Booth partial products of one real product.
module dpc_fft_booth #(
  parameter int WIDTH = 14,
  parameter int COEF = 16,
  parameter int PRODUCT = WIDTH + COEF + 1
) (
  input  logic signed [WIDTH-1:0]              x,
  input  logic signed [COEF-1:0]               c,
  input  logic                                 negate,      // form -x*c
  output logic [COEF/2-1:0][PRODUCT-1:0]       rows,
  output logic [PRODUCT-1:0]                   corrections  // the +1 of every inverted row
);

  localparam int DIGITS = COEF / 2;

  logic [COEF:0] padded;

  assign padded = {c, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]     bits;
    logic           one;
    logic           two;
    logic           negative;
    logic           flip;
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] partial;

    // DIGIT
    assign bits = padded[2*digit+2:2*digit];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) || (bits == 3'b011);
    assign negative = bits[2] & ~(bits[1] & bits[0]);
    assign flip = (negative ^ negate) & (one | two);

    // ROW
    always_comb begin
      if (one) begin
        magnitude = {x[WIDTH-1], x};
      end else if (two) begin
        magnitude = {x, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    // The sign bit is inverted instead of extended, and the caller adds
    // the constant that makes up the difference.
    assign partial = magnitude ^ {(WIDTH+1){flip}};
    assign rows[digit] = PRODUCT'({~partial[WIDTH], partial[WIDTH-1:0]}) << (2 * digit);
    assign corrections[2*digit] = flip;
    assign corrections[2*digit+1] = 1'b0;
  end

  assign corrections[PRODUCT-1:COEF] = '0;

endmodule
