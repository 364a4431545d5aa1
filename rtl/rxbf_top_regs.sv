// Top ring node with its shadow, staging and active configuration and the ring's return stage.
module rxbf_top_regs
  import rxbf_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  to_quad_data,
  output logic        to_quad_valid,
  input  logic [7:0]  from_quad_data,
  input  logic        from_quad_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output top_cfg_t    cfg,                         // clk_core, active
  output logic        cfg_staged,                  // clk_core
  output logic        cfg_inflight,                // clk_core
  input  logic        cfg_apply,                   // clk_core
  input  top_status_t status                       // clk_core
);

  // RESET CONFIGURATION
  function automatic top_cfg_t reset_config();
    top_cfg_t value;
    value.replay = 1'b1;
    value.search = 1'b0;
    value.load_set = 1'b0;
    value.ens_len = DEFAULT_ENS_LEN;
    value.set_x = DEFAULT_SET_X;
    value.set_y = DEFAULT_SET_Y;
    value.phase_inc = DEFAULT_PHASE_INC;
    value.gate_shift = DEFAULT_GATE_SHIFT;
    value.score_mask = '1;
    value.threshold = '0;
    for (int i = 0; i < 8; i++) begin
      value.slope_x[i] = default_slope(i);
      value.slope_y[i] = default_slope(i);
    end
    for (int g = 0; g < GATES; g++) begin
      value.gate_start[g] = 9'(64 * g);
      value.gate_len[g] = 10'd64;
    end
    return value;
  endfunction

  localparam top_cfg_t RESET_CONFIG = reset_config();

  // RING NODE
  logic [7:0]  reg_addr;
  logic [15:0] read_data;
  logic        write_strobe;
  logic [15:0] write_data;
  logic        write_refused;
  logic        commit_strobe;
  logic        commit_refused;
  logic        refused_write;
  logic        refused_commit;

  rxbf_ring_port #(
    .SHADOW_COUNT(40),
    .ORIGIN(1'b1)
  ) u_port (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .node_id(NODE_TOP),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(to_quad_data),
    .ring_out_valid(to_quad_valid),
    .reg_addr(reg_addr),
    .read_data(read_data),
    .write_strobe(write_strobe),
    .write_data(write_data),
    .write_refused(write_refused),
    .commit_strobe(commit_strobe),
    .commit_refused(commit_refused),
    .refused_write(refused_write),
    .refused_commit(refused_commit)
  );

  // SHADOW REGISTERS
  top_cfg_t shadow;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      shadow <= RESET_CONFIG;
    end else if (write_strobe) begin
      case (reg_addr[5:3])
        3'd0: begin
          case (reg_addr[2:0])
            3'd0: {shadow.load_set, shadow.search, shadow.replay} <= write_data[2:0];
            3'd1: shadow.ens_len <= write_data[4:0];
            3'd2: {shadow.set_y, shadow.set_x} <= {write_data[6:4], write_data[2:0]};
            3'd3: shadow.phase_inc <= write_data;
            3'd4: shadow.gate_shift <= write_data[4:0];
            3'd5: shadow.score_mask <= write_data[7:0];
            3'd6: shadow.threshold[15:0] <= write_data;
            default: shadow.threshold[31:16] <= write_data;
          endcase
        end
        3'd1: shadow.slope_x[reg_addr[2:0]] <= write_data[7:0];
        3'd2: shadow.slope_y[reg_addr[2:0]] <= write_data[7:0];
        3'd3: shadow.gate_start[reg_addr[2:0]] <= write_data[8:0];
        default: shadow.gate_len[reg_addr[2:0]] <= write_data[9:0];
      endcase
    end
  end

  // RANGE CHECK
  logic       shadow_in_range;
  logic [10:0] gate_end [GATES];

  always_comb begin
    shadow_in_range = shadow.ens_len != 5'd0 && shadow.ens_len <= 5'(MAX_ENSEMBLE);
    shadow_in_range &= shadow.set_x <= 3'd4 && shadow.set_y <= 3'd4;
    for (int g = 0; g < GATES; g++) begin
      gate_end[g] = 11'(shadow.gate_start[g]) + 11'(shadow.gate_len[g]);
      shadow_in_range &= shadow.gate_len[g] >= 10'd4 && gate_end[g] <= 11'(ROWS);
    end
    for (int g = 0; g < GATES - 1; g++) begin
      shadow_in_range &= 11'(shadow.gate_start[g + 1]) >= gate_end[g];
    end
  end

  // CLK_CORE RESET SEEN IN CLK_CFG
  // The commit handshake gives the core reset at clk_cfg edges. Commits stay
  // refused until four clk_cfg cycles after the synchronized release.
  logic       core_reset;
  logic       core_running;
  logic       core_caught;
  logic       core_stopped;
  logic [3:0] core_quiet;

  assign core_running = !core_reset;
  assign core_stopped = core_reset | core_caught;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      core_quiet <= '0;
    end else if (core_stopped) begin
      core_quiet <= '0;
    end else begin
      core_quiet <= {core_quiet[2:0], 1'b1};
    end
  end

  // COMMIT STATE
  logic commit_open;
  logic copy_started;
  logic copy_start;
  logic copy_pending;
  logic copy;
  logic commit_returned;
  logic last_refused;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      commit_open <= 1'b0;
      copy_started <= 1'b0;
    end else if (core_stopped) begin
      commit_open <= 1'b0;
      copy_started <= 1'b0;
    end else if (commit_strobe && core_quiet[3]) begin
      commit_open <= 1'b1;
      copy_started <= 1'b0;
    end else if (copy_started && !copy_pending) begin
      commit_open <= 1'b0;
      copy_started <= 1'b0;
    end else if (copy_start) begin
      copy_started <= 1'b1;
    end
  end

  assign copy_start = commit_returned && commit_open && !copy_started;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      last_refused <= 1'b0;
    end else if (refused_commit) begin
      last_refused <= 1'b1;
    end else if (commit_strobe) begin
      last_refused <= 1'b0;
    end
  end

  assign write_refused = commit_open | !core_running;
  assign commit_refused = commit_open | !core_quiet[3] | !shadow_in_range;

  rxbf_commit_sync u_commit_sync (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .start(copy_start),
    .pending(copy_pending),
    .core_reset(core_reset),
    .core_caught(core_caught),
    .copy(copy)
  );

  // REFUSED COUNT
  logic [15:0] refused_count;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      refused_count <= '0;
    end else if ((refused_write || refused_commit) && refused_count != 16'hFFFF) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // STATUS SNAPSHOT
  localparam top_status_t RESET_STATUS = '{
    set_x: DEFAULT_SET_X,
    set_y: DEFAULT_SET_Y,
    default: '0
  };

  top_status_t status_snapshot;

  rxbf_status_sync_gated #(
    .WIDTH($bits(top_status_t)),
    .RESET_VALUE(RESET_STATUS)
  ) u_status_sync (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .data(status),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .snapshot(status_snapshot),
    .test_mode(test_mode)
  );

  // READ MULTIPLEXER
  always_comb begin
    read_data = '0;
    case (reg_addr[7:3])
      5'h00: begin
        case (reg_addr[2:0])
          3'd0: read_data[2:0] = {shadow.load_set, shadow.search, shadow.replay};
          3'd1: read_data[4:0] = shadow.ens_len;
          3'd2: read_data = {9'd0, shadow.set_y, 1'b0, shadow.set_x};
          3'd3: read_data = shadow.phase_inc;
          3'd4: read_data[4:0] = shadow.gate_shift;
          3'd5: read_data[7:0] = shadow.score_mask;
          3'd6: read_data = shadow.threshold[15:0];
          default: read_data = shadow.threshold[31:16];
        endcase
      end
      5'h01: read_data[7:0] = shadow.slope_x[reg_addr[2:0]];
      5'h02: read_data[7:0] = shadow.slope_y[reg_addr[2:0]];
      5'h03: read_data[8:0] = shadow.gate_start[reg_addr[2:0]];
      5'h04: read_data[9:0] = shadow.gate_len[reg_addr[2:0]];
      5'h06: begin
        case (reg_addr[2:0])
          3'd0: read_data[1:0] = {last_refused, commit_open};
          3'd1: read_data = status_snapshot.dropped;
          3'd2: read_data = status_snapshot.skipped;
          3'd3: read_data = status_snapshot.frames;
          3'd4: read_data = status_snapshot.replay_cycles;
          3'd5: read_data = status_snapshot.pulse_cycles;
          3'd6: read_data = refused_count;
          default: read_data = {3'd0, status_snapshot.sweep, status_snapshot.best_beam,
                                1'b0, status_snapshot.set_y, 1'b0, status_snapshot.set_x};
        endcase
      end
      default: read_data = '0;
    endcase
  end

  // RETURN STAGE
  logic [2:0] return_index;                        // frame byte in the return register, 4 when none
  logic [2:0] from_quad_index;
  logic       returning_commit;
  logic       returning_refused;
  logic       passed_commit;

  always_comb begin
    if (!from_quad_valid) begin
      from_quad_index = 3'd4;
    end else if (!ring_out_valid) begin
      from_quad_index = 3'd0;
    end else if (return_index < 3'd3) begin
      from_quad_index = return_index + 3'd1;
    end else begin
      from_quad_index = 3'd4;
    end
  end

  // a commit with both flags clear here is one that the top passed with done set
  assign passed_commit = from_quad_index == 3'd0 && from_quad_data[4:3] == OP_COMMIT && from_quad_data[1:0] == 2'b00;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
      return_index <= 3'd4;
      returning_commit <= 1'b0;
      returning_refused <= 1'b0;
    end else begin
      ring_out_data <= {from_quad_data[7:1], from_quad_data[0] | passed_commit};
      ring_out_valid <= from_quad_valid;
      return_index <= from_quad_index;
      if (from_quad_index == 3'd0) begin
        returning_commit <= from_quad_data[4:3] == OP_COMMIT && from_quad_data[0];
        returning_refused <= from_quad_data[1];
      end
    end
  end

  // Only the commit that the top took up comes back with done set and refused
  // clear, since no quadrant node refuses one. The outcome is taken one cycle
  // after the last byte, so the top's request follows the last quadrant node's
  // by one clk_cfg cycle.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      commit_returned <= 1'b0;
    end else begin
      commit_returned <= from_quad_index == 3'd3 && returning_commit && !returning_refused;
    end
  end

  // STAGING IN CLK_CORE
  logic     staging_clk;
  top_cfg_t staging;

  rxbf_clock_gate u_staging_gate (
    .clk(clk_core),
    .enable(copy),
    .test_enable(test_mode),
    .gated_clk(staging_clk)
  );

  // shadows are held by the open commit while the copy takes them
  always_ff @(posedge staging_clk) begin
    staging <= shadow;
  end

  // A copy is staged only once three clk_core cycles have passed without the
  // configuration reset, which may have cut the copy or reset the shadows under
  // it. A new commit withdraws a staged one that is still waiting. The
  // partitions may copy the new shadows before the commit fails, and the old
  // staging must then not be applied beside them.
  logic       cfg_caught_n;
  logic       cfg_running;
  logic [2:0] copy_confirm;
  logic       inflight_seen;

  rxbf_reset_sync u_cfg_reset_catch (
    .clk(clk_core),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_caught_n)
  );

  rxbf_sync u_cfg_running_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(cfg_caught_n),
    .q(cfg_running)
  );

  rxbf_sync u_inflight_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(commit_open),
    .q(cfg_inflight)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_confirm <= '0;
      inflight_seen <= 1'b0;
      cfg_staged <= 1'b0;
    end else begin
      copy_confirm <= {copy_confirm[1:0], copy} & {3{cfg_running}};
      inflight_seen <= cfg_inflight;
      if (copy_confirm[2] && cfg_running) begin
        cfg_staged <= 1'b1;
      end else if (cfg_apply || (cfg_inflight && !inflight_seen)) begin
        cfg_staged <= 1'b0;
      end
    end
  end

  // ACTIVE CONFIGURATION
  // The gate also opens during reset so that a simulation which starts in reset
  // still sees the reset values, since its reset has no falling edge.
  logic active_clk;
  logic active_enable;

  assign active_enable = cfg_apply | !rst_core_n;

  rxbf_clock_gate u_active_gate (
    .clk(clk_core),
    .enable(active_enable),
    .test_enable(test_mode),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg <= RESET_CONFIG;
    end else begin
      cfg <= staging;
    end
  end

endmodule
