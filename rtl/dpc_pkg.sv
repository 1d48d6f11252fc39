// Shared widths and schedule constants of Talus-DPC.
package dpc_pkg;

  // DATAPATH
  parameter int DATAPATH_WIDTH = 12;            // bits of I and of Q inside a partition
  parameter int SAMPLE_WIDTH = 12;
  parameter int COEF_WIDTH = 16;                // Q2.14
  parameter int COEF_FRACTION = 14;

  // FRAME AND BLOCK
  parameter int FRAME_CYCLES = 256;
  parameter int BLOCK_POINTS = 128;
  parameter int NEW_SAMPLES = 96;
  parameter int OVERLAP = 32;

  // PARTITION SCHEDULE
  // Cycles count from the cycle in which ctl_frame and the frame's first
  // sample are at the partition pins. model/schedule.py checks these
  // against every ingress pattern family.
  parameter int FORWARD_START = 162;            // first forward read request of the frame's block
  parameter int READ_LATENCY = 3;               // SRAM request cycle to registered data
  parameter int FFT_LATENCY = 150;              // FFT input to output at the same slot position
  parameter int RAMP_LATENCY = 4;               // FFT output to mid write request
  parameter int MID_WRITE = READ_LATENCY + FFT_LATENCY + RAMP_LATENCY;    // forward slot start to first mid write request
  parameter int INVERSE_READ = 384;             // forward slot start to first inverse read request
  parameter int OUTPUT_LATENCY = 2;             // FFT output to output write request
  parameter int OUTPUT_WRITE = INVERSE_READ + READ_LATENCY + FFT_LATENCY + OUTPUT_LATENCY;
  parameter int EGRESS_START = 128;             // first output write to first egress read
  parameter int EGRESS_SEND = 133;              // first output write to sample 0 at the partition pins
  parameter int INGRESS_DEPTH = 32;
  parameter int EGRESS_DEPTH = 32;
  parameter int PARTITION_LATENCY = FORWARD_START + OUTPUT_WRITE + EGRESS_SEND;

  // TOP PIPELINES
  parameter int INGRESS_STAGES = 4;             // registers from in_* pins to partition pins
  parameter int EGRESS_STAGES = 4;              // registers from partition pins to out_* pins
  parameter int COMMIT_POSITION = 224;          // frame position where the next dwell's bank is decided
  parameter int LATENCY = 842;                  // in_valid to out_valid
  parameter int RELEASE_POSITION = 192;         // frame position of the old bank's release

  // TWIDDLE TIMING
  // tw_data at the FFT's port in cycle c holds multiplier 1's coefficient
  // for the point that entered the FFT in cycle c - FFT_TWIDDLE_DELAY.
  parameter int FFT_TWIDDLE_DELAY = 99;
  // tw_data at the partition pins in frame position c carries the
  // coefficient for slot position (c - TWIDDLE_PHASE) mod 128; the
  // partition registers tw_data once before the FFT port.
  parameter int TWIDDLE_PHASE = (FORWARD_START + READ_LATENCY - 1 + FFT_TWIDDLE_DELAY) % BLOCK_POINTS;

endpackage
