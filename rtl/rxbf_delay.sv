// Per-channel delay of a replay command, split into whole taps and eighths, with the clamp count.
module rxbf_delay
  import rxbf_pkg::*;
(
  input  logic                                  clk,        // replay region clock
  input  logic                                  rst_n,
  input  logic [1:0]                            quad_id,
  input  logic                                  valid_in,
  input  logic [SLOPE_W-1:0]                    sx,
  input  logic [SLOPE_W-1:0]                    sy,
  input  logic [OFFSET_W-1:0]                   offset,
  output logic                                  valid,
  output logic [CHANNELS-1:0][WHOLE_W-1:0]      whole,
  output logic [CHANNELS-1:0][2:0]              fraction,
  output logic [15:0]                           clamps
);

  localparam int SIDE = 4;                          // elements per quadrant row and column
  localparam int COORD_W = 5;                       // half-pitch coordinate, -7 to 7
  localparam int TERM_W = SLOPE_W + COORD_W;
  localparam int DELAY_W = 14;                      // t + 8 - 128 offset, in 1/128 sample
  localparam int LOCAL_W = DELAY_W - 4;             // local delay in eighths
  localparam logic signed [LOCAL_W-1:0] LOCAL_END = LOCAL_W'(8 * (TAPS - 1));

  logic signed [COORD_W-1:0] x_coord [SIDE];
  logic signed [COORD_W-1:0] y_coord [SIDE];
  logic signed [DELAY_W-1:0] delay_base;
  logic signed [TERM_W-1:0]  column_term [SIDE];
  logic signed [DELAY_W-1:0] row_term [SIDE];
  logic                      valid_term;
  logic signed [LOCAL_W-1:0] local_delay [CHANNELS];
  logic [CHANNELS-1:0]       outside;
  logic [CHANNELS-1:0]       clamped;
  logic [4:0]                clamp_count;
  logic [16:0]               clamps_sum;

  // ELEMENT COORDINATES
  for (genvar i = 0; i < SIDE; i++) begin : g_coord
    assign x_coord[i] = $signed({1'b0, quad_id[0], 2'(i), 1'b0}) - COORD_W'(7);
    assign y_coord[i] = $signed({1'b0, quad_id[1], 2'(i), 1'b0}) - COORD_W'(7);
  end

  // Rounding to eighths and the row offset fold into one constant: l = (t + 8 - 128 offset) >> 4.
  assign delay_base = DELAY_W'(8) - (DELAY_W'($signed(offset)) <<< 7);

  // SLOPE TERMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_term <= 1'b0;
    end else begin
      valid_term <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE; i++) begin
      column_term[i] <= $signed(sx) * x_coord[i];
      row_term[i] <= DELAY_W'($signed(sy) * y_coord[i]) + delay_base;
    end
  end

  // SPLIT AND CLAMP
  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      logic signed [DELAY_W-1:0] delay_sum;
      delay_sum = DELAY_W'(column_term[j % SIDE]) + row_term[j / SIDE];
      local_delay[j] = LOCAL_W'(delay_sum >>> 4);
      outside[j] = local_delay[j] < 0 || local_delay[j] >= LOCAL_END;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      clamped <= '0;
    end else begin
      valid <= valid_term;
      clamped <= valid_term ? outside : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      if (outside[j]) begin
        whole[j] <= WHOLE_W'(TAPS - 2);
        fraction[j] <= 3'd7;
      end else begin
        whole[j] <= local_delay[j][WHOLE_W+2:3];
        fraction[j] <= local_delay[j][2:0];
      end
    end
  end

  // CLAMP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count <= '0;
      clamps <= '0;
    end else begin
      clamp_count <= 5'($countones(clamped));
      if (clamps_sum[16]) begin
        clamps <= '1;
      end else begin
        clamps <= clamps_sum[15:0];
      end
    end
  end

  assign clamps_sum = {1'b0, clamps} + 17'(clamp_count);

endmodule
