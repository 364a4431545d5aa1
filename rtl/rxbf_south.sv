// South strip: stream and trigger port registers, record window and the delay to the partitions.
module rxbf_south
  import rxbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [3:0][47:0]          smp_data,
  input  logic [3:0]                smp_valid,
  input  logic                      pulse_trig,
  input  logic                      accept,          // trigger taken in this cycle
  output logic                      trig,
  output logic                      record_done,     // every stream has passed its last beat
  output logic [3:0][47:0]          quad_smp_data,
  output logic [3:0]                quad_smp_valid
);

  localparam int BEAT_COUNT_W = $clog2(ROWS * BEATS);

  logic [3:0][47:0]             port_data;
  logic [3:0]                   port_valid;
  logic [3:0]                   middle_valid;
  logic [3:0]                   window;
  logic [3:0][BEAT_COUNT_W-1:0] beats;
  logic [3:0]                   pass;
  logic [3:0]                   closing;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig <= 1'b0;
      port_valid <= '0;
    end else begin
      trig <= pulse_trig;
      port_valid <= smp_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_port
    logic        port_clk;
    logic [47:0] beat;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (smp_valid[k]),
      .test_enable(test_mode),
      .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= smp_data[k];
      end
    end

    assign port_data[k] = beat;
  end

  // RECORD WINDOW
  // A beat passes only inside its stream's window, so the partitions never see a beat
  // in the cycle of rec_start or between records.
  // The windows and beat counts change only on a trigger taken or a beat passed,
  // so their clock stops between records.
  logic window_clk;

  rxbf_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (accept | (|pass)),
    .test_enable(test_mode),
    .gated_clk  (window_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_window
    assign pass[k] = port_valid[k] & (window[k] | accept);
    assign closing[k] = window[k] & pass[k] & (beats[k] == BEAT_COUNT_W'(ROWS * BEATS - 1)) & ~accept;

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window[k] <= 1'b0;
        beats[k] <= '0;
      end else if (accept) begin
        window[k] <= 1'b1;
        beats[k] <= BEAT_COUNT_W'(pass[k]);
      end else if (pass[k]) begin
        beats[k] <= beats[k] + 1'b1;
        if (closing[k]) begin
          window[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_done <= 1'b0;
    end else begin
      record_done <= (closing != '0) && ((window & ~closing) == '0);
    end
  end

  // DELAY TO THE PARTITIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= '0;
      quad_smp_valid <= '0;
    end else begin
      middle_valid <= pass;
      quad_smp_valid <= middle_valid;
    end
  end

  // Every data stage is clocked only on its beats.
  for (genvar k = 0; k < 4; k++) begin : g_delay
    logic        middle_clk;
    logic        quad_clk;
    logic [47:0] middle;
    logic [47:0] quad;

    rxbf_clock_gate u_middle_gate (
      .clk        (clk),
      .enable     (pass[k]),
      .test_enable(test_mode),
      .gated_clk  (middle_clk)
    );

    rxbf_clock_gate u_quad_gate (
      .clk        (clk),
      .enable     (middle_valid[k]),
      .test_enable(test_mode),
      .gated_clk  (quad_clk)
    );

    always_ff @(posedge middle_clk or negedge rst_n) begin
      if (!rst_n) begin
        middle <= '0;
      end else begin
        middle <= port_data[k];
      end
    end

    always_ff @(posedge quad_clk or negedge rst_n) begin
      if (!rst_n) begin
        quad <= '0;
      end else begin
        quad <= middle;
      end
    end

    assign quad_smp_data[k] = quad;
  end

endmodule
