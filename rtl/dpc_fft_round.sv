// Final carry-propagate add, rounding shift and saturation of a product.
module dpc_fft_round #(
  parameter int IN_WIDTH = 33,
  parameter int SHIFT = 14,
  parameter int OUT_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [IN_WIDTH-1:0]         sum,
  input  logic [IN_WIDTH-1:0]         carry,
  input  logic                        valid,  // tag of the value in total
  output logic signed [OUT_WIDTH-1:0] result,
  output logic                        clip
);

  localparam int HIGH = IN_WIDTH - SHIFT;

  // CARRY SELECT
  // The discarded low bits only give a carry into the kept ones, so both
  // outcomes of the kept sum are formed at once.
  logic [SHIFT:0]  low;
  logic [HIGH-1:0] high;
  logic [HIGH-1:0] high_carry;
  logic [HIGH-1:0] total;

  assign low = {1'b0, sum[SHIFT-1:0]} + {1'b0, carry[SHIFT-1:0]};
  assign high = sum[IN_WIDTH-1:SHIFT] + carry[IN_WIDTH-1:SHIFT];
  assign high_carry = sum[IN_WIDTH-1:SHIFT] + carry[IN_WIDTH-1:SHIFT] + HIGH'(1);

  always_ff @(posedge clk) begin
    total <= low[SHIFT] ? high_carry : high;
  end

  // SATURATION
  logic overflow;

  assign overflow = (total[HIGH-1:OUT_WIDTH-1] != '0) && (total[HIGH-1:OUT_WIDTH-1] != '1);

  always_ff @(posedge clk) begin
    if (overflow) begin
      result <= {total[HIGH-1], {(OUT_WIDTH-1){~total[HIGH-1]}}};
    end else begin
      result <= total[OUT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= valid & overflow;
    end
  end

endmodule
