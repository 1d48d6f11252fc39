// First butterfly stage, its 64-point delay held in the two-port SRAM.
module dpc_fft_stage_ram
  import dpc_pkg::*;
#(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic                    second,         // input is the b half of its block
  input  logic                    inverse,
  input  logic                    valid,
  output logic                    delay_write,
  output logic [7:0]              delay_write_address,
  output logic [31:0]             delay_write_data,
  output logic                    delay_read,
  output logic [7:0]              delay_read_address,
  input  logic [31:0]             delay_read_data,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic                    clip
);

  // ADDRESSES
  // The write data register, the SRAM read latency and the a register are
  // part of the 64-cycle loop, so the read address runs that many words
  // ahead of the write address.
  localparam logic [5:0] READ_AHEAD = 6'(READ_LATENCY + 2);

  logic [5:0] address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      delay_write <= 1'b0;
      delay_read <= 1'b0;
      delay_write_address <= '0;
      delay_read_address <= '0;
    end else begin
      address <= address + 6'd1;
      delay_write <= 1'b1;
      delay_read <= 1'b1;
      delay_write_address <= {2'b00, address};
      delay_read_address <= {2'b00, address + READ_AHEAD};
    end
  end

  // DELAYED POINT
  logic signed [WIDTH-1:0] a_re;
  logic signed [WIDTH-1:0] a_im;

  always_ff @(posedge clk) begin
    a_re <= delay_read_data[2*WIDTH-1:WIDTH];
    a_im <= delay_read_data[WIDTH-1:0];
  end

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
      delay_write_data <= 32'({diff_re, diff_im});
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      delay_write_data <= 32'({in_re, in_im});
      out_re <= a_re;
      out_im <= a_im;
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
