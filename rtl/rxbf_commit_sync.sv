// Four-phase commit handshake from clk_cfg to clk_core, abandoned by either reset.
module rxbf_commit_sync (
  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,

  input  logic start,                              // clk_cfg, ignored while pending or core_reset
  output logic pending,                            // clk_cfg
  output logic core_reset,                         // clk_cfg, clk_core is or was just in reset
  output logic core_caught,                        // clk_cfg, one cycle for each core reset, however short
  output logic copy                                // clk_core, one cycle
);

  // CORE RESET SEEN IN CLK_CFG
  // The core reset enters clk_cfg only through synchronizers: its level, and a
  // caught edge that also finds a reset shorter than a clk_cfg cycle, which
  // abandons the request at a clk_cfg edge. core_cleared rises at that edge and
  // stays high while the caught reset lasts, and during rst_cfg_n.
  logic core_running;
  logic core_caught_n;
  logic core_caught_seen_n;
  logic core_cleared;

  rxbf_sync u_core_running_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(rst_core_n),
    .q(core_running)
  );

  rxbf_reset_sync u_core_reset_catch (
    .clk(clk_cfg),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_caught_n)
  );

  rxbf_sync u_core_caught_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(core_caught_n),
    .q(core_caught_seen_n)
  );

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      core_cleared <= 1'b1;
    end else begin
      core_cleared <= !core_caught_seen_n;
    end
  end

  assign core_reset = !core_running;
  assign core_caught = !core_cleared & !core_caught_seen_n;

  // REQUEST
  logic request;
  logic acknowledge;
  logic acknowledge_synced;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
    end else if (acknowledge_synced || core_caught) begin
      request <= 1'b0;
    end else if (start && !pending && core_running) begin
      request <= 1'b1;
    end
  end

  assign pending = request | acknowledge_synced;

  rxbf_sync u_acknowledge_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // ACKNOWLEDGE AND COPY
  // The configuration reset clears the request's synchronizer at once, so a
  // request that it cuts is not copied. The acknowledge keeps its value, so the
  // two clears can never open a copy.
  // After a core reset the request from before it can still stand, and a new
  // one can rise, until the clk_cfg side catches the reset and clears it, which
  // may come after a short reset's release. The core side neither acknowledges
  // nor copies until it has seen core_cleared, and arms only once the request
  // is then low. A request that still stands by then, which a second reset
  // close behind the first can leave, is acknowledged without a copy.
  logic request_link_rst_n;
  logic request_synced;
  logic cleared_synced;
  logic cleared_seen;
  logic armed;

  assign request_link_rst_n = rst_cfg_n & rst_core_n;

  rxbf_sync u_request_sync (
    .clk(clk_core),
    .rst_n(request_link_rst_n),
    .d(request),
    .q(request_synced)
  );

  rxbf_sync u_cleared_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(core_cleared),
    .q(cleared_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
      cleared_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_synced & cleared_seen;
      cleared_seen <= cleared_seen | cleared_synced;
      armed <= armed | (cleared_seen & !request_synced);
    end
  end

  assign copy = request_synced & !acknowledge & armed;

endmodule
