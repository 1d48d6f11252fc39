// Ingress pipeline from the in_* pins to the partition branches.
module dpc_top_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [95:0]      in_data,
  input  logic             sample_accept,
  output logic             sample_valid,      // in_valid after the input register
  output logic             lane_valid,        // stage two, for the branches
  output logic [3:0][23:0] lane_data
);

  // INPUT REGISTER
  logic [95:0] data_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q1 <= in_data;
  end

  // STAGE TWO
  // The valid bit leaves the input register only for samples of a running
  // block, so that the partitions never see a sample taken before arming.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= sample_accept;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= data_q1;
  end

endmodule
