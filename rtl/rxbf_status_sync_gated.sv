// Continuous snapshot of a clk_core vector into clk_cfg through a held register
// whose clock runs only in the cycle that loads it (the top's status snapshot;
// the partitions keep rxbf_status_sync).
module rxbf_status_sync_gated #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [WIDTH-1:0] data,                   // clk_core

  input  logic             clk_cfg,
  input  logic             rst_cfg_n,
  output logic [WIDTH-1:0] snapshot,               // clk_cfg

  input  logic             test_mode
);

  // REQUEST
  logic request;
  logic acknowledge;
  logic acknowledge_synced;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_synced;
    end
  end

  rxbf_sync u_acknowledge_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // HELD COPY IN CLK_CORE
  // The held register has no reset, so a clk_core reset during the capture
  // below cannot change it under the clk_cfg side.
  logic             request_synced;
  logic [WIDTH-1:0] held;

  rxbf_sync u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  logic held_clk;

  rxbf_clock_gate u_held_gate (
    .clk        (clk_core),
    .enable     (request_synced & !acknowledge),
    .test_enable(test_mode),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= data;
  end

  // CAPTURE IN CLK_CFG
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      snapshot <= RESET_VALUE;
    end else if (acknowledge_synced && request) begin
      snapshot <= held;
    end
  end

endmodule
