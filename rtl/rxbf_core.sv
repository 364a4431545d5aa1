// Core pipeline of the top: streams, sequencer, beam sums, demodulation, gates, autocorrelation and results.
module rxbf_core
  import rxbf_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [47:0]                 smp_q0_data,
  input  logic [47:0]                 smp_q1_data,
  input  logic [47:0]                 smp_q2_data,
  input  logic [47:0]                 smp_q3_data,
  input  logic                        smp_q0_valid,
  input  logic                        smp_q1_valid,
  input  logic                        smp_q2_valid,
  input  logic                        smp_q3_valid,
  input  logic                        pulse_trig,

  output logic [3:0][47:0]            quad_smp_data,
  output logic [3:0]                  quad_smp_valid,
  output logic [3:0]                  quad_rec_start,
  output logic [3:0]                  quad_rep_start,
  output logic [3:0][OFFSET_W-1:0]    quad_rep_offset,
  output logic [3:0]                  quad_rep_advance,
  output logic [3:0]                  quad_rep_valid,
  output logic [3:0][SLOPE_W-1:0]     quad_rep_sx,
  output logic [3:0][SLOPE_W-1:0]     quad_rep_sy,
  output logic [3:0]                  quad_cg_rec_en,
  output logic [3:0]                  quad_cg_rep_en,
  output logic [3:0]                  quad_cg_cfg_en,
  input  logic [3:0][PSUM_W-1:0]      quad_psum_data,
  input  logic [3:0]                  quad_psum_valid,

  input  top_cfg_t                    cfg,
  input  logic                        cfg_staged,
  input  logic                        cfg_inflight,
  output logic                        cfg_apply,
  output top_status_t                 status,

  output logic                        fifo_valid,
  input  logic                        fifo_ready,
  output logic [63:0]                 fifo_data,
  output logic                        fifo_first,
  output logic                        fifo_last,
  input  logic                        fifo_restart,
  input  logic                        frame_taken
);

  // REPLAY REGION CLOCK
  // Beam sums, demodulation, gates, the update engine and the search pass run only
  // from the replay to the end of the pulse's last update.
  logic replay_clock_en;
  logic replay_clk;

  rxbf_clock_gate u_replay_gate (
    .clk        (clk_core),
    .enable     (replay_clock_en),
    .test_enable(test_mode),
    .gated_clk  (replay_clk)
  );

  // SOUTH STRIP
  logic trig;
  logic accept;
  logic record_done;

  rxbf_south u_south (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .smp_data      ({smp_q3_data, smp_q2_data, smp_q1_data, smp_q0_data}),
    .smp_valid     ({smp_q3_valid, smp_q2_valid, smp_q1_valid, smp_q0_valid}),
    .pulse_trig    (pulse_trig),
    .accept        (accept),
    .trig          (trig),
    .record_done   (record_done),
    .quad_smp_data (quad_smp_data),
    .quad_smp_valid(quad_smp_valid)
  );

  // SEQUENCER
  logic        set_ready;
  logic        load_set;
  logic [2:0]  set_x;
  logic [2:0]  set_y;
  logic        offsets_start;
  logic        offsets_ready;
  logic        replay_start;
  logic        last_psum;
  logic        update_done;
  logic        pulse_first;
  logic        pulse_lag;
  logic        port_owned;
  logic        port_bank;
  logic        search_start;
  logic        search_running;
  logic        search_done;
  logic        header_load;
  logic        header_bank;
  logic [31:0] header_fields;
  logic [1:0]  bank_full;
  logic        saturated;
  logic [10:0] saturations;

  rxbf_seq u_seq (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .cfg             (cfg),
    .cfg_staged      (cfg_staged),
    .cfg_inflight    (cfg_inflight),
    .cfg_apply       (cfg_apply),
    .trig            (trig),
    .accept          (accept),
    .record_done     (record_done),
    .quad_rec_start  (quad_rec_start),
    .quad_rep_start  (quad_rep_start),
    .quad_rep_advance(quad_rep_advance),
    .quad_rep_valid  (quad_rep_valid),
    .quad_rep_sx     (quad_rep_sx),
    .quad_rep_sy     (quad_rep_sy),
    .quad_cg_rec_en  (quad_cg_rec_en),
    .quad_cg_rep_en  (quad_cg_rep_en),
    .quad_cg_cfg_en  (quad_cg_cfg_en),
    .set_x           (set_x),
    .set_y           (set_y),
    .set_ready       (set_ready),
    .load_set        (load_set),
    .offsets_start   (offsets_start),
    .offsets_ready   (offsets_ready),
    .replay_clock_en (replay_clock_en),
    .replay_start    (replay_start),
    .last_psum       (last_psum),
    .update_done     (update_done),
    .pulse_first     (pulse_first),
    .pulse_lag       (pulse_lag),
    .port_owned      (port_owned),
    .port_bank       (port_bank),
    .search_start    (search_start),
    .search_running  (search_running),
    .search_done     (search_done),
    .header_load     (header_load),
    .header_bank     (header_bank),
    .header_fields   (header_fields),
    .bank_full       (bank_full),
    .saturated       (saturated),
    .saturations     (saturations),
    .dropped         (status.dropped),
    .skipped         (status.skipped),
    .pulse_cycles    (status.pulse_cycles)
  );

  // ROW OFFSETS
  rxbf_offsets u_offsets (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .start    (offsets_start),
    .set_x    (set_x),
    .set_y    (set_y),
    .slope_x  (cfg.slope_x),
    .slope_y  (cfg.slope_y),
    .ready    (offsets_ready),
    .offset   (quad_rep_offset)
  );

  // BEAM SUM
  logic signed [BEAM_W-1:0] beam_sum;
  logic                     beam_valid;

  rxbf_beam_sum u_beam_sum (
    .clk          (replay_clk),
    .rst_n        (rst_core_n),
    .start        (replay_start),
    .psum_data    (quad_psum_data),
    .psum_valid   (quad_psum_valid),
    .sum          (beam_sum),
    .sum_valid    (beam_valid),
    .last_psum    (last_psum),
    .replay_cycles(status.replay_cycles)
  );

  // DEMODULATION
  logic signed [DEMOD_W-1:0] in_phase;
  logic signed [DEMOD_W-1:0] quadrature;
  logic                      iq_valid;

  rxbf_demod u_demod (
    .clk       (replay_clk),
    .rst_n     (rst_core_n),
    .start     (replay_start),
    .phase_inc (cfg.phase_inc),
    .sum       (beam_sum),
    .sum_valid (beam_valid),
    .in_phase  (in_phase),
    .quadrature(quadrature),
    .iq_valid  (iq_valid)
  );

  // RANGE GATES
  logic [3:0]       hold_index;
  logic [2*Z_W-1:0] hold_z;
  logic             gate_end;

  rxbf_gates u_gates (
    .clk       (replay_clk),
    .clk_core  (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .start     (replay_start),
    .gate_start(cfg.gate_start),
    .gate_len  (cfg.gate_len),
    .gate_shift(cfg.gate_shift),
    .in_phase  (in_phase),
    .quadrature(quadrature),
    .iq_valid  (iq_valid),
    .hold_index(hold_index),
    .hold_z    (hold_z),
    .gate_end  (gate_end),
    .saturated (saturated)
  );

  // AUTOCORRELATION
  logic        search_read;
  logic [7:0]  search_addr;
  logic [CORR_W-1:0] engine_power;
  logic        readout_read;
  logic        readout_bank;
  logic [7:0]  readout_addr;
  logic [63:0] readout_rdata;

  rxbf_corr u_corr (
    .clk          (clk_core),
    .replay_clk   (replay_clk),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .start        (replay_start),
    .gate_end     (gate_end),
    .hold_index   (hold_index),
    .hold_z       (hold_z),
    .pulse_first  (pulse_first),
    .pulse_lag    (pulse_lag),
    .engine_owns  (port_owned),
    .engine_bank  (port_bank),
    .update_done  (update_done),
    .search_read  (search_read),
    .search_addr  (search_addr),
    .engine_power (engine_power),
    .readout_read (readout_read),
    .readout_bank (readout_bank),
    .readout_addr (readout_addr),
    .readout_rdata(readout_rdata)
  );

  // BEAM SEARCH
  logic [3:0] best_beam;
  logic       below;

  rxbf_search u_search (
    .clk         (clk_core),
    .replay_clk  (replay_clk),
    .rst_n       (rst_core_n),
    .start       (search_start),
    .move        (cfg.search),
    .score_mask  (cfg.score_mask),
    .threshold   (cfg.threshold),
    .search_read (search_read),
    .search_addr (search_addr),
    .power       (engine_power),
    .running     (search_running),
    .done        (search_done),
    .best_beam   (best_beam),
    .below       (below),
    .load        (load_set),
    .load_x      (cfg.set_x),
    .load_y      (cfg.set_y),
    .set_x       (set_x),
    .set_y       (set_y),
    .set_ready   (set_ready),
    .status_best (status.best_beam),
    .status_sweep(status.sweep)
  );

  assign status.set_x = set_x;
  assign status.set_y = set_y;

  // FRAME READOUT
  rxbf_readout u_readout (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .header_load  (header_load),
    .header_bank  (header_bank),
    .header_fields(header_fields),
    .frame_ready  (search_done),
    .frame_fields ({best_beam, below}),
    .saturations  (saturations),
    .bank_full    (bank_full),
    .readout_read (readout_read),
    .readout_bank (readout_bank),
    .readout_addr (readout_addr),
    .readout_rdata(readout_rdata),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_data    (fifo_data),
    .fifo_first   (fifo_first),
    .fifo_last    (fifo_last),
    .fifo_restart (fifo_restart),
    .frame_taken  (frame_taken),
    .frames       (status.frames)
  );

endmodule
