// Top of the receive beamformer: four quadrant partitions, the core, the register ring, results and pass-through.
module rxbf
  import rxbf_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_sys,
  input  logic                     clk_cfg,
  input  logic                     rst_core_n,
  input  logic                     rst_sys_n,
  input  logic                     rst_cfg_n,

  input  logic [47:0]              smp_q0_data,
  input  logic [47:0]              smp_q1_data,
  input  logic [47:0]              smp_q2_data,
  input  logic [47:0]              smp_q3_data,
  input  logic                     smp_q0_valid,
  input  logic                     smp_q1_valid,
  input  logic                     smp_q2_valid,
  input  logic                     smp_q3_valid,
  input  logic                     pulse_trig,

  input  logic [95:0]              raw_in_data,
  input  logic                     raw_in_valid,
  output logic [95:0]              raw_out_data,
  output logic                     raw_out_valid,

  output logic [63:0]              res_data,
  output logic                     res_first,
  output logic                     res_valid,
  input  logic                     res_ready,

  input  logic [7:0]               ring_in_data,
  input  logic                     ring_in_valid,
  output logic [7:0]               ring_out_data,
  output logic                     ring_out_valid,

  input  logic                     scan_en,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]    scan_out
);

  // RESETS
  logic core_rst_n;
  logic sys_rst_n;
  logic cfg_rst_n;

  rxbf_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rxbf_reset_sync u_sys_reset_sync (
    .clk(clk_sys),
    .rst_in_n(rst_sys_n),
    .test_mode(test_mode),
    .rst_out_n(sys_rst_n)
  );

  rxbf_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // CORE
  logic [3:0][47:0]         quad_smp_data;
  logic [3:0]               quad_smp_valid;
  logic [3:0]               quad_rec_start;
  logic [3:0]               quad_rep_start;
  logic [3:0][OFFSET_W-1:0] quad_rep_offset;
  logic [3:0]               quad_rep_advance;
  logic [3:0]               quad_rep_valid;
  logic [3:0][SLOPE_W-1:0]  quad_rep_sx;
  logic [3:0][SLOPE_W-1:0]  quad_rep_sy;
  logic [3:0]               quad_cg_rec_en;
  logic [3:0]               quad_cg_rep_en;
  logic [3:0]               quad_cg_cfg_en;
  logic [3:0][PSUM_W-1:0]   quad_psum_data;
  logic [3:0]               quad_psum_valid;
  top_cfg_t                 cfg;
  logic                     cfg_staged;
  logic                     cfg_inflight;
  logic                     cfg_apply;
  top_status_t              status;
  logic                     fifo_valid;
  logic                     fifo_ready;
  logic [63:0]              fifo_data;
  logic                     fifo_first;
  logic                     fifo_last;
  logic                     fifo_restart;
  logic                     frame_taken;

  rxbf_core u_core (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .smp_q0_data(smp_q0_data),
    .smp_q1_data(smp_q1_data),
    .smp_q2_data(smp_q2_data),
    .smp_q3_data(smp_q3_data),
    .smp_q0_valid(smp_q0_valid),
    .smp_q1_valid(smp_q1_valid),
    .smp_q2_valid(smp_q2_valid),
    .smp_q3_valid(smp_q3_valid),
    .pulse_trig(pulse_trig),
    .quad_smp_data(quad_smp_data),
    .quad_smp_valid(quad_smp_valid),
    .quad_rec_start(quad_rec_start),
    .quad_rep_start(quad_rep_start),
    .quad_rep_offset(quad_rep_offset),
    .quad_rep_advance(quad_rep_advance),
    .quad_rep_valid(quad_rep_valid),
    .quad_rep_sx(quad_rep_sx),
    .quad_rep_sy(quad_rep_sy),
    .quad_cg_rec_en(quad_cg_rec_en),
    .quad_cg_rep_en(quad_cg_rep_en),
    .quad_cg_cfg_en(quad_cg_cfg_en),
    .quad_psum_data(quad_psum_data),
    .quad_psum_valid(quad_psum_valid),
    .cfg(cfg),
    .cfg_staged(cfg_staged),
    .cfg_inflight(cfg_inflight),
    .cfg_apply(cfg_apply),
    .status(status),
    .fifo_valid(fifo_valid),
    .fifo_ready(fifo_ready),
    .fifo_data(fifo_data),
    .fifo_first(fifo_first),
    .fifo_last(fifo_last),
    .fifo_restart(fifo_restart),
    .frame_taken(frame_taken)
  );

  // REGISTER RING
  logic [4:0][7:0] hop_data;                       // top node, then quadrants 0 to 3
  logic [4:0]      hop_valid;

  rxbf_top_regs u_top_regs (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(cfg_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .to_quad_data(hop_data[0]),
    .to_quad_valid(hop_valid[0]),
    .from_quad_data(hop_data[4]),
    .from_quad_valid(hop_valid[4]),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .cfg(cfg),
    .cfg_staged(cfg_staged),
    .cfg_inflight(cfg_inflight),
    .cfg_apply(cfg_apply),
    .status(status)
  );

  // QUADRANT PARTITIONS
  // The partitions take the reset pins and synchronize them themselves, so they
  // leave reset in the same cycle as the top.
  logic [3:0][QUAD_CHAINS-1:0] quad_scan_in;
  logic [3:0][QUAD_CHAINS-1:0] quad_scan_out;

  rxbf_quad u_quad0 (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .quad_id(2'd0),
    .smp_data(quad_smp_data[0]),
    .smp_valid(quad_smp_valid[0]),
    .rec_start(quad_rec_start[0]),
    .rep_start(quad_rep_start[0]),
    .rep_offset(quad_rep_offset[0]),
    .rep_advance(quad_rep_advance[0]),
    .rep_valid(quad_rep_valid[0]),
    .rep_sx(quad_rep_sx[0]),
    .rep_sy(quad_rep_sy[0]),
    .cg_rec_en(quad_cg_rec_en[0]),
    .cg_rep_en(quad_cg_rep_en[0]),
    .cg_cfg_en(quad_cg_cfg_en[0]),
    .psum_data(quad_psum_data[0]),
    .psum_valid(quad_psum_valid[0]),
    .ring_in_data(hop_data[0]),
    .ring_in_valid(hop_valid[0]),
    .ring_out_data(hop_data[1]),
    .ring_out_valid(hop_valid[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[0]),
    .scan_out(quad_scan_out[0])
  );

  rxbf_quad u_quad1 (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .quad_id(2'd1),
    .smp_data(quad_smp_data[1]),
    .smp_valid(quad_smp_valid[1]),
    .rec_start(quad_rec_start[1]),
    .rep_start(quad_rep_start[1]),
    .rep_offset(quad_rep_offset[1]),
    .rep_advance(quad_rep_advance[1]),
    .rep_valid(quad_rep_valid[1]),
    .rep_sx(quad_rep_sx[1]),
    .rep_sy(quad_rep_sy[1]),
    .cg_rec_en(quad_cg_rec_en[1]),
    .cg_rep_en(quad_cg_rep_en[1]),
    .cg_cfg_en(quad_cg_cfg_en[1]),
    .psum_data(quad_psum_data[1]),
    .psum_valid(quad_psum_valid[1]),
    .ring_in_data(hop_data[1]),
    .ring_in_valid(hop_valid[1]),
    .ring_out_data(hop_data[2]),
    .ring_out_valid(hop_valid[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[1]),
    .scan_out(quad_scan_out[1])
  );

  rxbf_quad u_quad2 (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .quad_id(2'd2),
    .smp_data(quad_smp_data[2]),
    .smp_valid(quad_smp_valid[2]),
    .rec_start(quad_rec_start[2]),
    .rep_start(quad_rep_start[2]),
    .rep_offset(quad_rep_offset[2]),
    .rep_advance(quad_rep_advance[2]),
    .rep_valid(quad_rep_valid[2]),
    .rep_sx(quad_rep_sx[2]),
    .rep_sy(quad_rep_sy[2]),
    .cg_rec_en(quad_cg_rec_en[2]),
    .cg_rep_en(quad_cg_rep_en[2]),
    .cg_cfg_en(quad_cg_cfg_en[2]),
    .psum_data(quad_psum_data[2]),
    .psum_valid(quad_psum_valid[2]),
    .ring_in_data(hop_data[2]),
    .ring_in_valid(hop_valid[2]),
    .ring_out_data(hop_data[3]),
    .ring_out_valid(hop_valid[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[2]),
    .scan_out(quad_scan_out[2])
  );

  rxbf_quad u_quad3 (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .quad_id(2'd3),
    .smp_data(quad_smp_data[3]),
    .smp_valid(quad_smp_valid[3]),
    .rec_start(quad_rec_start[3]),
    .rep_start(quad_rep_start[3]),
    .rep_offset(quad_rep_offset[3]),
    .rep_advance(quad_rep_advance[3]),
    .rep_valid(quad_rep_valid[3]),
    .rep_sx(quad_rep_sx[3]),
    .rep_sy(quad_rep_sy[3]),
    .cg_rec_en(quad_cg_rec_en[3]),
    .cg_rep_en(quad_cg_rep_en[3]),
    .cg_cfg_en(quad_cg_cfg_en[3]),
    .psum_data(quad_psum_data[3]),
    .psum_valid(quad_psum_valid[3]),
    .ring_in_data(hop_data[3]),
    .ring_in_valid(hop_valid[3]),
    .ring_out_data(hop_data[4]),
    .ring_out_valid(hop_valid[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[3]),
    .scan_out(quad_scan_out[3])
  );

  // RESULT FIFO
  rxbf_res_fifo u_res_fifo (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .fifo_valid(fifo_valid),
    .fifo_ready(fifo_ready),
    .fifo_data(fifo_data),
    .fifo_first(fifo_first),
    .fifo_last(fifo_last),
    .fifo_restart(fifo_restart),
    .frame_taken(frame_taken),
    .clk_sys(clk_sys),
    .rst_sys_n(sys_rst_n),
    .res_data(res_data),
    .res_first(res_first),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .test_mode(test_mode)
  );

  // PASS-THROUGH
  rxbf_pass u_pass (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .raw_in_data(raw_in_data),
    .raw_in_valid(raw_in_valid),
    .raw_out_data(raw_out_data),
    .raw_out_valid(raw_out_valid)
  );

  // SCAN
  // Chains 0 to 3 each pass through the three clk_core chains of one partition, and
  // chain 5 through the clk_cfg chains of all four, down the vertical channel and up
  // again. The top's own flops are stitched in after placement, ahead of the first
  // partition pin and behind the last, so that each scan pin meets a top flop.
  assign quad_scan_in[2][0] = scan_in[0];
  assign quad_scan_in[2][1] = quad_scan_out[2][0];
  assign quad_scan_in[2][2] = quad_scan_out[2][1];
  assign scan_out[0] = quad_scan_out[2][2];

  assign quad_scan_in[0][0] = scan_in[1];
  assign quad_scan_in[0][1] = quad_scan_out[0][0];
  assign quad_scan_in[0][2] = quad_scan_out[0][1];
  assign scan_out[1] = quad_scan_out[0][2];

  assign quad_scan_in[1][0] = scan_in[2];
  assign quad_scan_in[1][1] = quad_scan_out[1][0];
  assign quad_scan_in[1][2] = quad_scan_out[1][1];
  assign scan_out[2] = quad_scan_out[1][2];

  assign quad_scan_in[3][0] = scan_in[3];
  assign quad_scan_in[3][1] = quad_scan_out[3][0];
  assign quad_scan_in[3][2] = quad_scan_out[3][1];
  assign scan_out[3] = quad_scan_out[3][2];

  // chain 4 stays in the top
  assign scan_out[4] = 1'b0;

  assign quad_scan_in[2][3] = scan_in[5];
  assign quad_scan_in[0][3] = quad_scan_out[2][3];
  assign quad_scan_in[1][3] = quad_scan_out[0][3];
  assign quad_scan_in[3][3] = quad_scan_out[1][3];
  assign scan_out[5] = quad_scan_out[3][3];

endmodule
