// Reorder SRAM with checks on the order of output writes and egress reads.
module dpc_reorder_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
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

  // CHECK ARMING
  // The assertions hold from the first reset on. The mark takes its value
  // only from a reset, so a random power-up state leaves them off.
  logic [15:0] reset_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_mark <= 16'hC3A5;
    end else begin
      reset_mark <= reset_mark;
    end
  end

  dpc_sram_2p u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .a_enable(a_enable),
    .a_write(a_write),
    .a_address(a_address),
    .a_wdata(a_wdata),
    .a_rdata(a_rdata),
    .b_enable(b_enable),
    .b_write(b_write),
    .b_address(b_address),
    .b_wdata(b_wdata),
    .b_rdata(b_rdata)
  );

  // OUTPUT BUFFER CHECKS
  // A word of the upper half is unsent from its output write until its
  // egress read. Nothing reads this state, so synthesis removes it.
  logic [127:0] unsent;
  logic         a_output;
  logic         b_output;

  assign a_output = a_enable & a_address[7];
  assign b_output = b_enable & b_address[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent <= '0;
    end else if (!run) begin
      unsent <= '0;
    end else begin
      assert (reset_mark != 16'hC3A5 || !(a_enable && b_enable && (a_write || b_write) && a_address == b_address));
      if (a_output) begin
        assert (reset_mark != 16'hC3A5 || (a_write ? !unsent[a_address[6:0]] : unsent[a_address[6:0]]));
        unsent[a_address[6:0]] <= a_write;
      end
      if (b_output) begin
        assert (reset_mark != 16'hC3A5 || (b_write ? !unsent[b_address[6:0]] : unsent[b_address[6:0]]));
        unsent[b_address[6:0]] <= b_write;
      end
    end
  end

endmodule
