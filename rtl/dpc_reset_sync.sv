// Reset synchronizer with asynchronous assertion and synchronous release.
module dpc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic release_stage;
  logic release_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_stage <= 1'b0;
      release_q <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      release_q <= release_stage;
    end
  end

  // Scan holds every reset inactive so that the chains shift
  assign sync_rst_n = test_mode | release_q;

endmodule
