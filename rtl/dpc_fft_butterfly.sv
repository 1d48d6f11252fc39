// Radix-2 butterfly with halving or saturation.
module dpc_fft_butterfly #(
  parameter int WIDTH = 14
) (
  input  logic signed [WIDTH-1:0] a_re,
  input  logic signed [WIDTH-1:0] a_im,
  input  logic signed [WIDTH-1:0] b_re,
  input  logic signed [WIDTH-1:0] b_im,
  input  logic                    inverse,
  output logic signed [WIDTH-1:0] sum_re,
  output logic signed [WIDTH-1:0] sum_im,
  output logic signed [WIDTH-1:0] diff_re,
  output logic signed [WIDTH-1:0] diff_im,
  output logic                    clip
);

  // LIMIT
  // The forward difference of the two extremes halves to one above the
  // range, so both passes go through the same clip.
  function automatic logic [WIDTH:0] limit(logic [WIDTH+1:0] total, logic unscaled);
    logic [WIDTH:0] value;
    value = unscaled ? total[WIDTH:0] : total[WIDTH+1:1];
    if (value[WIDTH] != value[WIDTH-1]) begin
      return {1'b1, value[WIDTH], {(WIDTH-1){~value[WIDTH]}}};
    end
    return {1'b0, value[WIDTH-1:0]};
  endfunction

  // SUM AND DIFFERENCE
  logic [WIDTH+1:0] round;
  logic [WIDTH+1:0] sum_re_total;
  logic [WIDTH+1:0] sum_im_total;
  logic [WIDTH+1:0] diff_re_total;
  logic [WIDTH+1:0] diff_im_total;

  assign round = (WIDTH+2)'(!inverse);
  assign sum_re_total = (WIDTH+2)'(a_re) + (WIDTH+2)'(b_re) + round;
  assign sum_im_total = (WIDTH+2)'(a_im) + (WIDTH+2)'(b_im) + round;
  assign diff_re_total = (WIDTH+2)'(a_re) - (WIDTH+2)'(b_re) + round;
  assign diff_im_total = (WIDTH+2)'(a_im) - (WIDTH+2)'(b_im) + round;

  // OUTPUTS
  logic [WIDTH:0] sum_re_limited;
  logic [WIDTH:0] sum_im_limited;
  logic [WIDTH:0] diff_re_limited;
  logic [WIDTH:0] diff_im_limited;

  assign sum_re_limited = limit(sum_re_total, inverse);
  assign sum_im_limited = limit(sum_im_total, inverse);
  assign diff_re_limited = limit(diff_re_total, inverse);
  assign diff_im_limited = limit(diff_im_total, inverse);

  assign sum_re = sum_re_limited[WIDTH-1:0];
  assign sum_im = sum_im_limited[WIDTH-1:0];
  assign diff_re = diff_re_limited[WIDTH-1:0];
  assign diff_im = diff_im_limited[WIDTH-1:0];
  assign clip = sum_re_limited[WIDTH] | sum_im_limited[WIDTH] | diff_re_limited[WIDTH] | diff_im_limited[WIDTH];

endmodule
