module rxbf (clk_core, d, psum_q);
  input clk_core;
  input d;
  output psum_q;

  wire psum_0;
  wire psum_1;
  wire psum_2;
  wire psum_3;

  rxbf_quad u_quad0 (.clk_core(clk_core), .d(d), .psum_valid(psum_0));
  rxbf_quad u_quad1 (.clk_core(clk_core), .d(d), .psum_valid(psum_1));
  rxbf_quad u_quad2 (.clk_core(clk_core), .d(d), .psum_valid(psum_2));
  rxbf_quad u_quad3 (.clk_core(clk_core), .d(d), .psum_valid(psum_3));
  sg13g2_dfrbpq_1 capture (.CLK(clk_core), .D(psum_0), .RESET_B(1'b1), .Q(psum_q));
endmodule
