// Ingress holding buffer, input ring and FFT input selection of one partition.
module dpc_framer
  import dpc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run,
  input  logic                             ingress_enable,
  input  logic                             smp_valid,
  input  logic [23:0]                      smp_data,
  output logic                             ingress_valid,
  input  logic [7:0]                       position,
  input  logic                             forward_valid,
  input  logic                             forward_first,
  input  logic                             inverse_valid,
  input  logic                             inverse_parity,
  input  logic                             mid_write,
  input  logic                             mid_parity,
  input  logic [6:0]                       mid_address,
  input  logic [31:0]                      mid_data,
  output logic                             ram_a_enable,
  output logic                             ram_a_write,
  output logic [7:0]                       ram_a_address,
  output logic [31:0]                      ram_a_wdata,
  output logic                             ram_b_enable,
  output logic                             ram_b_write,
  output logic [7:0]                       ram_b_address,
  output logic [31:0]                      ram_b_wdata,
  input  logic [31:0]                      ram_b_rdata,
  input  logic [31:0]                      reorder_rdata,
  output logic                             fft_in_start,
  output logic                             fft_in_inverse,
  output logic                             fft_in_valid,
  output logic signed [DATAPATH_WIDTH-1:0] fft_in_re,
  output logic signed [DATAPATH_WIDTH-1:0] fft_in_im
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
  localparam int FORWARD_POSITION = FORWARD_START % FRAME_CYCLES;
  localparam int FFT_INPUT_POSITION = (FORWARD_START + READ_LATENCY) % FRAME_CYCLES;

  // INGRESS REGISTER
  logic [23:0] smp_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
  end

  // FIXED TRAFFIC
  // The forward slot holds natural positions 0 to 127 of a block and the
  // inverse slot, 128 cycles later, the same positions of an older block.
  logic [7:0] read_slot;
  logic       forward_read;
  logic       inverse_read;
  logic       odd_mid_write;

  assign read_slot = position - 8'(FORWARD_POSITION);
  assign forward_read = forward_valid & !read_slot[7];
  assign inverse_read = inverse_valid & inverse_parity & read_slot[7];
  assign odd_mid_write = mid_write & mid_parity;

  // HOLDING BUFFER
  logic [23:0] buffer [0:INGRESS_DEPTH-1];
  logic [4:0]  buffer_head;
  logic [4:0]  buffer_tail;
  logic [5:0]  buffer_count;
  logic        accept;
  logic        buffer_empty;
  logic        ingress_write;
  logic        push;
  logic        pop;
  logic [23:0] sample;

  assign accept = ingress_valid & ingress_enable;
  assign buffer_empty = buffer_count == '0;
  assign ingress_write = (accept | !buffer_empty) & !(odd_mid_write & (forward_read | inverse_read));
  assign pop = ingress_write & !buffer_empty;
  assign push = accept & !(ingress_write & buffer_empty);
  assign sample = buffer_empty ? smp_data_q : buffer[buffer_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else if (!run) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_tail <= buffer_tail + 5'd1;
      end
      if (pop) begin
        buffer_head <= buffer_head + 5'd1;
      end
      buffer_count <= buffer_count + 6'(push) - 6'(pop);
      assert (reset_mark != 16'hC3A5 || !(push && !pop && buffer_count == 6'(INGRESS_DEPTH)));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[buffer_tail] <= smp_data_q;
    end
  end

  // INPUT RING
  logic signed [W-1:0] sample_re;
  logic signed [W-1:0] sample_im;
  logic [31:0]         ring_word;
  logic [6:0]          ring_address;
  logic [6:0]          forward_base;
  logic [6:0]          forward_address;

  assign sample_re = W'($signed(sample[23:12])) <<< (W - SAMPLE_WIDTH);
  assign sample_im = W'($signed(sample[11:0])) <<< (W - SAMPLE_WIDTH);
  assign ring_word = 32'({sample_re, sample_im});
  assign forward_address = forward_base + read_slot[6:0];

  // Block 0 starts its reads one overlap before sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_address <= '0;
      forward_base <= 7'(BLOCK_POINTS - OVERLAP);
    end else if (!run) begin
      ring_address <= '0;
      forward_base <= 7'(BLOCK_POINTS - OVERLAP);
    end else begin
      if (ingress_write) begin
        ring_address <= ring_address + 7'd1;
      end
      if (forward_read && read_slot[6:0] == 7'd127) begin
        forward_base <= forward_base + 7'(NEW_SAMPLES);
      end
    end
  end

  // RAM PORTS
  // Port A carries the odd blocks' mid writes, port B the forward and odd
  // inverse reads, and an ingress write takes whichever port is free.
  assign ram_a_enable = odd_mid_write | ingress_write;
  assign ram_a_write = 1'b1;
  assign ram_a_address = odd_mid_write ? {1'b1, mid_address} : {1'b0, ring_address};
  assign ram_a_wdata = odd_mid_write ? mid_data : ring_word;

  assign ram_b_enable = forward_read | inverse_read | (ingress_write & odd_mid_write);
  assign ram_b_write = !(forward_read | inverse_read);
  assign ram_b_wdata = ring_word;

  always_comb begin
    if (forward_read) begin
      ram_b_address = {1'b0, forward_address};
    end else if (inverse_read) begin
      ram_b_address = {1'b1, read_slot[6:0]};
    end else begin
      ram_b_address = {1'b0, ring_address};
    end
  end

  // FFT INPUT
  logic [7:0]     fft_slot;
  logic           overlap_zero;
  logic [2*W-1:0] fft_word;

  assign fft_slot = position - 8'(FFT_INPUT_POSITION);
  assign fft_in_start = fft_slot[6:0] == 7'd0;
  assign fft_in_inverse = fft_slot[7];
  assign fft_in_valid = fft_slot[7] ? inverse_valid : forward_valid;
  assign overlap_zero = !fft_slot[7] & forward_first & (fft_slot[6:5] == 2'd0);
  assign fft_word = (fft_slot[7] && !inverse_parity) ? reorder_rdata[2*W-1:0] : ram_b_rdata[2*W-1:0];
  assign fft_in_re = overlap_zero ? '0 : fft_word[2*W-1:W];
  assign fft_in_im = overlap_zero ? '0 : fft_word[W-1:0];

endmodule
