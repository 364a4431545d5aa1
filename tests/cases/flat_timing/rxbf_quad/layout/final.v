module rxbf_quad (clk_core, d, psum_valid);
  input clk_core;
  input d;
  output psum_valid;

  wire slow_0;
  wire slow_1;
  wire slow_2;
  wire slow_3;
  wire slow_4;
  wire slow_5;
  wire slow_6;
  wire slow_7;
  wire slow_8;
  wire slow_9;
  wire slow_10;
  wire slow_11;
  wire slow_12;

  sg13g2_dfrbpq_1 launch (.CLK(clk_core), .D(d), .RESET_B(1'b1), .Q(slow_0));
  sg13g2_buf_1 delay_1 (.A(slow_0), .X(slow_1));
  sg13g2_buf_1 delay_2 (.A(slow_1), .X(slow_2));
  sg13g2_buf_1 delay_3 (.A(slow_2), .X(slow_3));
  sg13g2_buf_1 delay_4 (.A(slow_3), .X(slow_4));
  sg13g2_buf_1 delay_5 (.A(slow_4), .X(slow_5));
  sg13g2_buf_1 delay_6 (.A(slow_5), .X(slow_6));
  sg13g2_buf_1 delay_7 (.A(slow_6), .X(slow_7));
  sg13g2_buf_1 delay_8 (.A(slow_7), .X(slow_8));
  sg13g2_buf_1 delay_9 (.A(slow_8), .X(slow_9));
  sg13g2_buf_1 delay_10 (.A(slow_9), .X(slow_10));
  sg13g2_buf_1 delay_11 (.A(slow_10), .X(slow_11));
  sg13g2_buf_1 delay_12 (.A(slow_11), .X(slow_12));
  sg13g2_buf_1 out_buffer (.A(slow_12), .X(psum_valid));
endmodule
