// Enabled clock edges of each record macro, counted for the partition's bench.
module rxbf_quad_macro_watch (
  input logic clk,
  input logic enable
);

  initial rxbf_quad_tb.macro_edges[$sformatf("%m")] = 0;

  always @(posedge clk) begin
    if (enable !== 1'b0) rxbf_quad_tb.macro_edges[$sformatf("%m")]++;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist rxbf_quad_macro_watch u_watch (.clk(A_CLK), .enable(A_MEN));
