// Unit testbench of dpc_fft against the bit-exact model's vectors.
module dpc_fft_tb;
  import dpc_pkg::*;

  localparam int W = DATAPATH_WIDTH;
  localparam int MAX_SLOTS = 64;
  localparam int FLUSH_SLOTS = 3;
  localparam int LEAD = 45;                   // idle cycles before the first slot
  localparam int WINDOW = FFT_LATENCY + BLOCK_POINTS + 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // UNIT AND DELAY SRAM
  logic                in_start;
  logic                in_inverse;
  logic                in_valid;
  logic signed [W-1:0] in_re;
  logic signed [W-1:0] in_im;
  logic [31:0]         tw_data;
  logic                delay_write;
  logic [7:0]          delay_write_address;
  logic [31:0]         delay_write_data;
  logic                delay_read;
  logic [7:0]          delay_read_address;
  logic [31:0]         delay_read_data;
  logic                out_start;
  logic                out_inverse;
  logic                out_valid;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic                sat_event;
  logic [31:0]         unused_rdata;

  dpc_fft dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .in_start(in_start),
    .in_inverse(in_inverse),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .tw_data(tw_data),
    .delay_write(delay_write),
    .delay_write_address(delay_write_address),
    .delay_write_data(delay_write_data),
    .delay_read(delay_read),
    .delay_read_address(delay_read_address),
    .delay_read_data(delay_read_data),
    .out_start(out_start),
    .out_inverse(out_inverse),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im),
    .sat_event(sat_event)
  );

  dpc_sram_2p u_delay_ram (
    .clk(clk),
    .rst_n(rst_n),
    .a_enable(delay_write),
    .a_write(delay_write),
    .a_address(delay_write_address),
    .a_wdata(delay_write_data),
    .a_rdata(unused_rdata),
    .b_enable(delay_read),
    .b_write(1'b0),
    .b_address(delay_read_address),
    .b_wdata(32'd0),
    .b_rdata(delay_read_data)
  );

  // VECTORS
  logic [3:0]  slot_flags [MAX_SLOTS];
  logic [0:0]  slot_clips [MAX_SLOTS];
  logic [31:0] points [MAX_SLOTS*BLOCK_POINTS];
  logic [31:0] expected [MAX_SLOTS*BLOCK_POINTS];
  logic [31:0] twiddle [BLOCK_POINTS];
  string       directory;
  int          slots;
  int          file;

  // CHECKS
  int errors = 0;
  int compared = 0;
  int events = 0;
  int event_cycles [$];

  function automatic logic [3:0] flags_of(int slot);
    return (slot < slots) ? slot_flags[slot] : 4'd0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  task automatic check_outputs(int cycle);
    int relative;
    int slot;
    int position;
    logic [3:0] flags;
    logic [31:0] want;
    logic signed [W-1:0] want_re;
    logic signed [W-1:0] want_im;

    if ((^{out_start, out_valid, out_inverse, sat_event}) === 1'bx) begin
      fail($sformatf("cycle %0d: unknown control output %b%b%b sat_event %b",
                     cycle, out_start, out_valid, out_inverse, sat_event));
    end
    if (sat_event === 1'b1) begin
      events++;
      event_cycles.push_back(cycle);
    end

    relative = cycle - LEAD - FFT_LATENCY;
    if (relative < 0) begin
      if (out_start !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: output before the first slot", cycle));
      end
      return;
    end
    slot = relative / BLOCK_POINTS;
    position = relative % BLOCK_POINTS;
    flags = flags_of(slot);
    if (out_start !== (position == 0)) begin
      fail($sformatf("cycle %0d: out_start %b at slot %0d position %0d", cycle, out_start, slot, position));
    end
    if (out_valid !== flags[0] || (flags[0] && out_inverse !== flags[1])) begin
      fail($sformatf("cycle %0d: slot %0d tags valid %b inverse %b, expected %b %b",
                     cycle, slot, out_valid, out_inverse, flags[0], flags[1]));
    end
    if (flags[0]) begin
      want = expected[slot*BLOCK_POINTS+position];
      want_re = want[16+W-1:16];
      want_im = want[W-1:0];
      compared++;
      if (out_re !== want_re || out_im !== want_im) begin
        fail($sformatf("slot %0d position %0d: got (%0d, %0d), model (%0d, %0d)",
                       slot, position, out_re, out_im, want_re, want_im));
      end
    end
  endtask

  task automatic drive_inputs(int cycle);
    int relative;
    int slot;
    int position;
    int twiddle_relative;
    logic [3:0] flags;
    logic [31:0] point;

    relative = cycle - LEAD;
    in_start = 1'b0;
    in_inverse = 1'bx;
    in_valid = 1'bx;
    in_re = 'x;
    in_im = 'x;
    if (relative >= 0) begin
      slot = relative / BLOCK_POINTS;
      position = relative % BLOCK_POINTS;
      flags = flags_of(slot);
      in_start = position == 0;
      if (position == 0) begin
        in_inverse = flags[1];
        in_valid = flags[0];
      end
      if (slot < slots && !flags[2]) begin
        point = points[slot*BLOCK_POINTS+position];
        in_re = point[16+W-1:16];
        in_im = point[W-1:0];
      end
    end
    twiddle_relative = relative - FFT_TWIDDLE_DELAY;
    tw_data = (twiddle_relative >= 0) ? twiddle[twiddle_relative % BLOCK_POINTS] : 'x;
  endtask

  // Every sat_event must fall in the window of a valid slot that clips, and
  // every such slot must raise at least one.
  task automatic check_events();
    int first;
    int last;
    int found;
    bit explained;

    foreach (event_cycles[index]) begin
      explained = 1'b0;
      for (int slot = 0; slot < slots; slot++) begin
        first = LEAD + slot * BLOCK_POINTS + 1;
        last = first + WINDOW;
        if (slot_clips[slot][0] && event_cycles[index] >= first && event_cycles[index] <= last) begin
          explained = 1'b1;
        end
      end
      if (!explained) begin
        fail($sformatf("cycle %0d: sat_event with no clipping valid slot in flight", event_cycles[index]));
      end
    end
    for (int slot = 0; slot < slots; slot++) begin
      if (slot_clips[slot][0]) begin
        first = LEAD + slot * BLOCK_POINTS + 1;
        last = first + WINDOW;
        found = 0;
        foreach (event_cycles[index]) begin
          if (event_cycles[index] >= first && event_cycles[index] <= last) begin
            found++;
          end
        end
        if (found == 0) begin
          fail($sformatf("slot %0d clips in the model but raised no sat_event", slot));
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int cycles;
    int clipping;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIRECTORY");
    end
    file = $fopen({directory, "/count"}, "r");
    if (file == 0 || $fscanf(file, "%d", slots) != 1 || slots < 1 || slots > MAX_SLOTS) begin
      $fatal(1, "cannot read the slot count in %s", directory);
    end
    $fclose(file);
    $readmemh({directory, "/slots.hex"}, slot_flags, 0, slots - 1);
    $readmemh({directory, "/clips.hex"}, slot_clips, 0, slots - 1);
    $readmemh({directory, "/points.hex"}, points, 0, slots * BLOCK_POINTS - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, slots * BLOCK_POINTS - 1);
    $readmemh({directory, "/twiddle.hex"}, twiddle);
    clipping = 0;
    for (int slot = 0; slot < slots; slot++) begin
      clipping += int'(slot_clips[slot][0]);
    end

    drive_inputs(-1000);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    cycles = LEAD + (slots + FLUSH_SLOTS) * BLOCK_POINTS + FFT_LATENCY;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      drive_inputs(cycle);
    end
    check_events();

    $display("dpc_fft_tb: width %0d, %0d slots, %0d points compared, %0d clipping slots, %0d sat_event cycles, %0d errors",
             W, slots, compared, clipping, events, errors);
    if (errors != 0 || compared == 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
