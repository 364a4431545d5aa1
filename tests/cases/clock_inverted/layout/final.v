// Written by generate.py
module rxbf_quad (clk_core, d, early_q, late_q, gated_q);
  input clk_core;
  input d;
  output early_q;
  output late_q;
  output gated_q;

  wire branch_a;
  wire branch_b;
  wire gated;
  wire shared_1;
  wire shared_2;
  wire shared_3;

  sg13g2_inv_1 clock_shared_1 (.A(clk_core), .Y(shared_1));
  sg13g2_inv_1 clock_shared_2 (.A(shared_1), .Y(shared_2));
  sg13g2_inv_1 clock_shared_3 (.A(shared_2), .Y(shared_3));
  sg13g2_inv_1 clock_branch_a (.A(shared_3), .Y(branch_a));
  sg13g2_inv_1 clock_branch_b (.A(shared_3), .Y(branch_b));
  sg13g2_slgcp_1 \u_replay_gate.u_cell  (.CLK(branch_a), .GATE(1'b1), .SCE(1'b0), .GCLK(gated));
  sg13g2_dfrbpq_1 early_flop (.CLK(branch_a), .D(d), .RESET_B(1'b1), .Q(early_q));
  sg13g2_dfrbpq_1 late_flop (.CLK(branch_b), .D(d), .RESET_B(1'b1), .Q(late_q));
  sg13g2_dfrbpq_1 gated_flop (.CLK(gated), .D(d), .RESET_B(1'b1), .Q(gated_q));
endmodule
