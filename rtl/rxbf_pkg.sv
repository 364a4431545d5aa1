// Shared sizes, register addresses and reset values of the beamformer.
package rxbf_pkg;

  // ARRAY AND RECORD
  localparam int TAPS = 6;                         // tap window depth, 6 to 10
  localparam int WHOLE_W = $clog2(TAPS);           // whole-sample delay field
  localparam int SAMPLE_W = 12;
  localparam int CHANNELS = 16;                    // per partition
  localparam int ROWS = 512;                       // record rows per pulse
  localparam int BEAMS = 16;
  localparam int GATES = 8;
  localparam int BEATS = 4;                        // stream beats per row

  // DATAPATH WIDTHS
  localparam int SLOPE_W = 8;                      // 1/128 sample per half pitch
  localparam int OFFSET_W = 6;                     // quadrant row offset, signed
  localparam int INTERP_W = 15;                    // sample with three fraction bits
  localparam int PRODUCT_W = 23;                   // times an 8-bit weight
  localparam int PSUM_W = 27;                      // partial beam
  localparam int BEAM_W = 29;                      // sum of four partials
  localparam int DEMOD_W = 30;                     // after the carrier multiply
  localparam int GATE_ACC_W = 39;                  // 512 demodulated samples
  localparam int Z_W = 16;                         // scaled gate result, I or Q
  localparam int CORR_W = 32;                      // R0 and each half of R1
  localparam int CORR_SHIFT = 5;                   // product scaling for 16 pulses
  localparam int MAX_ENSEMBLE = 16;

  // SCAN
  localparam int QUAD_CHAINS = 4;                  // three clk_core, one clk_cfg
  localparam int TOP_CHAINS = 6;                   // four clk_core, one clk_sys, one clk_cfg

  // REGISTER RING
  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;

  // top node
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_ENS_LEN = 8'h01;
  localparam logic [7:0] REG_SET_POS = 8'h02;
  localparam logic [7:0] REG_PHASE_INC = 8'h03;
  localparam logic [7:0] REG_GATE_SHIFT = 8'h04;
  localparam logic [7:0] REG_SCORE_MASK = 8'h05;
  localparam logic [7:0] REG_THRESH_LO = 8'h06;
  localparam logic [7:0] REG_THRESH_HI = 8'h07;
  localparam logic [7:0] REG_SLOPE_X = 8'h08;      // 8 entries
  localparam logic [7:0] REG_SLOPE_Y = 8'h10;      // 8 entries
  localparam logic [7:0] REG_GATE_START = 8'h18;   // 8 entries
  localparam logic [7:0] REG_GATE_LEN = 8'h20;     // 8 entries
  localparam logic [7:0] REG_COMMIT_STATUS = 8'h30;
  localparam logic [7:0] REG_DROPPED = 8'h31;
  localparam logic [7:0] REG_SKIPPED = 8'h32;
  localparam logic [7:0] REG_FRAMES = 8'h33;
  localparam logic [7:0] REG_REPLAY_CYCLES = 8'h34;
  localparam logic [7:0] REG_PULSE_CYCLES = 8'h35;
  localparam logic [7:0] REG_REFUSED = 8'h36;
  localparam logic [7:0] REG_SEARCH = 8'h37;

  // partition node
  localparam logic [7:0] REG_WEIGHT = 8'h00;       // 16 entries
  localparam logic [7:0] REG_CLAMPS = 8'h31;
  localparam logic [7:0] REG_QUAD_ID = 8'h32;

  // RESET VALUES
  localparam logic [15:0] DEFAULT_PHASE_INC = 16'd16384;   // 2 MHz at 8 MSPS
  localparam logic [4:0] DEFAULT_ENS_LEN = 5'd8;
  localparam logic [4:0] DEFAULT_GATE_SHIFT = 5'd16;
  localparam logic [2:0] DEFAULT_SET_X = 3'd2;
  localparam logic [2:0] DEFAULT_SET_Y = 3'd2;
  localparam logic [7:0] DEFAULT_WEIGHT = 8'd255;

  // ACTIVE CONFIGURATION OF THE TOP
  typedef struct packed {
    logic                                 replay;         // CTRL bit 0
    logic                                 search;         // CTRL bit 1
    logic                                 load_set;       // CTRL bit 2
    logic [4:0]                           ens_len;
    logic [2:0]                           set_x;
    logic [2:0]                           set_y;
    logic [15:0]                          phase_inc;
    logic [4:0]                           gate_shift;
    logic [GATES-1:0]                     score_mask;
    logic [31:0]                          threshold;
    logic [7:0][SLOPE_W-1:0]              slope_x;
    logic [7:0][SLOPE_W-1:0]              slope_y;
    logic [GATES-1:0][8:0]                gate_start;
    logic [GATES-1:0][9:0]                gate_len;
  } top_cfg_t;

  // CORE COUNTERS SHOWN IN THE STATUS REGISTERS
  typedef struct packed {
    logic [15:0] dropped;
    logic [15:0] skipped;
    logic [15:0] frames;
    logic [15:0] replay_cycles;
    logic [15:0] pulse_cycles;
    logic [2:0]  set_x;
    logic [2:0]  set_y;
    logic [3:0]  best_beam;
    logic        sweep;
  } top_status_t;

  // default steering grid, uniform in sine out to the window's edge
  function automatic logic signed [SLOPE_W-1:0] default_slope(input int index);
    int edge_table [5][8] = '{
      '{-37, -27, -16, -5, 5, 16, 27, 37},          // 6 taps, 17 degrees
      '{-50, -36, -21, -7, 7, 21, 36, 50},          // 7 taps, 23 degrees
      '{-54, -39, -23, -8, 8, 23, 39, 54},          // 8 taps, 25 degrees
      '{-54, -39, -23, -8, 8, 23, 39, 54},          // 9 taps, 25 degrees
      '{-54, -39, -23, -8, 8, 23, 39, 54}           // 10 taps, 25 degrees
    };
    return SLOPE_W'(edge_table[TAPS-6][index]);
  endfunction

endpackage
