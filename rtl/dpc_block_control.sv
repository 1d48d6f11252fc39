// Frame position, per-block settings pipeline and saturation event of one partition.
module dpc_block_control
  import dpc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_frame,
  input  logic       ctl_run,
  input  logic       ctl_swap,
  input  logic       staged_bank,
  input  logic [6:0] staged_doppler,
  input  logic       fft_out_start,
  input  logic       fft_out_inverse,
  input  logic       fft_out_valid,
  input  logic       fft_saturation,
  input  logic       ramp_clip,
  input  logic       output_clip,
  output logic       run,
  output logic       ingress_enable,
  output logic [7:0] position,
  output logic       forward_valid,
  output logic       forward_first,
  output logic       ramp_valid,
  output logic       ramp_parity,
  output logic       ramp_bank,
  output logic [6:0] ramp_doppler,
  output logic [1:0] ramp_quarter,
  output logic       inverse_valid,
  output logic       inverse_parity,
  output logic       output_valid,
  output logic       output_parity,
  output logic       evt_saturation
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

  // Each stage register takes its block in the cycle before the stage's
  // first access, which lies after the previous stage's last one.
  localparam int FORWARD_POSITION = FORWARD_START % FRAME_CYCLES;
  localparam int FFT_OUTPUT_POSITION = (FORWARD_START + READ_LATENCY + FFT_LATENCY) % FRAME_CYCLES;
  localparam int INVERSE_POSITION = (FORWARD_START + INVERSE_READ) % FRAME_CYCLES;
  localparam int INVERSE_OUTPUT_POSITION = (FFT_OUTPUT_POSITION + BLOCK_POINTS) % FRAME_CYCLES;

  localparam logic [7:0] FORWARD_LOAD = 8'(FORWARD_POSITION - 1);
  localparam logic [7:0] RAMP_LOAD = 8'(FFT_OUTPUT_POSITION - READ_LATENCY - 1);
  localparam logic [7:0] INVERSE_LOAD = 8'(INVERSE_POSITION - 1);
  localparam logic [7:0] OUTPUT_LOAD = 8'(INVERSE_OUTPUT_POSITION - 1);

  // PIN REGISTERS
  logic frame_start;
  logic swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      run <= 1'b0;
      swap <= 1'b0;
    end else begin
      frame_start <= ctl_frame;
      run <= ctl_run;
      swap <= ctl_swap;
    end
  end

  // FRAME POSITION
  // The registered ctl_frame arrives in frame position 1, so position
  // always equals the frame position at the pins.
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      started <= 1'b0;
    end else if (!run) begin
      position <= '0;
      started <= 1'b0;
    end else if (frame_start) begin
      position <= 8'd2;
      started <= 1'b1;
    end else begin
      position <= position + 8'd1;
    end
  end

  assign ingress_enable = run & (started | frame_start);

  // BLOCK OF THE FRAME AT THE PINS
  logic       block_valid;
  logic       block_first;
  logic       block_parity;
  logic       block_bank;
  logic [6:0] block_doppler;
  logic [1:0] block_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_first <= 1'b0;
      block_parity <= 1'b0;
      block_bank <= 1'b0;
      block_doppler <= '0;
      block_quarter <= '0;
    end else if (!run) begin
      block_valid <= 1'b0;
    end else if (frame_start) begin
      block_valid <= 1'b1;
      block_first <= !started;
      block_parity <= started & !block_parity;
      if (swap) begin
        block_bank <= staged_bank;
        block_doppler <= staged_doppler;
        block_quarter <= '0;
      end else begin
        block_quarter <= block_quarter - block_doppler[1:0];
      end
    end
  end

  // FORWARD STAGE
  logic       forward_parity;
  logic       forward_bank;
  logic [6:0] forward_doppler;
  logic [1:0] forward_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_first <= 1'b0;
      forward_parity <= 1'b0;
      forward_bank <= 1'b0;
      forward_doppler <= '0;
      forward_quarter <= '0;
    end else if (!run) begin
      forward_valid <= 1'b0;
    end else if (position == FORWARD_LOAD) begin
      forward_valid <= block_valid;
      forward_first <= block_first;
      forward_parity <= block_parity;
      forward_bank <= block_bank;
      forward_doppler <= block_doppler;
      forward_quarter <= block_quarter;
    end
  end

  // RAMP STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_valid <= 1'b0;
      ramp_parity <= 1'b0;
      ramp_bank <= 1'b0;
      ramp_doppler <= '0;
      ramp_quarter <= '0;
    end else if (!run) begin
      ramp_valid <= 1'b0;
    end else if (position == RAMP_LOAD) begin
      ramp_valid <= forward_valid;
      ramp_parity <= forward_parity;
      ramp_bank <= forward_bank;
      ramp_doppler <= forward_doppler;
      ramp_quarter <= forward_quarter;
    end
  end

  // INVERSE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_valid <= 1'b0;
      inverse_parity <= 1'b0;
    end else if (!run) begin
      inverse_valid <= 1'b0;
    end else if (position == INVERSE_LOAD) begin
      inverse_valid <= ramp_valid;
      inverse_parity <= ramp_parity;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_parity <= 1'b0;
    end else if (!run) begin
      output_valid <= 1'b0;
    end else if (position == OUTPUT_LOAD) begin
      output_valid <= inverse_valid;
      output_parity <= inverse_parity;
    end
  end

  // FFT OUTPUT CHECK
  // A valid slot must leave the FFT exactly where the schedule expects it.
  logic [7:0] fft_output_slot;

  assign fft_output_slot = position - 8'(FFT_OUTPUT_POSITION);

  always_ff @(posedge clk) begin
    if (fft_output_slot[6:0] == 7'd0 && (fft_output_slot[7] ? output_valid : ramp_valid)) begin
      assert (reset_mark != 16'hC3A5 || (fft_out_start && fft_out_valid && fft_out_inverse == fft_output_slot[7]));
    end
  end

  // SATURATION EVENT
  // The FFT flags a clip in the cycle that its stage makes it, while two or
  // three slots share the pipeline, so clips are collected per frame and
  // not per block. The pulse is at frame position 0 of the next frame.
  logic clip;
  logic clip_seen;

  assign clip = (fft_saturation & (forward_valid | ramp_valid | inverse_valid | output_valid))
              | (ramp_clip & ramp_valid)
              | (output_clip & output_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_seen <= 1'b0;
      evt_saturation <= 1'b0;
    end else if (!run) begin
      clip_seen <= 1'b0;
      evt_saturation <= 1'b0;
    end else if (position == 8'(FRAME_CYCLES - 1)) begin
      clip_seen <= 1'b0;
      evt_saturation <= clip_seen | clip;
    end else begin
      clip_seen <= clip_seen | clip;
      evt_saturation <= 1'b0;
    end
  end

endmodule
