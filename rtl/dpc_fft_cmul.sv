// Pipelined complex multiplier with a Q2.14 coefficient, three cycles.
module dpc_fft_cmul
  import dpc_pkg::*;
#(
  parameter int WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic signed [WIDTH-1:0]      x_re,
  input  logic signed [WIDTH-1:0]      x_im,
  input  logic signed [COEF_WIDTH-1:0] c_re,
  input  logic signed [COEF_WIDTH-1:0] c_im,
  input  logic                         valid,   // tag two cycles after x
  output logic signed [WIDTH-1:0]      y_re,
  output logic signed [WIDTH-1:0]      y_im,
  output logic                         clip
);

  localparam int PRODUCT = WIDTH + COEF_WIDTH + 1;
  localparam int DIGITS = COEF_WIDTH / 2;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam logic [PRODUCT-1:0] ROUNDING = PRODUCT'(1) << (COEF_FRACTION - 1);

  // Each Booth row stands for its sign-extended value less 2^(WIDTH+2*digit).
  function automatic logic [PRODUCT-1:0] sign_offset();
    logic [PRODUCT-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT'(1) << (WIDTH + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [PRODUCT-1:0] CONSTANT = ROUNDING + sign_offset() + sign_offset();

  // PARTIAL PRODUCTS
  logic [DIGITS-1:0][PRODUCT-1:0] re_by_re;
  logic [DIGITS-1:0][PRODUCT-1:0] im_by_im;
  logic [DIGITS-1:0][PRODUCT-1:0] re_by_im;
  logic [DIGITS-1:0][PRODUCT-1:0] im_by_re;
  logic [PRODUCT-1:0]             re_by_re_corrections;
  logic [PRODUCT-1:0]             im_by_im_corrections;
  logic [PRODUCT-1:0]             re_by_im_corrections;
  logic [PRODUCT-1:0]             im_by_re_corrections;

  dpc_fft_booth #(
    .WIDTH(WIDTH),
    .COEF(COEF_WIDTH),
    .PRODUCT(PRODUCT)
  ) u_re_by_re (
    .x(x_re),
    .c(c_re),
    .negate(1'b0),
    .rows(re_by_re),
    .corrections(re_by_re_corrections)
  );

  dpc_fft_booth #(
    .WIDTH(WIDTH),
    .COEF(COEF_WIDTH),
    .PRODUCT(PRODUCT)
  ) u_im_by_im (
    .x(x_im),
    .c(c_im),
    .negate(1'b1),
    .rows(im_by_im),
    .corrections(im_by_im_corrections)
  );

  dpc_fft_booth #(
    .WIDTH(WIDTH),
    .COEF(COEF_WIDTH),
    .PRODUCT(PRODUCT)
  ) u_re_by_im (
    .x(x_re),
    .c(c_im),
    .negate(1'b0),
    .rows(re_by_im),
    .corrections(re_by_im_corrections)
  );

  dpc_fft_booth #(
    .WIDTH(WIDTH),
    .COEF(COEF_WIDTH),
    .PRODUCT(PRODUCT)
  ) u_im_by_re (
    .x(x_im),
    .c(c_re),
    .negate(1'b0),
    .rows(im_by_re),
    .corrections(im_by_re_corrections)
  );

  // CARRY-SAVE SUMS
  logic [PRODUCT-1:0] re_sum;
  logic [PRODUCT-1:0] re_carry;
  logic [PRODUCT-1:0] im_sum;
  logic [PRODUCT-1:0] im_carry;

  dpc_fft_compress #(
    .ROWS(ROWS),
    .WIDTH(PRODUCT)
  ) u_re_compress (
    .rows({re_by_re, im_by_im, re_by_re_corrections, im_by_im_corrections, CONSTANT}),
    .sum(re_sum),
    .carry(re_carry)
  );

  dpc_fft_compress #(
    .ROWS(ROWS),
    .WIDTH(PRODUCT)
  ) u_im_compress (
    .rows({re_by_im, im_by_re, re_by_im_corrections, im_by_re_corrections, CONSTANT}),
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
