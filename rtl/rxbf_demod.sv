// Carrier demodulation of the beam samples into I and Q.
module rxbf_demod
  import rxbf_pkg::*;
(
  input  logic                        clk,            // replay region clock
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [15:0]                 phase_inc,
  input  logic signed [BEAM_W-1:0]    sum,
  input  logic                        sum_valid,
  output logic signed [DEMOD_W-1:0]   in_phase,
  output logic signed [DEMOD_W-1:0]   quadrature,
  output logic                        iq_valid
);

  localparam int HALF_W = BEAM_W + 7;              // sample times a 6-bit half of a coefficient
  localparam int FULL_W = BEAM_W + 12;

  logic [15:0]               phase;                // phase of the step after the current one
  logic [3:0]                beam;
  logic                      load_first;
  logic                      advance;
  logic signed [11:0]        table_cosine;
  logic signed [11:0]        table_sine;
  logic signed [11:0]        cosine;
  logic signed [11:0]        negative_sine;

  // CARRIER PHASE
  // The coefficients change after beam 15, so the next step's phase is looked up ahead.
  assign advance = load_first | (sum_valid & (beam == 4'd15));

  rxbf_carrier_table u_table (
    .index        (phase[15:8]),
    .cosine       (table_cosine),
    .negative_sine(table_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      beam <= '0;
      load_first <= 1'b0;
      cosine <= '0;
      negative_sine <= '0;
    end else begin
      load_first <= start;
      if (start) begin
        phase <= '0;
        beam <= '0;
      end else begin
        if (sum_valid) begin
          beam <= beam + 1'b1;
        end
        if (advance) begin
          phase <= phase + phase_inc;
          cosine <= table_cosine;
          negative_sine <= table_sine;
        end
      end
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each 29x12 product is split on the coefficient into a signed upper and an unsigned
  // lower 6-bit half, so a stage holds one 29x6 array.
  logic signed [HALF_W-1:0] in_phase_high;
  logic signed [HALF_W-1:0] in_phase_low;
  logic signed [HALF_W-1:0] quadrature_high;
  logic signed [HALF_W-1:0] quadrature_low;
  logic                     product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_high <= '0;
      in_phase_low <= '0;
      quadrature_high <= '0;
      quadrature_low <= '0;
      product_valid <= 1'b0;
    end else begin
      in_phase_high <= HALF_W'(sum * $signed(cosine[11:6]));
      in_phase_low <= HALF_W'(sum * $signed({1'b0, cosine[5:0]}));
      quadrature_high <= HALF_W'(sum * $signed(negative_sine[11:6]));
      quadrature_low <= HALF_W'(sum * $signed({1'b0, negative_sine[5:0]}));
      product_valid <= sum_valid;
    end
  end

  // MULTIPLY, SECOND STAGE
  logic signed [FULL_W-1:0] in_phase_full;
  logic signed [FULL_W-1:0] quadrature_full;

  assign in_phase_full = (FULL_W'(in_phase_high) <<< 6) + FULL_W'(in_phase_low);
  assign quadrature_full = (FULL_W'(quadrature_high) <<< 6) + FULL_W'(quadrature_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
      quadrature <= '0;
      iq_valid <= 1'b0;
    end else begin
      in_phase <= DEMOD_W'(in_phase_full >>> 11);
      quadrature <= DEMOD_W'(quadrature_full >>> 11);
      iq_valid <= product_valid;
    end
  end

endmodule
