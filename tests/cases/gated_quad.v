module rxbf_window(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire window_clk;
  sg13g2_buf_4 u_clock_buffer (.A(clk), .X(window_clk));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(window_clk), .D(d[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(window_clk), .D(d[1]), .RESET_B(1'b1));
endmodule

module rxbf_quad(clk_core, cg_rep_en, test_mode, smp_data, psum_data);
  input clk_core;
  input cg_rep_en;
  input test_mode;
  input [2:0] smp_data;
  output [2:0] psum_data;
  wire replay_clk;
  wire replay_clk_buffered;
  assign replay_clk_buffered = replay_clk;
  sg13g2_slgcp_1 \u_replay_gate.u_cell  (.GCLK(replay_clk), .CLK(clk_core), .GATE(cg_rep_en), .SCE(test_mode));
  rxbf_window u_window (.clk(replay_clk_buffered), .d(smp_data[1:0]), .q(psum_data[1:0]));
  sg13g2_dfrbpq_1 \u_replay.valid$_DFF_P_  (.Q(psum_data[2]), .CLK(replay_clk), .D(smp_data[2]), .RESET_B(1'b1));
endmodule
