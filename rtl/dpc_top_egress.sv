// Egress pipeline from the partition branches to the out_* pins.
module dpc_top_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             egress_valid,      // out_valid of the next cycle
  input  logic [3:0][23:0] result_data,       // after the branch pin registers
  output logic             out_valid,
  output logic [95:0]      out_data
);

  // STAGES TWO AND THREE
  logic [3:0][23:0] data_q2;
  logic [3:0][23:0] data_q3;

  always_ff @(posedge clk) begin
    data_q2 <= result_data;
    data_q3 <= data_q2;
  end

  // OUTPUT REGISTER
  // The data is cleared with the pattern's valid bit rather than with
  // res_valid, so out_data is zero whenever out_valid is low, whatever the
  // partitions drive after a stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= egress_valid;
      out_data <= egress_valid ? data_q3 : '0;
    end
  end

endmodule
