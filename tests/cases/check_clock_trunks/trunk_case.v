module trunk_case (clk, d, q);
  input clk;
  input d;
  output q;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_buf_8 root (.A(clk), .X(trunk));
  sg13g2_buf_4 west (.A(trunk), .X(leaf_west));
  sg13g2_buf_4 east (.A(trunk), .X(leaf_east));
  sg13g2_buf_4 drive_north (.A(trunk), .X(feed_north));
  sg13g2_buf_4 drive_south (.A(trunk), .X(feed_south));
  sg13g2_buf_4 drive_straight (.A(trunk), .X(feed_straight));
  sg13g2_buf_4 drive_bent (.A(trunk), .X(feed_bent));

  beam_stub u_north (.clk(feed_north));
  beam_stub u_south (.clk(feed_south));
  beam_stub u_straight (.clk(feed_straight));
  beam_stub u_bent (.clk(feed_bent));
  sg13g2_antennanp diode_north (.A(feed_north));
  sg13g2_antennanp diode_south (.A(feed_south));

  sg13g2_dfrbpq_1 flop_0 (.CLK(leaf_west), .D(d), .RESET_B(high), .Q(stage_0));
  sg13g2_dfrbpq_1 flop_1 (.CLK(leaf_west), .D(stage_0), .RESET_B(high), .Q(stage_1));
  sg13g2_dfrbpq_1 flop_2 (.CLK(leaf_west), .D(stage_1), .RESET_B(high), .Q(stage_2));
  sg13g2_dfrbpq_1 flop_3 (.CLK(leaf_west), .D(stage_2), .RESET_B(high), .Q(stage_3));
  sg13g2_dfrbpq_1 flop_4 (.CLK(leaf_west), .D(stage_3), .RESET_B(high), .Q(stage_4));
  sg13g2_dfrbpq_1 flop_5 (.CLK(leaf_west), .D(stage_4), .RESET_B(high), .Q(stage_5));
  sg13g2_dfrbpq_1 flop_6 (.CLK(leaf_west), .D(stage_5), .RESET_B(high), .Q(stage_6));
  sg13g2_dfrbpq_1 flop_7 (.CLK(leaf_west), .D(stage_6), .RESET_B(high), .Q(stage_7));
  sg13g2_dfrbpq_1 flop_8 (.CLK(leaf_east), .D(stage_7), .RESET_B(high), .Q(stage_8));
  sg13g2_dfrbpq_1 flop_9 (.CLK(leaf_east), .D(stage_8), .RESET_B(high), .Q(stage_9));
  sg13g2_dfrbpq_1 flop_10 (.CLK(leaf_east), .D(stage_9), .RESET_B(high), .Q(stage_10));
  sg13g2_dfrbpq_1 flop_11 (.CLK(leaf_east), .D(stage_10), .RESET_B(high), .Q(stage_11));
  sg13g2_dfrbpq_1 flop_12 (.CLK(leaf_east), .D(stage_11), .RESET_B(high), .Q(stage_12));
  sg13g2_dfrbpq_1 flop_13 (.CLK(leaf_east), .D(stage_12), .RESET_B(high), .Q(stage_13));
  sg13g2_dfrbpq_1 flop_14 (.CLK(leaf_east), .D(stage_13), .RESET_B(high), .Q(stage_14));
  sg13g2_dfrbpq_1 flop_15 (.CLK(leaf_east), .D(stage_14), .RESET_B(high), .Q(q));
endmodule
