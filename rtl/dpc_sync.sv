// Two-stage synchronizer for a level from another clock domain.
module dpc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic sync_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      sync_stage <= async_in;
      sync_out <= sync_stage;
    end
  end

endmodule
