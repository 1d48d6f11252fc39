// Single-port 256-word SRAM of 32 or 64 bits behind input and output registers.
module dpc_sram_1p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // INPUT REGISTERS
  logic             enable_q;
  logic             write_q;
  logic [7:0]       address_q;
  logic [WIDTH-1:0] wdata_q;

  // The controls are cleared by a synchronous reset, so that the macro's
  // control inputs change only at clock edges, in reset too.
  always_ff @(posedge clk) begin
    enable_q <= rst_n & enable;
    write_q <= rst_n & enable & write;
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    wdata_q <= wdata;
  end

  // MACRO
  logic [WIDTH-1:0] dout;

  generate
    if (WIDTH == 64) begin : g_wide
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(enable_q & ~write_q),
        .A_ADDR(address_q),
        .A_DIN(wdata_q),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM({WIDTH{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN({WIDTH{1'b0}}),
        .A_BIST_BM({WIDTH{1'b0}})
      );
    end else begin : g_narrow
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(enable_q & ~write_q),
        .A_ADDR(address_q),
        .A_DIN(wdata_q),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM({WIDTH{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN({WIDTH{1'b0}}),
        .A_BIST_BM({WIDTH{1'b0}})
      );
    end
  endgenerate

  // OUTPUT REGISTER
  logic read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata <= '0;
    end else begin
      read_q <= enable_q & ~write_q;
      if (read_q) begin
        rdata <= dout;
      end
    end
  end

endmodule
