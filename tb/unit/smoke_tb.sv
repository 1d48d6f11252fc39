// Smoke test of talus_dpc with its dpc_beam partitions on a case of the reference model.
`timescale 1ps / 1ps

module smoke_tb;
  import dpc_pkg::*;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_DWELLS = 1024;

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

  initial begin
    #1300;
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    $display("FAIL at cycle %0d: %s", cycle, what);
    errors = errors + 1;
  endtask

  // CASE FILES
  string       case_name;
  logic [95:0] in_words [MAX_SAMPLES];
  logic [95:0] expected_words [MAX_SAMPLES];
  logic [31:0] twiddle [256];
  logic [31:0] coef [1024];
  logic [63:0] schedule [256];
  logic [63:0] dwells [MAX_DWELLS];
  logic [3:0]  saturated [MAX_DWELLS];
  logic [31:0] sizes [4];
  int unsigned blocks;
  int unsigned dwell_count;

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
    end while (reg_ack !== 1'b1 && count < 1000);
    if (count >= 1000) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    rdata = reg_rdata;
    ack_cycles = count;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b0);
    host_edge = $realtime;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // INGRESS AND EGRESS
  // The stream goes on with zero samples after the case, so that the block
  // keeps running until every output of the case has left.
  logic [255:0] pattern;
  int unsigned  pattern_position;
  logic         stream_on = 1'b0;
  logic         egress_check = 1'b1;
  int unsigned  sent;
  int unsigned  received;
  int unsigned  first_cycle;
  int unsigned  mismatches;
  int unsigned  sample_cycle [MAX_SAMPLES];

  always @(negedge clk) begin
    logic valid;

    if (out_valid === 1'bx || ^out_data === 1'bx || reg_ack === 1'bx || reg_irq === 1'bx || ^reg_rdata === 1'bx) begin
      fail("X on an output");
    end
    if (!out_valid && out_data !== '0) begin
      fail("out_data not zero while out_valid is low");
    end
    if (!egress_check) begin
      received = sent;
    end else if (out_valid) begin
      if (received >= sent || sample_cycle[received] + LATENCY != cycle) begin
        fail($sformatf("out_valid for sample %0d is not %0d cycles after its in_valid", received, LATENCY));
      end else if (received < blocks * NEW_SAMPLES && out_data !== expected_words[received]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8) begin
          fail($sformatf("sample %0d is %h, the model gives %h", received, out_data, expected_words[received]));
        end
      end
      received = received + 1;
    end else if (received < sent && sample_cycle[received] + LATENCY == cycle) begin
      fail($sformatf("out_valid low for sample %0d", received));
    end

    valid = stream_on && pattern[pattern_position];
    if (stream_on) begin
      pattern_position = (pattern_position + 1) % FRAME_CYCLES;
    end
    in_valid <= valid;
    if (valid) begin
      if (sent == 0) begin
        first_cycle = cycle;
      end
      in_data <= (sent < blocks * NEW_SAMPLES) ? in_words[sent] : '0;
      if (sent < MAX_SAMPLES) begin
        sample_cycle[sent] = cycle;
      end
      sent = sent + 1;
    end else begin
      in_data <= {$urandom, $urandom, $urandom};
    end
  end

  // Frame f of the block reaches the partition pins at first_cycle + 256f + 4
  task automatic wait_frame(input int unsigned frame, input int unsigned position);
    do begin
      @(negedge clk);
    end while (sent == 0 || cycle < first_cycle + FRAME_CYCLES * frame + INGRESS_STAGES + position);
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [3:0]  saturation_expected;
  logic        no_commit_expected;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "unity";
    end
    if (!$value$plusargs("pattern=%h", pattern)) begin
      for (int i = 0; i < FRAME_CYCLES; i++) begin
        pattern[i] = (i % 8 == 0) || (i % 8 == 3) || (i % 8 == 5);
      end
    end
    $readmemh({"tests/cases/", case_name, "/size.hex"}, sizes);
    $readmemh({"tests/cases/", case_name, "/in_data.hex"}, in_words);
    $readmemh({"tests/cases/", case_name, "/expected.hex"}, expected_words);
    $readmemh({"tests/cases/", case_name, "/twiddle.hex"}, twiddle);
    $readmemh({"tests/cases/", case_name, "/coef.hex"}, coef);
    $readmemh({"tests/cases/", case_name, "/sched.hex"}, schedule);
    $readmemh({"tests/cases/", case_name, "/dwell.hex"}, dwells);
    $readmemh({"tests/cases/", case_name, "/sat.hex"}, saturated);
    blocks = sizes[0];
    dwell_count = sizes[1];
    if (sizes[2] != 0) begin
      fail("cases with coefficient reloads are left to the top-level testbench");
    end
    if (sizes[3] != DATAPATH_WIDTH) begin
      fail($sformatf("case made for a width of %0d", sizes[3]));
    end
    $display("case %s: %0d blocks, %0d dwells", case_name, blocks, dwell_count);

    // power-on reset
    #100000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #200000;

    // tables
    for (int m = 0; m < 256; m++) begin
      write_register(12'h100 + 12'(m), twiddle[m]);
    end
    for (int e = 0; e < 256; e++) begin
      if (schedule[e] != '0) begin
        write_register(12'h200 + 12'(2 * e), schedule[e][31:0]);
        write_register(12'h201 + 12'(2 * e), schedule[e][63:32]);
      end
    end
    for (int i = 0; i < 1024; i++) begin
      write_register(12'h400 + 12'(i), coef[i]);
    end
    expect_register(12'h100 + 12'd45, twiddle[45]);
    expect_register(12'h201, schedule[0][63:32]);
    expect_register(12'h000, 32'h0);
    expect_register(12'h001, 32'h0);

    // start and stream
    write_register(12'h000, 32'h1);
    $display("start acknowledged after %0d reg_clk cycles", ack_cycles);
    expect_register(12'h001, 32'h0001_0000);
    @(negedge clk);
    pattern_position = 0;
    stream_on = 1'b1;

    // commits, each early in its dwell
    for (int n = 0; n < dwell_count; n++) begin
      if (dwells[n][1]) begin
        wait_frame(dwells[n][63:48], 8);
        write_register(12'h000, 32'h3);
      end
    end

    wait_frame(blocks + 4, 0);
    if (received < blocks * NEW_SAMPLES) begin
      fail($sformatf("%0d of %0d samples received", received, blocks * NEW_SAMPLES));
    end

    // status of the run
    saturation_expected = '0;
    no_commit_expected = 1'b0;
    for (int b = 0; b < blocks; b++) begin
      saturation_expected = saturation_expected | saturated[b];
    end
    for (int n = 0; n < dwell_count; n++) begin
      no_commit_expected = no_commit_expected | dwells[n][4];
    end
    // The schedule starts over after the case, so a missing commit may follow it
    expect_register(12'h001, {16'h0001, 4'h0, saturation_expected, 3'b000, 1'b1, 2'b00, no_commit_expected, 1'b0},
                    {16'h0001, 4'h0, 4'hf, 3'b000, 1'b1, 2'b00, no_commit_expected, 1'b1});
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low with STATUS.dwell set");
    end

    // stop, after which out_valid stays low
    egress_check = 1'b0;
    write_register(12'h000, 32'h0);
    @(negedge clk);
    stream_on = 1'b0;
    @(negedge clk);
    egress_check = 1'b1;
    repeat (1000) @(negedge clk);
    expect_register(12'h001, 32'h0, 32'h0001_0001);

    $display("%0d samples sent, %0d checked against the model, %0d mismatches", sent, blocks * NEW_SAMPLES,
             mismatches);
    if (errors == 0) begin
      $display("PASS smoke_tb");
    end else begin
      $display("FAIL smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4_000_000_000;
    fail("time-out");
    $finish;
  end

endmodule
