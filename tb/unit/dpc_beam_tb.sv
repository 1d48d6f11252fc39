// Partition testbench: runs of the model's vectors through dpc_beam with the kit's SRAM models.
`timescale 1ns / 1ps

module dpc_beam_tb;
  import dpc_pkg::*;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_SAMPLES = MAX_FRAMES * NEW_SAMPLES;
  localparam int MAX_UPDATES = 64;
  localparam int MAX_CYCLES = 200000;
  localparam int QUEUE = 1024;
  localparam int TAIL = 3;
  localparam int ARMING = 8;
  localparam int DRAIN = PARTITION_LATENCY + 2 * FRAME_CYCLES;
  localparam int STOP_POSITION = 64;
  localparam int REPORTED = 20;

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [23:0] smp_data = '0;
  logic        res_valid;
  logic [23:0] res_data;
  logic [31:0] tw_data = 32'h4000_0000;
  logic        ctl_frame = 1'b0;
  logic        ctl_run = 1'b0;
  logic        ctl_swap = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_data = '0;
  logic        evt_saturation;
  logic [3:0]  scan_out;

  always #3.75 clk = ~clk;

  dpc_beam u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .tw_data(tw_data),
    .ctl_frame(ctl_frame),
    .ctl_run(ctl_run),
    .ctl_swap(ctl_swap),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .evt_saturation(evt_saturation),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // CASE FILES
  string       cases;
  string       directory;
  int          runs;
  logic [31:0] twiddle [0:BLOCK_POINTS-1];
  logic [31:0] run_info [0:2];
  logic        pattern [0:FRAME_CYCLES-1];
  logic [23:0] lane [0:MAX_SAMPLES-1];
  logic [8:0]  settings [0:MAX_FRAMES-1];
  logic [31:0] load [0:2*BLOCK_POINTS-1];
  logic [55:0] updates [0:MAX_UPDATES-1];
  logic [23:0] expected [0:MAX_SAMPLES-1];
  logic        clips [0:MAX_FRAMES-1];
  logic [31:0] runs_word [0:0];
  int          frames;
  int          loaded;
  int          update_count;

  task automatic read_run(input int number);
    directory = $sformatf("%s/run%0d", cases, number);
    $readmemh({directory, "/run.hex"}, run_info);
    frames = run_info[0];
    loaded = run_info[1];
    update_count = run_info[2];
    if (frames < TAIL + 1 || frames > MAX_FRAMES || update_count > MAX_UPDATES) begin
      $fatal(1, "%s: %0d frames and %0d updates are outside the bench's limits", directory, frames, update_count);
    end
    $readmemh({directory, "/pattern.hex"}, pattern);
    $readmemh({directory, "/input.hex"}, lane, 0, frames * NEW_SAMPLES - 1);
    $readmemh({directory, "/settings.hex"}, settings, 0, frames - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, (frames - TAIL) * NEW_SAMPLES - 1);
    $readmemh({directory, "/clips.hex"}, clips, 0, frames - 1);
    if (loaded != 0) begin
      $readmemh({directory, "/load.hex"}, load);
    end
    if (update_count != 0) begin
      $readmemh({directory, "/updates.hex"}, updates, 0, update_count - 1);
    end
  endtask

  // CONFIGURATION LINK
  // Messages go out two bits a cycle from the top, with an idle cycle
  // between them.
  logic [63:0] queue_value [0:QUEUE-1];
  int          queue_beats [0:QUEUE-1];
  int          queue_head = 0;
  int          queue_tail = 0;
  logic [63:0] message = '0;
  int          beats_left = 0;
  logic        link_busy = 1'b0;

  task automatic queue_message(input logic [63:0] value, input int beats);
    queue_value[queue_tail % QUEUE] = value;
    queue_beats[queue_tail % QUEUE] = beats;
    queue_tail = queue_tail + 1;
  endtask

  task automatic queue_coefficient(input logic [7:0] address, input logic [31:0] word);
    queue_message({22'd0, 2'd0, address, word}, 21);
  endtask

  task automatic queue_settings(input logic [8:0] setting);
    queue_message({54'd0, 2'd1, setting[7:0]}, 5);
  endtask

  function automatic logic link_idle();
    return queue_head == queue_tail && beats_left == 0 && !link_busy;
  endfunction

  task automatic drive_link();
    if (beats_left == 0 && !link_busy && queue_head != queue_tail) begin
      message = queue_value[queue_head % QUEUE];
      beats_left = queue_beats[queue_head % QUEUE];
      queue_head = queue_head + 1;
    end
    if (beats_left != 0) begin
      beats_left = beats_left - 1;
      cfg_valid <= 1'b1;
      cfg_data <= message[2*beats_left +: 2];
      link_busy = 1'b1;
    end else begin
      cfg_valid <= 1'b0;
      cfg_data <= '0;
      link_busy = 1'b0;
    end
  endtask

  // SEQUENCE
  typedef enum int {RESET, LOAD, ARM, RUN, DRAIN_WAIT, DONE} phase_t;

  phase_t      phase = RESET;
  int          cycle = 0;
  int          run_number = 0;
  int          run_start = 0;
  int          phase_end = 0;
  int          sample_index = 0;
  int          errors = 0;
  int          checked = 0;
  int          output_count = 0;
  int          pulse_count = 0;
  bit          accepted [0:MAX_CYCLES-1];
  bit          pulses [0:MAX_FRAMES+TAIL];
  int unsigned junk = 32'h1234_5678;

  task automatic error(input string text);
    errors = errors + 1;
    if (errors <= REPORTED) begin
      $display("ERROR cycle %0d run %0d: %s", cycle, run_number, text);
    end
  endtask

  function automatic logic [31:0] twiddle_at(input int frame_position);
    int slot;
    slot = (frame_position - TWIDDLE_PHASE + 2 * BLOCK_POINTS) % BLOCK_POINTS;
    return slot < OVERLAP ? 32'h4000_0000 : twiddle[slot];
  endfunction

  task automatic start_run();
    read_run(run_number);
    for (int index = 0; index <= MAX_FRAMES + TAIL; index++) begin
      pulses[index] = 1'b0;
    end
    output_count = 0;
    sample_index = 0;
    if (loaded != 0) begin
      for (int address = 0; address < 2 * BLOCK_POINTS; address++) begin
        queue_coefficient(8'(address), load[address]);
      end
    end
    queue_settings(settings[0]);
    phase = LOAD;
  endtask

  task automatic finish_run();
    logic found;
    if (output_count != (frames - TAIL) * NEW_SAMPLES) begin
      error($sformatf("%0d samples sent, %0d expected", output_count, (frames - TAIL) * NEW_SAMPLES));
    end
    // Clips are collected per frame, so a block's clips show in one of the
    // four frames after its own, and every pulse needs a clipping block.
    for (int block = 0; block < frames - TAIL; block++) begin
      if (clips[block]) begin
        found = 1'b0;
        for (int frame = block + 1; frame <= block + 4; frame++) begin
          found = found | pulses[frame];
        end
        if (!found) begin
          error($sformatf("block %0d clips and no event follows", block));
        end
      end
    end
    for (int frame = 0; frame <= frames; frame++) begin
      if (pulses[frame]) begin
        found = 1'b0;
        for (int block = frame - 4; block < frame; block++) begin
          if (block >= 0 && block < frames) begin
            found = found | clips[block];
          end
        end
        if (!found) begin
          error($sformatf("event in frame %0d without a clipping block", frame));
        end
      end
    end
    $display("run %0d %s: %0d samples checked, events in %0d frames", run_number, directory, output_count, pulse_count);
    pulse_count = 0;
    run_number = run_number + 1;
  endtask

  // Junk on the lane while stopped and while armed must be ignored.
  task automatic drive_junk();
    junk = junk * 1103515245 + 12345;
    smp_valid <= junk[16];
    smp_data <= junk[31:8];
  endtask

  task automatic drive_run();
    int relative;
    int frame;
    int position;
    relative = cycle - run_start;
    frame = relative / FRAME_CYCLES;
    position = relative % FRAME_CYCLES;
    tw_data <= twiddle_at(position);
    ctl_frame <= position == 0;
    ctl_swap <= position == 0 && frame < frames && settings[frame][8];
    if (pattern[position]) begin
      smp_valid <= 1'b1;
      smp_data <= frame < frames ? lane[sample_index] : '0;
      sample_index = sample_index + 1;
      accepted[cycle] = 1'b1;
    end else begin
      smp_valid <= 1'b0;
      smp_data <= '0;
    end
    if (frame < frames && position == 10) begin
      for (int index = 0; index < update_count; index++) begin
        if (updates[index][55:40] == 16'(frame)) begin
          queue_coefficient(updates[index][39:32], updates[index][31:0]);
        end
      end
    end
    if (frame + 1 < frames && position == COMMIT_POSITION + 2 && settings[frame + 1][8]) begin
      queue_settings(settings[frame + 1]);
    end
    if (frame == frames && position == STOP_POSITION) begin
      // Outputs up to the cycle after the stop are still sent.
      ctl_run <= 1'b0;
      for (int earlier = cycle + 2 - PARTITION_LATENCY; earlier <= cycle; earlier++) begin
        accepted[earlier] = 1'b0;
      end
      phase = DRAIN_WAIT;
      phase_end = cycle + DRAIN;
    end
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs(input int observed);
    logic expected_valid;
    logic unknown;
    unknown = (^{res_valid, res_data, evt_saturation, scan_out}) === 1'bx;
    expected_valid = observed >= PARTITION_LATENCY && accepted[observed - PARTITION_LATENCY];
    if (unknown) begin
      error($sformatf("unknown output: res_valid %b res_data %h evt_saturation %b scan_out %b",
                      res_valid, res_data, evt_saturation, scan_out));
    end else begin
      if (scan_out != '0) begin
        error("scan_out not tied low");
      end
      if (!res_valid && res_data != '0) begin
        error($sformatf("res_data %06x while res_valid is low", res_data));
      end
      if (res_valid != expected_valid) begin
        error($sformatf("res_valid %0d, smp_valid %0d cycles earlier says %0d", res_valid, PARTITION_LATENCY, expected_valid));
      end
      if (res_valid) begin
        if (output_count >= (frames - TAIL) * NEW_SAMPLES) begin
          error("more samples than the run has");
        end else if (res_data !== expected[output_count]) begin
          error($sformatf("sample %0d (block %0d): res_data %06x, model %06x", output_count,
                          output_count / NEW_SAMPLES, res_data, expected[output_count]));
        end
        output_count = output_count + 1;
        checked = checked + 1;
      end
      if (evt_saturation) begin
        if (phase != RUN && phase != DRAIN_WAIT) begin
          error("event while stopped");
        end else if ((observed - run_start) % FRAME_CYCLES != 0) begin
          error($sformatf("event at frame position %0d", (observed - run_start) % FRAME_CYCLES));
        end else if ((observed - run_start) / FRAME_CYCLES <= MAX_FRAMES + TAIL) begin
          pulses[(observed - run_start) / FRAME_CYCLES] = 1'b1;
          pulse_count = pulse_count + 1;
        end
      end
    end
  endtask

  // CLOCK TICK
  // Outputs seen at an edge belong to the cycle before it, and inputs
  // driven after it to the cycle that it starts.
  always @(posedge clk) begin
    if (cycle != 0) begin
      check_outputs(cycle);
    end
    cycle = cycle + 1;
    if (cycle >= MAX_CYCLES) begin
      $fatal(1, "time-out in phase %0d", phase);
    end
    drive_link();
    case (phase)
      RESET: begin
        if (cycle == 5) begin
          rst_n <= 1'b1;
        end
        if (cycle == 10) begin
          start_run();
        end
      end
      LOAD: begin
        drive_junk();
        tw_data <= twiddle_at(cycle % FRAME_CYCLES);
        if (link_idle()) begin
          ctl_run <= 1'b1;
          phase = ARM;
          phase_end = cycle + ARMING;
        end
      end
      ARM: begin
        drive_junk();
        if (cycle == phase_end) begin
          phase = RUN;
          run_start = cycle;
          drive_run();
        end
      end
      RUN: begin
        drive_run();
      end
      DRAIN_WAIT: begin
        smp_valid <= 1'b0;
        smp_data <= '0;
        ctl_frame <= 1'b0;
        ctl_swap <= 1'b0;
        if (cycle == phase_end) begin
          finish_run();
          if (run_number < runs) begin
            start_run();
          end else begin
            phase = DONE;
          end
        end
      end
      default: begin
        if (errors != 0) begin
          $fatal(1, "FAIL: %0d errors, %0d samples checked", errors, checked);
        end
        $display("PASS: %0d runs, %0d samples checked", runs, checked);
        $finish;
      end
    endcase
  end

  // Reset falls before the first clock edge, so that every asynchronous
  // clear acts at once in a four-state simulator.
  initial begin
    #1 rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=DIRECTORY");
    end
    $readmemh({cases, "/twiddle.hex"}, twiddle);
    $readmemh({cases, "/runs.hex"}, runs_word);
    runs = runs_word[0];
  end

endmodule
