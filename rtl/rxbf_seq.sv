// Pulse sequencer: trigger, record, replay commands, ensembles and bank ownership.
module rxbf_seq
  import rxbf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  top_cfg_t                    cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        cfg_staged,
  input  logic                        cfg_inflight,
  output logic                        cfg_apply,

  input  logic                        trig,
  output logic                        accept,
  input  logic                        record_done,

  output logic [3:0]                  quad_rec_start,
  output logic [3:0]                  quad_rep_start,
  output logic [3:0]                  quad_rep_advance,
  output logic [3:0]                  quad_rep_valid,
  output logic [3:0][SLOPE_W-1:0]     quad_rep_sx,
  output logic [3:0][SLOPE_W-1:0]     quad_rep_sy,
  output logic [3:0]                  quad_cg_rec_en,
  output logic [3:0]                  quad_cg_rep_en,
  output logic [3:0]                  quad_cg_cfg_en,

  input  logic [2:0]                  set_x,
  input  logic [2:0]                  set_y,
  input  logic                        set_ready,
  output logic                        load_set,
  output logic                        offsets_start,
  input  logic                        offsets_ready,

  output logic                        replay_clock_en,
  output logic                        replay_start,
  input  logic                        last_psum,
  input  logic                        update_done,
  output logic                        pulse_first,
  output logic                        pulse_lag,
  output logic                        port_owned,     // the engine side owns port_bank
  output logic                        port_bank,

  output logic                        search_start,
  input  logic                        search_running,
  input  logic                        search_done,
  output logic                        header_load,
  output logic                        header_bank,
  output logic [31:0]                 header_fields,
  input  logic [1:0]                  bank_full,
  input  logic                        saturated,
  output logic [10:0]                 saturations,

  output logic [15:0]                 dropped,
  output logic [15:0]                 skipped,
  output logic [15:0]                 pulse_cycles
);

  localparam int COMMAND_W = $clog2(ROWS * BEAMS);
  localparam int FILL_CYCLES = 4 * (TAPS + 1);

  typedef enum logic [3:0] {
    IDLE,
    APPLY,
    START,
    RECORD,
    RECORD_END,
    SETTLE,
    OPEN,
    FILL,
    REPLAY,
    TAIL,
    FINISH
  } state_t;

  state_t               state;
  logic [COMMAND_W-1:0] count;
  logic                 finish;
  logic                 drop;
  logic                 update_seen;
  logic [15:0]          cycles;

  // ENSEMBLE STATE
  logic [4:0]  ensemble_count;        // replayed pulses done in the running ensemble
  logic        starting;              // the pulse found no ensemble running
  logic        applying;
  logic        replay_pulse;
  logic        pulse_last;
  logic        engine_owns;
  logic        engine_bank;
  logic        closing_bank;
  logic [1:0]  accumulating;
  logic        gap;                   // a drop or an unreplayed pulse since the last pulse
  logic        gap_at_accept;
  logic [7:0]  pulse_drops;
  logic [7:0]  ensemble_drops;
  logic [7:0]  skipped_since_frame;
  logic [7:0]  ensemble_skipped;
  logic [4:0]  lag_count;
  logic        offsets_pending;
  logic        last_psum_seen;

  assign accept = trig & (state == IDLE);
  assign drop = trig & (state != IDLE);
  // A replayed pulse ends with its last update, or with the partitions' replay gate
  // when the last gate ends before the last row.
  assign finish = (state == FINISH)
                | ((state == TAIL) & (update_done | update_seen) & ~quad_cg_rep_en[0]);

  // BANK CHOICE
  logic [1:0] bank_free;
  logic       bank_available;
  logic       bank_choice;

  assign bank_free = ~accumulating & ~bank_full;
  assign bank_available = bank_free != 2'b00;
  assign bank_choice = bank_free[0] ? 1'b0 : 1'b1;

  // ENSEMBLE NUMBERS AT THE END OF A PULSE
  logic [4:0] lag_count_next;
  logic [8:0] ensemble_drops_sum;
  logic [7:0] ensemble_drops_next;

  assign lag_count_next = (pulse_first ? 5'd0 : lag_count) + 5'(pulse_lag);
  // A trigger dropped in the pulse's last cycle counts with this pulse, not the next.
  assign ensemble_drops_sum = (pulse_first ? 9'd0 : 9'(ensemble_drops)) + 9'(pulse_drops) + 9'(drop);
  assign ensemble_drops_next = ensemble_drops_sum[8] ? 8'hFF : ensemble_drops_sum[7:0];

  // REPLAY COMMANDS
  logic [3:0] next_beam;
  logic [2:0] point_x;
  logic [2:0] point_y;
  logic       rep_start;
  logic       rep_advance;
  logic       rep_valid;
  logic [SLOPE_W-1:0] rep_sx;
  logic [SLOPE_W-1:0] rep_sy;

  assign next_beam = (state == FILL) ? 4'd0 : 4'(count + 1'b1);
  assign point_x = set_x + 3'(next_beam[1:0]);
  assign point_y = set_y + 3'(next_beam[3:2]);

  // SEQUENCER CLOCK
  // The sequencer's registers change only outside IDLE and RECORD, on a trigger,
  // at the record's end, or on the events listed below; the gate is closed
  // otherwise, which is most of a pulse interval without replay. Every term
  // names a condition under which some register below may change, so with the
  // gate closed each of them would keep its value in any state.
  logic seq_enable;
  logic seq_clk;

  assign seq_enable = ((state != IDLE) & (state != RECORD)) | trig | record_done
                    | offsets_pending | offsets_start | update_done
                    | last_psum | last_psum_seen | search_done | search_start | header_load
                    | (engine_owns & saturated)
                    | cfg_apply | load_set | rep_start | (|quad_cg_cfg_en) | (|quad_rec_start);

  rxbf_clock_gate u_seq_gate (
    .clk        (clk),
    .enable     (seq_enable),
    .test_enable(test_mode),
    .gated_clk  (seq_clk)
  );

  // PULSE SEQUENCE
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      cfg_apply <= 1'b0;
      applying <= 1'b0;
      load_set <= 1'b0;
      rep_start <= 1'b0;
      rep_advance <= 1'b0;
      rep_valid <= 1'b0;
      rep_sx <= '0;
      rep_sy <= '0;
      starting <= 1'b0;
      replay_pulse <= 1'b0;
      pulse_first <= 1'b0;
      pulse_lag <= 1'b0;
      pulse_last <= 1'b0;
      offsets_pending <= 1'b0;
      offsets_start <= 1'b0;
      pulse_cycles <= '0;
      update_seen <= 1'b0;
    end else begin
      cfg_apply <= 1'b0;
      load_set <= 1'b0;
      rep_start <= 1'b0;
      offsets_start <= 1'b0;

      if (offsets_pending && set_ready && !search_start) begin
        offsets_pending <= 1'b0;
        offsets_start <= 1'b1;
      end

      if (finish) begin
        pulse_cycles <= cycles;
      end

      if (state == OPEN) begin
        update_seen <= 1'b0;
      end else if (update_done) begin
        update_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= APPLY;
            starting <= (ensemble_count == 5'd0);
            applying <= (ensemble_count == 5'd0) & cfg_staged & ~cfg_inflight;
            cfg_apply <= (ensemble_count == 5'd0) & cfg_staged & ~cfg_inflight;
          end
        end

        APPLY: begin
          state <= START;
        end

        // The configuration of this pulse is active from here on.
        START: begin
          state <= RECORD;
          replay_pulse <= cfg.replay;
          pulse_first <= starting;
          pulse_lag <= ~starting & ~gap_at_accept;
          pulse_last <= (ensemble_count + 1'b1) == cfg.ens_len;
          offsets_pending <= cfg.replay;
          load_set <= applying & cfg.load_set;
        end

        RECORD: begin
          if (record_done) begin
            state <= RECORD_END;
            count <= '0;
          end
        end

        // The partitions see the last beat two cycles after the south strip counts it,
        // and their record gate stays open two cycles longer.
        RECORD_END: begin
          count <= count + 1'b1;
          if (count == COMMAND_W'(2)) begin
            state <= replay_pulse ? SETTLE : FINISH;
          end
        end

        SETTLE: begin
          if (!offsets_pending && offsets_ready && !offsets_start) begin
            state <= OPEN;
          end
        end

        OPEN: begin
          state <= FILL;
          rep_start <= 1'b1;
          count <= '0;
        end

        // Advances every four cycles fill the tap window, and the first command
        // follows four cycles after the last advance.
        FILL: begin
          count <= count + 1'b1;
          rep_advance <= (count[1:0] == 2'd3) && (count < COMMAND_W'(4 * TAPS));
          if (count == COMMAND_W'(FILL_CYCLES - 1)) begin
            state <= REPLAY;
            count <= '0;
            rep_valid <= 1'b1;
            rep_advance <= 1'b0;
            rep_sx <= cfg.slope_x[point_x];
            rep_sy <= cfg.slope_y[point_y];
          end
        end

        REPLAY: begin
          count <= count + 1'b1;
          rep_sx <= cfg.slope_x[point_x];
          rep_sy <= cfg.slope_y[point_y];
          rep_advance <= (next_beam == 4'd15);
          if (count == '1) begin
            state <= TAIL;
            rep_valid <= 1'b0;
            rep_advance <= 1'b0;
          end
        end

        TAIL: begin
          if (finish) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

    end
  end

  // PULSE LENGTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (accept) begin
      cycles <= 16'd2;
    end else if (state != IDLE && cycles != 16'hFFFF) begin
      cycles <= cycles + 1'b1;
    end
  end

  assign replay_start = rep_start;

  // GATE ENABLES
  // One register per partition and gate, each placed at its partition's clock pin.
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_cg_rec_en <= '0;
      quad_cg_rep_en <= '0;
      quad_cg_cfg_en <= '0;
      replay_clock_en <= 1'b0;
      last_psum_seen <= 1'b0;
    end else begin
      quad_cg_cfg_en <= {4{accept & (ensemble_count == 5'd0) & cfg_staged & ~cfg_inflight}};
      if (accept) begin
        quad_cg_rec_en <= '1;
      end else if (state == RECORD_END && count == COMMAND_W'(2)) begin
        quad_cg_rec_en <= '0;
      end
      last_psum_seen <= last_psum;
      if (state == SETTLE && !offsets_pending && offsets_ready && !offsets_start) begin
        quad_cg_rep_en <= '1;
      end else if (last_psum_seen) begin
        quad_cg_rep_en <= '0;
      end
      if (state == SETTLE && !offsets_pending && offsets_ready && !offsets_start) begin
        replay_clock_en <= 1'b1;
      end else if (finish && !(replay_pulse && pulse_last && engine_owns)) begin
        replay_clock_en <= 1'b0;
      end else if (search_done) begin
        replay_clock_en <= 1'b0;
      end
    end
  end

  // RECORD START
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_rec_start <= '0;
    end else begin
      quad_rec_start <= {4{state == APPLY}};
    end
  end

  assign quad_rep_start = {4{rep_start}};
  assign quad_rep_advance = {4{rep_advance}};
  assign quad_rep_valid = {4{rep_valid}};
  assign quad_rep_sx = {4{rep_sx}};
  assign quad_rep_sy = {4{rep_sy}};

  // ENSEMBLES, LAG-ONE SEQUENCE AND BANKS
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      ensemble_count <= '0;
      engine_owns <= 1'b0;
      engine_bank <= 1'b0;
      closing_bank <= 1'b0;
      accumulating <= '0;
      gap <= 1'b1;
      gap_at_accept <= 1'b1;
      pulse_drops <= '0;
      ensemble_drops <= '0;
      skipped_since_frame <= '0;
      ensemble_skipped <= '0;
      lag_count <= '0;
      dropped <= '0;
      skipped <= '0;
      search_start <= 1'b0;
      header_load <= 1'b0;
    end else begin
      search_start <= 1'b0;
      header_load <= 1'b0;

      if (accept) begin
        gap_at_accept <= gap;
        gap <= 1'b0;
        pulse_drops <= '0;
      end
      if (drop) begin
        gap <= 1'b1;
        pulse_drops <= pulse_drops + 8'(pulse_drops != 8'hFF);
        dropped <= dropped + 16'(dropped != 16'hFFFF);
      end

      if (state == START) begin
        if (!cfg.replay) begin
          gap <= 1'b1;
        end else if (starting) begin
          engine_owns <= bank_available;
          if (bank_available) begin
            engine_bank <= bank_choice;
            accumulating[bank_choice] <= 1'b1;
            ensemble_skipped <= skipped_since_frame;
            skipped_since_frame <= '0;
          end else begin
            skipped_since_frame <= skipped_since_frame + 8'(skipped_since_frame != 8'hFF);
            skipped <= skipped + 16'(skipped != 16'hFFFF);
          end
        end
      end

      if (finish && replay_pulse) begin
        ensemble_count <= pulse_last ? 5'd0 : ensemble_count + 1'b1;
        lag_count <= lag_count_next;
        ensemble_drops <= ensemble_drops_next;
        if (pulse_last && engine_owns) begin
          engine_owns <= 1'b0;
          closing_bank <= engine_bank;
          search_start <= 1'b1;
          header_load <= 1'b1;
        end
      end

      if (search_done) begin
        accumulating[closing_bank] <= 1'b0;
      end
    end
  end

  // HEADER OF THE CLOSING BANK
  logic header_clk;

  rxbf_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (finish & replay_pulse & pulse_last & engine_owns),
    .test_enable(test_mode),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_fields <= '0;
    end else begin
      header_fields <= {ensemble_skipped, ensemble_drops_next, lag_count_next, cfg.ens_len,
                        set_x, set_y};
    end
  end

  // SATURATION COUNT
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturations <= '0;
    end else if (state == START && cfg.replay && starting && bank_available) begin
      saturations <= '0;
    end else if (engine_owns && saturated && saturations != 11'h7FF) begin
      saturations <= saturations + 1'b1;
    end
  end

  assign header_bank = closing_bank;
  assign port_owned = engine_owns | search_running | search_start;
  assign port_bank = (search_running | search_start) ? closing_bank : engine_bank;

endmodule
