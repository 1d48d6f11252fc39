// Single-delay-feedback butterfly stage with a flip-flop delay line.
module dpc_fft_stage #(
  parameter int WIDTH = 14,
  parameter int DEPTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic                    second,         // input is the b half of its block
  input  logic                    inverse,
  input  logic                    valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic                    clip
);

  // DELAY LINE
  logic [DEPTH-1:0][2*WIDTH-1:0] line;
  logic signed [WIDTH-1:0] a_re;
  logic signed [WIDTH-1:0] a_im;

  assign a_re = line[DEPTH-1][2*WIDTH-1:WIDTH];
  assign a_im = line[DEPTH-1][WIDTH-1:0];

  // BUTTERFLY
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic signed [WIDTH-1:0] diff_re;
  logic signed [WIDTH-1:0] diff_im;
  logic                    butterfly_clip;

  dpc_fft_butterfly #(
    .WIDTH(WIDTH)
  ) u_butterfly (
    .a_re(a_re),
    .a_im(a_im),
    .b_re(in_re),
    .b_im(in_im),
    .inverse(inverse),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .diff_re(diff_re),
    .diff_im(diff_im),
    .clip(butterfly_clip)
  );

  always_ff @(posedge clk) begin
    if (second) begin
      line[0] <= {diff_re, diff_im};
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      line[0] <= {in_re, in_im};
      out_re <= a_re;
      out_im <= a_im;
    end
    for (int index = 1; index < DEPTH; index++) begin
      line[index] <= line[index-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= second & valid & butterfly_clip;
    end
  end

endmodule
