// Reset synchronizer with synchronous release. With ASYNC_ASSERT the reset
// also asserts asynchronously; without it both edges pass the two stages, so
// that the output changes only in step with clk.
module dpc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic release_stage;
  logic release_q;

  generate
    if (ASYNC_ASSERT) begin : g_async_assert
      always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
          release_stage <= 1'b0;
          release_q <= 1'b0;
        end else begin
          release_stage <= 1'b1;
          release_q <= release_stage;
        end
      end
    end else begin : g_sync_assert
      always_ff @(posedge clk) begin
        release_stage <= async_rst_n;
        release_q <= release_stage;
      end
    end
  endgenerate

  // Scan holds the synchronized reset inactive so that the chains shift
  assign sync_rst_n = test_mode | release_q;

endmodule
