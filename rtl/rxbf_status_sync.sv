// Continuous snapshot of a clk_core vector into clk_cfg through a held register.
module rxbf_status_sync #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [WIDTH-1:0] data,                   // clk_core

  input  logic             clk_cfg,
  input  logic             rst_cfg_n,
  output logic [WIDTH-1:0] snapshot                // clk_cfg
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

  always_ff @(posedge clk_core) begin
    if (request_synced && !acknowledge) begin
      held <= data;
    end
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
