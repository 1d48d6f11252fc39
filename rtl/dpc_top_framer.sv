// Framer, cadence check and run state of the block.
module dpc_top_framer
  import dpc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,          // pin, ahead of the input register
  input  logic       sample_valid,      // after the input register
  input  logic       start,
  input  logic       stop,
  input  logic       settings_sent,
  input  logic       dwell_last_frame,
  output logic       active,            // arming, armed or running
  output logic       arming,
  output logic       running,
  output logic       first_sample,
  output logic       frame_event,       // ctl_frame is loaded for the partition pins
  output logic [7:0] position,          // frame position at the partition pins
  output logic       sample_accept,
  output logic       egress_valid,
  output logic       cadence_error,
  output logic       ctl_frame,
  output logic       ctl_run,
  output logic       ctl_swap
);

  // The control source registers feed two broadcast stages, so the three
  // registers after the input register line up with the ingress lanes.
  localparam int CONTROL_LEAD = INGRESS_STAGES - 1;
  localparam logic [7:0] FIRST_POSITION = 8'(FRAME_CYCLES - (INGRESS_STAGES - 2));
  localparam logic [7:0] EVENT_POSITION = 8'(FRAME_CYCLES - CONTROL_LEAD);

  // Pattern taps: bit i holds in_valid of the pin cycle i + 2 back
  localparam int CHECK_TAP = FRAME_CYCLES - 2;
  localparam int EGRESS_TAP = (LATENCY - 3) % FRAME_CYCLES;

  // Cycles after the first sample, counted from zero in the cycle after it
  localparam logic [9:0] CHECK_START = 10'(FRAME_CYCLES - 3);
  localparam logic [9:0] CAPTURE_END = 10'(FRAME_CYCLES - 2);
  localparam logic [9:0] OUTPUT_OPEN = 10'(LATENCY - 4);

  // RUN STATE
  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] ARMING = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] RUNNING = 2'd3;

  logic [1:0]   state;
  logic [1:0]   state_next;
  logic [255:0] pattern;
  logic         checking;
  logic         mismatch;
  logic         miscount;
  logic         halt;

  assign active = state != STOPPED;
  assign arming = state == ARMING;
  assign running = state == RUNNING;

  // The check compares the in_valid pin itself, so that out_valid can fall
  // in the very next cycle. Only the run state, the control sources and the
  // egress valid use it; everything else follows the run state a cycle later.
  assign mismatch = running & checking & (in_valid ^ pattern[CHECK_TAP]);
  assign halt = stop | mismatch | miscount;
  assign first_sample = (state == ARMED) & sample_valid & ~stop;

  always_comb begin
    state_next = state;
    case (state)
      STOPPED: begin
        if (start) begin
          state_next = ARMING;
        end
      end
      ARMING: begin
        if (settings_sent) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (stop) begin
          state_next = STOPPED;
        end else if (sample_valid) begin
          state_next = RUNNING;
        end
      end
      default: begin
        if (halt) begin
          state_next = STOPPED;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      cadence_error <= 1'b0;
    end else begin
      state <= state_next;
      cadence_error <= mismatch | miscount;
    end
  end

  // FRAME POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (first_sample) begin
      position <= FIRST_POSITION;
    end else begin
      position <= position + 8'd1;
    end
  end

  assign frame_event = first_sample | (running & (position == EVENT_POSITION));

  // PATTERN
  // The pattern circulates every frame, so every tap is a fixed register
  // and no 256-way multiplexer is needed.
  logic       capturing;
  logic       egress_open;
  logic [9:0] elapsed;
  logic [8:0] frame_count;              // valid cycles of frame 0 so far

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern <= '0;
    end else begin
      pattern <= {pattern[254:0], (first_sample | capturing) ? sample_valid : pattern[255]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
      capturing <= 1'b0;
      checking <= 1'b0;
      egress_open <= 1'b0;
    end else if (first_sample) begin
      elapsed <= '0;
      capturing <= 1'b1;
      checking <= 1'b0;
      egress_open <= 1'b0;
    end else if (running) begin
      if (!egress_open) begin
        elapsed <= elapsed + 10'd1;
      end
      if (elapsed == CAPTURE_END) begin
        capturing <= 1'b0;
      end
      if (elapsed == CHECK_START) begin
        checking <= 1'b1;
      end
      if (elapsed == OUTPUT_OPEN) begin
        egress_open <= 1'b1;
      end
    end else begin
      capturing <= 1'b0;
      checking <= 1'b0;
      egress_open <= 1'b0;
    end
  end

  // FRAME 0 COUNT
  // Frame 0 must hold exactly 96 valid cycles, judged in the first cycle of
  // frame 1. The verdict is registered a cycle early, while the last valid
  // cycle of frame 0 is still at the pin, so the stop comes from a register
  // and not from the in_valid pin. A stop in that cycle clears the verdict,
  // because the block no longer runs when it would be used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (first_sample) begin
      frame_count <= 9'd1;
    end else if (capturing & sample_valid) begin
      frame_count <= frame_count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miscount <= 1'b0;
    end else begin
      miscount <= running & ~stop & capturing & (elapsed == CHECK_START)
                & (frame_count + 9'(sample_valid) + 9'(in_valid) != 9'(NEW_SAMPLES));
    end
  end

  assign sample_accept = sample_valid & (first_sample | (running & ~halt));
  assign egress_valid = running & egress_open & pattern[EGRESS_TAP] & ~halt;

  // CONTROL SOURCES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_frame <= 1'b0;
      ctl_run <= 1'b0;
      ctl_swap <= 1'b0;
    end else begin
      ctl_frame <= frame_event & ~halt;
      ctl_run <= state_next != STOPPED;
      ctl_swap <= frame_event & ~halt & (first_sample | dwell_last_frame);
    end
  end

endmodule
