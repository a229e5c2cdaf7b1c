// Bad input for the clock gating check: one of two flops behind a gate
module ungated (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [1:0] q;
  wire gated;
  sg13g2_slgcp_1 gate (.GCLK(gated), .GATE(enable), .SCE(1'b0), .CLK(clk));
  sg13g2_dfrbpq_1 first (.CLK(gated), .D(d), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 second (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q[1]));
endmodule
