// Coefficients W_32^e of the second stage multiplier in Q2.14.
module dpc_fft_w32 (
  input  logic [4:0]  exponent,
  output logic [31:0] coefficient   // {re, im}
);

  always_comb begin
    case (exponent)
      5'd0: coefficient = {16'h4000, 16'h0000};
      5'd1: coefficient = {16'h3ec5, 16'hf384};
      5'd2: coefficient = {16'h3b21, 16'he782};
      5'd3: coefficient = {16'h3537, 16'hdc72};
      5'd4: coefficient = {16'h2d41, 16'hd2bf};
      5'd5: coefficient = {16'h238e, 16'hcac9};
      5'd6: coefficient = {16'h187e, 16'hc4df};
      5'd7: coefficient = {16'h0c7c, 16'hc13b};
      5'd8: coefficient = {16'h0000, 16'hc000};
      5'd9: coefficient = {16'hf384, 16'hc13b};
      5'd10: coefficient = {16'he782, 16'hc4df};
      5'd11: coefficient = {16'hdc72, 16'hcac9};
      5'd12: coefficient = {16'hd2bf, 16'hd2bf};
      5'd13: coefficient = {16'hcac9, 16'hdc72};
      5'd14: coefficient = {16'hc4df, 16'he782};
      5'd15: coefficient = {16'hc13b, 16'hf384};
      5'd16: coefficient = {16'hc000, 16'h0000};
      5'd17: coefficient = {16'hc13b, 16'h0c7c};
      5'd18: coefficient = {16'hc4df, 16'h187e};
      5'd19: coefficient = {16'hcac9, 16'h238e};
      5'd20: coefficient = {16'hd2bf, 16'h2d41};
      5'd21: coefficient = {16'hdc72, 16'h3537};
      5'd22: coefficient = {16'he782, 16'h3b21};
      5'd23: coefficient = {16'hf384, 16'h3ec5};
      5'd24: coefficient = {16'h0000, 16'h4000};
      5'd25: coefficient = {16'h0c7c, 16'h3ec5};
      5'd26: coefficient = {16'h187e, 16'h3b21};
      5'd27: coefficient = {16'h238e, 16'h3537};
      5'd28: coefficient = {16'h2d41, 16'h2d41};
      5'd29: coefficient = {16'h3537, 16'h238e};
      5'd30: coefficient = {16'h3b21, 16'h187e};
      5'd31: coefficient = {16'h3ec5, 16'h0c7c};
    endcase
  end

endmodule
