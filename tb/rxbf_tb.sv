`timescale 1ns/1ps

module rxbf_tb;

  // REGISTER MAP
  localparam int NODE_TOP = 0;
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_NONE = 3;

  localparam int CTRL = 'h00;
  localparam int ENS_LEN = 'h01;
  localparam int SET_POS = 'h02;
  localparam int PHASE_INC = 'h03;
  localparam int GATE_SHIFT = 'h04;
  localparam int SCORE_MASK = 'h05;
  localparam int THRESH_LO = 'h06;
  localparam int THRESH_HI = 'h07;
  localparam int SLOPE_X = 'h08;
  localparam int SLOPE_Y = 'h10;
  localparam int GATE_START = 'h18;
  localparam int GATE_LEN = 'h20;
  localparam int COMMIT_STATUS = 'h30;
  localparam int DROPPED = 'h31;
  localparam int SKIPPED = 'h32;
  localparam int FRAMES = 'h33;
  localparam int REPLAY_CYCLES = 'h34;
  localparam int PULSE_CYCLES = 'h35;
  localparam int REFUSED = 'h36;
  localparam int SEARCH = 'h37;
  localparam int WEIGHT = 'h00;
  localparam int CLAMPS = 'h31;
  localparam int QUAD_ID = 'h32;

  localparam int ROWS = 512;
  localparam int INSTANT = 15;                   // core cycles per sample instant
  localparam int FRAME_WORDS = 257;
  localparam int MAX_FRAMES = 16;
  localparam int RING_MAX = 160;
  localparam int ERROR_LIMIT = 40;

  // SCENARIO TABLE
  // model/gen_cases.py holds the same values and writes the expected results from them.
  typedef struct {
    bit constant;
    int value;
    int amplitude;
    int doppler;
    int gx;
    int gy;
    int seed;
  } stimulus_t;

  typedef struct {
    int ctrl;
    int ens_len;
    int column;
    int row;
    int phase_inc;
    int gate_shift;
    int score_mask;
    longint threshold;
    int slopes;
    int gates;
    int weights;
  } config_t;

  function automatic stimulus_t stimulus_of(int index);
    case (index)
      0: return '{0, 0, 900, 24, 5, -16, 5};          // near, echo from grid (3, 5)
      1: return '{0, 0, 1500, -16, -27, -5, 11};      // corner, echo from grid (6, 4)
      2: return '{0, 0, 300, 40, -5, 5, 3};           // faint
      3: return '{1, 2047, 0, 0, 0, 0, 0};            // full scale high
      4: return '{1, -2048, 0, 0, 0, 0, 0};           // full scale low
      5: return '{0, 0, 1800, 9, 16, 16, 17};         // tracked, echo from grid (2, 2)
      default: return '{1, 0, 0, 0, 0, 0, 0};         // silence
    endcase
  endfunction

  function automatic int slope_of(int table_index, int axis, int i);
    int standard [8] = '{-37, -27, -16, -5, 5, 16, 27, 37};      // 6 taps, 17 degrees
    int narrow_x [8] = '{-33, -24, -14, -5, 5, 14, 24, 33};      // 15 degrees
    int narrow_y [8] = '{-29, -21, -12, -4, 4, 12, 21, 29};      // 13 degrees
    int wide [8] = '{-54, -39, -23, -8, 8, 23, 39, 54};          // 25 degrees, clamps at 6 taps
    if (table_index == 0) return standard[i];
    if (table_index == 1) return axis == 0 ? narrow_x[i] : narrow_y[i];
    if (table_index == 3) return axis == 0 ? -narrow_x[i] : -narrow_y[i];
    return wide[i];
  endfunction

  function automatic int gate_start_of(int table_index, int g);
    int mixed [8] = '{3, 10, 50, 114, 214, 230, 300, 440};
    int to_end [8] = '{5, 45, 105, 170, 270, 280, 340, 470};
    case (table_index)
      0: return 64 * g;
      1: return 100 + 4 * g;
      2: return mixed[g];
      3: return 480 + 4 * g;
      default: return to_end[g];
    endcase
  endfunction

  function automatic int gate_len_of(int table_index, int g);
    int mixed [8] = '{4, 40, 64, 100, 8, 60, 128, 50};
    int to_end [8] = '{40, 60, 64, 100, 8, 60, 128, 42};
    case (table_index)
      0: return 64;
      2: return mixed[g];
      4: return to_end[g];
      default: return 4;
    endcase
  endfunction

  function automatic int weight_of(int table_index, int q, int j);
    case (table_index)
      0: return 255;
      1: return (37 * j + 101 * q + 13) & 255;
      default: return (64 * q + 16 * j + 15) & 255;
    endcase
  endfunction

  // ctrl, ens_len, set column, set row, phase_inc, gate_shift, score_mask,
  // threshold, slopes, gates, weights
  function automatic config_t config_of(int index);
    case (index)
      0: return '{'b101, 4, 2, 2, 16384, 17, 'hFF, 0, 0, 0, 1};           // workload, first ensemble
      1: return '{'b101, 4, 4, 3, 16384, 18, 'h3C, 0, 0, 4, 2};           // workload, corner set
      2: return '{'b100, 4, 4, 3, 16384, 18, 'h3C, 0, 0, 4, 2};           // workload, replay off
      3: return '{'b101, 1, 2, 2, 16384, 17, 'hFF, 0, 0, 0, 0};           // single pulse
      4: return '{'b101, 1, 1, 3, 12000, 18, 'hF0, 0, 3, 2, 1};           // single pulse, second set
      5: return '{'b101, 2, 2, 2, 16384, 17, 'hFF, 0, 0, 0, 1};           // pairs
      6: return '{'b101, 2, 4, 0, 20000, 16, 'h0F, 0, 2, 2, 2};           // pairs, second set, clamping
      7: return '{'b101, 4, 3, 1, 16384, 17, 'hFF, 0, 0, 2, 1};           // early triggers
      8: return '{'b111, 1, 4, 0, 16384, 18, 'hFF, 'hFFFFFFFF, 0, 0, 0};  // search, sweeping
      9: return '{'b011, 1, 0, 0, 16384, 18, 'hFF, 1000, 0, 0, 0};        // search, tracking
      10: return '{'b101, 2, 2, 2, 0, 19, 'hFF, 0, 0, 2, 0};              // full scale, long gates saturate
      11: return '{'b101, 2, 4, 3, 16384, 10, 'hFF, 0, 1, 1, 1};          // 4-row gates
      12: return '{'b101, 4, 1, 2, 8192, 18, 'hFF, 0, 0, 3, 2};           // first beat
      13: return '{'b101, 1, 3, 2, 14000, 17, 'hFF, 0, 0, 0, 2};          // single pulse, abandoned
      15: return '{'b111, 1, 1, 3, 16384, 18, 'hFF, 'hFFFFFFFF, 0, 0, 0};  // search, set loaded at (1, 3)
      16: return '{'b101, 1, 3, 4, 16384, 17, 'hFF, 0, 0, 0, 1};           // far tap of the last pair
      default: return '{'b101, 2, 2, 2, 14000, 0, 'hFF, 0, 0, 2, 0};      // silence, every bit of the gate sums
    endcase
  endfunction

  // expected frames of each run, and what a reset may do to each frame
  localparam int KEEP = 0;                       // must arrive whole at the first try
  localparam int RESEND = 1;                     // may be cut once, then comes again whole
  localparam int DROP = 2;                       // cut once and never completed

  function automatic int frames_of(string name);
    case (name)
      "workload": return 2;
      "reset_core": return 2;
      "reset_sys": return 3;
      "reset_cfg": return 4;
      "ring": return 2;
      "backpressure": return 3;
      "fullscale": return 2;
      "gates4": return 2;
      "search": return 6;
      "meet": return 16;
      "idle": return 0;
      default: return 1;
    endcase
  endfunction

  // PORTS
  logic        clk_core;
  logic        clk_sys;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_sys_n;
  logic        rst_cfg_n;
  logic [47:0] smp_q0_data;
  logic [47:0] smp_q1_data;
  logic [47:0] smp_q2_data;
  logic [47:0] smp_q3_data;
  logic        smp_q0_valid;
  logic        smp_q1_valid;
  logic        smp_q2_valid;
  logic        smp_q3_valid;
  logic        pulse_trig;
  logic [95:0] raw_in_data;
  logic        raw_in_valid;
  logic [95:0] raw_out_data;
  logic        raw_out_valid;
  logic [63:0] res_data;
  logic        res_first;
  logic        res_valid;
  logic        res_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  rxbf dut (
    .clk_core(clk_core),
    .clk_sys(clk_sys),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_sys_n(rst_sys_n),
    .rst_cfg_n(rst_cfg_n),
    .smp_q0_data(smp_q0_data),
    .smp_q1_data(smp_q1_data),
    .smp_q2_data(smp_q2_data),
    .smp_q3_data(smp_q3_data),
    .smp_q0_valid(smp_q0_valid),
    .smp_q1_valid(smp_q1_valid),
    .smp_q2_valid(smp_q2_valid),
    .smp_q3_valid(smp_q3_valid),
    .pulse_trig(pulse_trig),
    .raw_in_data(raw_in_data),
    .raw_in_valid(raw_in_valid),
    .raw_out_data(raw_out_data),
    .raw_out_valid(raw_out_valid),
    .res_data(res_data),
    .res_first(res_first),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test;
  real core_period;
  real sys_period;
  real cfg_period;
  int errors;
  bit checks_on;                                 // the initial reset has been released
  bit x_checks_on;                               // the initial reset has acted
  logic signed [11:0] sine [256];
  logic [63:0] expect_words [MAX_FRAMES * FRAME_WORDS + 1];
  logic [15:0] expect_status [8];
  int expect_count;
  int abandon_rule [MAX_FRAMES];
  int abandon_expected;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopped at the limit", errors);
      $error("bench failed");
      $finish;
    end
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // STIMULUS
  function automatic int sample_of(int index, int c, int r, int n, int p);
    stimulus_t s;
    int phase;
    int dither;
    int value;
    s = stimulus_of(index);
    if (s.constant) return s.value;
    phase = (64 * n + s.doppler * p + s.gx * c + s.gy * r + s.seed) & 255;
    dither = ((37 * c + 11 * r + 5 * n + 29 * p + s.seed) & 31) - 16;
    value = ((s.amplitude * int'(sine[phase])) >>> 11) + dither;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value;
  endfunction

  function automatic logic [47:0] beat_of(int index, int p, int quadrant, int n, int b);
    logic [47:0] data;
    int value;
    for (int i = 0; i < 4; i++) begin
      value = sample_of(index, 4 * (quadrant & 1) + i, 4 * (quadrant >> 1) + b, n, p);
      data[12 * i +: 12] = value[11:0];
    end
    return data;
  endfunction

  function automatic int beat_position(int pattern, int b);
    int adjacent [4] = '{0, 1, 2, 3};
    int even [4] = '{0, 4, 8, 12};
    int spread [4] = '{0, 5, 6, 14};
    int uneven [4] = '{0, 2, 3, 9};
    case (pattern)
      0: return adjacent[b];
      1: return even[b];
      2: return spread[b];
      default: return uneven[b];
    endcase
  endfunction

  // CLOCKS
  bit clocks_on = 1'b0;
  bit engines_on = 1'b0;

  function automatic real high_phase(real period);
    return $rtoi(period * 500.0) / 1000.0;
  endfunction

  initial begin
    wait (clocks_on);
    forever begin
      clk_core = 1'b1;
      #(high_phase(core_period));
      clk_core = 1'b0;
      #(core_period - high_phase(core_period));
    end
  end

  initial begin
    wait (clocks_on);
    #(3.1);
    forever begin
      clk_sys = 1'b1;
      #(high_phase(sys_period));
      clk_sys = 1'b0;
      #(sys_period - high_phase(sys_period));
    end
  end

  initial begin
    wait (clocks_on);
    #(7.7);
    forever begin
      clk_cfg = 1'b1;
      #(high_phase(cfg_period));
      clk_cfg = 1'b0;
      #(cfg_period - high_phase(cfg_period));
    end
  end

  // CORE DOMAIN
  longint core_cycle;
  bit pulse_armed;
  longint pulse_at;
  int pulse_stimulus;
  int pulse_number;
  int pulse_phase;
  int pulse_pattern;
  longint drop_at [4];
  longint burst_start;
  int burst_count;
  int burst_step;                                // cycles between two triggers of the burst
  realtime drop_times [$];                       // edges that sampled a dropped trigger
  realtime core_step_time;
  bit record_on;
  longint record_start;
  int record_stimulus;
  int record_number;
  int record_phase;
  int record_pattern;
  realtime record_end_time;
  int records_done;
  bit junk_on;
  bit raw_at_release;
  int unsigned core_random;
  longint core_release;                          // first cycle seen out of reset, -1 in reset

  // pass-through candidates that start taking inputs 0, 1 or 2 cycles after the release
  bit pass_alive [3];
  bit pass_valid [3][3];
  logic [95:0] pass_data [3][3];

  task automatic pass_reset();
    for (int k = 0; k < 3; k++) begin
      pass_alive[k] = 1'b1;
      for (int d = 0; d < 3; d++) begin
        pass_valid[k][d] = 1'b0;
        pass_data[k][d] = '0;
      end
    end
  endtask

  task automatic pass_check();
    bit any;
    any = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (pass_alive[k] && (raw_out_valid !== pass_valid[k][2] || raw_out_data !== pass_data[k][2]))
        pass_alive[k] = 1'b0;
      any |= pass_alive[k];
    end
    if (!any) begin
      fail($sformatf("pass-through: raw_out %b %h, expected %b %h", raw_out_valid, raw_out_data,
                     pass_valid[2][2], pass_data[2][2]));
      pass_alive[2] = 1'b1;
      pass_valid[2][2] = raw_out_valid;
      pass_data[2][2] = raw_out_data;
    end
  endtask

  task automatic pass_step(bit valid, logic [95:0] data);
    for (int k = 0; k < 3; k++) begin
      if (core_release >= 0 && core_cycle >= core_release + k) begin
        pass_valid[k][2] = pass_valid[k][1];
        pass_data[k][2] = pass_data[k][1];
        pass_valid[k][1] = pass_valid[k][0];
        pass_data[k][1] = pass_data[k][0];
        pass_valid[k][0] = valid;
        if (valid) pass_data[k][0] = data;
      end
    end
  endtask

  task automatic core_step();
    bit trigger;
    bit fired;
    bit beat_valid;
    logic [47:0] beat [4];
    logic [95:0] raw_data;
    bit raw_valid;
    longint offset;
    int n;
    int position;
    int found;

    core_cycle = core_cycle + 1;
    core_step_time = $realtime;

    // outputs of this cycle
    if (x_checks_on && $isunknown({raw_out_valid, scan_out}))
      fail($sformatf("raw_out_valid %b or scan_out %b unknown", raw_out_valid, scan_out));
    if (!rst_core_n) begin
      core_release = -1;
      pass_reset();
    end else begin
      if (core_release < 0) core_release = core_cycle;
      if (checks_on || test_mode) pass_check();
    end

    // trigger and record
    trigger = 1'b0;
    fired = 1'b0;
    if (pulse_armed && core_cycle == pulse_at) begin
      trigger = 1'b1;
      fired = 1'b1;
      pulse_armed = 1'b0;
      record_on = 1'b1;
      record_start = core_cycle;
      record_stimulus = pulse_stimulus;
      record_number = pulse_number;
      record_phase = pulse_phase;
      record_pattern = pulse_pattern;
    end
    for (int i = 0; i < 4; i++)
      if (drop_at[i] == core_cycle) trigger = 1'b1;
    if (core_cycle >= burst_start && core_cycle < burst_start + burst_step * burst_count &&
        (core_cycle - burst_start) % burst_step == 0)
      trigger = 1'b1;
    if (trigger && !fired)
      drop_times.push_back($realtime + core_period - high_phase(core_period));

    beat_valid = 1'b0;
    for (int k = 0; k < 4; k++) beat[k] = '0;
    if (record_on) begin
      offset = core_cycle - record_start - record_phase;
      if (offset >= 0) begin
        n = int'(offset / INSTANT);
        position = int'(offset % INSTANT);
        found = -1;
        for (int b = 0; b < 4; b++)
          if (beat_position(record_pattern, b) == position) found = b;
        if (found >= 0 && n < ROWS) begin
          beat_valid = 1'b1;
          for (int k = 0; k < 4; k++)
            beat[k] = beat_of(record_stimulus, record_number, k, n, found);
          if (n == ROWS - 1 && found == 3) begin
            record_on = 1'b0;
            record_end_time = $realtime;
            records_done++;
          end
        end
      end
    end else if (junk_on && rst_core_n && core_cycle % INSTANT < 4) begin
      beat_valid = 1'b1;
      for (int k = 0; k < 4; k++)
        beat[k] = {next_random(core_random), next_random(core_random)};
    end

    pulse_trig = trigger;
    smp_q0_valid = beat_valid;
    smp_q1_valid = beat_valid;
    smp_q2_valid = beat_valid;
    smp_q3_valid = beat_valid;
    smp_q0_data = beat[0];
    smp_q1_data = beat[1];
    smp_q2_data = beat[2];
    smp_q3_data = beat[3];

    // pass-through traffic
    raw_data = {next_random(core_random), next_random(core_random), next_random(core_random)};
    raw_valid = next_random(core_random) % 8 < 5;
    if (raw_at_release && rst_core_n && core_release == core_cycle) raw_valid = 1'b1;

    // Test mode opens every clock gate, so the data stages load in every cycle.
    if (test_mode) raw_valid = 1'b1;
    raw_in_valid = raw_valid;
    raw_in_data = raw_data;
    if (rst_core_n) pass_step(raw_valid, raw_data);
  endtask

  initial begin
    wait (engines_on);
    forever begin
      @(negedge clk_core);
      core_step();
    end
  end

  // RESULT PORT
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD = 3;                 // stop after hold_words words of a frame

  longint sys_cycle;
  int ready_mode;
  int hold_words;
  int unsigned sys_random;
  int frame_length;
  bit frame_open;
  bit need_header;
  int expect_index;
  int frames_whole;
  int frames_abandoned;
  int words_taken;
  realtime frame_end_time;
  bit held_valid;
  bit held_first;
  logic [63:0] held_data;
  int reset_events;
  int reset_events_seen;
  realtime reset_time;

  task automatic take_word();
    int expected_at;
    if (res_first) begin
      if (frame_open && frame_length > 0) begin
        frames_abandoned++;
        $display("note at %0.1f ns: frame %0d cut after %0d words", $realtime, expect_index,
                 frame_length);
        if (expect_index < expect_count) begin
          if (abandon_rule[expect_index] == KEEP)
            fail($sformatf("frame %0d was cut after %0d words", expect_index, frame_length));
          else if (abandon_rule[expect_index] == DROP)
            expect_index++;
        end
      end
      frame_open = 1'b1;
      frame_length = 0;
      need_header = 1'b0;
      $display("note at %0.1f ns: header %h", $realtime, res_data);
    end else if (need_header) begin
      fail("after a reset the result port went on without a header");
      need_header = 1'b0;
    end else if (!frame_open) begin
      fail($sformatf("word %h without a header", res_data));
      return;
    end
    if (expect_index >= expect_count) begin
      fail($sformatf("word %h beyond the %0d expected frames", res_data, expect_count));
    end else begin
      expected_at = expect_index * FRAME_WORDS + frame_length;
      if (res_data !== expect_words[expected_at])
        fail($sformatf("frame %0d word %0d: got %h, expected %h", expect_index, frame_length,
                       res_data, expect_words[expected_at]));
    end
    words_taken++;
    frame_length++;
    if (frame_length == FRAME_WORDS) begin
      frame_open = 1'b0;
      frame_length = 0;
      frames_whole++;
      expect_index++;
      frame_end_time = $realtime;
    end
  endtask

  task automatic sys_step();
    bit ready;
    bit in_reset;
    bit reset_seen;

    sys_cycle = sys_cycle + 1;
    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = next_random(sys_random) % 8 < 3;
      default: ready = !(frame_open && frame_length >= hold_words);
    endcase

    in_reset = !rst_sys_n || !rst_core_n;
    reset_seen = in_reset || reset_events != reset_events_seen;
    reset_events_seen = reset_events;
    if (reset_seen) need_header = 1'b1;

    if (x_checks_on && $isunknown({res_valid, res_first}))
      fail($sformatf("res_valid %b or res_first %b unknown", res_valid, res_first));
    if (checks_on) begin
      if (in_reset && $realtime - reset_time > 1.0 && res_valid === 1'b1)
        fail("res_valid high while a reset is asserted");
      if (held_valid && !reset_seen &&
          (res_valid !== 1'b1 || res_first !== held_first || res_data !== held_data))
        fail($sformatf("a waiting word changed: %b %b %h after %b %h", res_valid, res_first,
                       res_data, held_first, held_data));
      if (!in_reset && res_valid === 1'b1 && ready) take_word();
    end
    held_valid = checks_on && !in_reset && res_valid === 1'b1 && !ready;
    held_first = res_first;
    held_data = res_data;
    res_ready = ready;
  endtask

  initial begin
    wait (engines_on);
    forever begin
      @(negedge clk_sys);
      sys_step();
    end
  end

  // REGISTER RING
  longint cfg_cycle;
  logic [7:0] ring_tx [RING_MAX][4];
  int ring_tx_gap [RING_MAX];
  logic [7:0] ring_rx [RING_MAX][4];
  bit ring_rx_valid [RING_MAX][4];
  longint ring_sent [RING_MAX];
  realtime ring_sent_time [RING_MAX];
  int ring_count;
  bit ring_busy;
  bit ring_started;
  bit ring_on_release;                           // hold the batch until rst_cfg_n is seen high
  bit ring_lenient;                              // frames may be lost to a reset
  int ring_index;
  int ring_byte;
  int ring_gap_left;
  bit ring_hist_valid [16];
  bit ring_hist_maybe [16];

  task automatic ring_step();
    bit valid;
    logic [7:0] data;
    int slot;
    longint age;

    cfg_cycle = cfg_cycle + 1;

    // outputs of this cycle
    if (x_checks_on && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (!rst_cfg_n)
      for (int i = 0; i < 16; i++) ring_hist_maybe[i] = 1'b1;
    slot = int'((cfg_cycle - 6) % 16);
    if (checks_on && cfg_cycle > 6 && !ring_hist_maybe[slot] && ring_out_valid !== ring_hist_valid[slot])
      fail($sformatf("ring_out_valid %b six cycles after ring_in_valid %b", ring_out_valid,
                     ring_hist_valid[slot]));
    if (ring_started) begin
      for (int i = 0; i < ring_index + 1 && i < ring_count; i++) begin
        age = cfg_cycle - ring_sent[i] - 6;
        if (ring_sent[i] >= 0 && age >= 0 && age < 4) begin
          ring_rx[i][age] = ring_out_data;
          ring_rx_valid[i][age] = ring_out_valid === 1'b1;
        end
      end
    end

    // inputs of this cycle
    valid = 1'b0;
    data = '0;
    if (ring_busy && !ring_started && (!ring_on_release || rst_cfg_n)) begin
      ring_started = 1'b1;
      ring_index = 0;
      ring_byte = 0;
      ring_gap_left = ring_tx_gap[0];
      for (int i = 0; i < ring_count; i++) begin
        ring_sent[i] = -1;
        for (int b = 0; b < 4; b++) ring_rx_valid[i][b] = 1'b0;
      end
    end
    if (ring_started && ring_index < ring_count) begin
      if (ring_gap_left > 0) begin
        ring_gap_left--;
      end else begin
        if (ring_byte == 0) begin
          ring_sent[ring_index] = cfg_cycle;
          ring_sent_time[ring_index] = $realtime;
        end
        valid = 1'b1;
        data = ring_tx[ring_index][ring_byte];
        ring_byte++;
        if (ring_byte == 4) begin
          ring_byte = 0;
          ring_index++;
          if (ring_index < ring_count) ring_gap_left = ring_tx_gap[ring_index];
        end
      end
    end else if (ring_started && cfg_cycle >= ring_sent[ring_count - 1] + 10) begin
      ring_started = 1'b0;
      ring_busy = 1'b0;
    end
    ring_in_valid = valid;
    ring_in_data = data;
    slot = int'(cfg_cycle % 16);
    ring_hist_valid[slot] = valid;
    ring_hist_maybe[slot] = !rst_cfg_n || ring_lenient;
  endtask

  initial begin
    wait (engines_on);
    forever begin
      @(negedge clk_cfg);
      ring_step();
    end
  end

  // RING ACCESS
  int mirror_top [64];
  int mirror_quad [4][16];

  function automatic int reset_value(int node, int address);
    if (node == 0) begin
      if (address == CTRL) return 1;
      if (address == ENS_LEN) return 8;
      if (address == SET_POS) return 'h22;
      if (address == PHASE_INC) return 16384;
      if (address == GATE_SHIFT) return 16;
      if (address == SCORE_MASK) return 'hFF;
      if (address >= SLOPE_X && address < SLOPE_X + 8) return slope_of(0, 0, address - SLOPE_X) & 'hFF;
      if (address >= SLOPE_Y && address < SLOPE_Y + 8) return slope_of(0, 1, address - SLOPE_Y) & 'hFF;
      if (address >= GATE_START && address < GATE_START + 8) return 64 * (address - GATE_START);
      if (address >= GATE_LEN && address < GATE_LEN + 8) return 64;
      if (address == SEARCH) return 'h22;
      return 0;
    end
    if (address < 16) return 255;
    if (address == QUAD_ID) return node - 1;
    return 0;
  endfunction

  function automatic int field_mask(int node, int address);
    if (node == 0) begin
      if (address == CTRL) return 'h7;
      if (address == ENS_LEN || address == GATE_SHIFT) return 'h1F;
      if (address == SET_POS) return 'h77;
      if (address == SCORE_MASK) return 'hFF;
      if (address >= SLOPE_X && address < GATE_START) return 'hFF;
      if (address >= GATE_START && address < GATE_LEN) return 'h1FF;
      if (address >= GATE_LEN && address < GATE_LEN + 8) return 'h3FF;
      if (address < 'h28) return 'hFFFF;
      return 0;
    end
    return address < 16 ? 'hFF : 0;
  endfunction

  task automatic mirror_reset();
    for (int a = 0; a < 64; a++) mirror_top[a] = reset_value(0, a);
    for (int q = 0; q < 4; q++)
      for (int j = 0; j < 16; j++) mirror_quad[q][j] = 255;
  endtask

  task automatic ring_clear();
    ring_count = 0;
    ring_on_release = 1'b0;
    ring_lenient = 1'b0;
  endtask

  task automatic ring_add(int node, int op, int address, int data, int gap = 1, int flags = 0);
    ring_tx[ring_count][0] = {node[2:0], op[1:0], 1'b0, flags[1:0]};
    ring_tx[ring_count][1] = address[7:0];
    ring_tx[ring_count][2] = data[15:8];
    ring_tx[ring_count][3] = data[7:0];
    ring_tx_gap[ring_count] = gap;
    ring_count++;
  endtask

  function automatic bit ring_whole(int i);
    return ring_rx_valid[i][0] && ring_rx_valid[i][1] && ring_rx_valid[i][2] && ring_rx_valid[i][3];
  endfunction

  function automatic int ring_value(int i);
    return {ring_rx[i][2], ring_rx[i][3]};
  endfunction

  task automatic ring_run();
    ring_busy = 1'b1;
    wait (!ring_busy);
    for (int i = 0; i < ring_count; i++) begin
      if (!ring_whole(i)) begin
        if (!ring_lenient)
          fail($sformatf("ring frame %h %h came back incomplete (%b%b%b%b)", ring_tx[i][0],
                         ring_tx[i][1], ring_rx_valid[i][0], ring_rx_valid[i][1],
                         ring_rx_valid[i][2], ring_rx_valid[i][3]));
      end else if (ring_rx[i][0][7:2] !== ring_tx[i][0][7:2] || ring_rx[i][1] !== ring_tx[i][1]) begin
        fail($sformatf("ring frame %h %h came back with node, operation or address changed: %h %h",
                       ring_tx[i][0], ring_tx[i][1], ring_rx[i][0], ring_rx[i][1]));
      end
    end
    ring_on_release = 1'b0;
  endtask

  task automatic ring_expect(int i, bit done, bit refused, string what);
    if (!ring_whole(i)) return;
    if (ring_rx[i][0][0] !== done || ring_rx[i][0][1] !== refused)
      fail($sformatf("%s: done %b refused %b, expected %b %b", what, ring_rx[i][0][0],
                     ring_rx[i][0][1], done, refused));
  endtask

  task automatic reg_read(int node, int address, output int value);
    ring_clear();
    ring_add(node, OP_READ, address, 0);
    ring_run();
    ring_expect(0, 1'b1, 1'b0, $sformatf("read of node %0d register %02h", node, address));
    value = ring_value(0);
  endtask

  task automatic check_reg(int node, int address, int expected, string what);
    int value;
    reg_read(node, address, value);
    if (value !== expected)
      fail($sformatf("%s: node %0d register %02h reads %04h, expected %04h", what, node, address,
                     value, expected));
  endtask

  task automatic reg_write(int node, int address, int data, bit refused = 1'b0);
    ring_clear();
    ring_add(node, OP_WRITE, address, data);
    ring_run();
    ring_expect(0, !refused, refused, $sformatf("write of node %0d register %02h", node, address));
    if (!refused && node == 0 && address < 64) mirror_top[address] = data & field_mask(0, address);
    if (!refused && node > 0 && address < 16) mirror_quad[node - 1][address] = data & 'hFF;
  endtask

  task automatic commit(bit refused = 1'b0);
    ring_clear();
    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    ring_run();
    ring_expect(0, !refused, refused, "commit");
  endtask

  // The top's pending bit must fall within eight cycles after the commit's last byte left.
  task automatic check_pending_falls(longint commit_sent);
    int value;
    while (cfg_cycle < commit_sent + 3 + 6 + 7) @(negedge clk_cfg);
    reg_read(NODE_TOP, COMMIT_STATUS, value);
    if ((value & 1) != 0)
      fail($sformatf("COMMIT_STATUS %04h eight cycles after the commit left the ring", value));
  endtask

  function automatic int top_value(config_t c, int address);
    if (address == CTRL) return c.ctrl;
    if (address == ENS_LEN) return c.ens_len;
    if (address == SET_POS) return c.column | c.row << 4;
    if (address == PHASE_INC) return c.phase_inc;
    if (address == GATE_SHIFT) return c.gate_shift;
    if (address == SCORE_MASK) return c.score_mask;
    if (address == THRESH_LO) return int'(c.threshold & 'hFFFF);
    if (address == THRESH_HI) return int'(c.threshold >> 16 & 'hFFFF);
    if (address < SLOPE_Y) return slope_of(c.slopes, 0, address - SLOPE_X) & 'hFF;
    if (address < GATE_START) return slope_of(c.slopes, 1, address - SLOPE_Y) & 'hFF;
    if (address < GATE_LEN) return gate_start_of(c.gates, address - GATE_START);
    return gate_len_of(c.gates, address - GATE_LEN);
  endfunction

  // Writes only the shadows that differ from the bench's copy, in one burst, with a commit
  // one idle cycle behind the last write when asked.
  task automatic write_config(int index, bit then_commit = 1'b0);
    config_t c;
    int node [RING_MAX];
    int address [RING_MAX];
    int value [RING_MAX];
    int count;
    c = config_of(index);
    count = 0;
    ring_clear();
    for (int a = 0; a < 'h28; a++)
      if (top_value(c, a) != mirror_top[a]) begin
        node[count] = 0;
        address[count] = a;
        value[count] = top_value(c, a);
        ring_add(0, OP_WRITE, a, value[count]);
        count++;
      end
    for (int q = 0; q < 4; q++)
      for (int j = 0; j < 16; j++)
        if (weight_of(c.weights, q, j) != mirror_quad[q][j]) begin
          node[count] = q + 1;
          address[count] = j;
          value[count] = weight_of(c.weights, q, j);
          ring_add(q + 1, OP_WRITE, j, value[count]);
          count++;
        end
    if (then_commit) ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    if (ring_count == 0) return;
    ring_run();
    for (int i = 0; i < count; i++) begin
      ring_expect(i, 1'b1, 1'b0, $sformatf("configuration %0d write of node %0d register %02h",
                                           index, node[i], address[i]));
      if (node[i] == 0) mirror_top[address[i]] = value[i];
      else mirror_quad[node[i] - 1][address[i]] = value[i];
    end
    if (then_commit) ring_expect(count, 1'b1, 1'b0, "commit right behind the writes");
  endtask

  task automatic apply_config(int index);
    write_config(index);
    commit();
    check_pending_falls(ring_sent[0]);
  endtask

  // PULSES
  longint pulse_cycles;                          // N, from PULSE_CYCLES
  longint last_trigger;
  realtime last_trigger_time;
  int pulses_fired;

  task automatic wait_core(longint cycle);
    while (core_cycle < cycle) @(negedge clk_core);
  endtask

  task automatic wait_ns(real span);
    #(span);
  endtask

  // Fires an accepted trigger with its record no earlier than cycle at.
  task automatic fire(int index, int number, longint at, int phase = 2, int pattern = 0);
    if (at < core_cycle + 3) at = core_cycle + 3;
    pulse_stimulus = index;
    pulse_number = number;
    pulse_phase = phase;
    pulse_pattern = pattern;
    pulse_at = at;
    pulse_armed = 1'b1;
    wait (!pulse_armed);
    last_trigger = at;
    last_trigger_time = $realtime;
    pulses_fired++;
  endtask

  // the earliest accepted trigger after the last one, with a margin
  function automatic longint next_slot(int margin = 0);
    return last_trigger + pulse_cycles + margin;
  endfunction

  task automatic learn_pulse_cycles();
    int value;
    value = 0;
    repeat (200) begin
      reg_read(NODE_TOP, PULSE_CYCLES, value);
      if (value != 0) break;
      wait_ns(2000.0);
    end
    if (value == 0) fail("PULSE_CYCLES stayed zero after the first pulse");
    pulse_cycles = value;
    $display("note: PULSE_CYCLES %0d", value);
  endtask

  task automatic drop(int slot, longint at);
    drop_at[slot] = at;
  endtask

  task automatic drop_burst(longint at, int count, int step = 2);
    burst_start = at;
    burst_count = count;
    burst_step = step;
  endtask

  // Counts a frame that a reset may drop as arrived once it has been cut.
  task automatic wait_frames(int count, real limit_ns = 400000.0);
    realtime start;
    start = $realtime;
    while (expect_index < count && $realtime - start < limit_ns) wait_ns(1000.0);
    if (expect_index < count) fail($sformatf("%0d of %0d frames arrived", expect_index, count));
  endtask

  // RESETS
  task automatic assert_reset(int domain);
    if (domain < 2) begin
      reset_time = $realtime;
      reset_events++;
    end
    case (domain)
      0: rst_core_n = 1'b0;
      1: rst_sys_n = 1'b0;
      default: rst_cfg_n = 1'b0;
    endcase
  endtask

  // Releases one nanosecond before a falling edge, so that the bench drives the first
  // cycle after the release at that edge.
  task automatic release_reset(int domain);
    case (domain)
      0: begin
        @(posedge clk_core);
        #(high_phase(core_period) - 1.0);
        rst_core_n = 1'b1;
      end
      1: begin
        @(posedge clk_sys);
        #(high_phase(sys_period) - 1.0);
        rst_sys_n = 1'b1;
      end
      default: begin
        @(posedge clk_cfg);
        #(high_phase(cfg_period) - 1.0);
        rst_cfg_n = 1'b1;
      end
    endcase
  endtask

  // In test mode the reset pins act directly, so the pass-through takes the first cycle
  // after the release.
  task automatic start_run(bit in_test_mode = 1'b0);
    wait_ns(500.0);
    x_checks_on = 1'b1;

    // A partition's reset synchronizer can start low, so the fall of the pins gives its
    // flops no reset edge. Test mode opens every clock gate for a while so that the flops
    // behind them take the reset level at a clock edge, as the ungated flops do.
    test_mode = 1'b1;
    wait_ns(1000.0);
    test_mode = in_test_mode;
    wait_ns(500.0);
    release_reset(0);
    release_reset(1);
    release_reset(2);
    wait_ns(1000.0);
    if (in_test_mode && !pass_alive[0])
      fail("with test_mode high the pass-through missed the first cycle after the release");
    @(negedge clk_core);
    test_mode = 1'b0;
    checks_on = 1'b1;
    mirror_reset();
  endtask

  // FINAL CHECKS
  task automatic check_status(string what);
    int value;
    check_reg(NODE_TOP, DROPPED, expect_status[0], what);
    check_reg(NODE_TOP, SKIPPED, expect_status[1], what);
    check_reg(NODE_TOP, FRAMES, expect_status[2], what);
    check_reg(NODE_TOP, SEARCH, expect_status[3], what);
    for (int q = 0; q < 4; q++) check_reg(q + 1, CLAMPS, expect_status[4 + q], what);
    reg_read(NODE_TOP, COMMIT_STATUS, value);
    if ((value & 1) != 0) fail("COMMIT_STATUS.pending high at the end");
  endtask

  task automatic finish_run();
    wait_frames(expect_count);
    wait_ns(4000.0);
    check_status("final status");
    if (frame_open) fail($sformatf("frame %0d left open after %0d words", expect_index, frame_length));
    if (expect_index != expect_count)
      fail($sformatf("%0d frames completed, expected %0d", expect_index, expect_count));
    if (frames_abandoned != abandon_expected)
      fail($sformatf("%0d frames cut, expected %0d", frames_abandoned, abandon_expected));
    $display("FIGURE cycles %0d", core_cycle);
    $display("note: %0d pulses, %0d frames, %0d words taken, %0.1f us simulated", pulses_fired,
             frames_whole, words_taken, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    realtime full_start;
    realtime full_end;
    realtime idle_start;
    realtime idle_end;
    int replay;
    int value;

    ready_mode = READY_HIGH;
    junk_on = 1'b1;
    apply_config(0);
    fire(0, 0, 0);
    learn_pulse_cycles();
    fire(0, 1, next_slot());
    apply_config(1);
    fire(0, 2, next_slot());
    full_start = last_trigger_time;
    fire(0, 3, next_slot());
    ready_mode = READY_RANDOM;
    fire(1, 4, next_slot());
    fire(1, 5, next_slot());
    apply_config(2);
    fire(1, 6, next_slot());
    fire(1, 7, next_slot());
    reg_read(NODE_TOP, REPLAY_CYCLES, replay);
    reg_read(NODE_TOP, PULSE_CYCLES, value);
    wait_core(next_slot());
    full_end = $realtime;

    // recorded with replay off
    fire(1, 8, next_slot());
    wait_frames(2);
    idle_start = frame_end_time > last_trigger_time ? frame_end_time : last_trigger_time;
    wait (records_done == 9);
    idle_end = record_end_time;

    if (replay != 8192) fail($sformatf("REPLAY_CYCLES %0d, expected 8192", replay));
    if (value != pulse_cycles) fail($sformatf("PULSE_CYCLES went from %0d to %0d", pulse_cycles, value));
    if (value > 24000 || value <= replay)
      fail($sformatf("PULSE_CYCLES %0d outside %0d to 24000", value, replay));
    for (int q = 0; q < 4; q++) check_reg(q + 1, CLAMPS, 0, "corner set");
    $display("FIGURE replay_cycles %0d", replay);
    $display("FIGURE pulse_cycles %0d", value);
    $display("FIGURE full_start_ns %0.0f", full_start);
    $display("FIGURE full_end_ns %0.0f", full_end);
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);
  endtask

  task automatic test_early_trigger();
    int value;
    ready_mode = READY_HIGH;
    junk_on = 1'b1;
    apply_config(7);
    fire(0, 0, 0);
    drop(0, last_trigger + 2000);
    learn_pulse_cycles();
    fire(0, 1, next_slot());
    fire(0, 2, next_slot());
    drop(1, last_trigger + pulse_cycles - 1000);
    drop(2, last_trigger + pulse_cycles - 1);
    fire(0, 3, next_slot());
    if (last_trigger != drop_at[2] + 1) fail("the trigger after the late drop did not come at c0 + N");
    wait_frames(1);
    reg_read(NODE_TOP, PULSE_CYCLES, value);
    if (value != pulse_cycles) fail($sformatf("PULSE_CYCLES went from %0d to %0d", pulse_cycles, value));
    check_reg(NODE_TOP, DROPPED, 3, "three triggers dropped");
  endtask

  task automatic test_first_beat();
    ready_mode = READY_RANDOM;
    apply_config(12);
    fire(0, 0, 0, 0, 0);
    learn_pulse_cycles();
    fire(0, 1, next_slot(64), 5, 1);
    fire(0, 2, next_slot(64), 9, 2);
    fire(0, 3, next_slot(64), 14, 3);
  endtask

  task automatic test_fullscale();
    ready_mode = READY_HIGH;
    apply_config(10);
    fire(3, 0, 0, 1);
    learn_pulse_cycles();
    fire(4, 1, next_slot(), 1);

    // Silence gives zero in every bit with no gate shift. The 200 and 100 triggers dropped
    // meanwhile show as 255 in the header.
    apply_config(14);
    fire(6, 2, next_slot(), 1);
    drop_burst(last_trigger + 1000, 200);
    fire(6, 3, next_slot(), 1);
    drop_burst(last_trigger + 9000, 100);
    wait_frames(2);
    check_reg(NODE_TOP, DROPPED, 300, "300 triggers dropped");
  endtask

  task automatic test_gates4();
    ready_mode = READY_HIGH;
    apply_config(11);
    fire(1, 0, 0, 7, 1);
    learn_pulse_cycles();
    fire(0, 1, next_slot(), 7, 1);

    // At the set (3, 4) channel 13 of quadrant 0 steers beams 0 and 4 by 4 whole taps and a
    // fraction, so its last tap pair takes the far tap.
    apply_config(16);
    fire(0, 2, next_slot(), 7, 1);
  endtask

  task automatic test_search();
    ready_mode = READY_RANDOM;
    apply_config(8);
    fire(5, 0, 0);
    learn_pulse_cycles();
    for (int p = 1; p < 4; p++) fire(5, p, next_slot());
    apply_config(9);
    for (int p = 4; p < 6; p++) fire(5, p, next_slot());
  endtask

  // res_ready falls as ensemble A ends and rises in the middle of ensemble C, the first of
  // two pulses, which finds no free bank.
  task automatic test_backpressure();
    ready_mode = READY_HIGH;
    apply_config(3);
    fire(0, 0, 0);
    wait_core(last_trigger + 8000);
    ready_mode = READY_LOW;
    learn_pulse_cycles();
    fire(2, 1, next_slot());
    apply_config(5);
    fire(1, 2, next_slot());
    wait_core(last_trigger + pulse_cycles / 2);
    if (frames_whole != 0) fail("a frame passed while res_ready was low");
    ready_mode = READY_RANDOM;
    fire(1, 3, next_slot());
    fire(0, 4, next_slot());
    fire(0, 5, next_slot());
    wait_frames(3);
    check_reg(NODE_TOP, SKIPPED, 1, "one ensemble skipped");
  endtask

  task automatic test_reset_core();
    int value;
    abandon_rule[0] = DROP;
    abandon_expected = 1;
    ready_mode = READY_HOLD;
    hold_words = 100;
    apply_config(3);
    fire(0, 0, 0);
    learn_pulse_cycles();
    fire(2, 1, next_slot());
    fire(0, 2, next_slot());
    wait_core(last_trigger + pulse_cycles - 3000);
    if (frame_length != 100) fail($sformatf("frame 0 held at %0d words, not 100", frame_length));

    // in reset, with the consumer running
    @(negedge clk_core);
    #(2.7);
    assert_reset(0);
    ready_mode = READY_HIGH;
    wait_ns(500.0);
    reg_write(NODE_TOP, SCORE_MASK, 'h12, 1'b1);
    for (int q = 1; q <= 4; q++) reg_write(q, WEIGHT + 3, 'h34, 1'b1);
    commit(1'b1);
    check_reg(NODE_TOP, COMMIT_STATUS, 2, "commit refused in a core reset");
    check_reg(NODE_TOP, SCORE_MASK, mirror_top[SCORE_MASK], "write refused in a core reset");
    check_reg(NODE_TOP, REFUSED, 2, "refusals in a core reset");
    for (int q = 1; q <= 4; q++) begin
      check_reg(q, REFUSED, 1, "refusals in a core reset");
      check_reg(q, WEIGHT + 3, mirror_quad[q - 1][3], "weight after a write refused in a core reset");
    end
    raw_at_release = 1'b1;
    release_reset(0);
    wait_ns(3000.0);

    check_reg(NODE_TOP, FRAMES, 0, "FRAMES after a core reset");
    check_reg(NODE_TOP, SKIPPED, 0, "SKIPPED after a core reset");
    commit();
    check_pending_falls(ring_sent[0]);
    check_reg(NODE_TOP, COMMIT_STATUS, 0, "commit after a core reset");
    fire(1, 3, 0);
  endtask

  task automatic test_reset_sys();
    abandon_rule[0] = RESEND;
    abandon_rule[1] = RESEND;
    abandon_expected = 2;
    ready_mode = READY_HOLD;
    hold_words = 100;
    apply_config(3);
    fire(0, 0, 0);
    learn_pulse_cycles();
    fire(2, 1, next_slot());
    wait_core(last_trigger + pulse_cycles - 3000);
    if (frame_length != 100) fail($sformatf("frame 0 held at %0d words, not 100", frame_length));
    @(negedge clk_sys);
    #(3.1);
    assert_reset(1);
    wait_ns(2000.0);
    ready_mode = READY_HIGH;
    release_reset(1);
    fire(1, 2, next_slot());

    // The last seven words of frame 1 wait in the FIFO, so the core has sent the whole frame.
    wait_frames(1);
    hold_words = 250;
    ready_mode = READY_HOLD;
    while (!(frame_open && frame_length == 250)) wait_ns(200.0);
    wait_ns(2000.0);
    @(negedge clk_sys);
    #(3.1);
    assert_reset(1);
    wait_ns(2000.0);
    ready_mode = READY_HIGH;
    release_reset(1);
    wait_frames(3);
  endtask

  task automatic test_reset_cfg();
    longint commit_cycle;
    ready_mode = READY_RANDOM;
    junk_on = 1'b1;
    apply_config(3);
    fire(0, 0, 0);

    // a staged commit survives the reset
    apply_config(4);
    wait_ns(2000.0);
    assert_reset(2);
    wait_ns(1000.0);
    release_reset(2);
    wait_ns(1000.0);
    mirror_reset();
    check_reg(NODE_TOP, CTRL, 1, "CTRL after a cfg reset");
    check_reg(NODE_TOP, ENS_LEN, 8, "ENS_LEN after a cfg reset");
    check_reg(NODE_TOP, COMMIT_STATUS, 0, "COMMIT_STATUS after a cfg reset");
    check_reg(4, WEIGHT + 5, 255, "WEIGHT after a cfg reset");
    learn_pulse_cycles();
    fire(2, 1, next_slot());

    // a commit in flight when the reset asserts withdraws the staged one
    apply_config(3);
    write_config(13);
    ring_clear();
    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    ring_lenient = 1'b1;
    fork
      ring_run();
    join_none
    // The top has taken the frame up and the partitions are copying it.
    wait (ring_started && ring_sent[0] >= 0);
    commit_cycle = ring_sent[0];
    while (cfg_cycle < commit_cycle + 6) @(posedge clk_cfg);
    #(13.0);
    assert_reset(2);
    wait (!ring_busy);
    wait_ns(1000.0);

    // frames in the first and the sixth cycle after the release
    ring_clear();
    ring_add(NODE_TOP, OP_READ, COMMIT_STATUS, 0, 0);
    ring_add(NODE_TOP, OP_READ, COMMIT_STATUS, 0, 1);
    ring_on_release = 1'b1;
    ring_lenient = 1'b1;
    fork
      ring_run();
    join_none
    wait_ns(10.0);
    release_reset(2);
    wait (!ring_busy);
    wait_ns(10.0);
    if (ring_rx_valid[0][0] || ring_rx_valid[0][1] || ring_rx_valid[0][2] || ring_rx_valid[0][3])
      fail($sformatf("ring frame in the first cycle after the release came back (%b%b%b%b)",
                     ring_rx_valid[0][0], ring_rx_valid[0][1], ring_rx_valid[0][2],
                     ring_rx_valid[0][3]));
    if (!ring_whole(1)) fail("ring frame in the sixth cycle after the release was lost");
    ring_expect(1, 1'b1, 1'b0, "read in the sixth cycle after the release");
    if (ring_whole(1) && ring_value(1) != 0)
      fail($sformatf("COMMIT_STATUS %04h after an abandoned commit", ring_value(1)));
    mirror_reset();
    check_reg(NODE_TOP, REFUSED, 0, "REFUSED after a cfg reset");
    check_reg(1, COMMIT_STATUS, 0, "abandoned commit");
    fire(1, 2, next_slot());
    apply_config(3);
    fire(0, 3, next_slot());
  endtask

  task automatic read_table(string what, int node [], int address []);
    int value;
    ring_clear();
    foreach (node[i]) ring_add(node[i], OP_READ, address[i], 0);
    ring_run();
    foreach (node[i]) begin
      ring_expect(i, 1'b1, 1'b0, what);
      if (ring_value(i) !== reset_value(node[i], address[i]))
        fail($sformatf("%s: node %0d register %02h reads %04h, expected %04h", what, node[i],
                       address[i], ring_value(i), reset_value(node[i], address[i])));
    end
  endtask

  task automatic test_ring();
    int node [];
    int address [];
    int count;
    int value;
    int pattern;
    int refused;
    int other [7] = '{'h10, 'h30, 'h31, 'h32, 'h33, 'h36, 'h37};
    int bad_address [7] = '{ENS_LEN, ENS_LEN, SET_POS, SET_POS, GATE_LEN + 3, GATE_START + 7, GATE_START + 2};
    int bad_value [7] = '{0, 17, 'h25, 'h52, 2, 470, 100};
    bit quad_whole;
    logic [1:0] quad_flags;
    config_t c;

    ready_mode = READY_HIGH;

    // reset values of both levels, unmapped reads return zero
    count = 0;
    node = new [160];
    address = new [160];
    for (int a = 0; a < 'h40; a++) begin
      if (a < 'h29 || a == 'h2F || a >= 'h30 && a < 'h38 || a == 'h3F) begin
        node[count] = 0;
        address[count] = a;
        count++;
      end
    end
    node[count] = 0;
    address[count] = 'hFF;
    count++;
    for (int q = 0; q < 4; q++) begin
      for (int a = 0; a < 16; a++)
        if (q == 0 || q == 3 || a == q) begin
          node[count] = q + 1;
          address[count] = a;
          count++;
        end
      foreach (other[k]) begin
        node[count] = q + 1;
        address[count] = other[k];
        count++;
      end
    end
    node = new [count] (node);
    address = new [count] (address);
    read_table("reset value", node, address);

    // configuration 5 staged, and a commit refused while it is pending
    refused = 0;
    write_config(5);
    ring_clear();
    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    ring_run();
    ring_expect(0, 1'b1, 1'b0, "commit");
    ring_expect(1, 1'b0, 1'b1, "commit while pending");
    refused++;
    check_pending_falls(ring_sent[0]);
    check_reg(NODE_TOP, COMMIT_STATUS, 2, "after a commit refused while pending");
    check_reg(NODE_TOP, REFUSED, refused, "commit refused while pending");

    // ensemble A with configuration 5, staged 6 applied only at ensemble B
    fire(0, 0, 0);
    write_config(6);
    c = config_of(6);
    ring_clear();
    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    ring_add(NODE_TOP, OP_WRITE, PHASE_INC, 'h1234);
    ring_add(4, OP_WRITE, WEIGHT + 9, mirror_quad[3][9]);
    ring_run();
    ring_expect(0, 1'b1, 1'b0, "commit in mid-ensemble");
    ring_expect(1, 1'b0, 1'b1, "write of the top in the cycle after a commit");
    quad_whole = ring_whole(2);
    quad_flags = ring_rx[2][0][1:0];
    check_pending_falls(ring_sent[0]);
    if (quad_whole) begin
      $display("note: write of quadrant 3 in the cycle after a commit: done %b refused %b",
               quad_flags[0], quad_flags[1]);
      if (quad_flags == 2'b10) check_reg(4, REFUSED, 1, "refused write of quadrant 3");
      else check_reg(4, REFUSED, 0, "write of quadrant 3 after a commit");
    end
    refused++;
    check_reg(NODE_TOP, PHASE_INC, c.phase_inc, "shadow after a refused write");
    check_reg(NODE_TOP, REFUSED, refused, "write refused while pending");
    check_reg(NODE_TOP, COMMIT_STATUS, 0, "after the commit");
    learn_pulse_cycles();
    fire(0, 1, next_slot());

    // The rest runs during ensemble B, whose configuration is already applied.
    fire(1, 2, next_slot());
    // shadow writes read back through their field masks
    ring_clear();
    for (int a = 0; a < 'h28; a++) ring_add(0, OP_WRITE, a, (a * 'h1357 + 'h2468) & 'hFFFF);
    for (int j = 0; j < 16; j++) ring_add(2, OP_WRITE, j, j * 'h31 + 'h1207);
    ring_run();
    for (int i = 0; i < ring_count; i++) ring_expect(i, 1'b1, 1'b0, "shadow write");
    ring_clear();
    for (int a = 0; a < 'h28; a++) ring_add(0, OP_READ, a, 0);
    for (int j = 0; j < 16; j++) ring_add(2, OP_READ, j, 0);
    ring_run();
    for (int a = 0; a < 'h28; a++) begin
      ring_expect(a, 1'b1, 1'b0, "shadow read");
      if (ring_value(a) !== ((a * 'h1357 + 'h2468) & field_mask(0, a)))
        fail($sformatf("top register %02h reads %04h after writing %04h", a, ring_value(a),
                       (a * 'h1357 + 'h2468) & 'hFFFF));
      mirror_top[a] = (a * 'h1357 + 'h2468) & field_mask(0, a);
    end
    for (int j = 0; j < 16; j++) begin
      ring_expect('h28 + j, 1'b1, 1'b0, "weight read");
      if (ring_value('h28 + j) !== ((j * 'h31 + 'h1207) & 'hFF))
        fail($sformatf("quadrant 1 WEIGHT[%0d] reads %04h", j, ring_value('h28 + j)));
      mirror_quad[1][j] = (j * 'h31 + 'h1207) & 'hFF;
    end

    fire(1, 3, next_slot());

    // read-only and unmapped writes are refused and counted
    ring_clear();
    ring_add(0, OP_WRITE, COMMIT_STATUS, 'h0001);
    ring_add(0, OP_WRITE, FRAMES, 'h0055);
    ring_add(0, OP_WRITE, 'h2A, 'h0055);
    ring_add(3, OP_WRITE, QUAD_ID, 'h0003);
    ring_add(3, OP_WRITE, 'h20, 'h0003);
    ring_run();
    for (int i = 0; i < 5; i++) ring_expect(i, 1'b0, 1'b1, "write of a read-only or unmapped register");
    refused += 3;
    check_reg(NODE_TOP, REFUSED, refused, "refused writes at the top");
    check_reg(3, REFUSED, 2, "refused writes at quadrant 2");
    check_reg(3, QUAD_ID, 2, "QUAD_ID after a refused write");
    check_reg(NODE_TOP, FRAMES, 1, "FRAMES after a refused write");

    // frames that no node acts on pass unchanged
    ring_clear();
    ring_add(5, OP_READ, CTRL, 'hA5C3);
    ring_add(7, OP_WRITE, CTRL, 'h5A3C);
    ring_add(0, OP_NONE, ENS_LEN, 'h1234);
    ring_add(0, OP_READ, ENS_LEN, 'h4321, 1, 1);
    ring_add(1, OP_WRITE, WEIGHT, 'h0011, 1, 2);
    ring_add(0, OP_WRITE, ENS_LEN, 'h0003, 1, 1);
    ring_run();
    for (int i = 0; i < ring_count; i++)
      if (ring_whole(i) && (ring_rx[i][0] !== ring_tx[i][0] || ring_rx[i][2] !== ring_tx[i][2] ||
                            ring_rx[i][3] !== ring_tx[i][3]))
        fail($sformatf("frame %h %h %h %h was changed to %h %h %h %h", ring_tx[i][0], ring_tx[i][1],
                       ring_tx[i][2], ring_tx[i][3], ring_rx[i][0], ring_rx[i][1], ring_rx[i][2],
                       ring_rx[i][3]));
    check_reg(NODE_TOP, ENS_LEN, mirror_top[ENS_LEN], "ENS_LEN after frames for other nodes");
    check_reg(1, WEIGHT, mirror_quad[0][0], "WEIGHT after a frame marked refused");

    // commits refused for the shadows of the top
    write_config(5);
    for (int k = 0; k < 7; k++) begin
      value = mirror_top[bad_address[k]];
      reg_write(NODE_TOP, bad_address[k], bad_value[k]);
      commit(1'b1);
      refused++;
      check_reg(NODE_TOP, COMMIT_STATUS, 2, $sformatf("commit refused for register %02h = %0d",
                                                        bad_address[k], bad_value[k]));
      check_reg(1, COMMIT_STATUS, 0, "quadrant after a refused commit");
      reg_write(NODE_TOP, bad_address[k], value);
    end
    check_reg(NODE_TOP, REFUSED, refused, "refused commits");
  endtask

  // REQUESTS THAT MEET
  // A write one idle cycle ahead of a commit is in its copy, a second commit replaces a staged
  // one, and shadows written after a commit stay out of its apply. The part after this one
  // commits them.
  task automatic meet_commit_order();
    int expected [4];
    int position [4];
    ready_mode = READY_RANDOM;
    write_config(13, 1'b1);
    check_pending_falls(ring_sent[ring_count - 1]);
    fire(0, 0, 0);
    learn_pulse_cycles();

    apply_config(3);
    apply_config(4);
    fire(1, 1, next_slot());

    apply_config(13);
    write_config(3);
    fire(0, 2, next_slot());
    check_reg(NODE_TOP, PHASE_INC, mirror_top[PHASE_INC], "shadow written after a commit");
    check_reg(4, WEIGHT + 15, mirror_quad[3][15], "weight written after a commit");

    // reads and writes of one register in consecutive frames act in ring order
    ring_clear();
    ring_add(NODE_TOP, OP_READ, THRESH_LO, 0);
    ring_add(NODE_TOP, OP_WRITE, THRESH_LO, 'h1111);
    ring_add(NODE_TOP, OP_READ, THRESH_LO, 0);
    ring_add(NODE_TOP, OP_WRITE, THRESH_LO, 'h2222);
    ring_add(NODE_TOP, OP_WRITE, THRESH_LO, 'h3333);
    ring_add(NODE_TOP, OP_READ, THRESH_LO, 0);
    ring_add(3, OP_WRITE, WEIGHT + 5, 'h44);
    ring_add(3, OP_READ, WEIGHT + 5, 0);
    ring_run();
    for (int i = 0; i < ring_count; i++) ring_expect(i, 1'b1, 1'b0, "frame of a read and write sequence");
    expected = '{mirror_top[THRESH_LO], 'h1111, 'h3333, 'h44};
    position = '{0, 2, 5, 7};
    foreach (expected[k])
      if (ring_whole(position[k]) && ring_value(position[k]) !== expected[k])
        fail($sformatf("read in frame %0d of the sequence returned %04h, expected %04h", position[k],
                       ring_value(position[k]), expected[k]));
    mirror_top[THRESH_LO] = 'h3333;
    mirror_quad[2][5] = 'h44;
  endtask

  // A commit still open at an ensemble's first trigger applies at the next ensemble, and a
  // configuration staged before it is withdrawn. The first commit here takes the shadows
  // written after the last part's commit.
  task automatic meet_commit_start();
    ready_mode = READY_RANDOM;
    apply_config(3);
    fire(0, 0, next_slot());

    apply_config(13);
    write_config(8);
    wait_core(next_slot());
    ring_clear();
    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    ring_add(NODE_TOP, OP_READ, COMMIT_STATUS, 0);
    fork
      ring_run();
    join_none
    // The top took the commit up two cycles ago, and the read behind it samples pending
    // after the trigger.
    wait (ring_started && ring_sent[0] >= 0);
    while (cfg_cycle < ring_sent[0] + 6) @(negedge clk_cfg);
    fire(0, 1, 0);
    wait (!ring_busy);
    ring_expect(0, 1'b1, 1'b0, "commit at an ensemble start");
    ring_expect(1, 1'b1, 1'b0, "read behind the commit");
    if (ring_whole(1) && ring_value(1) !== 1)
      fail($sformatf("COMMIT_STATUS %04h behind the commit, so the trigger did not meet it",
                     ring_value(1)));
    check_pending_falls(ring_sent[0]);
    fire(5, 2, next_slot());

    // The set loaded by the apply at the trigger right after a sweeping ensemble wins over
    // the sweep's move, although the search still runs.
    apply_config(15);
    fire(5, 3, next_slot());

    // with replay off every trigger starts an ensemble
    apply_config(2);
    fire(1, 4, next_slot());
    apply_config(3);
    fire(0, 5, next_slot());
  endtask

  // DROPPED read while triggers are dropped, and in the first frame after a cfg reset.
  task automatic meet_status_read();
    realtime sampled;
    int value;
    int oldest;
    int newest;
    int moving;
    int base;
    base = expect_index;
    drop_times.delete();
    ready_mode = READY_HIGH;
    apply_config(3);
    fire(0, 0, 0);
    drop_burst(last_trigger + 500, 100, 61);
    wait_core(last_trigger + 400);
    ring_clear();
    for (int i = 0; i < 110; i++) ring_add(NODE_TOP, OP_READ, DROPPED, 0);
    ring_run();
    moving = 0;
    for (int i = 0; i < ring_count; i++) begin
      ring_expect(i, 1'b1, 1'b0, "status read");
      sampled = ring_sent_time[i] + 2 * cfg_period + cfg_period - high_phase(cfg_period);
      oldest = 0;
      newest = 0;
      foreach (drop_times[k]) begin
        if (drop_times[k] <= sampled - 1000.0) oldest++;
        if (drop_times[k] <= sampled - 300.0) newest++;
      end
      value = ring_value(i);
      if (oldest != newest) moving++;
      if (value < oldest || value > newest)
        fail($sformatf("DROPPED read %0d at %0.1f ns: %0d, outside %0d to %0d", i, sampled, value,
                       oldest, newest));
    end
    $display("note: %0d of %0d reads fell while DROPPED changed", moving, ring_count);
    if (moving < 80) fail($sformatf("only %0d reads fell while DROPPED changed", moving));
    wait_frames(base + 1);

    // The ring takes its first frame in the sixth cycle after the release, and the snapshot
    // has been renewed by then.
    assert_reset(2);
    wait_ns(1000.0);
    ring_clear();
    ring_add(NODE_TOP, OP_READ, DROPPED, 0, 5);
    ring_add(NODE_TOP, OP_READ, FRAMES, 0);
    ring_on_release = 1'b1;
    fork
      ring_run();
    join_none
    wait_ns(10.0);
    release_reset(2);
    wait (!ring_busy);
    mirror_reset();
    ring_expect(0, 1'b1, 1'b0, "status read in the first frame after a cfg reset");
    ring_expect(1, 1'b1, 1'b0, "status read in the second frame after a cfg reset");
    if (ring_whole(0) && ring_value(0) != 100)
      fail($sformatf("DROPPED %0d in the first frame after a cfg reset", ring_value(0)));
    if (ring_whole(1) && ring_value(1) != 1)
      fail($sformatf("FRAMES %0d in the second frame after a cfg reset", ring_value(1)));
  endtask

  // Takes the last word of the frame held at the port at a known clk_sys edge, and fires the
  // next ensemble's trigger two clk_core cycles after that edge or just before it.
  task automatic release_and_fire(int index, int number, bit after);
    realtime taken;
    realtime sample;
    int ahead;
    @(negedge clk_sys);
    #(1.0);
    fork
      begin
        @(negedge clk_sys);
        #(1.0);
        hold_words = FRAME_WORDS;
      end
    join_none
    // The third falling edge from here drives res_ready high and the rising edge after it
    // takes the word.
    taken = $realtime - 1.0 + 2 * sys_period + sys_period - high_phase(sys_period);
    sample = core_step_time + core_period - high_phase(core_period);
    ahead = 0;
    if (after) begin
      while (sample + ahead * core_period < taken + 2 * core_period + 0.1) ahead++;
    end else begin
      while (sample + (ahead + 1) * core_period < taken - 0.5) ahead++;
    end
    if (ahead < 3) fail("no time left to place the trigger");
    fire(index, number, core_cycle + ahead);
    $display("note: trigger sampled %0.3f ns after the edge that takes the last word",
             sample + ahead * core_period - taken);
  endtask

  task automatic meet_bank_free();
    int base;
    base = frames_whole;
    ready_mode = READY_HOLD;
    hold_words = FRAME_WORDS - 1;
    apply_config(3);
    fire(0, 0, 0);
    learn_pulse_cycles();
    fire(2, 1, next_slot());
    wait_core(last_trigger + pulse_cycles + 400);
    if (!frame_open || frame_length != FRAME_WORDS - 1 || frames_whole != base)
      fail("frame 0 does not wait with its last word while frame 1 is full");

    release_and_fire(1, 2, 1'b1);
    wait (frames_whole == base + 1);
    hold_words = FRAME_WORDS - 1;
    wait_core(last_trigger + pulse_cycles + 400);
    if (!frame_open || frame_length != FRAME_WORDS - 1 || frames_whole != base + 1)
      fail("frame 1 does not wait with its last word while frame 2 is full");

    release_and_fire(0, 3, 1'b0);
    wait (frames_whole == base + 2);
    ready_mode = READY_RANDOM;
    wait_ns(3000.0);
    check_reg(NODE_TOP, SKIPPED, 1, "ensemble started just before the last word was taken");
  endtask

  // rst_sys_n four clk_core periods after the edge that takes the last word of frame 0, which
  // is not sent again, then rst_sys_n and rst_core_n overlapping while frame 1 is half read.
  // The first frame of the next part follows the two releases.
  task automatic meet_reset_overlap();
    realtime taken;
    int base;
    base = frames_whole;
    abandon_rule[base + 1] = DROP;
    abandon_expected++;
    ready_mode = READY_HOLD;
    hold_words = FRAME_WORDS - 1;
    apply_config(3);
    fire(0, 0, 0);
    learn_pulse_cycles();
    fire(2, 1, next_slot());
    wait_core(last_trigger + pulse_cycles + 400);
    if (!frame_open || frame_length != FRAME_WORDS - 1 || frames_whole != base)
      fail("frame 0 does not wait with its last word while frame 1 is full");

    // The next falling edge drives res_ready high and the rising edge after it takes the word.
    @(negedge clk_sys);
    #(1.0);
    hold_words = FRAME_WORDS;
    taken = $realtime - 1.0 + sys_period + sys_period - high_phase(sys_period);
    #(taken + 4 * core_period + 0.5 - $realtime);
    assert_reset(1);
    if (frames_whole != base + 1) fail("the last word of frame 0 was not taken before the reset");
    hold_words = 100;
    wait_ns(2000.0);
    release_reset(1);

    while (!(frame_open && frame_length == 100)) wait_ns(200.0);
    wait_ns(1000.0);
    assert_reset(1);
    wait_ns(1000.0);
    assert_reset(0);
    wait_ns(1000.0);
    release_reset(1);
    wait_ns(2000.0);
    ready_mode = READY_HIGH;
    release_reset(0);
    wait_ns(3000.0);
    check_reg(NODE_TOP, FRAMES, 0, "FRAMES after overlapping resets");
  endtask

  // Releases rst_core_n one nanosecond after a falling clk_cfg edge and sends one frame whose
  // first byte is sampled at the given rising edge after the release, counting from 1.
  task automatic core_release_frame(int op, int rising, bit refused);
    assert_reset(0);
    wait_ns(1000.0);
    ring_clear();
    if (op == OP_WRITE) ring_add(NODE_TOP, OP_WRITE, SCORE_MASK, mirror_top[SCORE_MASK], rising - 2);
    else ring_add(NODE_TOP, OP_COMMIT, 0, 0, rising - 2);
    @(negedge clk_cfg);
    #(1.0);
    rst_core_n = 1'b1;
    ring_run();
    ring_expect(0, !refused, refused, $sformatf("%s at edge %0d after a core release",
                                                op == OP_WRITE ? "write" : "commit", rising));
  endtask

  task automatic meet_reset_commit();
    int base;
    base = frames_whole;
    ready_mode = READY_HIGH;
    apply_config(3);
    fire(0, 0, 0);
    while (frames_whole < base + 1) wait_ns(1000.0);

    // a core reset while the commit travels the ring
    write_config(6);
    ring_clear();
    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
    fork
      ring_run();
    join_none
    wait (ring_started && ring_sent[0] >= 0);
    while (cfg_cycle < ring_sent[0] + 6) @(posedge clk_cfg);
    #(13.0);
    assert_reset(0);
    wait (!ring_busy);
    ring_expect(0, 1'b1, 1'b0, "commit taken up before the core reset");
    check_reg(NODE_TOP, COMMIT_STATUS, 0, "commit abandoned in a core reset");
    for (int q = 1; q <= 4; q++) check_reg(q, COMMIT_STATUS, 0, "quadrant in a core reset");
    check_reg(NODE_TOP, FRAMES, 1, "FRAMES held in a core reset");

    // Triggers in the first two cycles after the release are ignored and the third is
    // taken, so only the one behind it is dropped.
    release_reset(0);
    drop(0, core_cycle + 1);
    drop(1, core_cycle + 2);
    fire(0, 1, core_cycle + 3);
    if (last_trigger != core_release + 2) fail("the trigger did not come in the third cycle after the release");
    drop(2, last_trigger + 200);

    // The abandoned commit would load the set at (4, 0).
    wait_core(last_trigger + 400);
    wait_ns(2000.0);
    check_reg(NODE_TOP, DROPPED, 1, "triggers in the first cycles after a core release");
    check_reg(NODE_TOP, FRAMES, 0, "FRAMES after a core reset");
    check_reg(NODE_TOP, SEARCH, 'h22, "set after an abandoned commit");

    // edges of the refusals after a core release
    write_config(3);
    core_release_frame(OP_WRITE, 2, 1'b1);
    core_release_frame(OP_WRITE, 3, 1'b0);
    core_release_frame(OP_COMMIT, 6, 1'b1);
    core_release_frame(OP_COMMIT, 7, 1'b0);
    check_pending_falls(ring_sent[0]);
    check_reg(NODE_TOP, REFUSED, 2, "refusals right after core releases");
    fire(1, 2, 0);
  endtask

  // Resets all three domains once the frames of the part before have been taken.
  task automatic restart(int frames);
    wait_frames(frames);
    wait_ns(4000.0);
    assert_reset(0);
    assert_reset(1);
    assert_reset(2);
    wait_ns(1000.0);
    release_reset(2);
    release_reset(1);
    release_reset(0);
    wait_ns(1000.0);
    mirror_reset();
  endtask

  task automatic test_meet();
    meet_commit_order();
    meet_commit_start();
    restart(8);
    meet_status_read();
    restart(9);
    meet_bank_free();
    restart(12);
    meet_reset_overlap();
    meet_reset_commit();
  endtask

  // Short run for the four-state start: reset, ring traffic and the pass-through only.
  task automatic test_idle();
    ready_mode = READY_RANDOM;
    junk_on = 1'b1;
    check_reg(NODE_TOP, ENS_LEN, 8, "reset value");
    check_reg(4, QUAD_ID, 3, "reset value");
    reg_write(1, WEIGHT + 2, 'h5A);
    check_reg(1, WEIGHT + 2, 'h5A, "write");
    wait_ns(10000.0);
  endtask

  // MAIN
  initial begin
    int loaded;
    int watchdog_us;

    clk_core = 1'b0;
    clk_sys = 1'b0;
    clk_cfg = 1'b0;

    // Resets fall once after time zero, because a simulator acts on an
    // asynchronous reset only at its edge, and flops behind a closed clock gate
    // see no clock edge that would apply a level held from the start.
    rst_core_n = 1'b1;
    rst_sys_n = 1'b1;
    rst_cfg_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    rst_cfg_n = 1'b0;
    smp_q0_data = '0;
    smp_q1_data = '0;
    smp_q2_data = '0;
    smp_q3_data = '0;
    smp_q0_valid = 1'b0;
    smp_q1_valid = 1'b0;
    smp_q2_valid = 1'b0;
    smp_q3_valid = 1'b0;
    pulse_trig = 1'b0;
    raw_in_data = '0;
    raw_in_valid = 1'b0;
    res_ready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    errors = 0;
    checks_on = 1'b0;
    x_checks_on = 1'b0;
    core_cycle = 0;
    sys_cycle = 0;
    cfg_cycle = 0;
    pulse_armed = 1'b0;
    pulse_at = -1;
    for (int i = 0; i < 4; i++) drop_at[i] = -1;
    burst_start = -1;
    burst_count = 0;
    burst_step = 2;
    core_step_time = 0;
    record_on = 1'b0;
    record_end_time = 0;
    records_done = 0;
    junk_on = 1'b0;
    raw_at_release = 1'b0;
    core_random = 32'h1234_5679;
    sys_random = 32'h0BAD_F00D;
    core_release = -1;
    pass_reset();
    ready_mode = READY_LOW;
    hold_words = FRAME_WORDS;
    frame_length = 0;
    frame_open = 1'b0;
    need_header = 1'b0;
    expect_index = 0;
    frames_whole = 0;
    frames_abandoned = 0;
    words_taken = 0;
    frame_end_time = 0;
    held_valid = 1'b0;
    held_first = 1'b0;
    held_data = '0;
    reset_events = 0;
    reset_events_seen = 0;
    reset_time = 0;
    ring_count = 0;
    ring_busy = 1'b0;
    ring_started = 1'b0;
    ring_on_release = 1'b0;
    ring_lenient = 1'b0;
    ring_index = 0;
    ring_byte = 0;
    ring_gap_left = 0;
    for (int i = 0; i < 16; i++) begin
      ring_hist_valid[i] = 1'b0;
      ring_hist_maybe[i] = 1'b1;
    end
    pulse_cycles = 0;
    last_trigger = 0;
    last_trigger_time = 0;
    pulses_fired = 0;
    abandon_expected = 0;
    for (int i = 0; i < MAX_FRAMES; i++) abandon_rule[i] = KEEP;
    mirror_reset();

    // settings of the run
    if (!$value$plusargs("test=%s", test)) test = "workload";
    core_period = 8.333;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    sys_period = 20.833;
    cfg_period = 100.0;
    $display("note: test %s, clk_core %0.3f ns", test, core_period);

    // expected results
    for (int i = 0; i < MAX_FRAMES * FRAME_WORDS + 1; i++) expect_words[i] = 64'hDEAD_0000_0000_BEEF;
    for (int i = 0; i < 8; i++) expect_status[i] = 16'hDEAD;
    $readmemh("tests/cases/sine256.hex", sine);
    $readmemh({"tests/cases/", test, "_frames.hex"}, expect_words);
    $readmemh({"tests/cases/", test, "_status.hex"}, expect_status);
    expect_count = frames_of(test);
    loaded = 0;
    while (loaded < MAX_FRAMES * FRAME_WORDS && expect_words[loaded] !== 64'hDEAD_0000_0000_BEEF)
      loaded++;
    if (loaded != expect_count * FRAME_WORDS || expect_status[7] === 16'hDEAD || $isunknown(sine[255]))
      fail($sformatf("expected results of %s missing or of the wrong length (%0d words)", test, loaded));

    engines_on = 1'b1;
    clocks_on = 1'b1;

    watchdog_us = 600 + 250 * (expect_count + 2) * (test == "workload" ? 4 : 2);
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog after %0d us", watchdog_us);
        $finish;
      end
    join_none

    start_run(test == "reset_sys");
    case (test)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_sys": test_reset_sys();
      "reset_cfg": test_reset_cfg();
      "ring": test_ring();
      "backpressure": test_backpressure();
      "early_trigger": test_early_trigger();
      "search": test_search();
      "fullscale": test_fullscale();
      "gates4": test_gates4();
      "first_beat": test_first_beat();
      "meet": test_meet();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
