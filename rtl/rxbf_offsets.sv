// Whole-sample row offset of each quadrant for the set's sixteen beams.
module rxbf_offsets
  import rxbf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,
  input  logic [2:0]                      set_x,
  input  logic [2:0]                      set_y,
  input  logic [7:0][SLOPE_W-1:0]         slope_x,
  input  logic [7:0][SLOPE_W-1:0]         slope_y,
  output logic                            ready,
  output logic [3:0][OFFSET_W-1:0]        offset
);

  // slope times a half-pitch coordinate of up to 7, in 1/128 sample
  localparam int TERM_W = SLOPE_W + 4;

  logic                     running;
  logic [1:0]               step;
  logic [2:0]               point_x;
  logic [2:0]               point_y;
  logic signed [TERM_W-1:0] sx;
  logic signed [TERM_W-1:0] sy;
  logic signed [TERM_W-1:0] low_x;
  logic signed [TERM_W-1:0] high_x;
  logic signed [TERM_W-1:0] low_y;
  logic signed [TERM_W-1:0] high_y;
  logic signed [TERM_W-1:0] min_low_x;
  logic signed [TERM_W-1:0] min_high_x;
  logic signed [TERM_W-1:0] min_low_y;
  logic signed [TERM_W-1:0] min_high_y;

  // SLOPES OF THIS STEP
  assign point_x = set_x + 3'(step);
  assign point_y = set_y + 3'(step);
  assign sx = TERM_W'($signed(slope_x[point_x]));
  assign sy = TERM_W'($signed(slope_y[point_y]));

  // Columns 0 to 3 span X = -7 to -1 and columns 4 to 7 span X = 1 to 7, so the
  // smallest product lies at one end of each half. Rows follow the same rule.
  assign low_x = sx[TERM_W-1] ? -sx : -((sx <<< 3) - sx);
  assign high_x = sx[TERM_W-1] ? (sx <<< 3) - sx : sx;
  assign low_y = sy[TERM_W-1] ? -sy : -((sy <<< 3) - sy);
  assign high_y = sy[TERM_W-1] ? (sy <<< 3) - sy : sy;

  // RUNNING MINIMA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      min_low_x <= '0;
      min_high_x <= '0;
      min_low_y <= '0;
      min_high_y <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      min_low_x <= {1'b0, {(TERM_W-1){1'b1}}};
      min_high_x <= {1'b0, {(TERM_W-1){1'b1}}};
      min_low_y <= {1'b0, {(TERM_W-1){1'b1}}};
      min_high_y <= {1'b0, {(TERM_W-1){1'b1}}};
    end else if (running) begin
      step <= step + 1'b1;
      if (step == 2'd3) begin
        running <= 1'b0;
      end
      if (low_x < min_low_x) begin
        min_low_x <= low_x;
      end
      if (high_x < min_high_x) begin
        min_high_x <= high_x;
      end
      if (low_y < min_low_y) begin
        min_low_y <= low_y;
      end
      if (high_y < min_high_y) begin
        min_high_y <= high_y;
      end
    end
  end

  // QUADRANT OFFSETS
  // O_q = floor((t_min + 8) / 128), with t_min the smallest delay in 1/128 sample.
  logic finishing;
  logic finished;

  assign finishing = running & (step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (start) begin
      ready <= 1'b0;
    end else if (finished) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= finishing;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic signed [TERM_W:0] smallest;

    assign smallest = (q % 2 == 1 ? (TERM_W+1)'(min_high_x) : (TERM_W+1)'(min_low_x))
                    + (q / 2 == 1 ? (TERM_W+1)'(min_high_y) : (TERM_W+1)'(min_low_y))
                    + (TERM_W+1)'(8);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset[q] <= '0;
      end else if (finished) begin
        offset[q] <= OFFSET_W'(smallest >>> 7);
      end
    end
  end

endmodule
