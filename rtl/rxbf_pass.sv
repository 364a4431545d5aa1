// Raw-sample pass-through, three register stages across the horizontal channel.
module rxbf_pass (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic [95:0] raw_in_data,
  input  logic        raw_in_valid,
  output logic [95:0] raw_out_data,
  output logic        raw_out_valid
);

  logic [95:0] west_data;
  logic        west_valid;
  logic [95:0] mid_data;
  logic        mid_valid;

  rxbf_pass_stage u_pass_west (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .in_data(raw_in_data),
    .in_valid(raw_in_valid),
    .out_data(west_data),
    .out_valid(west_valid)
  );

  rxbf_pass_stage u_pass_mid (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .in_data(west_data),
    .in_valid(west_valid),
    .out_data(mid_data),
    .out_valid(mid_valid)
  );

  rxbf_pass_stage u_pass_east (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .in_data(mid_data),
    .in_valid(mid_valid),
    .out_data(raw_out_data),
    .out_valid(raw_out_valid)
  );

endmodule
