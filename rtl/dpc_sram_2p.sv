// Two-port 256x32 SRAM behind input and output registers.
module dpc_sram_2p #(
  parameter bit A_READS = 1'b1,                 // port A has a read user
  parameter bit B_WRITES = 1'b1                 // port B has a write user
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  // INPUT REGISTERS
  logic        a_enable_q;
  logic        a_write_q;
  logic [7:0]  a_address_q;
  logic [31:0] a_wdata_q;
  logic        b_enable_q;
  logic        b_write_q;
  logic [7:0]  b_address_q;
  logic [31:0] b_wdata_q;

  // The controls are cleared by a synchronous reset, so that the macro's
  // control inputs change only at clock edges, in reset too.
  always_ff @(posedge clk) begin
    a_enable_q <= rst_n & a_enable;
    a_write_q <= rst_n & a_enable & (a_write | ~A_READS);
    b_enable_q <= rst_n & b_enable;
    b_write_q <= rst_n & b_enable & b_write & B_WRITES;
  end

  always_ff @(posedge clk) begin
    a_address_q <= a_address;
    a_wdata_q <= a_wdata;
    b_address_q <= b_address;
  end

  generate
    if (B_WRITES) begin : g_b_wdata
      always_ff @(posedge clk) begin
        b_wdata_q <= b_wdata;
      end
    end else begin : g_b_no_wdata
      assign b_wdata_q = '0;
    end
  endgenerate

  // MACRO
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_enable_q),
    .A_WEN(a_write_q),
    .A_REN(a_enable_q & ~a_write_q),
    .A_ADDR(a_address_q),
    .A_DIN(a_wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_enable_q),
    .B_WEN(b_write_q),
    .B_REN(b_enable_q & ~b_write_q),
    .B_ADDR(b_address_q),
    .B_DIN(b_wdata_q),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // OUTPUT REGISTERS
  // Nothing may sit between DOUT and these registers: the macro's
  // clock-to-output takes most of the cycle at the slow corner.
  logic b_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_q <= 1'b0;
      b_rdata <= '0;
    end else begin
      b_read_q <= b_enable_q & ~b_write_q;
      if (b_read_q) begin
        b_rdata <= b_dout;
      end
    end
  end

  generate
    if (A_READS) begin : g_a_rdata
      logic a_read_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          a_read_q <= 1'b0;
          a_rdata <= '0;
        end else begin
          a_read_q <= a_enable_q & ~a_write_q;
          if (a_read_q) begin
            a_rdata <= a_dout;
          end
        end
      end
    end else begin : g_a_no_rdata
      assign a_rdata = '0;
    end
  endgenerate

endmodule
