// One channel of the partial beam: tap select, interpolation and apodization.
module rxbf_channel
  import rxbf_pkg::*;
(
  input  logic                              clk,        // replay region clock
  input  logic [TAPS-1:0][SAMPLE_W-1:0]     taps,
  input  logic [WHOLE_W-1:0]                whole,
  input  logic [2:0]                        fraction,
  input  logic [7:0]                        weight,
  output logic signed [PRODUCT_W-1:0]       product
);

  localparam int HALF_W = INTERP_W + 4;             // sample times four bits of the weight

  logic [SAMPLE_W-1:0]          near_tap;
  logic [SAMPLE_W-1:0]          far_tap;
  logic signed [SAMPLE_W-1:0]   near_sample;
  logic signed [SAMPLE_W-1:0]   far_sample;
  logic [2:0]                   near_fraction;
  logic signed [SAMPLE_W-1:0]   pick [3];
  logic signed [SAMPLE_W:0]     low_pair;
  logic signed [SAMPLE_W+1:0]   high_pair;
  logic signed [INTERP_W-1:0]   sample;
  logic signed [HALF_W-1:0]     low_product;
  logic signed [HALF_W-1:0]     high_product;

  // CROSSBAR
  // The delay stage never gives more than TAPS - 2, so taps d and d + 1 both exist.
  always_comb begin
    near_tap = '0;
    far_tap = '0;
    for (int d = 0; d < TAPS - 1; d++) begin
      if (whole == WHOLE_W'(d)) begin
        near_tap = taps[d];
        far_tap = taps[d+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    near_sample <= near_tap;
    far_sample <= far_tap;
    near_fraction <= fraction;
  end

  // INTERPOLATION
  // (8 - f) x0 + f x1 taken bit by bit of f: x0 plus, for each bit k, 2^k times x1 or x0.
  for (genvar k = 0; k < 3; k++) begin : g_pick
    assign pick[k] = near_fraction[k] ? far_sample : near_sample;
  end

  always_ff @(posedge clk) begin
    low_pair <= (SAMPLE_W + 1)'(near_sample) + (SAMPLE_W + 1)'(pick[0]);
    high_pair <= (SAMPLE_W + 2)'(pick[1]) + ((SAMPLE_W + 2)'(pick[2]) <<< 1);
  end

  always_ff @(posedge clk) begin
    sample <= INTERP_W'(low_pair) + (INTERP_W'(high_pair) <<< 1);
  end

  // APODIZATION
  // The multiply is split by weight nibble over two stages.
  always_ff @(posedge clk) begin
    low_product <= sample * $signed({1'b0, weight[3:0]});
    high_product <= sample * $signed({1'b0, weight[7:4]});
  end

  always_ff @(posedge clk) begin
    product <= PRODUCT_W'(low_product) + (PRODUCT_W'(high_product) <<< 4);
  end

endmodule
