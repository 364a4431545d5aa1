module rxbf_quad (clk_core, rst_core_n, scan_en, test_mode, d, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q_0_0;
  wire q_0_1;
  wire q_0_2;
  wire q_1_0;
  wire q_1_1;
  wire q_1_2;

  sg13g2_sdfrbpq_1 flop_0_0 (.CLK(clk_core), .D(d), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q_0_0));
  sg13g2_sdfrbpq_1 flop_0_1 (.CLK(clk_core), .D(d), .SCD(q_0_0), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q_0_1));
  sg13g2_sdfrbpq_1 flop_0_2 (.CLK(clk_core), .D(d), .SCD(q_0_1), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q_0_2));
  assign scan_out[0] = q_0_2;
  sg13g2_sdfrbpq_1 flop_1_0 (.CLK(clk_core), .D(d), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q_1_0));
  sg13g2_sdfrbpq_1 flop_1_1 (.CLK(clk_core), .D(d), .SCD(q_1_0), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q_1_1));
  sg13g2_sdfrbpq_1 flop_1_2 (.CLK(clk_core), .D(d), .SCD(q_1_1), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q_1_2));
  assign scan_out[1] = q_1_2;
endmodule
