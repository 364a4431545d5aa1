// One register stage of the raw-sample pass-through.
module rxbf_pass_stage (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  output logic [95:0] out_data,
  output logic        out_valid
);

  // VALID
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // DATA BEHIND A GATE
  // The gate also opens during reset so that a simulation which starts in reset
  // still sees zero data, since its reset has no falling edge.
  logic data_enable;
  logic data_clk;

  assign data_enable = in_valid | !rst_core_n;

  rxbf_clock_gate u_gate (
    .clk(clk_core),
    .enable(data_enable),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
