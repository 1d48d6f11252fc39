// Host side of the register port on reg_clk.
module dpc_top_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,            // reg_rst_n, synchronized to reg_clk
  input  logic        core_rst_n,       // rst_n, synchronized to reg_clk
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
  input  logic        core_dwell        // interrupt level on clk, registered
);

  // SYNCHRONIZERS
  // The completion synchronizer and the held acknowledgement are also
  // cleared by the core reset, so that reg_ack falls as soon as the core is
  // reset and an access that the reset undid is acknowledged only after its
  // second performance. Busy comes up
  // as set after a reset of this side, so that a request is presented only
  // once the core is seen idle; an access that the core had begun before
  // that reset then finishes without an acknowledgement.
  logic completion_rst_n;
  logic busy_seen;
  logic done_seen;
  logic dwell_seen;

  assign completion_rst_n = rst_n & core_rst_n;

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
    .rst_n(completion_rst_n),
    .async_in(core_done),
    .sync_out(done_seen)
  );

  // The interrupt level is followed through a reset of this side and only
  // masked, so that reg_irq returns as soon as that reset is released. The
  // synchronizer keeps its dwell name, which its flops carry in the layout.
  dpc_sync u_dwell_sync (
    .clk(reg_clk),
    .rst_n(core_rst_n),
    .async_in(core_dwell),
    .sync_out(dwell_seen)
  );

  assign reg_irq = dwell_seen & rst_n;

  // REQUEST
  // The transaction with the host stays open from the accepted request
  // until the host drops reg_req. The request to the core is withdrawn as
  // soon as its completion is seen, so that the core returns to idle while
  // the host is still reacting to reg_ack. This keeps back-to-back accesses
  // at six reg_clk cycles, and a full reload of a bank within 64 blocks.
  // A core reset undoes the access and clears acked with the completion, so
  // reg_ack falls at once. While that reset lasts, the request follows the
  // open transaction, so that the core, once out of reset, performs again
  // an access whose reg_req the host still holds, and none that it dropped.
  logic accept;
  logic pending;
  logic acked;

  assign accept = reg_req & ~pending & ~busy_seen & ~done_seen;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (!reg_req) begin
        pending <= 1'b0;
      end
      if (accept) begin
        request <= 1'b1;
      end else if (!core_rst_n) begin
        request <= pending & reg_req;
      end else if (done_seen) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge completion_rst_n) begin
    if (!completion_rst_n) begin
      acked <= 1'b0;
    end else begin
      acked <= pending & (acked | done_seen);
    end
  end

  // The fields are held here from the accepted request on, and the core
  // samples them only after it has seen the request.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      host_write <= reg_write;
      host_address <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  // reg_ack rises in the cycle in which the completion is seen and is then
  // held by acked until the host drops reg_req. The read data is sampled until the acknowledgement
  // is held and is stable from the cycle before the completion is seen.
  logic [31:0] read_data;

  assign reg_ack = pending & (done_seen | acked);
  assign reg_rdata = read_data & {32{reg_ack & ~host_write}};

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (pending & ~acked & ~host_write) begin
      read_data <= core_rdata;
    end
  end

endmodule
