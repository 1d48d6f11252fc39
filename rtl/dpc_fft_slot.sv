// Slot position and tags of the point at one pipeline offset.
module dpc_fft_slot #(
  parameter int OFFSET = 1   // cycles from the unit's input, at least 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,           // drop the tags of slots in flight
  input  logic [6:0] port_position,   // position of the point at the input this cycle
  input  logic       source_live,     // tags of an earlier offset, or the input's at position 0
  input  logic       source_inverse,
  input  logic       source_valid,
  output logic [6:0] position,
  output logic       start,
  output logic       live,            // the slot began with in_start
  output logic       inverse,
  output logic       valid
);

  logic [6:0] next_position;

  assign next_position = port_position - 7'(OFFSET - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      start <= 1'b0;
      live <= 1'b0;
      inverse <= 1'b0;
      valid <= 1'b0;
    end else begin
      position <= next_position;
      start <= (next_position == '0) & source_live;
      if (next_position == '0) begin
        live <= source_live;
        inverse <= source_inverse;
        valid <= source_valid;
      end
      if (flush) begin
        valid <= 1'b0;
      end
    end
  end

endmodule
