// Ingress pipeline from the in_* pins to the partition pins.
module dpc_top_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [95:0]      in_data,
  input  logic             sample_accept,
  output logic             sample_valid,      // in_valid after the input register
  output logic [3:0]       smp_valid,
  output logic [3:0][23:0] smp_data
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

  // STAGES TWO AND THREE
  // The valid bit leaves the input register only for samples of a running
  // block, so that the partitions never see a sample taken before arming.
  // From stage three on every partition has its own valid register.
  logic             valid_q2;
  logic [3:0]       valid_q3;
  logic [3:0][23:0] data_q2;
  logic [3:0][23:0] data_q3;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q2 <= 1'b0;
      valid_q3 <= '0;
    end else begin
      valid_q2 <= sample_accept;
      valid_q3 <= {4{valid_q2}};
    end
  end

  always_ff @(posedge clk) begin
    data_q2 <= data_q1;
    data_q3 <= data_q2;
  end

  // PARTITION PIN REGISTERS
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= valid_q3;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= data_q3;
  end

endmodule
