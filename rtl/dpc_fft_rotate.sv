// Multiplication by -j ahead of a BF2II stage.
module dpc_fft_rotate #(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic                    select,
  input  logic                    valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic                    clip
);

  logic minimum;

  assign minimum = in_re == {1'b1, {(WIDTH-1){1'b0}}};

  always_ff @(posedge clk) begin
    if (!select) begin
      out_re <= in_re;
      out_im <= in_im;
    end else if (minimum) begin
      out_re <= in_im;
      out_im <= {1'b0, {(WIDTH-1){1'b1}}};
    end else begin
      out_re <= in_im;
      out_im <= -in_re;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= select & valid & minimum;
    end
  end

endmodule
