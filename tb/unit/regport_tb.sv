// Register port, framer and dwell sequencer checks of talus_dpc with stand-in partitions.
`timescale 1ps / 1ps

module regport_tb;
  import dpc_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Both resets fall just after time zero, so that registers that start
  // from random values see an asynchronous reset edge
  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  always #3750 clk = ~clk;

  // +reg_phase_ps moves reg_clk against clk
  initial begin
    int unsigned phase;
    if (!$value$plusargs("reg_phase_ps=%d", phase)) begin
      phase = 1300;
    end
    #(phase);
    forever #20000 reg_clk = ~reg_clk;
  end

  // DEVICE
  logic        in_valid = 1'b0;
  logic [95:0] in_data = '0;
  logic        out_valid;
  logic [95:0] out_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [4:0]  scan_out;

  talus_dpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'b00000),
    .scan_out(scan_out)
  );

  // BOOKKEEPING
  int unsigned cycle;
  int unsigned errors;
  int unsigned samples_checked;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    $display("FAIL at cycle %0d: %s", cycle, what);
    errors = errors + 1;
  endtask

  function automatic logic [31:0] twiddle_word(int unsigned word);
    return {16'(word * 517 + 3), 16'(word ^ 16'h5a5a)};
  endfunction

  // HOST
  int unsigned ack_cycles;

  // A new request goes out in the cycle in which the previous reg_ack is
  // seen low, as a host at full rate would present it
  realtime host_edge = -1.0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int unsigned count;
    count = 0;
    if ($realtime != host_edge) begin
      @(posedge reg_clk);
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    do begin
      @(posedge reg_clk);
      count = count + 1;
      if (reg_rdata !== '0 && reg_ack !== 1'b1) begin
        fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      end
    end while (reg_ack !== 1'b1 && count < 1000);
    if (count >= 1000) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    rdata = reg_rdata;
    ack_cycles = count;
    if (write && reg_rdata !== '0) begin
      fail("reg_rdata not zero on a write");
    end
    reg_req <= 1'b0;
    reg_write <= 1'b1;
    reg_addr <= 12'hfff;
    reg_wdata <= 32'hdead_beef;
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b0);
    host_edge = $realtime;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    access(1'b0, address, '0, rdata);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // INGRESS SOURCE AND EGRESS CHECK
  // Samples are recorded with the cycle of their in_valid; every one must
  // leave exactly LATENCY cycles later, and out_valid must be low otherwise.
  logic [255:0] pattern;
  int unsigned  pattern_position;
  logic         stream_on = 1'b0;
  logic         recording = 1'b0;
  logic         egress_check = 1'b0;
  logic         drop_next = 1'b0;
  logic         extra_next = 1'b0;
  int unsigned  error_cycle;
  int unsigned  expect_cycle [$];
  logic [95:0]  expect_data [$];

  always @(negedge clk) begin
    logic valid;
    logic [95:0] data;

    // egress of this cycle
    if (out_valid === 1'bx || ^out_data === 1'bx) begin
      fail("X on out_valid or out_data");
    end
    if (!out_valid && out_data !== '0) begin
      fail("out_data not zero while out_valid is low");
    end
    if (egress_check) begin
      if (expect_cycle.size() != 0 && expect_cycle[0] + LATENCY == cycle) begin
        if (!out_valid) begin
          fail($sformatf("out_valid low for the sample of cycle %0d", expect_cycle[0]));
        end else if (out_data !== expect_data[0]) begin
          fail($sformatf("out_data %h, expected %h", out_data, expect_data[0]));
        end
        samples_checked = samples_checked + 1;
        void'(expect_cycle.pop_front());
        void'(expect_data.pop_front());
      end else if (out_valid) begin
        fail("out_valid high without a sample due");
      end
    end

    // ingress of this cycle
    valid = 1'b0;
    if (stream_on) begin
      valid = pattern[pattern_position];
      if (drop_next && valid) begin
        valid = 1'b0;
        drop_next = 1'b0;
        error_cycle = cycle;
      end else if (extra_next && !valid) begin
        valid = 1'b1;
        extra_next = 1'b0;
        error_cycle = cycle;
      end
      pattern_position = (pattern_position + 1) % FRAME_CYCLES;
    end
    data = {$urandom, $urandom, $urandom};
    in_valid <= valid;
    in_data <= data;
    if (error_cycle == cycle) begin
      // samples in flight are dropped, out_valid falls in the next cycle
      recording = 1'b0;
      expect_cycle.delete();
      expect_data.delete();
    end else if (recording && valid) begin
      expect_cycle.push_back(cycle);
      expect_data.push_back(data);
    end
  end

  // Register-port outputs are never unknown once its reset has been seen
  always @(negedge reg_clk) begin
    if (reg_rst_n && (reg_ack === 1'bx || reg_irq === 1'bx || ^reg_rdata === 1'bx)) begin
      fail("X on reg_ack, reg_irq or reg_rdata");
    end
  end

  function automatic logic [255:0] strobe_pattern(int unsigned phase);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < FRAME_CYCLES; i++) begin
      if (i % 8 == phase || i % 8 == (phase + 3) % 8 || i % 8 == (phase + 5) % 8) begin
        result[i] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] burst_pattern(int unsigned first);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < NEW_SAMPLES; i++) begin
      result[(first + i) % FRAME_CYCLES] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [255:0] sixteen_pattern();
    logic [255:0] result;
    for (int i = 0; i < FRAME_CYCLES; i++) begin
      result[i] = 16'h2255 >> (i % 16);
    end
    return result;
  endfunction

  task automatic begin_stream(input logic [255:0] shape);
    @(negedge clk);
    pattern = shape;
    pattern_position = 0;
    stream_on = 1'b1;
    recording = 1'b1;
    egress_check = 1'b1;
  endtask

  task automatic end_stream();
    @(negedge clk);
    stream_on = 1'b0;
    recording = 1'b0;
  endtask

  task automatic wait_frame(input int unsigned frame, input int unsigned position,
                            input logic late = 1'b0);
    if (dut.u_beam0.frame > frame && !late) begin
      fail($sformatf("frame %0d already passed", frame));
    end
    do begin
      @(negedge clk);
    end while (!(dut.u_beam0.framing && (dut.u_beam0.frame > frame
                 || (dut.u_beam0.frame == frame && dut.u_beam0.frame_position >= position))));
  endtask

  // SCHEDULE
  localparam int ENTRIES = 3;
  int unsigned dwell_length [ENTRIES] = '{2, 1, 3};
  logic [6:0]  dwell_shift [ENTRIES][4] = '{'{7'd1, 7'd2, 7'd3, 7'd4}, '{7'd5, 7'd6, 7'd7, 7'd8},
                                           '{7'd9, 7'd10, 7'd11, 7'd12}};

  function automatic logic [63:0] entry_word(int unsigned entry);
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < 4; b++) begin
      word[8*b +: 7] = dwell_shift[entry][b];
    end
    word[47:32] = 16'(dwell_length[entry]);
    word[48] = entry == ENTRIES - 1;
    return word;
  endfunction

  task automatic check_swaps(input int unsigned frame, input logic bank, input int unsigned entry);
    int found;
    found = 0;
    for (int i = 0; i < dut.u_beam0.swap_frame.size(); i++) begin
      if (dut.u_beam0.swap_frame[i] == frame) begin
        found = 1;
        if (dut.u_beam0.swap_bank[i] !== bank || dut.u_beam0.swap_shift[i] !== dwell_shift[entry][0]) begin
          fail($sformatf("swap at frame %0d took bank %0d shift %0d", frame, dut.u_beam0.swap_bank[i],
                         dut.u_beam0.swap_shift[i]));
        end
      end
    end
    if (!found) begin
      fail($sformatf("no ctl_swap at frame %0d", frame));
    end
    if (dut.u_beam3.swap_shift.size() != 0 && dut.u_beam3.swap_shift[dut.u_beam3.swap_shift.size() - 1]
        !== dwell_shift[entry][3] && dut.u_beam3.swap_frame[dut.u_beam3.swap_frame.size() - 1] == frame) begin
      fail("beam 3 took the wrong Doppler shift");
    end
  endtask

  function automatic logic staged_ok(input logic bank, input int unsigned entry);
    return dut.u_beam0.staged && dut.u_beam0.staged_bank == bank && dut.u_beam0.staged_shift == dwell_shift[entry][0]
        && dut.u_beam1.staged && dut.u_beam1.staged_bank == bank && dut.u_beam1.staged_shift == dwell_shift[entry][1]
        && dut.u_beam2.staged && dut.u_beam2.staged_bank == bank && dut.u_beam2.staged_shift == dwell_shift[entry][2]
        && dut.u_beam3.staged && dut.u_beam3.staged_bank == bank && dut.u_beam3.staged_shift == dwell_shift[entry][3];
  endfunction

  // SEQUENCE OF CHECKS
  logic [31:0] value;
  logic [63:0] word;
  realtime     begin_time;
  int unsigned writes_before;

  initial begin
    // power-on reset
    #100000;
    if (reg_ack !== 1'b0 || reg_irq !== 1'b0 || reg_rdata !== '0 || out_valid !== 1'b0) begin
      fail("outputs not low in reset");
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #200000;
    if (reg_ack !== 1'b0 || reg_irq !== 1'b0 || reg_rdata !== '0 || out_valid !== 1'b0 || out_data !== '0) begin
      fail("outputs not low after reset");
    end

    // registers after reset
    expect_register(12'h000, 32'h0);
    expect_register(12'h001, 32'h0);
    expect_register(12'h002, 32'h0);
    expect_register(12'h003, 32'h0);
    expect_register(12'h900, 32'h0);
    $display("ordinary read acknowledged after %0d reg_clk cycles", ack_cycles);
    if (ack_cycles > 8) begin
      fail("ordinary access slower than 8 reg_clk cycles");
    end

    // twiddle table while stopped, at the rate of back-to-back accesses
    begin_time = $realtime;
    for (int m = 0; m < 256; m++) begin
      write_register(12'h100 + 12'(m), twiddle_word(m));
    end
    $display("back-to-back writes take %.2f reg_clk cycles each", ($realtime - begin_time) / 40000.0 / 256);
    if ($realtime - begin_time > 256 * 6 * 40000.0) begin
      fail("back-to-back writes slower than six reg_clk cycles each");
    end
    expect_register(12'h100 + 12'd77, twiddle_word(77));
    expect_register(12'h100 + 12'd200, twiddle_word(200));
    dut.u_beam0.twiddle_loaded = 1'b1;
    dut.u_beam1.twiddle_loaded = 1'b1;
    dut.u_beam2.twiddle_loaded = 1'b1;
    dut.u_beam3.twiddle_loaded = 1'b1;

    // schedule with staging
    for (int e = 0; e < ENTRIES; e++) begin
      word = entry_word(e);
      write_register(12'h200 + 12'(2 * e), word[31:0]);
      write_register(12'h201 + 12'(2 * e), word[63:32]);
    end
    write_register(12'h200 + 12'd20, 32'h1111_2222);
    write_register(12'h201 + 12'd20, 32'h3333_4444);
    expect_register(12'h200 + 12'd20, 32'h1111_2222);
    expect_register(12'h201 + 12'd20, 32'h3333_4444);
    word = entry_word(1);
    expect_register(12'h202, word[31:0]);
    word = entry_word(2);
    expect_register(12'h205, word[63:32]);

    // coefficient writes while stopped reach the partition
    writes_before = dut.u_beam1.coef_writes;
    write_register(12'h400 + 12'd256 + 12'd128 + 12'd5, 32'hcafe_0005);
    $display("coefficient write acknowledged after %0d reg_clk cycles", ack_cycles);
    repeat (40) @(posedge clk);
    if (dut.u_beam1.coef_writes != writes_before + 1 || dut.u_beam1.coef[133] !== 32'hcafe_0005) begin
      fail("coefficient write while stopped not carried out");
    end
    expect_register(12'h400 + 12'd256 + 12'd128 + 12'd5, 32'h0);
    expect_register(12'h001, 32'h0);

    // start: settings of entry 0 staged before the acknowledgement
    write_register(12'h000, 32'h1);
    $display("start acknowledged after %0d reg_clk cycles", ack_cycles);
    if (!staged_ok(1'b0, 0)) begin
      fail("settings of entry 0 not staged at the start");
    end
    expect_register(12'h000, 32'h1);
    expect_register(12'h001, 32'h0001_0000);
    write_register(12'h000, 32'h1);
    expect_register(12'h000, 32'h1);

    // run with the 3-in-8 strobe and commit bank 1 for frame 2
    begin_stream(strobe_pattern(2));
    write_register(12'h000, 32'h3);
    expect_register(12'h000, 32'h3);
    wait_frame(0, 200);
    repeat (20) @(posedge reg_clk);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq not set after the release in frame 0");
    end
    expect_register(12'h001, 32'h0001_0010);
    write_register(12'h001, 32'h10);
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq not cleared with STATUS.dwell");
    end

    // old bank is locked until the release of frame 2
    wait_frame(2, 2);
    expect_register(12'h000, 32'h1);
    writes_before = dut.u_beam0.coef_writes;
    write_register(12'h400 + 12'd7, 32'h0bad_0007);
    expect_register(12'h001, 32'h0003_0004, 32'h0003_0004);
    expect_register(12'h002, 32'h0000_0201);
    write_register(12'h001, 32'h4);
    write_register(12'h400 + 12'd128 + 12'd7, 32'h0bad_0107);
    expect_register(12'h001, 32'h4, 32'h4);
    write_register(12'h001, 32'h4);
    if (dut.u_beam0.coef_writes != writes_before) begin
      fail("refused coefficient write reached the partition");
    end
    wait_frame(2, 200, 1'b1);
    write_register(12'h400 + 12'd7, 32'h600d_0007);
    expect_register(12'h001, 32'h0, 32'h4);
    repeat (40) @(posedge clk);
    if (dut.u_beam0.coef[7] !== 32'h600d_0007) begin
      fail("coefficient write after the release not carried out");
    end

    // entry 2 without a commit, then a commit for frame 6
    wait_frame(3, 100);
    expect_register(12'h002, 32'h0000_0002);
    expect_register(12'h001, 32'h2, 32'h2);
    write_register(12'h000, 32'h3);
    dut.u_beam2.saturate_request = 1'b1;

    wait_frame(6, 100);
    expect_register(12'h001, 32'h0000_0400, 32'h0002_0400);
    check_swaps(0, 1'b0, 0);
    check_swaps(2, 1'b1, 1);
    check_swaps(3, 1'b1, 2);
    check_swaps(6, 1'b0, 0);
    wait_frame(9, 10);
    check_swaps(8, 1'b0, 1);
    check_swaps(9, 1'b0, 2);

    // twiddle table while running
    for (int m = 0; m < 256; m += 37) begin
      expect_register(12'h100 + 12'(m), twiddle_word(m));
    end
    read_register(12'h100 + 12'd50, value);
    $display("twiddle read while running acknowledged after %0d reg_clk cycles", ack_cycles);
    if (value !== twiddle_word(50)) begin
      fail($sformatf("twiddle read while running returned %h", value));
    end
    write_register(12'h100 + 12'd50, 32'h0);
    expect_register(12'h001, 32'h8, 32'h8);
    expect_register(12'h100 + 12'd50, twiddle_word(50));
    write_register(12'h001, 32'h8);

    // a missing sample is a cadence error
    drop_next = 1'b1;
    repeat (2 * FRAME_CYCLES) @(posedge clk);
    expect_register(12'h000, 32'h0);
    expect_register(12'h001, 32'h1, 32'h0001_0001);
    end_stream();
    repeat (900) @(posedge clk);
    if (expect_cycle.size() != 0) begin
      fail("samples left after the cadence error");
    end

    $display("cadence error at cycle %0d", error_cycle);

    // restart with a burst, then an extra sample
    write_register(12'h001, 32'hfff);
    write_register(12'h000, 32'h1);
    begin_stream(burst_pattern(37));
    repeat (6 * FRAME_CYCLES) @(posedge clk);
    extra_next = 1'b1;
    repeat (1200) @(posedge clk);
    expect_register(12'h001, 32'h1, 32'h0001_0001);
    end_stream();

    // restart with a 16-cycle pattern and stop by a write
    write_register(12'h001, 32'hfff);
    write_register(12'h000, 32'h1);
    begin_stream(sixteen_pattern());
    repeat (5 * FRAME_CYCLES) @(posedge clk);
    egress_check = 1'b0;
    write_register(12'h000, 32'h0);
    @(negedge clk);
    recording = 1'b0;
    expect_cycle.delete();
    expect_data.delete();
    egress_check = 1'b1;
    repeat (1000) @(posedge clk);
    end_stream();
    expect_register(12'h001, 32'h0, 32'h0001_0001);

    // register-port reset in the middle of a twiddle read while running
    write_register(12'h000, 32'h1);
    begin_stream(strobe_pattern(5));
    fork
      begin
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b0;
        reg_addr <= 12'h100 + 12'd60;
        repeat (3) @(posedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (5) @(posedge reg_clk);
        if (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_irq !== 1'b0) begin
          fail("register-port reset did not clear its outputs");
        end
        reg_req <= 1'b0;
        reg_rst_n = 1'b1;
      end
    join
    expect_register(12'h100 + 12'd61, twiddle_word(61));
    expect_register(12'h000, 32'h1);

    // core reset in the middle of an access: the write is performed again
    fork
      begin
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= 12'h201 + 12'd30;
        reg_wdata <= 32'h5555_aaaa;
        @(posedge reg_clk);
        @(negedge clk);
        rst_n = 1'b0;
        end_stream();
        egress_check = 1'b0;
        repeat (6) @(posedge clk);
        rst_n = 1'b1;
        do begin
          @(posedge reg_clk);
        end while (reg_ack !== 1'b1);
        reg_req <= 1'b0;
        do begin
          @(posedge reg_clk);
        end while (reg_ack !== 1'b0);
      end
    join
    expect_register(12'h201 + 12'd30, 32'h5555_aaaa);
    expect_register(12'h000, 32'h0);
    expect_register(12'h001, 32'h0);
    expect_register(12'h100 + 12'd99, twiddle_word(99));
    word = entry_word(1);
    expect_register(12'h203, word[63:32]);

    // summary
    errors = errors + dut.u_beam0.errors + dut.u_beam1.errors + dut.u_beam2.errors + dut.u_beam3.errors;
    $display("%0d samples checked at the egress, %0d twiddle words checked at beam 0",
             samples_checked, dut.u_beam0.twiddle_checks);
    if (samples_checked < 1200) begin
      fail("too few samples checked");
    end
    if (errors == 0) begin
      $display("PASS regport_tb");
    end else begin
      $display("FAIL regport_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    fail($sformatf("time-out with run state %0d, access state %0d, beam 0 frame %0d position %0d",
                   dut.u_framer.state, dut.u_reg_access.state, dut.u_beam0.frame, dut.u_beam0.frame_position));
    $finish;
  end

endmodule
