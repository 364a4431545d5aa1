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

  localparam int HALF_W = BEAM_W + 7;              // sample times three Booth digits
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
  // Each 29x12 product is split on the coefficient into an upper and a lower three
  // radix-4 Booth digits, so a stage sums three rows. Digit 3 takes bit 5 as its
  // lower neighbour: the upper half is the sample times c[11:6] + c[5], the lower
  // half the sample times c[5:0] - 64 c[5], and their sum is unchanged.
  function automatic logic signed [HALF_W-1:0] booth_half(
    input logic signed [BEAM_W-1:0] value,
    input logic [6:0]               bits       // six coefficient bits and the one below
  );
    logic signed [HALF_W-1:0] total;
    logic signed [BEAM_W+1:0] row;
    logic                     negative;
    logic                     single;
    logic                     double;

    total = '0;
    for (int k = 0; k < 3; k++) begin
      negative = bits[2*k+2];
      single = bits[2*k+1] ^ bits[2*k];
      double = (bits[2*k +: 3] == 3'b100) | (bits[2*k +: 3] == 3'b011);
      row = single ? (BEAM_W+2)'(value) : double ? (BEAM_W+2)'(value) <<< 1 : '0;
      row = row ^ {(BEAM_W+2){negative}};
      total = total + (HALF_W'(row) <<< (2*k)) + (HALF_W'(negative) <<< (2*k));
    end
    return total;
  endfunction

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
      in_phase_high <= booth_half(sum, cosine[11:5]);
      in_phase_low <= booth_half(sum, {cosine[5:0], 1'b0});
      quadrature_high <= booth_half(sum, negative_sine[11:5]);
      quadrature_low <= booth_half(sum, {negative_sine[5:0], 1'b0});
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
