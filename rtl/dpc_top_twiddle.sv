// Twiddle table port and the broadcast coefficient of multiplier 1.
module dpc_top_twiddle
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [7:0]  position,

  // register access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_grant,
  output logic        access_rdata_valid,

  // twiddle memory
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  output logic [31:0] tw_word
);

  localparam logic [31:0] ONE = 32'h4000_0000;

  // A read requested now reaches the partition pins after the memory, the
  // select register and the two broadcast stages.
  localparam int TWIDDLE_LEAD = READ_LATENCY + 3;
  localparam logic [6:0] SLOT_OFFSET = 7'((TWIDDLE_LEAD - TWIDDLE_PHASE + BLOCK_POINTS) % BLOCK_POINTS);

  // BROADCAST READ
  // Slot positions 0 to 31 take the constant 1.0, which leaves the memory
  // free for register accesses in those cycles.
  logic [6:0] slot;
  logic       broadcast;

  assign slot = position[6:0] + SLOT_OFFSET;
  assign broadcast = active & (slot[6:5] != 2'b00);

  assign access_grant = access_request & ~broadcast;
  assign ram_enable = broadcast | access_request;
  assign ram_write = access_write & ~broadcast;
  assign ram_address = broadcast ? {1'b0, slot} : access_address;
  assign ram_wdata = access_wdata;

  // READ RETURN
  logic [2:0] broadcast_pipe;
  logic [2:0] access_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_pipe <= '0;
      access_pipe <= '0;
      tw_word <= ONE;
    end else begin
      broadcast_pipe <= {broadcast_pipe[1:0], broadcast};
      access_pipe <= {access_pipe[1:0], access_grant & ~access_write};
      tw_word <= broadcast_pipe[2] ? ram_rdata : ONE;
    end
  end

  assign access_rdata_valid = access_pipe[2];

endmodule
