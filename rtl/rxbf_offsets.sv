// Whole-sample row offset of each quadrant for the set's sixteen beams.
module rxbf_offsets
  import rxbf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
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

  logic                      running;
  logic                      finished;
  logic [1:0]                step;
  logic signed [SLOPE_W-1:0] sx;
  logic signed [SLOPE_W-1:0] sy;
  logic signed [SLOPE_W-1:0] max_x;
  logic signed [SLOPE_W-1:0] min_x;
  logic signed [SLOPE_W-1:0] max_y;
  logic signed [SLOPE_W-1:0] min_y;

  // The unit is clocked only while it computes, once a pulse.
  logic unit_clk;

  rxbf_clock_gate u_gate (
    .clk        (clk),
    .enable     (start | running | finished),
    .test_enable(test_mode),
    .gated_clk  (unit_clk)
  );

  // SLOPE RANGE OF THE SET
  assign sx = slope_x[set_x + 3'(step)];
  assign sy = slope_y[set_y + 3'(step)];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      step <= '0;
      max_x <= '0;
      min_x <= '0;
      max_y <= '0;
      min_y <= '0;
    end else begin
      finished <= running & (step == 2'd3);
      if (start) begin
        running <= 1'b1;
        step <= '0;
        max_x <= {1'b1, {(SLOPE_W-1){1'b0}}};
        min_x <= {1'b0, {(SLOPE_W-1){1'b1}}};
        max_y <= {1'b1, {(SLOPE_W-1){1'b0}}};
        min_y <= {1'b0, {(SLOPE_W-1){1'b1}}};
      end else if (running) begin
        step <= step + 1'b1;
        if (step == 2'd3) begin
          running <= 1'b0;
        end
        if (sx > max_x) begin
          max_x <= sx;
        end
        if (sx < min_x) begin
          min_x <= sx;
        end
        if (sy > max_y) begin
          max_y <= sy;
        end
        if (sy < min_y) begin
          min_y <= sy;
        end
      end
    end
  end

  // SMALLEST DELAY TERMS
  // Columns 0 to 3 span X = -7 to -1 and columns 4 to 7 span X = 1 to 7. The smallest
  // product of a half is -max(7s, s) or min(s, 7s), both monotonic in s, so only the
  // largest and smallest slope of the set matter. Rows follow the same rule.
  function automatic logic signed [TERM_W-1:0] seven(input logic signed [SLOPE_W-1:0] slope);
    return (TERM_W'(slope) <<< 3) - TERM_W'(slope);
  endfunction

  logic signed [TERM_W-1:0] low_x;
  logic signed [TERM_W-1:0] high_x;
  logic signed [TERM_W-1:0] low_y;
  logic signed [TERM_W-1:0] high_y;

  assign low_x = max_x[SLOPE_W-1] ? -TERM_W'(max_x) : -seven(max_x);
  assign high_x = min_x[SLOPE_W-1] ? seven(min_x) : TERM_W'(min_x);
  assign low_y = max_y[SLOPE_W-1] ? -TERM_W'(max_y) : -seven(max_y);
  assign high_y = min_y[SLOPE_W-1] ? seven(min_y) : TERM_W'(min_y);

  // QUADRANT OFFSETS
  // O_q = floor((t_min + 8) / 128), with t_min the smallest delay in 1/128 sample.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (start) begin
      ready <= 1'b0;
    end else if (finished) begin
      ready <= 1'b1;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic signed [TERM_W:0] smallest;

    assign smallest = (q % 2 == 1 ? (TERM_W+1)'(high_x) : (TERM_W+1)'(low_x))
                    + (q / 2 == 1 ? (TERM_W+1)'(high_y) : (TERM_W+1)'(low_y))
                    + (TERM_W+1)'(8);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset[q] <= '0;
      end else if (finished) begin
        offset[q] <= OFFSET_W'(smallest >>> 7);
      end
    end
  end

endmodule
