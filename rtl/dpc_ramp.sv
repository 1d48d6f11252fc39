// Ramp multiplier, Doppler quarter turn and mid buffer write request.
module dpc_ramp
  import dpc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [7:0]                       position,
  input  logic                             ramp_valid,
  input  logic                             ramp_bank,
  input  logic [6:0]                       ramp_doppler,
  input  logic [1:0]                       ramp_quarter,
  input  logic signed [DATAPATH_WIDTH-1:0] fft_out_re,
  input  logic signed [DATAPATH_WIDTH-1:0] fft_out_im,
  output logic                             coef_read,
  output logic [7:0]                       coef_address,
  input  logic [31:0]                      coef_rdata,
  output logic                             mid_write,
  output logic [6:0]                       mid_address,
  output logic [31:0]                      mid_data,
  output logic                             ramp_clip
);

  localparam int W = DATAPATH_WIDTH;
  localparam int CMUL_LATENCY = 3;
  localparam int FFT_OUTPUT_POSITION = (FORWARD_START + READ_LATENCY + FFT_LATENCY) % FRAME_CYCLES;
  localparam int COEF_POSITION = FFT_OUTPUT_POSITION - READ_LATENCY;
  localparam int TURN_POSITION = FFT_OUTPUT_POSITION + CMUL_LATENCY;
  localparam int MID_WRITE_POSITION = FFT_OUTPUT_POSITION + RAMP_LATENCY;

  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W-1){1'b0}}};

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int index = 0; index < 7; index++) begin
      bitrev7[index] = value[6-index];
    end
  endfunction

  // COEFFICIENT READ
  // The coefficient word arrives together with its bin at the FFT output.
  logic [7:0] coef_slot;

  assign coef_slot = position - 8'(COEF_POSITION);
  assign coef_read = ramp_valid & !coef_slot[7];
  assign coef_address = {ramp_bank, bitrev7(coef_slot[6:0])};

  // PRODUCT
  // The FFT's own complex multiplier, so that both use one cmul.
  logic signed [W-1:0] real_product;
  logic signed [W-1:0] imag_product;
  logic                product_clip;

  dpc_fft_cmul #(
    .WIDTH(W)
  ) u_cmul (
    .clk(clk),
    .rst_n(rst_n),
    .x_re(fft_out_re),
    .x_im(fft_out_im),
    .c_re(coef_rdata[31:16]),
    .c_im(coef_rdata[15:0]),
    .valid(1'b1),
    .y_re(real_product),
    .y_im(imag_product),
    .clip(product_clip)
  );

  // QUARTER TURN
  logic signed [W-1:0] real_negated;
  logic signed [W-1:0] imag_negated;
  logic signed [W-1:0] real_turned;
  logic signed [W-1:0] imag_turned;
  logic                turn_clip;

  assign real_negated = (real_product == MINIMUM) ? MAXIMUM : -real_product;
  assign imag_negated = (imag_product == MINIMUM) ? MAXIMUM : -imag_product;

  always_comb begin
    case (ramp_quarter)
      2'd1: begin
        real_turned = imag_negated;
        imag_turned = real_product;
        turn_clip = imag_product == MINIMUM;
      end
      2'd2: begin
        real_turned = real_negated;
        imag_turned = imag_negated;
        turn_clip = (real_product == MINIMUM) | (imag_product == MINIMUM);
      end
      2'd3: begin
        real_turned = imag_product;
        imag_turned = real_negated;
        turn_clip = real_product == MINIMUM;
      end
      default: begin
        real_turned = real_product;
        imag_turned = imag_product;
        turn_clip = 1'b0;
      end
    endcase
  end

  logic                turn_window;
  logic signed [W-1:0] mid_re;
  logic signed [W-1:0] mid_im;

  assign turn_window = 8'(position - 8'(TURN_POSITION)) < 8'(BLOCK_POINTS);
  assign ramp_clip = turn_window & (product_clip | turn_clip);

  always_ff @(posedge clk) begin
    mid_re <= real_turned;
    mid_im <= imag_turned;
  end

  // MID BUFFER WRITE
  logic [7:0] mid_slot;

  assign mid_slot = position - 8'(MID_WRITE_POSITION);
  assign mid_write = ramp_valid & !mid_slot[7];
  assign mid_address = bitrev7(mid_slot[6:0]) + ramp_doppler;
  assign mid_data = 32'({mid_re, mid_im});

endmodule
