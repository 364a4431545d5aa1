// Quadrant partition: record, replay and partial beam of sixteen channels, with its ring node.
module rxbf_quad
  import rxbf_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_cfg,
  input  logic                        rst_core_n,
  input  logic                        rst_cfg_n,
  input  logic [1:0]                  quad_id,

  input  logic [47:0]                 smp_data,
  input  logic                        smp_valid,

  input  logic                        rec_start,
  input  logic                        rep_start,
  input  logic [OFFSET_W-1:0]         rep_offset,
  input  logic                        rep_advance,
  input  logic                        rep_valid,
  input  logic [SLOPE_W-1:0]          rep_sx,
  input  logic [SLOPE_W-1:0]          rep_sy,

  input  logic                        cg_rec_en,
  input  logic                        cg_rep_en,
  input  logic                        cg_cfg_en,

  output logic [PSUM_W-1:0]           psum_data,
  output logic                        psum_valid,

  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_valid,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_valid,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [QUAD_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUAD_CHAINS-1:0]      scan_out
);

  localparam int ROW_W = $clog2(ROWS);
  localparam int ROW_BITS = CHANNELS * SAMPLE_W;
  localparam int MACRO_W = 64;

  // RESETS
  // The commit handshake also samples the core reset in clk_cfg as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic cfg_rst_n;

  rxbf_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rxbf_reset_sync u_cfg_reset_sync (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // REGIONAL CLOCK GATES
  // The enables come straight from their registers at the top and carry no logic here,
  // because they reach the gates with most of the insertion delay already spent.
  logic record_clk;
  logic replay_clk;
  logic apply_clk;

  rxbf_clock_gate u_record_gate (
    .clk        (clk_core),
    .enable     (cg_rec_en),
    .test_enable(test_mode),
    .gated_clk  (record_clk)
  );

  rxbf_clock_gate u_replay_gate (
    .clk        (clk_core),
    .enable     (cg_rep_en),
    .test_enable(test_mode),
    .gated_clk  (replay_clk)
  );

  rxbf_clock_gate u_apply_gate (
    .clk        (clk_core),
    .enable     (cg_cfg_en),
    .test_enable(test_mode),
    .gated_clk  (apply_clk)
  );

  // RECORD
  logic                write;
  logic [ROW_W-1:0]    write_row;
  logic [ROW_BITS-1:0] write_data;

  rxbf_record u_record (
    .clk      (record_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rec_start(rec_start),
    .smp_data (smp_data),
    .smp_valid(smp_valid),
    .write    (write),
    .write_row(write_row),
    .row_data (write_data)
  );

  // RECORD MEMORIES
  logic                read;
  logic [ROW_W-1:0]    read_row;
  logic [ROW_BITS-1:0] read_data;
  logic                macro_enable;
  logic [ROW_W-1:0]    macro_row;

  assign macro_enable = write | read;
  assign macro_row = write ? write_row : read_row;

  rxbf_sram_512x64 u_rec0 (
    .clk   (clk_core),
    .enable(macro_enable),
    .write (write),
    .addr  (macro_row),
    .wdata (write_data[0 +: MACRO_W]),
    .rdata (read_data[0 +: MACRO_W])
  );

  rxbf_sram_512x64 u_rec1 (
    .clk   (clk_core),
    .enable(macro_enable),
    .write (write),
    .addr  (macro_row),
    .wdata (write_data[MACRO_W +: MACRO_W]),
    .rdata (read_data[MACRO_W +: MACRO_W])
  );

  rxbf_sram_512x64 u_rec2 (
    .clk   (clk_core),
    .enable(macro_enable),
    .write (write),
    .addr  (macro_row),
    .wdata (write_data[2*MACRO_W +: MACRO_W]),
    .rdata (read_data[2*MACRO_W +: MACRO_W])
  );

  // REPLAY WINDOW
  logic                                        command_start;
  logic                                        command_valid;
  logic [SLOPE_W-1:0]                          command_sx;
  logic [SLOPE_W-1:0]                          command_sy;
  logic [OFFSET_W-1:0]                         replay_offset;
  logic [CHANNELS-1:0][TAPS-1:0][SAMPLE_W-1:0] window;

  rxbf_replay u_replay (
    .clk        (replay_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rep_start  (rep_start),
    .rep_offset (rep_offset),
    .rep_advance(rep_advance),
    .rep_valid  (rep_valid),
    .rep_sx     (rep_sx),
    .rep_sy     (rep_sy),
    .read_data  (read_data),
    .read       (read),
    .read_row   (read_row),
    .start      (command_start),
    .valid      (command_valid),
    .sx         (command_sx),
    .sy         (command_sy),
    .offset     (replay_offset),
    .window     (window)
  );

  // DELAY GENERATION
  logic                             delay_valid;
  logic [CHANNELS-1:0][WHOLE_W-1:0] whole;
  logic [CHANNELS-1:0][2:0]         fraction;
  logic [15:0]                      clamps;

  rxbf_delay u_delay (
    .clk     (replay_clk),
    .rst_n   (core_rst_n),
    .quad_id (quad_id),
    .start   (command_start),
    .offset  (replay_offset),
    .valid_in(command_valid),
    .sx      (command_sx),
    .sy      (command_sy),
    .valid   (delay_valid),
    .whole   (whole),
    .fraction(fraction),
    .clamps  (clamps)
  );

  // CHANNELS
  logic [CHANNELS-1:0][7:0]          weight;
  logic signed [PRODUCT_W-1:0]       product [CHANNELS];

  for (genvar j = 0; j < CHANNELS; j++) begin : g_channel
    rxbf_channel u_channel (
      .clk     (replay_clk),
      .taps    (window[j]),
      .whole   (whole[j]),
      .fraction(fraction[j]),
      .weight  (weight[j]),
      .product (product[j])
    );
  end

  // crossbar, two interpolation and two apodization stages
  logic [4:0] channel_valid;

  always_ff @(posedge replay_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= {channel_valid[3:0], delay_valid};
    end
  end

  // ADDER TREE
  rxbf_adder_tree u_adder_tree (
    .clk       (replay_clk),
    .rst_n     (core_rst_n),
    .valid_in  (channel_valid[4]),
    .product   (product),
    .psum_valid(psum_valid),
    .psum_data (psum_data)
  );

  // RING NODE
  rxbf_quad_regs u_regs (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (cfg_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .apply_clk     (apply_clk),
    .test_mode     (test_mode),
    .quad_id       (quad_id),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .clamps        (clamps),
    .weight        (weight)
  );

  // SCAN
  // Chains are inserted and stitched after synthesis.
  assign scan_out = '0;

endmodule
