module rxbf (clk_core, rst_core_n, scan_en, test_mode, d, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire top_q_0_0;
  wire top_q_0_1;
  wire top_q_1_0;
  wire top_q_1_1;
  wire top_q_1_2;
  wire [1:0] quad0_scan_out;
  wire [1:0] quad1_scan_out;

  sg13g2_sdfrbpq_1 top_0_0 (.CLK(clk_core), .D(d), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(top_q_0_0));
  sg13g2_sdfrbpq_1 top_1_0 (.CLK(clk_core), .D(d), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(top_q_1_0));
  rxbf_quad u_quad0 (.clk_core(clk_core), .rst_core_n(rst_core_n), .scan_en(scan_en), .test_mode(test_mode), .d(d),
    .scan_in({top_q_1_0, top_q_0_0}), .scan_out(quad0_scan_out));
  rxbf_quad u_quad1 (.clk_core(clk_core), .rst_core_n(rst_core_n), .scan_en(scan_en), .test_mode(test_mode), .d(d),
    .scan_in(quad0_scan_out), .scan_out(quad1_scan_out));
  sg13g2_sdfrbpq_1 top_0_1 (.CLK(clk_core), .D(d), .SCD(quad1_scan_out[0]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(top_q_0_1));
  sg13g2_sdfrbpq_1 top_1_1 (.CLK(clk_core), .D(d), .SCD(quad1_scan_out[1]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(top_q_1_1));
  sg13g2_sdfrbpq_1 top_1_2 (.CLK(clk_core), .D(d), .SCD(top_q_1_1), .SCE(scan_en), .RESET_B(rst_core_n), .Q(top_q_1_2));
  assign scan_out[0] = top_q_0_1;
  assign scan_out[1] = top_q_1_2;
endmodule
