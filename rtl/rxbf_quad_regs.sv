// Ring node of a quadrant: apodization weights from shadow to active, and its status registers.
module rxbf_quad_regs
  import rxbf_pkg::*;
(
  input  logic                      clk_cfg,
  input  logic                      rst_cfg_n,
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      apply_clk,      // clk_core behind the apply gate
  input  logic                      test_mode,
  input  logic [1:0]                quad_id,

  input  logic [7:0]                ring_in_data,
  input  logic                      ring_in_valid,
  output logic [7:0]                ring_out_data,
  output logic                      ring_out_valid,

  input  logic [15:0]               clamps,         // clk_core
  output logic [CHANNELS-1:0][7:0]  weight          // active, clk_core
);

  // RING PORT
  logic [7:0]  reg_addr;
  logic [15:0] read_data;
  logic        write_strobe;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] write_data;                         // weights take bits 7:0
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_refused;
  logic        commit_strobe;
  logic        refused_write;
  logic        pending;
  logic        core_reset;

  rxbf_ring_port #(
    .SHADOW_COUNT(CHANNELS)
  ) u_ring_port (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .node_id       (3'd1 + 3'(quad_id)),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .reg_addr      (reg_addr),
    .read_data     (read_data),
    .write_strobe  (write_strobe),
    .write_data    (write_data),
    .write_refused (write_refused),
    .commit_strobe (commit_strobe),
    .commit_refused(1'b0),
    .refused_write (refused_write),
    /* verilator lint_off PINCONNECTEMPTY */
    .refused_commit()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign write_refused = pending | core_reset;

  // SHADOW WEIGHTS
  logic [CHANNELS-1:0][7:0] shadow;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      shadow <= {CHANNELS{DEFAULT_WEIGHT}};
    end else if (write_strobe) begin
      shadow[reg_addr[3:0]] <= write_data[7:0];
    end
  end

  // REFUSED WRITES
  logic [15:0] refused;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      refused <= '0;
    end else if (refused_write && refused != '1) begin
      refused <= refused + 1'b1;
    end
  end

  // COMMIT
  logic copy;

  rxbf_commit_sync u_commit_sync (
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .test_mode (test_mode),
    .start     (commit_strobe),
    .pending   (pending),
    .core_reset(core_reset),
    /* verilator lint_off PINCONNECTEMPTY */
    .core_caught(),
    /* verilator lint_on PINCONNECTEMPTY */
    .copy      (copy)
  );

  // STAGING WEIGHTS
  // The shadow is read across the clock boundary only at the copy strobe, which follows
  // the synchronized request, and shadow writes are refused while the commit is pending.
  logic                     staging_clk;
  logic [CHANNELS-1:0][7:0] staging;

  rxbf_clock_gate u_staging_gate (
    .clk        (clk_core),
    .enable     (copy),
    .test_enable(test_mode),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staging <= {CHANNELS{DEFAULT_WEIGHT}};
    end else begin
      staging <= shadow;
    end
  end

  // ACTIVE WEIGHTS
  always_ff @(posedge apply_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      weight <= {CHANNELS{DEFAULT_WEIGHT}};
    end else begin
      weight <= staging;
    end
  end

  // STATUS SNAPSHOT
  logic [15:0] clamps_snapshot;

  rxbf_status_sync #(
    .WIDTH(16)
  ) u_clamps_sync (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .data      (clamps),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .snapshot  (clamps_snapshot)
  );

  // READ
  always_comb begin
    read_data = '0;
    if (reg_addr < 8'(CHANNELS)) begin
      read_data = {8'd0, shadow[reg_addr[3:0]]};
    end else if (reg_addr == REG_COMMIT_STATUS) begin
      read_data = {15'd0, pending};
    end else if (reg_addr == REG_CLAMPS) begin
      read_data = clamps_snapshot;
    end else if (reg_addr == REG_QUAD_ID) begin
      read_data = {14'd0, quad_id};
    end else if (reg_addr == REG_REFUSED) begin
      read_data = refused;
    end
  end

endmodule
