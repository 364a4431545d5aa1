module rxbf_quad(clk_core, clk_cfg, cg_rec_en, test_mode, smp_data, psum_data);
  input clk_core;
  input clk_cfg;
  input cg_rec_en;
  input test_mode;
  input [1:0] smp_data;
  output [3:0] psum_data;
  wire record_clk;
  wire rst_n;
  sg13g2_tiehi \u_tie  (.L_HI(rst_n));
  sg13g2_slgcp_1 \u_record_gate.u_cell  (.GCLK(record_clk), .CLK(clk_core), .GATE(cg_rec_en), .SCE(test_mode));
  sg13g2_dfrbpq_1 \u_record.beat_data[0]$_DFF_P_  (.Q(psum_data[0]), .CLK(record_clk), .D(smp_data[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_replay.sx[0]$_DFF_P_  (.Q(psum_data[1]), .CLK(clk_core), .D(smp_data[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_replay.sx[1]$_DFF_P_  (.Q(psum_data[2]), .CLK(clk_core), .D(psum_data[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_regs.shadow[0]$_DFF_P_  (.Q(psum_data[3]), .CLK(clk_cfg), .D(psum_data[2]), .RESET_B(rst_n));
endmodule
