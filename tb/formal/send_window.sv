// Cycles that a partition has spent running a started block, counted up to the send pattern's length.
module dpc_beam_send_window
  import dpc_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       run,
  input logic       started,
  input logic [7:0] position,
  input logic       block_valid,
  input logic       forward_valid,
  input logic       ramp_valid,
  input logic       inverse_valid,
  input logic       output_valid,
  input logic       send_valid
);

  localparam int PATTERN_DELAY = (PARTITION_LATENCY - 2) % FRAME_CYCLES;
  localparam logic [8:0] FULL = 9'(PATTERN_DELAY);

  logic [8:0] settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= '0;
    end else if (!(run && started)) begin
      settled <= '0;
    end else if (settled < FULL) begin
      settled <= settled + 9'd1;
    end
  end

  // LEMMAS
  // A block reaches the forward stage at frame position 161, so every
  // stage behind it, and the send register, sees a full count.
  always_comb begin
    assert (settled <= FULL);
    assert (!block_valid || started);
    assert (!started || position < 8'd2 || settled == FULL || settled >= 9'(position - 8'd2));
    assert (!(forward_valid || ramp_valid || inverse_valid || output_valid || send_valid) || settled == FULL);
  end

endmodule

bind dpc_beam dpc_beam_send_window u_send_window (
  .clk(clk),
  .rst_n(core_rst_n),
  .run(u_block_control.run),
  .started(u_block_control.started),
  .position(u_block_control.position),
  .block_valid(u_block_control.block_valid),
  .forward_valid(u_block_control.forward_valid),
  .ramp_valid(u_block_control.ramp_valid),
  .inverse_valid(u_block_control.inverse_valid),
  .output_valid(u_block_control.output_valid),
  .send_valid(u_reorder.send_valid)
);
