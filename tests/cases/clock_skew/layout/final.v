module rxbf_quad (clk_core, d, early_q, late_q);
  input clk_core;
  input d;
  output early_q;
  output late_q;

  wire delayed_1;
  wire delayed_2;
  wire delayed_3;
  wire delayed_4;
  wire delayed_5;
  wire delayed_6;
  wire delayed_7;
  wire delayed_8;
  wire delayed_9;
  wire delayed_10;
  wire delayed_11;
  wire delayed_12;

  sg13g2_buf_1 clock_delay_1 (.A(clk_core), .X(delayed_1));
  sg13g2_buf_1 clock_delay_2 (.A(delayed_1), .X(delayed_2));
  sg13g2_buf_1 clock_delay_3 (.A(delayed_2), .X(delayed_3));
  sg13g2_buf_1 clock_delay_4 (.A(delayed_3), .X(delayed_4));
  sg13g2_buf_1 clock_delay_5 (.A(delayed_4), .X(delayed_5));
  sg13g2_buf_1 clock_delay_6 (.A(delayed_5), .X(delayed_6));
  sg13g2_buf_1 clock_delay_7 (.A(delayed_6), .X(delayed_7));
  sg13g2_buf_1 clock_delay_8 (.A(delayed_7), .X(delayed_8));
  sg13g2_buf_1 clock_delay_9 (.A(delayed_8), .X(delayed_9));
  sg13g2_buf_1 clock_delay_10 (.A(delayed_9), .X(delayed_10));
  sg13g2_buf_1 clock_delay_11 (.A(delayed_10), .X(delayed_11));
  sg13g2_buf_1 clock_delay_12 (.A(delayed_11), .X(delayed_12));
  sg13g2_dfrbpq_1 early_flop (.CLK(clk_core), .D(d), .RESET_B(1'b1), .Q(early_q));
  sg13g2_dfrbpq_1 late_flop (.CLK(delayed_12), .D(d), .RESET_B(1'b1), .Q(late_q));
endmodule
