`timescale 1ns/1ps
module talus_dpc_x_tb;

  localparam int LATENCY = 842;
  localparam int FRAME = 256;

  // CLOCKS AND PINS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [95:0] in_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire out_valid;
  wire [95:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [4:0] scan_out;

  always #3.75 clk = ~clk;
  initial begin
    #1.3;
    forever #5.15 reg_clk = ~reg_clk;
  end

  talus_dpc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (5'b0),
    .scan_out  (scan_out)
  );

  // X MONITORS
  integer unknowns = 0;
  integer outputs = 0;
  bit watching = 1'b0;

  always @(posedge clk)
    if (watching) begin
      if ($isunknown(out_valid) || $isunknown(out_data)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20)
          $display("X at %t: out_valid %b out_data %h", $realtime, out_valid, out_data);
      end
      if (out_valid === 1'b1)
        outputs = outputs + 1;
    end

  always @(posedge reg_clk)
    if (watching && ($isunknown(reg_ack) || $isunknown(reg_rdata) || $isunknown(reg_irq))) begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("X at %t: reg_ack %b reg_rdata %h reg_irq %b", $realtime, reg_ack, reg_rdata, reg_irq);
    end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    integer edges;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges = edges + 1;
    end while (reg_ack !== 1'b1 && edges < 2000);
    if (edges >= 2000)
      $display("FOUR STATE FAIL no reg_ack for address %h", addr);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b0 && edges < 4000);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  // TWIDDLE WORDS
  function automatic logic [31:0] twiddle_word(input integer position);
    integer k1;
    integer k2;
    integer n;
    real theta;
    integer re;
    integer im;
    k1 = (position >> 6) & 1;
    k2 = (position >> 5) & 1;
    n = position & 31;
    theta = -2.0 * 3.14159265358979323846 * n * (k1 + 2 * k2) / 128.0;
    re = $rtoi($floor(16384.0 * $cos(theta) + 0.5));
    im = $rtoi($floor(16384.0 * $sin(theta) + 0.5));
    return {re[15:0], im[15:0]};
  endfunction

  // STIMULUS
  bit inject_x = 1'b0;
  integer sample = 0;

  task automatic stream(input integer cycles);
    for (integer c = 0; c < cycles; c = c + 1) begin
      @(posedge clk);
      if (c % 8 == 0 || c % 8 == 3 || c % 8 == 5) begin
        in_valid <= 1'b1;
        if (inject_x && sample == 300)
          in_data <= 'x;
        else
          in_data <= {$urandom, $urandom, $urandom} & {4{12'h3ff, 12'h3ff}};
        sample = sample + 1;
      end else begin
        in_valid <= 1'b0;
        in_data <= {$urandom, $urandom, $urandom};
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] status;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    inject_x = $test$plusargs("inject_x");
    repeat (6) @(posedge reg_clk);
    #2.1 rst_n = 1'b1;
    #3.3 reg_rst_n = 1'b1;
    watching = 1'b1;

    for (integer i = 0; i < 128; i = i + 1)
      write_word(12'h100 + i, twiddle_word(i));
    write_word(12'h200, 32'h0000_0000);
    write_word(12'h201, 32'h0001_0002);
    for (integer bin = 0; bin < 128; bin = bin + 1)
      for (integer beam = 0; beam < 4; beam = beam + 1)
        write_word(12'h400 + 256 * beam + bin, 32'h4000_0000);
    access(1'b0, 12'h001, 32'h0, status);

    write_word(12'h000, 32'h1);
    stream(LATENCY + 5 * FRAME);
    access(1'b0, 12'h001, 32'h0, status);
    access(1'b0, 12'h002, 32'h0, status);
    write_word(12'h000, 32'h0);
    repeat (20) @(posedge clk);

    $display("%0d output samples, %0d unknown output values", outputs, unknowns);
    if (unknowns == 0 && outputs > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule
