// Sum of the four partial beams, with the replay's sample count and length.
module rxbf_beam_sum
  import rxbf_pkg::*;
(
  input  logic                        clk,            // replay region clock
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [3:0][PSUM_W-1:0]      psum_data,
  input  logic [3:0]                  psum_valid,
  output logic signed [BEAM_W-1:0]    sum,
  output logic                        sum_valid,
  output logic                        last_psum,      // the pulse's last partials are in
  output logic [15:0]                 replay_cycles
);

  localparam int SAMPLE_COUNT_W = $clog2(ROWS * BEAMS);

  logic [3:0][PSUM_W-1:0]      partial;
  logic                        partial_valid;
  logic [SAMPLE_COUNT_W-1:0]   samples;
  logic                        measuring;
  logic [15:0]                 span;

  // PARTITION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      partial_valid <= 1'b0;
    end else begin
      partial <= psum_data;
      partial_valid <= &psum_valid;
    end
  end

  // SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum <= (BEAM_W'($signed(partial[0])) + BEAM_W'($signed(partial[1])))
           + (BEAM_W'($signed(partial[2])) + BEAM_W'($signed(partial[3])));
      sum_valid <= partial_valid;
    end
  end

  // SAMPLE COUNT AND REPLAY LENGTH
  // span counts the cycles from the first sample of the pulse, both ends included.
  assign last_psum = partial_valid & (samples == SAMPLE_COUNT_W'(ROWS * BEAMS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      measuring <= 1'b0;
      span <= '0;
      replay_cycles <= '0;
    end else if (start) begin
      samples <= '0;
      measuring <= 1'b0;
    end else begin
      if (partial_valid) begin
        samples <= samples + 1'b1;
      end
      if (partial_valid && samples == '0) begin
        measuring <= 1'b1;
        span <= 16'd2;
      end else if (measuring) begin
        span <= span + 1'b1;
      end
      if (last_psum) begin
        measuring <= 1'b0;
        replay_cycles <= span;
      end
    end
  end

endmodule
