// Per-channel delay of a replay command, split into whole taps and eighths, with the clamp count.
module rxbf_delay
  import rxbf_pkg::*;
(
  input  logic                                  clk,        // replay region clock
  input  logic                                  rst_n,
  input  logic [1:0]                            quad_id,
  input  logic                                  start,
  input  logic [OFFSET_W-1:0]                   offset,
  input  logic                                  valid_in,
  input  logic [SLOPE_W-1:0]                    sx,
  input  logic [SLOPE_W-1:0]                    sy,
  output logic                                  valid,
  output logic [CHANNELS-1:0][WHOLE_W-1:0]      whole,      // from the local delay registers
  output logic [CHANNELS-1:0][2:0]              fraction,
  output logic [15:0]                           clamps
);

  localparam int SIDE = 4;                          // elements per quadrant row and column
  localparam int COORD_W = 5;                       // half-pitch coordinate, -7 to 7
  localparam int TERM_W = SLOPE_W + COORD_W;
  localparam int DELAY_W = 14;                      // t + 8 - 128 offset, in 1/128 sample
  localparam int LOCAL_W = DELAY_W - 4;             // local delay in eighths
  localparam logic signed [LOCAL_W-1:0] LOCAL_END = LOCAL_W'(8 * (TAPS - 1));

  logic                          valid_term;
  logic signed [TERM_W-1:0]      column_term [SIDE];
  logic signed [DELAY_W-1:0]     row_term [SIDE];
  logic signed [OFFSET_W:0]      offset_negated;
  logic signed [DELAY_W-1:0]     delay_base;
  logic signed [LOCAL_W-1:0]     local_delay [CHANNELS];
  logic [CHANNELS-1:0]           outside;
  logic [CHANNELS-1:0]           clamped;
  logic [4:0]                    clamp_count;
  logic [15:0]                   clamp_total;
  logic [16:0]                   clamp_sum;
  logic                          clamp_overflow;

  // ROUNDING AND ROW OFFSET
  // Both fold into one constant of the replay: l = (t + 8 - 128 offset) >> 4.
  always_ff @(posedge clk) begin
    if (start) begin
      offset_negated <= -(OFFSET_W + 1)'($signed(offset));
    end
  end

  assign delay_base = {offset_negated, 7'd8};

  // SLOPE TERMS
  // Each product takes one of two constant coordinates, picked by the quadrant, so it
  // needs only shifts and one adder. The row terms also carry the constant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_term <= 1'b0;
    end else begin
      valid_term <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE; i++) begin
      column_term[i] <= quad_id[0] ? $signed(sx) * COORD_W'(2 * i + 1) : $signed(sx) * COORD_W'(2 * i - 7);
      row_term[i] <= (quad_id[1] ? $signed(sy) * COORD_W'(2 * i + 1) : $signed(sy) * COORD_W'(2 * i - 7))
                     + delay_base;
    end
  end

  // LOCAL DELAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_term;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      logic signed [DELAY_W-1:0] delay_sum;
      delay_sum = DELAY_W'(column_term[j % SIDE]) + row_term[j / SIDE];
      local_delay[j] <= LOCAL_W'(delay_sum >>> 4);
    end
  end

  // SPLIT AND CLAMP
  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      outside[j] = local_delay[j] < 0 || local_delay[j] >= LOCAL_END;
      if (outside[j]) begin
        whole[j] = WHOLE_W'(TAPS - 2);
        fraction[j] = 3'd7;
      end else begin
        whole[j] = local_delay[j][WHOLE_W+2:3];
        fraction[j] = local_delay[j][2:0];
      end
    end
  end

  // CLAMP COUNT
  // The total saturates through a sticky overflow bit, which keeps the compare out of the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped <= '0;
      clamp_count <= '0;
      clamp_total <= '0;
      clamp_overflow <= 1'b0;
    end else begin
      clamped <= valid ? outside : '0;
      clamp_count <= 5'($countones(clamped));
      clamp_total <= clamp_sum[15:0];
      if (clamp_sum[16]) begin
        clamp_overflow <= 1'b1;
      end
    end
  end

  assign clamp_sum = {1'b0, clamp_total} + 17'(clamp_count);

  assign clamps = clamp_overflow ? '1 : clamp_total;

endmodule
