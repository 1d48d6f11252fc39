// Host side of the register port on reg_clk.
module dpc_top_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,            // synchronized reg_rst_n
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // to and from the core
  output logic        request,
  output logic        host_write,
  output logic [11:0] host_address,
  output logic [31:0] host_wdata,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_dwell
);

  // SYNCHRONIZERS
  // Busy comes up as set after a reset of this side, so that a request is
  // presented only once the core is seen idle. An access that the core had
  // begun before the reset then finishes without an acknowledgement.
  logic busy_seen;
  logic done_seen;

  dpc_sync #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(core_busy),
    .sync_out(busy_seen)
  );

  dpc_sync u_done_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(core_done),
    .sync_out(done_seen)
  );

  dpc_sync u_dwell_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(core_dwell),
    .sync_out(reg_irq)
  );

  // REQUEST
  // The request and its fields are held here until the host drops reg_req,
  // and the core samples the fields only after it has seen the request.
  logic accept;
  logic acknowledge;

  assign accept = reg_req & ~request & ~busy_seen & ~done_seen;
  assign acknowledge = request & reg_req & done_seen;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (!reg_req) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      host_write <= reg_write;
      host_address <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge;
      reg_rdata <= (acknowledge & ~host_write) ? core_rdata : '0;
    end
  end

endmodule
