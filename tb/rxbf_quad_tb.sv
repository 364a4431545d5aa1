// Self-checking bench of four quadrant partitions on one ring, against the arithmetic of the plan.
module rxbf_quad_tb;
  import rxbf_pkg::*;

  localparam int LATENCY = 10;                     // rep_valid to psum_valid
  localparam int QUADS = 4;
  localparam real CORE_HALF = 4.1665;
  localparam real CFG_HALF = 50.0;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  // STIMULUS
  logic [QUADS-1:0][47:0]         smp_data;
  logic                           smp_valid = 1'b0;
  logic                           rec_start = 1'b0;
  logic                           rep_start = 1'b0;
  logic [QUADS-1:0][OFFSET_W-1:0] rep_offset;
  logic                           rep_advance = 1'b0;
  logic                           rep_valid = 1'b0;
  logic [SLOPE_W-1:0]             rep_sx = '0;
  logic [SLOPE_W-1:0]             rep_sy = '0;
  logic                           cg_rec_en = 1'b0;
  logic                           cg_rep_en = 1'b0;
  logic                           cg_cfg_en = 1'b0;
  logic [7:0]                     ring_in_data = '0;
  logic                           ring_in_valid = 1'b0;

  logic [QUADS-1:0][PSUM_W-1:0]   psum_data;
  logic [QUADS-1:0]               psum_valid;
  logic [QUADS:0][7:0]            ring_data;
  logic [QUADS:0]                 ring_valid;
  logic [QUADS-1:0][3:0]          scan_out;

  assign ring_data[0] = ring_in_data;
  assign ring_valid[0] = ring_in_valid;

  // PARTITIONS
  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    rxbf_quad u_quad (
      .clk_core      (clk_core),
      .clk_cfg       (clk_cfg),
      .rst_core_n    (rst_core_n),
      .rst_cfg_n     (rst_cfg_n),
      .quad_id       (2'(q)),
      .smp_data      (smp_data[q]),
      .smp_valid     (smp_valid),
      .rec_start     (rec_start),
      .rep_start     (rep_start),
      .rep_offset    (rep_offset[q]),
      .rep_advance   (rep_advance),
      .rep_valid     (rep_valid),
      .rep_sx        (rep_sx),
      .rep_sy        (rep_sy),
      .cg_rec_en     (cg_rec_en),
      .cg_rep_en     (cg_rep_en),
      .cg_cfg_en     (cg_cfg_en),
      .psum_data     (psum_data[q]),
      .psum_valid    (psum_valid[q]),
      .ring_in_data  (ring_data[q]),
      .ring_in_valid (ring_valid[q]),
      .ring_out_data (ring_data[q+1]),
      .ring_out_valid(ring_valid[q+1]),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (4'd0),
      .scan_out      (scan_out[q])
    );
  end

  // MODEL STATE
  int memory [QUADS][ROWS][CHANNELS];              // recorded samples
  int shadow_weight [QUADS][CHANNELS];
  int staging_weight [QUADS][CHANNELS];
  int active_weight [QUADS][CHANNELS];
  int refused_model [QUADS];
  int clamp_model [QUADS];
  int model_offset [QUADS];
  int advances;
  int errors = 0;
  int checked = 0;
  longint core_cycle = 0;
  longint expected_psum [QUADS][$];
  longint issue_cycle [QUADS][$];
  logic [31:0] random_state = 32'h1ACE_B00C;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    if (errors < 20) $display("ERROR at %0t: %s", $time, message);
    errors++;
  endfunction

  function automatic logic [47:0] random_beat();
    logic [63:0] bits;
    bits = {next_random(), next_random()};
    return bits[47:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic int floor_div(int a, int b);
    int r;
    r = a % b;
    if (r < 0) r += b;
    return (a - r) / b;
  endfunction

  function automatic int sample_at(int q, int row, int j);
    if (row < 0 || row >= ROWS) return 0;
    return memory[q][row][j];
  endfunction

  // rounded element delay in eighths of a sample
  function automatic int element_delay(int q, int j, int sx, int sy);
    int c;
    int r;
    c = (j % 4) + 4 * (q % 2);
    r = (j / 4) + 4 * (q / 2);
    return floor_div(sx * (2 * c - 7) + sy * (2 * r - 7) + 8, 16);
  endfunction

  // partial beam of one command and the channels it clamps
  function automatic longint partial_beam(int q, int sx, int sy, int offset, int window_advances,
                                          output int clamped);
    longint sum;
    sum = 0;
    clamped = 0;
    for (int j = 0; j < CHANNELS; j++) begin
      int l;
      int d;
      int f;
      int first_row;
      int v;
      l = element_delay(q, j, sx, sy) - 8 * offset;
      d = floor_div(l, 8);
      f = l - 8 * d;
      if (l < 0 || d > TAPS - 2) begin
        d = TAPS - 2;
        f = 7;
        clamped++;
      end
      first_row = offset + window_advances - TAPS + d;
      v = (8 - f) * sample_at(q, first_row, j) + f * sample_at(q, first_row + 1, j);
      sum += longint'(active_weight[q][j]) * longint'(v);
    end
    return sum;
  endfunction

  function automatic longint signed_psum(logic [PSUM_W-1:0] value);
    return longint'($signed(value));
  endfunction

  // COMMAND AND RESULT MONITOR
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      for (int q = 0; q < QUADS; q++) begin
        expected_psum[q].delete();
        issue_cycle[q].delete();
      end
    end else begin
      if (rep_valid) begin
        for (int q = 0; q < QUADS; q++) begin
          int clamped;
          expected_psum[q].push_back(partial_beam(q, int'($signed(rep_sx)), int'($signed(rep_sy)),
                                                  model_offset[q], advances, clamped));
          issue_cycle[q].push_back(core_cycle);
          clamp_model[q] = clamp_model[q] + clamped > 65535 ? 65535 : clamp_model[q] + clamped;
        end
      end
      if (rep_start) begin
        advances = 0;
        for (int q = 0; q < QUADS; q++) begin
          model_offset[q] = int'($signed(rep_offset[q]));
        end
      end else if (rep_advance) begin
        advances++;
      end
      for (int q = 0; q < QUADS; q++) begin
        if (psum_valid[q]) begin
          if (expected_psum[q].size() == 0) begin
            fail($sformatf("quad %0d: psum_valid with no command outstanding", q));
          end else begin
            longint expected;
            longint issued;
            expected = expected_psum[q].pop_front();
            issued = issue_cycle[q].pop_front();
            checked++;
            if (signed_psum(psum_data[q]) != expected) begin
              fail($sformatf("quad %0d: psum %0d, expected %0d (command of cycle %0d)",
                             q, signed_psum(psum_data[q]), expected, issued));
            end
            if (core_cycle - issued != LATENCY) begin
              fail($sformatf("quad %0d: latency %0d cycles", q, core_cycle - issued));
            end
          end
        end
      end
    end
  end

  // RING ACCESS
  longint cfg_cycle = 0;

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Frames go out with one idle cycle between them and come back in order; byte 0 of
  // each must leave exactly one cycle per node after it entered.
  task automatic ring_exchange(input logic [31:0] frames [$], output logic [31:0] results [$]);
    longint entered [$];
    results.delete();
    fork
      begin
        foreach (frames[k]) begin
          for (int i = 3; i >= 0; i--) begin
            @(negedge clk_cfg);
            ring_in_valid = 1'b1;
            ring_in_data = frames[k][8*i +: 8];
            if (i == 3) entered.push_back(cfg_cycle);
          end
          @(negedge clk_cfg);
          ring_in_valid = 1'b0;
          ring_in_data = '0;
        end
      end
      begin
        foreach (frames[k]) begin
          logic [31:0] frame;
          int          wait_cycles;
          wait_cycles = 0;
          do begin
            @(posedge clk_cfg);
            wait_cycles++;
          end while (!ring_valid[QUADS] && wait_cycles < 20);
          if (entered.size() == 0 || cfg_cycle - entered[k] != QUADS) begin
            fail($sformatf("ring frame %0d: wrong latency", k));
          end
          frame[31:24] = ring_data[QUADS];
          for (int i = 2; i >= 0; i--) begin
            @(posedge clk_cfg);
            if (!ring_valid[QUADS]) begin
              fail($sformatf("ring frame %0d broken", k));
            end
            frame[8*i +: 8] = ring_data[QUADS];
          end
          results.push_back(frame);
        end
      end
    join
  endtask

  task automatic ring_frame(input logic [7:0] head, input logic [7:0] addr, input logic [15:0] data,
                            output logic [7:0] out_head, output logic [15:0] out_data);
    logic [31:0] frames [$];
    logic [31:0] results [$];
    frames.push_back({head, addr, data});
    ring_exchange(frames, results);
    out_head = results[0][31:24];
    out_data = results[0][15:0];
    if (results[0][23:16] != addr) begin
      fail($sformatf("ring address byte changed"));
    end
  endtask

  function automatic logic [7:0] header(int node, logic [1:0] op, logic refused, logic done);
    return {3'(node), op, 1'b0, refused, done};
  endfunction

  task automatic ring_write(int q, int addr, int value, bit expect_refused);
    logic [7:0]  out_head;
    logic [15:0] out_data;
    logic [7:0]  expected_head;
    ring_frame(header(q + 1, OP_WRITE, 1'b0, 1'b0), 8'(addr), 16'(value), out_head, out_data);
    expected_head = header(q + 1, OP_WRITE, expect_refused, !expect_refused);
    if (out_head != expected_head || out_data != 16'(value)) begin
      fail($sformatf("write quad %0d address %0h: header %0h data %0h", q, addr, out_head, out_data));
    end
    if (expect_refused) begin
      refused_model[q] = refused_model[q] == 65535 ? 65535 : refused_model[q] + 1;
    end else if (addr < CHANNELS) begin
      shadow_weight[q][addr] = value % 256;
    end
  endtask

  task automatic ring_read(int q, int addr, int expected);
    logic [7:0]  out_head;
    logic [15:0] out_data;
    ring_frame(header(q + 1, OP_READ, 1'b0, 1'b0), 8'(addr), 16'hDEAD, out_head, out_data);
    if (out_head != header(q + 1, OP_READ, 1'b0, 1'b1) || out_data != 16'(expected)) begin
      fail($sformatf("read quad %0d address %0h: header %0h data %0h, expected %0h",
             q, addr, out_head, out_data, expected));
    end
  endtask

  // The top node has already marked the frame done, so every quadrant takes it.
  task automatic ring_commit();
    logic [7:0]  out_head;
    logic [15:0] out_data;
    ring_frame(header(0, OP_COMMIT, 1'b0, 1'b1), 8'd0, 16'd0, out_head, out_data);
    if (out_head != header(0, OP_COMMIT, 1'b0, 1'b1)) begin
      fail($sformatf("commit frame changed: %0h", out_head));
    end
    for (int q = 0; q < QUADS; q++) begin
      staging_weight[q] = shadow_weight[q];
    end
  endtask

  // a write one idle cycle behind a commit finds the commit pending
  task automatic commit_then_write(int q, int addr, int value);
    logic [31:0] frames [$];
    logic [31:0] results [$];
    frames.push_back({header(0, OP_COMMIT, 1'b0, 1'b1), 8'd0, 16'd0});
    frames.push_back({header(q + 1, OP_WRITE, 1'b0, 1'b0), 8'(addr), 16'(value)});
    ring_exchange(frames, results);
    if (results[0] != frames[0] || results[1] != {header(q + 1, OP_WRITE, 1'b1, 1'b0), 8'(addr), 16'(value)}) begin
      fail($sformatf("commit and write: %0h %0h", results[0], results[1]));
    end
    refused_model[q]++;
    for (int k = 0; k < QUADS; k++) begin
      staging_weight[k] = shadow_weight[k];
    end
  endtask

  task automatic wait_commit_done();
    repeat (12) @(posedge clk_cfg);
    for (int q = 0; q < QUADS; q++) begin
      ring_read(q, int'(REG_COMMIT_STATUS), 0);
    end
  endtask

  task automatic apply();
    @(negedge clk_core);
    cg_cfg_en = 1'b1;
    @(negedge clk_core);
    cg_cfg_en = 1'b0;
    for (int q = 0; q < QUADS; q++) begin
      active_weight[q] = staging_weight[q];
    end
  endtask

  task automatic write_weights(int mode);
    for (int q = 0; q < QUADS; q++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        int value;
        case (mode)
          0: value = random_range(0, 255);
          1: value = 255;
          default: value = (j * 37 + q * 11) % 256;
        endcase
        ring_write(q, j, value, 1'b0);
      end
    end
  endtask

  // RECORD
  // kind 0 random samples, 1 all +2047, 2 all -2048; a record cut short is left running
  task automatic record_pulse(int kind, bit first_in_start, int beats = ROWS * BEATS);
    @(negedge clk_core);
    cg_rec_en = 1'b1;
    smp_valid = 1'b1;                              // outside any record, ignored
    for (int q = 0; q < QUADS; q++) smp_data[q] = random_beat();
    @(negedge clk_core);
    rec_start = 1'b1;
    smp_valid = 1'b0;
    for (int n = 0; n < beats; n++) begin
      int row;
      int beat;
      row = n / BEATS;
      beat = n % BEATS;
      if (n > 0 || !first_in_start) begin
        int gap;
        gap = (n == 0) ? random_range(1, 3) : random_range(0, 2);
        if (n > 0) gap = gap + 1;
        repeat (gap) begin
          @(negedge clk_core);
          rec_start = 1'b0;
          smp_valid = 1'b0;
          for (int q = 0; q < QUADS; q++) smp_data[q] = random_beat();
        end
      end
      smp_valid = 1'b1;
      for (int q = 0; q < QUADS; q++) begin
        for (int i = 0; i < 4; i++) begin
          int value;
          case (kind)
            0: value = random_range(-2048, 2047);
            1: value = 2047;
            default: value = -2048;
          endcase
          smp_data[q][12*i +: 12] = 12'(value);
          memory[q][row][4*beat+i] = value;
        end
      end
    end
    if (beats < ROWS * BEATS) return;
    // a beat right after the last one belongs to no record
    @(negedge clk_core);
    rec_start = 1'b0;
    smp_valid = 1'b1;
    for (int q = 0; q < QUADS; q++) smp_data[q] = random_beat();
    @(negedge clk_core);
    smp_valid = 1'b0;
    @(negedge clk_core);
    cg_rec_en = 1'b0;
  endtask

  // REPLAY
  function automatic void set_offsets(int sx [], int sy []);
    for (int q = 0; q < QUADS; q++) begin
      int lowest;
      lowest = 1 << 20;
      for (int b = 0; b < sx.size(); b++) begin
        for (int j = 0; j < CHANNELS; j++) begin
          int e;
          e = element_delay(q, j, sx[b], sy[b]);
          if (e < lowest) lowest = e;
        end
      end
      rep_offset[q] = OFFSET_W'(floor_div(lowest, 8));
    end
  endfunction

  task automatic replay(int sx [], int sy [], int rows);
    int beams;
    beams = sx.size();
    @(negedge clk_core);
    cg_rep_en = 1'b1;
    @(negedge clk_core);
    rep_start = 1'b1;
    @(negedge clk_core);
    rep_start = 1'b0;
    repeat (3) @(negedge clk_core);
    for (int a = 0; a < TAPS; a++) begin
      rep_advance = 1'b1;
      @(negedge clk_core);
      rep_advance = 1'b0;
      if (a < TAPS - 1) repeat (3 + random_range(0, 1)) @(negedge clk_core);
    end
    for (int s = 0; s < rows; s++) begin
      for (int b = 0; b < beams; b++) begin
        rep_valid = 1'b1;
        rep_sx = SLOPE_W'(sx[b]);
        rep_sy = SLOPE_W'(sy[b]);
        rep_advance = (b == beams - 1);
        @(negedge clk_core);
      end
    end
    rep_valid = 1'b0;
    rep_advance = 1'b0;
    repeat (LATENCY + 2) @(negedge clk_core);
    cg_rep_en = 1'b0;
    for (int q = 0; q < QUADS; q++) begin
      if (expected_psum[q].size() != 0) begin
        fail($sformatf("quad %0d: %0d partials missing", q, expected_psum[q].size()));
      end
    end
  endtask

  // beams of a set at grid position (column, row) of the default table
  task automatic replay_set(int column, int row, int rows);
    int sx [];
    int sy [];
    sx = new[BEAMS];
    sy = new[BEAMS];
    for (int b = 0; b < BEAMS; b++) begin
      sx[b] = int'($signed(default_slope(column + b % 4)));
      sy[b] = int'($signed(default_slope(row + b / 4)));
    end
    set_offsets(sx, sy);
    replay(sx, sy, rows);
  endtask

  task automatic check_status();
    repeat (30) @(posedge clk_cfg);
    $display("clamps %0d %0d %0d %0d, refused %0d %0d %0d %0d", clamp_model[0], clamp_model[1],
             clamp_model[2], clamp_model[3], refused_model[0], refused_model[1], refused_model[2],
             refused_model[3]);
    for (int q = 0; q < QUADS; q++) begin
      ring_read(q, int'(REG_CLAMPS), clamp_model[q]);
      ring_read(q, int'(REG_REFUSED), refused_model[q]);
    end
  endtask

  task automatic reset_core();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    // shadow writes are refused while the core domain is in reset
    ring_write(2, 3, 17, 1'b1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int q = 0; q < QUADS; q++) begin
      clamp_model[q] = 0;
      for (int j = 0; j < CHANNELS; j++) begin
        staging_weight[q][j] = 255;
        active_weight[q][j] = 255;
      end
    end
    repeat (4) @(posedge clk_cfg);
  endtask

  // WATCHDOG
  initial begin
    #(20_000_000);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    int sx [];
    int sy [];
    for (int q = 0; q < QUADS; q++) begin
      smp_data[q] = '0;
      rep_offset[q] = '0;
      refused_model[q] = 0;
      clamp_model[q] = 0;
      for (int j = 0; j < CHANNELS; j++) begin
        shadow_weight[q][j] = 255;
        staging_weight[q][j] = 255;
        active_weight[q][j] = 255;
      end
    end
    repeat (3) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_cfg);

    // identity and reset values
    for (int q = 0; q < QUADS; q++) begin
      ring_read(q, int'(REG_QUAD_ID), q);
      ring_read(q, 5, 255);
      ring_read(q, int'(REG_COMMIT_STATUS), 0);
      ring_read(q, 8'h20, 0);
    end

    // random record, random weights, a whole replay of the centre set
    $display("random record, full replay");
    record_pulse(0, 1'b1);
    write_weights(0);
    ring_commit();
    wait_commit_done();
    apply();
    replay_set(2, 2, ROWS);

    // committed weights wait for the apply
    $display("staged weights, tightest advance spacing");
    write_weights(2);
    ring_commit();
    wait_commit_done();
    sx = new[4];
    sy = new[4];
    for (int b = 0; b < 4; b++) begin
      sx[b] = int'($signed(default_slope(4 + b)));
      sy[b] = int'($signed(default_slope(b)));
    end
    set_offsets(sx, sy);
    replay(sx, sy, 24);
    // shadow writes after the commit stay out of the apply
    ring_write(1, 7, 3, 1'b0);
    ring_write(2, 0, 200, 1'b0);
    apply();
    replay_set(0, 4, 20);

    // refusals
    $display("refused writes");
    ring_write(1, int'(REG_CLAMPS), 5, 1'b1);
    ring_write(3, 8'h40, 5, 1'b1);
    commit_then_write(0, 2, 99);
    wait_commit_done();
    ring_write(0, 2, 99, 1'b0);
    ring_read(0, 2, 99);

    // slopes beyond the window and offsets above the lowest delay
    $display("clamps");
    sx = new[6];
    sy = new[6];
    sx[0] = 127;
    sy[0] = -128;
    sx[1] = -128;
    sy[1] = 127;
    sx[2] = 100;
    sy[2] = -100;
    sx[3] = 64;
    sy[3] = 64;
    sx[4] = -90;
    sy[4] = 90;
    sx[5] = 5;
    sy[5] = -7;
    set_offsets(sx, sy);
    replay(sx, sy, 12);
    for (int q = 0; q < QUADS; q++) rep_offset[q] = rep_offset[q] + 6'(q + 1);
    replay(sx, sy, 12);
    for (int q = 0; q < QUADS; q++) rep_offset[q] = 6'(q == 0 ? -32 : q == 1 ? 31 : -q);
    replay(sx, sy, 8);
    check_status();

    // every channel clamped for long enough to saturate the count
    sx = new[BEAMS];
    sy = new[BEAMS];
    for (int b = 0; b < BEAMS; b++) begin
      sx[b] = int'($signed(default_slope(2 + b % 4)));
      sy[b] = int'($signed(default_slope(2 + b / 4)));
    end
    for (int q = 0; q < QUADS; q++) rep_offset[q] = 6'd31;
    replay(sx, sy, 260);
    check_status();

    // full scale with weight 255, first beat after rec_start
    $display("full scale");
    write_weights(1);
    ring_commit();
    wait_commit_done();
    apply();
    record_pulse(1, 1'b0);
    replay_set(2, 2, 12);
    replay_set(4, 4, 12);
    record_pulse(2, 1'b1);
    replay_set(0, 0, 12);
    replay_set(4, 0, 12);

    // a core reset alone returns the weights to 255 and clears the clamp count
    $display("core reset");
    write_weights(0);
    ring_commit();
    wait_commit_done();
    apply();
    record_pulse(0, 1'b0, 1234);
    record_pulse(0, 1'b1, 421);
    record_pulse(0, 1'b1);
    replay_set(1, 3, 16);
    reset_core();
    replay_set(3, 1, 16);
    apply();
    replay_set(2, 3, 8);
    check_status();

    $display("%0d partials checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
