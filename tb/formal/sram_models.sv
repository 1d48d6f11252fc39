// Behavioural models of the kit SRAM macros for the formal proofs.

// The BIST pins are left unread, since the wrappers tie BIST_EN low. A
// write that also reads returns the written word, as the kit's model does.

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] words [0:255];
  logic [31:0] a_merged;
  logic [31:0] b_merged;

  assign a_merged = (words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  assign b_merged = (words[B_ADDR] & ~B_BM) | (B_DIN & B_BM);

  // PORT A
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      words[A_ADDR] <= a_merged;
    end
    if (A_MEN && A_REN) begin
      A_DOUT <= A_WEN ? a_merged : words[A_ADDR];
    end
  end

  // PORT B
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      words[B_ADDR] <= b_merged;
    end
    if (B_MEN && B_REN) begin
      B_DOUT <= B_WEN ? b_merged : words[B_ADDR];
    end
  end

endmodule

module sram_1p_model #(
  parameter int WIDTH = 32
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM
);

  logic [WIDTH-1:0] words [0:255];
  logic [WIDTH-1:0] merged;

  assign merged = (words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      words[A_ADDR] <= merged;
    end
    if (A_MEN && A_REN) begin
      A_DOUT <= A_WEN ? merged : words[A_ADDR];
    end
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_1p_model #(.WIDTH(64)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_1p_model #(.WIDTH(32)) u_model (.*);

endmodule
