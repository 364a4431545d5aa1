// Written by generate.py
module rxbf_quad (clk_core, d, early_q, late_q);
  input clk_core;
  input d;
  output early_q;
  output late_q;

  wire shared_1;
  wire shared_2;
  wire shared_3;
  wire shared_4;
  wire shared_5;
  wire shared_6;
  wire shared_7;
  wire shared_8;
  wire shared_9;
  wire shared_10;
  wire shared_11;
  wire shared_12;

  sg13g2_buf_1 clock_shared_1 (.A(clk_core), .X(shared_1));
  sg13g2_buf_1 clock_shared_2 (.A(shared_1), .X(shared_2));
  sg13g2_buf_1 clock_shared_3 (.A(shared_2), .X(shared_3));
  sg13g2_buf_1 clock_shared_4 (.A(shared_3), .X(shared_4));
  sg13g2_buf_1 clock_shared_5 (.A(shared_4), .X(shared_5));
  sg13g2_buf_1 clock_shared_6 (.A(shared_5), .X(shared_6));
  sg13g2_buf_1 clock_shared_7 (.A(shared_6), .X(shared_7));
  sg13g2_buf_1 clock_shared_8 (.A(shared_7), .X(shared_8));
  sg13g2_buf_1 clock_shared_9 (.A(shared_8), .X(shared_9));
  sg13g2_buf_1 clock_shared_10 (.A(shared_9), .X(shared_10));
  sg13g2_buf_1 clock_shared_11 (.A(shared_10), .X(shared_11));
  sg13g2_buf_1 clock_shared_12 (.A(shared_11), .X(shared_12));
  sg13g2_dfrbpq_1 early_flop (.CLK(shared_12), .D(d), .RESET_B(1'b1), .Q(early_q));
  sg13g2_dfrbpq_1 late_flop (.CLK(shared_12), .D(d), .RESET_B(1'b1), .Q(late_q));
endmodule
