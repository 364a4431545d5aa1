// Range-gate integration of I and Q per beam and the holding bank of gate results.
module rxbf_gates
  import rxbf_pkg::*;
(
  input  logic                          clk,          // replay region clock
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          start,
  input  logic [GATES-1:0][8:0]         gate_start,
  input  logic [GATES-1:0][9:0]         gate_len,
  input  logic [4:0]                    gate_shift,
  input  logic signed [DEMOD_W-1:0]     in_phase,
  input  logic signed [DEMOD_W-1:0]     quadrature,
  input  logic                          iq_valid,
  input  logic [3:0]                    hold_index,
  output logic [2*Z_W-1:0]              hold_z,       // zI in the upper half
  output logic                          gate_end,     // result of beam 0 enters the bank
  output logic                          saturated     // the result the bank took was clamped
);

  // GATE OF THE NEXT STEP
  logic [3:0]  beam;
  logic [9:0]  step;
  logic [3:0]  gate;                                  // 8 once every gate has ended
  logic        step_active;
  logic        step_first;
  logic        step_last;
  logic        step_end;
  logic [9:0]  next_step;
  logic [3:0]  next_gate;
  logic [9:0]  next_start;
  logic [9:0]  next_end;

  assign step_end = iq_valid & (beam == 4'd15);
  assign next_step = start ? '0 : step + 1'b1;
  assign next_gate = start ? '0 : gate + 4'(step_last);
  assign next_start = 10'(gate_start[next_gate[2:0]]);
  assign next_end = next_start + gate_len[next_gate[2:0]] - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= '0;
      step <= '0;
      gate <= '0;
      step_active <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      if (start) begin
        beam <= '0;
      end else if (iq_valid) begin
        beam <= beam + 1'b1;
      end
      if (start || step_end) begin
        step <= next_step;
        gate <= next_gate;
        step_active <= ~next_gate[3] & (next_step >= next_start);
        step_first <= ~next_gate[3] & (next_step == next_start);
        step_last <= ~next_gate[3] & (next_step == next_end);
      end
    end
  end

  // BEAM ACCUMULATORS
  // Each beam's pair of accumulators is clocked only in that beam's cycle.
  logic signed [GATE_ACC_W-1:0] sum_in_phase;
  logic signed [GATE_ACC_W-1:0] sum_quadrature;
  logic signed [GATE_ACC_W-1:0] final_in_phase;
  logic signed [GATE_ACC_W-1:0] final_quadrature;
  logic [3:0]                   final_beam;
  logic                         final_valid;
  logic [GATE_ACC_W-1:0]        accumulator_in_phase [BEAMS];
  logic [GATE_ACC_W-1:0]        accumulator_quadrature [BEAMS];

  assign sum_in_phase = (step_first ? '0 : $signed(accumulator_in_phase[beam]))
                      + GATE_ACC_W'(in_phase);
  assign sum_quadrature = (step_first ? '0 : $signed(accumulator_quadrature[beam]))
                        + GATE_ACC_W'(quadrature);

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic                  beam_clk;
    logic [GATE_ACC_W-1:0] stored_in_phase;
    logic [GATE_ACC_W-1:0] stored_quadrature;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (iq_valid & step_active & (beam == 4'(b))),
      .test_enable(test_mode),
      .gated_clk  (beam_clk)
    );

    always_ff @(posedge beam_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_in_phase <= '0;
        stored_quadrature <= '0;
      end else begin
        stored_in_phase <= sum_in_phase;
        stored_quadrature <= sum_quadrature;
      end
    end

    assign accumulator_in_phase[b] = stored_in_phase;
    assign accumulator_quadrature[b] = stored_quadrature;
  end

  // GATE RESULT
  logic final_clk;

  rxbf_clock_gate u_final_gate (
    .clk        (clk),
    .enable     (iq_valid & step_last),
    .test_enable(test_mode),
    .gated_clk  (final_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= iq_valid & step_last;
    end
  end

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_in_phase <= '0;
      final_quadrature <= '0;
      final_beam <= '0;
    end else begin
      final_in_phase <= sum_in_phase;
      final_quadrature <= sum_quadrature;
      final_beam <= beam;
    end
  end

  // SCALE AND SATURATE
  logic signed [GATE_ACC_W-1:0] shifted_in_phase;
  logic signed [GATE_ACC_W-1:0] shifted_quadrature;
  logic signed [Z_W-1:0]        z_in_phase;
  logic signed [Z_W-1:0]        z_quadrature;

  assign shifted_in_phase = final_in_phase >>> gate_shift;
  assign shifted_quadrature = final_quadrature >>> gate_shift;

  function automatic logic signed [Z_W-1:0] saturate(input logic signed [GATE_ACC_W-1:0] value);
    if (value > GATE_ACC_W'(2 ** (Z_W - 1) - 1)) begin
      return {1'b0, {(Z_W-1){1'b1}}};
    end else if (value < -GATE_ACC_W'(2 ** (Z_W - 1))) begin
      return {1'b1, {(Z_W-1){1'b0}}};
    end
    return value[Z_W-1:0];
  endfunction

  assign z_in_phase = saturate(shifted_in_phase);
  assign z_quadrature = saturate(shifted_quadrature);

  // SATURATION FLAG
  function automatic logic clamped(input logic signed [GATE_ACC_W-1:0] value);
    return (value > GATE_ACC_W'(2 ** (Z_W - 1) - 1)) || (value < -GATE_ACC_W'(2 ** (Z_W - 1)));
  endfunction

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= final_valid & (clamped(shifted_in_phase) | clamped(shifted_quadrature));
    end
  end

  // HOLDING BANK
  logic [2*Z_W-1:0] hold [BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : g_hold
    logic             hold_clk;
    logic [2*Z_W-1:0] stored;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (final_valid & (final_beam == 4'(b))),
      .test_enable(test_mode),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {z_in_phase, z_quadrature};
      end
    end

    assign hold[b] = stored;
  end

  assign hold_z = hold[hold_index];
  assign gate_end = final_valid & (final_beam == 4'd0);

endmodule
