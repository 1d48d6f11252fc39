// Stand-in for dpc_beam that delays its lane by the partition latency and checks the pins it receives.
module dpc_beam
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  output logic        res_valid,
  output logic [23:0] res_data,
  input  logic [31:0] tw_data,
  input  logic        ctl_frame,
  input  logic        ctl_run,
  input  logic        ctl_swap,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_data,
  output logic        evt_saturation,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  int unsigned cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DELAY LINE
  logic [PARTITION_LATENCY-1:0] valid_line;
  logic [23:0]                  data_line [PARTITION_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else if (!ctl_run) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[PARTITION_LATENCY-2:0], smp_valid};
    end
  end

  always_ff @(posedge clk) begin
    data_line[0] <= smp_data;
    for (int i = 1; i < PARTITION_LATENCY; i++) begin
      data_line[i] <= data_line[i-1];
    end
  end

  assign res_valid = valid_line[PARTITION_LATENCY-1];
  assign res_data = res_valid ? data_line[PARTITION_LATENCY-1] : '0;

  // STATE SEEN BY THE CHECKS
  int unsigned errors = 0;
  logic [41:0] message;
  int unsigned symbols = 0;
  int unsigned link_cycle;
  logic [31:0] coef [256];
  int unsigned coef_writes = 0;
  logic        reset_seen = 1'b0;
  logic        staged = 1'b0;
  logic        staged_bank;
  logic [6:0]  staged_shift;
  int unsigned staged_cycle;
  int unsigned frame;
  int unsigned frame_position;
  logic        framing = 1'b0;
  int          swap_frame [$];
  logic        swap_bank [$];
  logic [6:0]  swap_shift [$];
  logic        saturate_request = 1'b0;
  logic        twiddle_loaded = 1'b0;
  int unsigned twiddle_checks = 0;

  function automatic logic [31:0] twiddle_word(int unsigned word);
    return {16'(word * 517 + 3), 16'(word ^ 16'h5a5a)};
  endfunction

  // CHECKS
  // One block, so that the link, frame and twiddle checks of an edge run in
  // order. Nothing is checked before the first reset has been seen.
  always @(posedge clk) begin
    int unsigned slot;
    logic [31:0] expected;

    if (!rst_n) begin
      reset_seen = 1'b1;
    end

    // link messages
    if (reset_seen && rst_n && cfg_valid) begin
      message = {message[39:0], cfg_data};
      symbols = symbols + 1;
      link_cycle = cycle;
    end else if (symbols != 0) begin
      if (symbols == 21 && message[41:40] == 2'd0) begin
        coef[message[39:32]] = message[31:0];
        coef_writes = coef_writes + 1;
      end else if (symbols == 5 && message[9:8] == 2'd1) begin
        staged = 1'b1;
        staged_bank = message[7];
        staged_shift = message[6:0];
        staged_cycle = link_cycle;
      end else begin
        $display("%m: malformed link message of %0d symbols at cycle %0d", symbols, cycle);
        errors = errors + 1;
      end
      symbols = 0;
    end

    // frames and swaps
    evt_saturation <= 1'b0;
    if (!reset_seen || !rst_n || !ctl_run) begin
      framing = 1'b0;
    end else begin
      if (ctl_swap && !ctl_frame) begin
        $display("%m: ctl_swap without ctl_frame at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (ctl_frame) begin
        if (framing && frame_position != FRAME_CYCLES - 1) begin
          $display("%m: ctl_frame at frame position %0d", frame_position + 1);
          errors = errors + 1;
        end
        if (!framing && !ctl_swap) begin
          $display("%m: first ctl_frame without ctl_swap");
          errors = errors + 1;
        end
        frame = framing ? frame + 1 : 0;
        framing = 1'b1;
        frame_position = 0;
        if (saturate_request) begin
          evt_saturation <= 1'b1;
          saturate_request = 1'b0;
        end
        if (ctl_swap) begin
          if (!staged || cycle - staged_cycle < 2) begin
            $display("%m: ctl_swap at cycle %0d without settings two cycles ahead", cycle);
            errors = errors + 1;
          end
          swap_frame.push_back(frame);
          swap_bank.push_back(staged_bank);
          swap_shift.push_back(staged_shift);
        end
      end else if (framing) begin
        frame_position = (frame_position + 1) % FRAME_CYCLES;
        if (frame_position == 0) begin
          $display("%m: missing ctl_frame at cycle %0d", cycle);
          errors = errors + 1;
        end
      end
    end

    // twiddle broadcast, after the first few positions of frame 0
    if (twiddle_loaded && framing && (frame > 0 || frame_position >= 8)) begin
      slot = (frame_position + BLOCK_POINTS - TWIDDLE_PHASE) % BLOCK_POINTS;
      expected = (slot < OVERLAP) ? 32'h4000_0000 : twiddle_word(slot);
      twiddle_checks = twiddle_checks + 1;
      if (tw_data !== expected) begin
        $display("%m: tw_data %h at frame position %0d, expected %h", tw_data, frame_position, expected);
        errors = errors + 1;
      end
    end
  end

endmodule
