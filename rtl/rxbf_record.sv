// Assembly of stream beats into record rows and the row writes.
module rxbf_record
  import rxbf_pkg::*;
#(
  localparam int ROW_W = $clog2(ROWS),
  localparam int BEAT_W = SAMPLE_W * CHANNELS / BEATS
) (
  input  logic                           clk,          // record region clock
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           rec_start,
  input  logic [BEAT_W-1:0]              smp_data,
  input  logic                           smp_valid,
  output logic                           write,
  output logic [ROW_W-1:0]               write_row,
  output logic [CHANNELS*SAMPLE_W-1:0]   row_data
);

  logic                     recording;
  logic [$clog2(BEATS)-1:0] beat;
  logic [$clog2(BEATS)-1:0] beat_now;
  logic                     taken;
  logic                     last_beat;

  // a beat in the cycle of rec_start is beat 0 of row 0
  assign beat_now = rec_start ? '0 : beat;
  assign taken = smp_valid & (recording | rec_start);
  assign last_beat = taken & (beat_now == $clog2(BEATS)'(BEATS - 1));

  // BEAT REGISTERS
  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic              beat_clk;
    logic [BEAT_W-1:0] beat_data;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (taken & (beat_now == $clog2(BEATS)'(b))),
      .test_enable(test_mode),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= smp_data;
    end

    assign row_data[b*BEAT_W +: BEAT_W] = beat_data;
  end

  // ROW CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording <= 1'b0;
      beat <= '0;
      write <= 1'b0;
      write_row <= '0;
    end else begin
      write <= last_beat;

      if (taken) begin
        beat <= beat_now + 1'b1;
      end else if (rec_start) begin
        beat <= '0;
      end

      if (rec_start) begin
        recording <= 1'b1;
      end else if (last_beat && write_row == ROW_W'(ROWS - 1)) begin
        recording <= 1'b0;
      end

      if (rec_start) begin
        write_row <= '0;
      end else if (write) begin
        write_row <= write_row + 1'b1;
      end
    end
  end

endmodule
