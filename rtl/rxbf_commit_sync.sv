// Four-phase commit handshake from clk_cfg to clk_core, abandoned by either reset.
module rxbf_commit_sync (
  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic start,                              // clk_cfg, ignored while pending or core_reset
  output logic pending,                            // clk_cfg
  output logic core_reset,                         // clk_cfg, clk_core is or was just in reset
  output logic copy                                // clk_core, one cycle
);

  // Either reset clears both ends of the handshake at once, so a request can
  // never outlive a reset and fire a copy after the release. At each release
  // every flop of the handshake already holds the value it is loading.
  logic link_rst_n;

  assign link_rst_n = rst_cfg_n & rst_core_n;

  // CORE RESET SEEN IN CLK_CFG
  logic core_running;

  rxbf_sync u_core_running_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(rst_core_n),
    .q(core_running)
  );

  assign core_reset = !core_running;

  // REQUEST
  logic request;
  logic acknowledge;
  logic acknowledge_synced;

  always_ff @(posedge clk_cfg or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end else if (start && !pending && core_running) begin
      request <= 1'b1;
    end
  end

  assign pending = request | acknowledge_synced;

  rxbf_sync u_acknowledge_sync (
    .clk(clk_cfg),
    .rst_n(link_rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // ACKNOWLEDGE AND COPY
  logic request_synced;

  rxbf_sync u_request_sync (
    .clk(clk_core),
    .rst_n(link_rst_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign copy = request_synced & !acknowledge;

endmodule
