// Checker of the SRAM macros' control inputs against their clock edges, bound into the bench.
package sram_steps_pkg;
  localparam int MACROS = 18;                   // 2 at the top, 4 in each partition
  string names [$];                             // one entry for each bound checker
  longint changes [$];                          // control changes after the first clock edge
  string test_reported = "";                    // test of the last printed change between edges
  realtime time_reported = -1.0;                // and its time
  longint further [string];                     // later changes of each test, counted only
endpackage

// BINDINGS
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_step_check u_step_check (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_step_check u_step_check (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_step_check u_step_check (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN)
);

bind talus_dpc_tb sram_step_count u_step_count (
  .clk(clk)
);

// CHECKER
// A change of a port's controls away from a rising edge of its clock fails the run through the
// bench's own fail(). Within each test, the changes at the time of the first such change are
// printed and the later ones are counted. Changes before the first rising edge are not judged.
module sram_step_check (
  input logic a_clk,
  input logic a_men,
  input logic a_wen,
  input logic a_ren,
  input logic b_clk,
  input logic b_men,
  input logic b_wen,
  input logic b_ren
);
  timeunit 1ns;
  timeprecision 1ps;

  int index;
  string name;
  realtime a_edge = -1.0;                       // last rising edge, -1 before the first
  realtime b_edge = -1.0;

  initial begin
    name = $sformatf("%m");
    index = sram_steps_pkg::names.size();
    sram_steps_pkg::names.push_back(name);
    sram_steps_pkg::changes.push_back(0);
  end

  function automatic void step(string port, logic [2:0] controls, realtime edge_time);
    string test = talus_dpc_tb.test_name;
    if (edge_time < 0.0)
      return;
    sram_steps_pkg::changes[index]++;
    if ($realtime == edge_time)
      return;
    if (test != sram_steps_pkg::test_reported) begin
      sram_steps_pkg::test_reported = test;
      sram_steps_pkg::time_reported = $realtime;
    end
    if ($realtime == sram_steps_pkg::time_reported)
      talus_dpc_tb.fail($sformatf(
          "%s: %s_MEN, %s_WEN, %s_REN changed to %03b at %0.3f ns, %0.3f ns after the rising edge of %s_CLK",
          name, port, port, port, controls, $realtime, $realtime - edge_time, port));
    else
      sram_steps_pkg::further[test]++;
  endfunction

  always @(posedge a_clk)
    a_edge = $realtime;

  always @(posedge b_clk)
    b_edge = $realtime;

  always @(a_men or a_wen or a_ren)
    step("A", {a_men, a_wen, a_ren}, a_edge);

  always @(b_men or b_wen or b_ren)
    step("B", {b_men, b_wen, b_ren}, b_edge);

endmodule

// INSTANCE COUNT
// The count is taken at the first rising clk edge, once every checker has registered. The final
// lines come after the bench's verdict, so counted changes and a macro that never moved its
// controls leave BENCH FAIL as the last line.
module sram_step_count (
  input logic clk
);

  initial begin
    @(posedge clk);
    if (sram_steps_pkg::names.size() != sram_steps_pkg::MACROS)
      talus_dpc_tb.fail($sformatf("%0d SRAM macros carry the control-step checker, the design has %0d",
                                  sram_steps_pkg::names.size(), sram_steps_pkg::MACROS));
    else
      talus_dpc_tb.note($sformatf("control-step checker bound to %0d SRAM macros", sram_steps_pkg::MACROS));
  end

  final begin
    foreach (sram_steps_pkg::further[test])
      $display("BENCH FAIL %0d further SRAM control changes between clock edges in test %s",
               sram_steps_pkg::further[test], test);
    foreach (sram_steps_pkg::names[i])
      if (sram_steps_pkg::changes[i] == 0)
        $display("BENCH FAIL %s: no control change after the first clock edge, the check proves nothing",
                 sram_steps_pkg::names[i]);
  end

endmodule
