// Reorder buffers, output rounding, egress buffer and result lane of one partition.
module dpc_reorder
  import dpc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run,
  input  logic [7:0]                       position,
  input  logic                             mid_write,
  input  logic                             mid_parity,
  input  logic [6:0]                       mid_address,
  input  logic [31:0]                      mid_data,
  input  logic                             inverse_valid,
  input  logic                             inverse_parity,
  input  logic                             output_valid,
  input  logic                             output_parity,
  input  logic signed [DATAPATH_WIDTH-1:0] fft_out_re,
  input  logic signed [DATAPATH_WIDTH-1:0] fft_out_im,
  input  logic                             ingress_valid,
  output logic                             ram_a_enable,
  output logic                             ram_a_write,
  output logic [7:0]                       ram_a_address,
  output logic [31:0]                      ram_a_wdata,
  input  logic [31:0]                      ram_a_rdata,
  output logic                             ram_b_enable,
  output logic                             ram_b_write,
  output logic [7:0]                       ram_b_address,
  output logic [31:0]                      ram_b_wdata,
  input  logic [31:0]                      ram_b_rdata,
  output logic                             output_clip,
  output logic                             res_valid,
  output logic [23:0]                      res_data
);

  // CHECK ARMING
  // The assertions hold from the first reset on. The mark takes its value
  // only from a reset, so a random power-up state leaves them off.
  logic [15:0] reset_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_mark <= 16'hC3A5;
    end else begin
      reset_mark <= reset_mark;
    end
  end

  localparam int W = DATAPATH_WIDTH;
  localparam int SHIFT = W - SAMPLE_WIDTH;
  localparam int FORWARD_POSITION = FORWARD_START % FRAME_CYCLES;
  localparam int OUTPUT_WRITE_POSITION = (FORWARD_START + OUTPUT_WRITE) % FRAME_CYCLES;
  localparam int ROUND_POSITION = OUTPUT_WRITE_POSITION - 1;
  localparam int EGRESS_POSITION = (FORWARD_START + OUTPUT_WRITE + EGRESS_START) % FRAME_CYCLES;
  localparam int SEND_POSITION = (FORWARD_START + OUTPUT_WRITE + EGRESS_SEND - 1) % FRAME_CYCLES;
  localparam int PATTERN_DELAY = (PARTITION_LATENCY - 2) % FRAME_CYCLES;

  localparam logic [7:0] EGRESS_LOAD = 8'(EGRESS_POSITION - 1);
  localparam logic [7:0] SEND_LOAD = 8'(SEND_POSITION - 1);

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int index = 0; index < 7; index++) begin
      bitrev7[index] = value[6-index];
    end
  endfunction

  // ROUND TO 12 BITS
  logic signed [W-1:0] result_re;
  logic signed [W-1:0] result_im;

  always_ff @(posedge clk) begin
    result_re <= fft_out_re;
    result_im <= fft_out_im;
  end

  logic [7:0]  round_slot;
  logic [11:0] lane_re;
  logic [11:0] lane_im;
  logic        lane_clip;
  logic [23:0] output_lane;

  assign round_slot = position - 8'(ROUND_POSITION);

  if (SHIFT == 0) begin : g_full_width
    assign lane_re = result_re;
    assign lane_im = result_im;
    assign lane_clip = 1'b0;
  end else begin : g_rounded
    // Adding one at the last dropped bit and dropping it too rounds half up.
    logic signed [SAMPLE_WIDTH+1:0] real_halves;
    logic signed [SAMPLE_WIDTH+1:0] imag_halves;
    logic signed [SAMPLE_WIDTH:0]   real_shifted;
    logic signed [SAMPLE_WIDTH:0]   imag_shifted;
    logic                           real_clip;
    logic                           imag_clip;

    assign real_halves = (SAMPLE_WIDTH+2)'($signed(result_re[W-1:SHIFT-1])) + (SAMPLE_WIDTH+2)'(1);
    assign imag_halves = (SAMPLE_WIDTH+2)'($signed(result_im[W-1:SHIFT-1])) + (SAMPLE_WIDTH+2)'(1);
    assign real_shifted = real_halves[SAMPLE_WIDTH+1:1];
    assign imag_shifted = imag_halves[SAMPLE_WIDTH+1:1];
    assign real_clip = real_shifted[SAMPLE_WIDTH] != real_shifted[SAMPLE_WIDTH-1];
    assign imag_clip = imag_shifted[SAMPLE_WIDTH] != imag_shifted[SAMPLE_WIDTH-1];
    assign lane_re = real_clip ? {real_shifted[SAMPLE_WIDTH], {(SAMPLE_WIDTH-1){!real_shifted[SAMPLE_WIDTH]}}} : real_shifted[SAMPLE_WIDTH-1:0];
    assign lane_im = imag_clip ? {imag_shifted[SAMPLE_WIDTH], {(SAMPLE_WIDTH-1){!imag_shifted[SAMPLE_WIDTH]}}} : imag_shifted[SAMPLE_WIDTH-1:0];
    assign lane_clip = real_clip | imag_clip;
  end

  // Positions 0 to 31 sit at slots with both low bits clear and are dropped.
  assign output_clip = !round_slot[7] & (round_slot[1:0] != 2'd0) & lane_clip;

  always_ff @(posedge clk) begin
    output_lane <= {lane_re, lane_im};
  end

  // FIXED TRAFFIC
  // Even blocks write their outputs in slot order and odd blocks in natural
  // order, and each block is read with the other map.
  logic [7:0] read_slot;
  logic [7:0] write_slot;
  logic       even_mid_write;
  logic       even_inverse_read;
  logic       output_write;
  logic [6:0] output_address;
  logic       output_on_a;
  logic       output_on_b;
  logic       port_a_busy;
  logic       port_b_busy;

  assign read_slot = position - 8'(FORWARD_POSITION);
  assign write_slot = position - 8'(OUTPUT_WRITE_POSITION);
  assign even_mid_write = mid_write & !mid_parity;
  assign even_inverse_read = inverse_valid & !inverse_parity & read_slot[7];
  assign output_write = output_valid & !write_slot[7] & (write_slot[1:0] != 2'd0);
  assign output_address = output_parity ? bitrev7(write_slot[6:0]) : write_slot[6:0];
  assign output_on_a = output_write & even_inverse_read;
  assign output_on_b = output_write & !even_inverse_read;
  assign port_a_busy = even_mid_write | output_on_a;
  assign port_b_busy = even_inverse_read | output_on_b;

  // EGRESS READER
  logic        reading;
  logic        reader_parity;
  logic [6:0]  reader_index;
  logic [6:0]  reader_position;
  logic [6:0]  egress_address;
  logic        egress_read;
  logic        egress_on_a;
  logic [5:0]  egress_count;
  logic        send;

  assign reader_position = reader_index + 7'(OVERLAP);
  assign egress_address = reader_parity ? reader_position : bitrev7(reader_position);
  assign egress_read = reading & !(port_a_busy & port_b_busy) & ((egress_count != 6'(EGRESS_DEPTH)) | send);
  assign egress_on_a = !port_a_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reader_parity <= 1'b0;
      reader_index <= '0;
    end else if (!run) begin
      reading <= 1'b0;
    end else if (position == EGRESS_LOAD) begin
      assert (reset_mark != 16'hC3A5 || !(reading && output_valid));
      reading <= output_valid;
      reader_parity <= output_parity;
      reader_index <= '0;
    end else if (egress_read) begin
      reader_index <= reader_index + 7'd1;
      if (reader_index == 7'(NEW_SAMPLES - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  // RAM PORTS
  assign ram_a_enable = port_a_busy | (egress_read & egress_on_a);
  assign ram_a_write = port_a_busy;
  assign ram_a_wdata = even_mid_write ? mid_data : 32'(output_lane);

  always_comb begin
    if (even_mid_write) begin
      ram_a_address = {1'b0, mid_address};
    end else if (output_on_a) begin
      ram_a_address = {1'b1, output_address};
    end else begin
      ram_a_address = {1'b1, egress_address};
    end
  end

  assign ram_b_enable = port_b_busy | (egress_read & !egress_on_a);
  assign ram_b_write = output_on_b;
  assign ram_b_wdata = 32'(output_lane);

  always_comb begin
    if (even_inverse_read) begin
      ram_b_address = {1'b0, read_slot[6:0]};
    end else if (output_on_b) begin
      ram_b_address = {1'b1, output_address};
    end else begin
      ram_b_address = {1'b1, egress_address};
    end
  end

  // READS IN FLIGHT
  logic [READ_LATENCY-1:0] flight_valid;
  logic [READ_LATENCY-1:0] flight_port_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_port_b <= '0;
    end else if (!run) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-2:0], egress_read};
      flight_port_b <= {flight_port_b[READ_LATENCY-2:0], !egress_on_a};
    end
  end

  // EGRESS BUFFER
  // The count includes reads in flight, so the buffer never overflows.
  logic [23:0] buffer [0:EGRESS_DEPTH-1];
  logic [4:0]  buffer_head;
  logic [4:0]  buffer_tail;
  logic        push;
  logic [23:0] push_data;

  assign push = flight_valid[READ_LATENCY-1];
  assign push_data = flight_port_b[READ_LATENCY-1] ? ram_b_rdata[23:0] : ram_a_rdata[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      egress_count <= '0;
    end else if (!run) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      egress_count <= '0;
    end else begin
      if (push) begin
        buffer_tail <= buffer_tail + 5'd1;
      end
      if (send) begin
        assert (reset_mark != 16'hC3A5 || (egress_count != '0 && (buffer_head != buffer_tail || egress_count == 6'(EGRESS_DEPTH))));
        buffer_head <= buffer_head + 5'd1;
      end
      egress_count <= egress_count + 6'(egress_read) - 6'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[buffer_tail] <= push_data;
    end
  end

  // SEND PATTERN
  // The ingress pattern repeats every frame, so the pattern of three frames
  // later gives the send cycles without an L-cycle delay line.
  logic [PATTERN_DELAY-1:0] pattern;
  logic                     send_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern <= '0;
    end else begin
      pattern <= {pattern[PATTERN_DELAY-2:0], ingress_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else if (!run) begin
      send_valid <= 1'b0;
    end else if (position == SEND_LOAD) begin
      send_valid <= output_valid;
    end
  end

  assign send = run & send_valid & pattern[PATTERN_DELAY-1];

  // RESULT LANE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= send;
      res_data <= send ? buffer[buffer_head] : '0;
    end
  end

endmodule
