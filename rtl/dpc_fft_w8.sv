// Multiplication by the W_8 constants of the third stage, four cycles.
module dpc_fft_w8
  import dpc_pkg::*;
#(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic [1:0]              exponent,
  input  logic                    valid,    // tag three cycles after x
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im,
  output logic                    clip
);

  localparam int PRODUCT = WIDTH + COEF_FRACTION + 2;
  localparam int TERMS = 6;
  localparam logic [PRODUCT-1:0] ROUNDING = PRODUCT'(1) << (COEF_FRACTION - 1);
  localparam logic [PRODUCT-1:0] UNITY = PRODUCT'(1) << COEF_FRACTION;
  localparam logic [PRODUCT-1:0] DIAGONAL = PRODUCT'(11585);   // 16384 * cos(pi/4)

  // OPERANDS
  // W_8^1 = (c, -c) and W_8^3 = (-c, -c) with c = cos(pi/4) need only the
  // sum and difference of the two parts. W_8^0 and W_8^2 pass one part
  // through a multiplication by 1.0, which keeps the clip of -j exact.
  logic signed [WIDTH:0] sum;
  logic signed [WIDTH:0] difference;

  assign sum = (WIDTH+1)'(x_re) + (WIDTH+1)'(x_im);
  assign difference = (WIDTH+1)'(x_im) - (WIDTH+1)'(x_re);

  logic signed [WIDTH:0] re_operand;
  logic signed [WIDTH:0] im_operand;
  logic                  diagonal;
  logic                  im_negate;

  always_ff @(posedge clk) begin
    case (exponent)
      2'd0: begin
        re_operand <= (WIDTH+1)'(x_re);
        im_operand <= (WIDTH+1)'(x_im);
      end
      2'd1: begin
        re_operand <= sum;
        im_operand <= difference;
      end
      2'd2: begin
        re_operand <= (WIDTH+1)'(x_im);
        im_operand <= (WIDTH+1)'(x_re);
      end
      default: begin
        re_operand <= difference;
        im_operand <= sum;
      end
    endcase
    diagonal <= exponent[0];
    im_negate <= exponent[1];
  end

  // PARTIAL PRODUCTS
  // The six set bits of 11585, or bit 14 alone for 1.0. A negated
  // product inverts every row and adds the multiplier in the constant row.
  function automatic int shift(int term);
    case (term)
      0: return 13;
      1: return 11;
      2: return 10;
      3: return 8;
      4: return 6;
      default: return 0;
    endcase
  endfunction

  logic [PRODUCT-1:0] re_extended;
  logic [PRODUCT-1:0] im_extended;

  assign re_extended = PRODUCT'(re_operand);
  assign im_extended = PRODUCT'(im_operand) ^ {PRODUCT{im_negate}};

  logic [TERMS:0][PRODUCT-1:0] re_rows;
  logic [TERMS:0][PRODUCT-1:0] im_rows;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    if (term == 0) begin : g_first
      assign re_rows[term] = diagonal ? re_extended << shift(term) : re_extended << COEF_FRACTION;
      assign im_rows[term] = diagonal ? im_extended << shift(term) : im_extended << COEF_FRACTION;
    end else begin : g_other
      assign re_rows[term] = diagonal ? re_extended << shift(term) : '0;
      assign im_rows[term] = diagonal ? im_extended << shift(term) : '0;
    end
  end

  assign re_rows[TERMS] = ROUNDING;
  assign im_rows[TERMS] = ROUNDING + (im_negate ? (diagonal ? DIAGONAL : UNITY) : '0);

  logic [PRODUCT-1:0] re_sum;
  logic [PRODUCT-1:0] re_carry;
  logic [PRODUCT-1:0] im_sum;
  logic [PRODUCT-1:0] im_carry;

  dpc_fft_compress #(
    .ROWS(TERMS + 1),
    .WIDTH(PRODUCT)
  ) u_re_compress (
    .rows(re_rows),
    .sum(re_sum),
    .carry(re_carry)
  );

  dpc_fft_compress #(
    .ROWS(TERMS + 1),
    .WIDTH(PRODUCT)
  ) u_im_compress (
    .rows(im_rows),
    .sum(im_sum),
    .carry(im_carry)
  );

  logic [PRODUCT-1:0] re_sum_q;
  logic [PRODUCT-1:0] re_carry_q;
  logic [PRODUCT-1:0] im_sum_q;
  logic [PRODUCT-1:0] im_carry_q;

  always_ff @(posedge clk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
  end

  // ROUNDING AND SATURATION
  logic re_clip;
  logic im_clip;

  dpc_fft_round #(
    .IN_WIDTH(PRODUCT),
    .SHIFT(COEF_FRACTION),
    .OUT_WIDTH(WIDTH)
  ) u_re_round (
    .clk(clk),
    .rst_n(rst_n),
    .sum(re_sum_q),
    .carry(re_carry_q),
    .valid(valid),
    .result(y_re),
    .clip(re_clip)
  );

  dpc_fft_round #(
    .IN_WIDTH(PRODUCT),
    .SHIFT(COEF_FRACTION),
    .OUT_WIDTH(WIDTH)
  ) u_im_round (
    .clk(clk),
    .rst_n(rst_n),
    .sum(im_sum_q),
    .carry(im_carry_q),
    .valid(valid),
    .result(y_im),
    .clip(im_clip)
  );

  assign clip = re_clip | im_clip;

endmodule
