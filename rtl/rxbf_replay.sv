// Replay command registers, row fetch and the per-channel tap window.
module rxbf_replay
  import rxbf_pkg::*;
#(
  localparam int ROW_W = $clog2(ROWS),
  localparam int ROW_BITS = CHANNELS * SAMPLE_W
) (
  input  logic                                        clk,        // replay region clock
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        rep_start,
  input  logic [OFFSET_W-1:0]                         rep_offset,
  input  logic                                        rep_advance,
  input  logic                                        rep_valid,
  input  logic [SLOPE_W-1:0]                          rep_sx,
  input  logic [SLOPE_W-1:0]                          rep_sy,
  input  logic [ROW_BITS-1:0]                         read_data,  // macro outputs, unregistered
  output logic                                        read,
  output logic [ROW_W-1:0]                            read_row,
  output logic                                        start,
  output logic                                        valid,
  output logic [SLOPE_W-1:0]                          sx,
  output logic [SLOPE_W-1:0]                          sy,
  output logic [OFFSET_W-1:0]                         offset,
  output logic [CHANNELS-1:0][TAPS-1:0][SAMPLE_W-1:0] window
);

  // Room for rep_offset plus TAPS + ROWS advances, so the pointer never wraps into the record.
  localparam int POINTER_W = ROW_W + 2;

  logic                        advance;
  logic                        advance_delayed;
  logic                        shift;
  logic                        fetch;
  logic                        capture;
  logic signed [POINTER_W-1:0] pointer;
  logic signed [POINTER_W-1:0] pointer_next;
  logic                        pointer_in_range;
  logic                        capture_clk;
  logic [ROW_BITS-1:0]         captured_row;
  logic                        captured_in_range;
  logic [ROW_BITS-1:0]         incoming_row;
  logic                        window_clk;

  // COMMAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      advance <= 1'b0;
      valid <= 1'b0;
    end else begin
      start <= rep_start;
      advance <= rep_advance;
      valid <= rep_valid;
    end
  end

  // The offset is taken only in the cycle of start, so it needs no enable.
  always_ff @(posedge clk) begin
    sx <= rep_sx;
    sy <= rep_sy;
    offset <= rep_offset;
  end

  // ROW FETCH
  assign pointer_next = start ? POINTER_W'($signed(offset)) : pointer + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      capture <= 1'b0;
      pointer <= '0;
      pointer_in_range <= 1'b0;
    end else begin
      fetch <= start | advance;
      capture <= fetch;
      if (start || advance) begin
        pointer <= pointer_next;
        pointer_in_range <= pointer_next >= 0 && pointer_next < POINTER_W'(ROWS);
      end
    end
  end

  // Rows outside the record are not read and enter the window as zero.
  assign read = fetch & pointer_in_range;
  assign read_row = pointer[ROW_W-1:0];

  // READ CAPTURE
  rxbf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_row <= read_data;
    captured_in_range <= pointer_in_range;
  end

  assign incoming_row = captured_in_range ? captured_row : '0;

  // TAP WINDOW
  // The shift lands three edges after the advance, in step with the crossbar stage of the
  // command pipeline, so a command sees every advance of the cycles before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_delayed <= 1'b0;
      shift <= 1'b0;
    end else begin
      advance_delayed <= advance;
      shift <= advance_delayed;
    end
  end

  rxbf_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(test_mode),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      for (int d = 0; d < TAPS - 1; d++) begin
        window[j][d] <= window[j][d+1];
      end
      window[j][TAPS-1] <= incoming_row[j*SAMPLE_W +: SAMPLE_W];
    end
  end

endmodule
