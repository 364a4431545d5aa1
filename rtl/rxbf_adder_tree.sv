// Sum of the sixteen weighted channels into the partial beam.
module rxbf_adder_tree
  import rxbf_pkg::*;
(
  input  logic                                clk,        // replay region clock
  input  logic                                rst_n,
  input  logic                                valid_in,
  input  logic signed [PRODUCT_W-1:0]         product [CHANNELS],
  output logic                                psum_valid,
  output logic [PSUM_W-1:0]                   psum_data
);

  localparam int GROUPS = CHANNELS / 4;
  localparam int GROUP_W = PRODUCT_W + 2;
  localparam int HALF_W = GROUP_W + 1;

  logic                      group_valid;
  logic                      half_valid;
  logic signed [GROUP_W-1:0] group_sum [GROUPS];
  logic signed [HALF_W-1:0]  half_sum [2];

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      half_valid <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      group_valid <= valid_in;
      half_valid <= group_valid;
      psum_valid <= half_valid;
    end
  end

  // GROUPS OF FOUR CHANNELS
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= GROUP_W'(product[4*g])
                    + GROUP_W'(product[4*g+1])
                    + GROUP_W'(product[4*g+2])
                    + GROUP_W'(product[4*g+3]);
    end
  end

  // HALVES
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] <= HALF_W'(group_sum[2*h]) + HALF_W'(group_sum[2*h+1]);
    end
  end

  // PARTIAL BEAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_data <= '0;
    end else begin
      psum_data <= PSUM_W'(half_sum[0]) + PSUM_W'(half_sum[1]);
    end
  end

endmodule
