// Self-checking bench of the quadrant partition against the delay split and partial beam of the plan.
module rxbf_quad_tb;
  import rxbf_pkg::*;

  localparam int LATENCY = 11;                     // rep_valid to psum_valid
  localparam real CORE_HALF = 4.1665;
  localparam real CFG_HALF = 50.0;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  // STIMULUS
  logic [1:0]          quad_id = 2'd0;
  logic [47:0]         smp_data = '0;
  logic                smp_valid = 1'b0;
  logic                rec_start = 1'b0;
  logic                rep_start = 1'b0;
  logic [OFFSET_W-1:0] rep_offset = '0;
  logic                rep_advance = 1'b0;
  logic                rep_valid = 1'b0;
  logic [SLOPE_W-1:0]  rep_sx = '0;
  logic [SLOPE_W-1:0]  rep_sy = '0;
  logic                cg_rec_en = 1'b0;
  logic                cg_rep_en = 1'b0;
  logic                cg_cfg_en = 1'b0;
  logic [7:0]          ring_in_data = '0;
  logic                ring_in_valid = 1'b0;

  logic [PSUM_W-1:0]   psum_data;
  logic                psum_valid;
  logic [7:0]          ring_out_data;
  logic                ring_out_valid;
  logic [3:0]          scan_out;

  // The quadrant number is a tie in the chip. The bench changes it between replays, with
  // the partition idle, to run the geometry and node number of every quadrant.
  rxbf_quad dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .quad_id       (quad_id),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .rec_start     (rec_start),
    .rep_start     (rep_start),
    .rep_offset    (rep_offset),
    .rep_advance   (rep_advance),
    .rep_valid     (rep_valid),
    .rep_sx        (rep_sx),
    .rep_sy        (rep_sy),
    .cg_rec_en     (cg_rec_en),
    .cg_rep_en     (cg_rep_en),
    .cg_cfg_en     (cg_cfg_en),
    .psum_data     (psum_data),
    .psum_valid    (psum_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // MODEL STATE
  int          memory [ROWS][CHANNELS];            // recorded samples
  int          shadow_weight [CHANNELS];
  int          staging_weight [CHANNELS];
  int          active_weight [CHANNELS];
  int          refused_model = 0;
  int          clamp_model = 0;
  int          model_offset = 0;
  int          advances = 0;
  int          errors = 0;
  int          checked = 0;
  longint      core_cycle = 0;
  longint      expected_psum [$];
  longint      issue_cycle [$];
  realtime     clamp_time [$];                     // history of clamp_model
  int          clamp_value [$];
  realtime     data_edge = 0;                      // edge that took byte 2 of the last frame
  int          macro_accesses = 0;                 // record writes and fetches in rows 0 to 511
  int          macro_edges [string];               // enabled clock edges of each record macro
  logic [31:0] random_state = 32'h1ACE_B00C;

  function automatic void fail(string message);
    if (errors < 20) $display("ERROR at %0t: %s", $time, message);
    errors++;
  endfunction

  function automatic void set_clamp_model(int value);
    clamp_model = value;
    clamp_time.push_back($realtime);
    clamp_value.push_back(value);
  endfunction

  function automatic int clamps_at(realtime moment);
    for (int k = clamp_time.size() - 1; k >= 0; k--) begin
      if (clamp_time[k] <= moment) return clamp_value[k];
    end
    return 0;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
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

  function automatic int sample_at(int row, int j);
    if (row < 0 || row >= ROWS) return 0;
    return memory[row][j];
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
      v = (8 - f) * sample_at(first_row, j) + f * sample_at(first_row + 1, j);
      sum += longint'(active_weight[j]) * longint'(v);
    end
    return sum;
  endfunction

  // COMMAND AND RESULT MONITOR
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      expected_psum.delete();
      issue_cycle.delete();
    end else begin
      if (rep_valid && cg_rep_en) begin
        int clamped;
        expected_psum.push_back(partial_beam(int'(quad_id), int'($signed(rep_sx)), int'($signed(rep_sy)),
                                             model_offset, advances, clamped));
        issue_cycle.push_back(core_cycle);
        if (clamped > 0) set_clamp_model(clamp_model + clamped > 65535 ? 65535 : clamp_model + clamped);
      end
      if (rep_start && cg_rep_en) begin
        advances = 0;
        model_offset = int'($signed(rep_offset));
      end else if (rep_advance && cg_rep_en) begin
        advances++;
      end
      if ($isunknown(psum_valid) || (psum_valid && $isunknown(psum_data))) begin
        fail("unknown partial beam");
      end
      if (psum_valid) begin
        if (expected_psum.size() == 0) begin
          fail("psum_valid with no command outstanding");
        end else begin
          longint expected;
          longint issued;
          expected = expected_psum.pop_front();
          issued = issue_cycle.pop_front();
          checked++;
          if (longint'($signed(psum_data)) != expected) begin
            fail($sformatf("psum %0d, expected %0d (command of cycle %0d)", longint'($signed(psum_data)),
                           expected, issued));
          end
          if (core_cycle - issued != LATENCY) begin
            fail($sformatf("latency %0d cycles", core_cycle - issued));
          end
        end
      end
    end
  end

  // RING ACCESS
  // Frames go out with one idle cycle between them and come back in order, one cycle after
  // they went in.
  task automatic ring_exchange(input logic [31:0] frames [$], output logic [31:0] results [$]);
    logic [8:0]  schedule [$];
    int          entered [$];
    logic [31:0] frame;
    int          count;
    int          cycle;
    results.delete();
    foreach (frames[k]) begin
      for (int i = 3; i >= 0; i--) begin
        schedule.push_back({1'b1, frames[k][8*i +: 8]});
      end
      schedule.push_back(9'd0);
    end
    count = 0;
    cycle = 0;
    frame = '0;
    while (results.size() < frames.size() && cycle < schedule.size() + 20) begin
      @(negedge clk_cfg);
      if (cycle < schedule.size()) begin
        {ring_in_valid, ring_in_data} = schedule[cycle];
        if (cycle % 5 == 0) entered.push_back(cycle);
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      @(posedge clk_cfg);
      if (cycle < schedule.size() && cycle % 5 == 2) data_edge = $realtime;
      if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
        fail("unknown ring output");
      end
      if (ring_out_valid) begin
        if (count == 0 && cycle - entered[results.size()] != 1) begin
          fail($sformatf("ring frame %0d: latency %0d cycles", results.size(),
                         cycle - entered[results.size()]));
        end
        frame[8*(3-count) +: 8] = ring_out_data;
        count++;
        if (count == 4) begin
          results.push_back(frame);
          count = 0;
        end
      end else if (count != 0) begin
        fail($sformatf("ring frame %0d broken", results.size()));
        count = 0;
      end
      cycle++;
    end
    while (results.size() < frames.size()) begin
      fail("ring frame lost");
      results.push_back('0);
    end
  endtask

  function automatic logic [7:0] header(int node, logic [1:0] op, logic refused, logic done);
    return {3'(node), op, 1'b0, refused, done};
  endfunction

  task automatic ring_frame(input logic [31:0] sent, output logic [31:0] received);
    logic [31:0] frames [$];
    logic [31:0] results [$];
    frames.push_back(sent);
    ring_exchange(frames, results);
    received = results[0];
  endtask

  task automatic ring_write(int node, int addr, int value, bit expect_refused);
    logic [31:0] received;
    ring_frame({header(node, OP_WRITE, 1'b0, 1'b0), 8'(addr), 16'(value)}, received);
    if (received != {header(node, OP_WRITE, expect_refused, !expect_refused), 8'(addr), 16'(value)}) begin
      fail($sformatf("write node %0d address %0h: frame %0h back", node, addr, received));
    end
    if (expect_refused) begin
      refused_model = refused_model == 65535 ? 65535 : refused_model + 1;
    end else if (addr < CHANNELS) begin
      shadow_weight[addr] = value % 256;
    end
  endtask

  task automatic ring_read(int addr, int expected, string what = "");
    logic [31:0] received;
    ring_frame({header(int'(quad_id) + 1, OP_READ, 1'b0, 1'b0), 8'(addr), 16'hDEAD}, received);
    if (received != {header(int'(quad_id) + 1, OP_READ, 1'b0, 1'b1), 8'(addr), 16'(expected)}) begin
      fail($sformatf("%sread address %0h: frame %0h back, expected data %0h", what, addr, received, expected));
    end
  endtask

  // The read must return the count as it stood 0.3 to 1.0 us before the edge that took byte 2.
  // The partition counts a command a few cycles after the bench does, so the older bound is
  // moved back by the partition's latency.
  task automatic timed_clamps_read(output bit counting);
    logic [31:0] received;
    int          newest;
    int          oldest;
    ring_frame({header(int'(quad_id) + 1, OP_READ, 1'b0, 1'b0), 8'(REG_CLAMPS), 16'hDEAD}, received);
    newest = clamps_at(data_edge - 300.0);
    oldest = clamps_at(data_edge - 1000.0 - LATENCY * 2.0 * CORE_HALF);
    counting = newest != oldest;
    if (received[31:16] != {header(int'(quad_id) + 1, OP_READ, 1'b0, 1'b1), 8'(REG_CLAMPS)}) begin
      fail($sformatf("timed CLAMPS read: frame %0h back", received));
    end else if (int'(received[15:0]) > newest || int'(received[15:0]) < oldest) begin
      fail($sformatf("CLAMPS %0d read at %0.1f ns, where 0.3 to 1.0 us before gives %0d to %0d",
                     received[15:0], data_edge, oldest, newest));
    end
  endtask

  // Frames for other nodes pass unchanged.
  task automatic ring_pass(int node, logic [1:0] op);
    logic [31:0] sent;
    logic [31:0] received;
    sent = {header(node, op, 1'b0, 1'b0), 8'h03, 16'h1234};
    ring_frame(sent, received);
    if (received != sent) begin
      fail($sformatf("frame for node %0d changed: %0h", node, received));
    end
  endtask

  // The top node has already marked the frame done, so the partition takes it.
  task automatic ring_commit();
    logic [31:0] sent;
    logic [31:0] received;
    sent = {header(0, OP_COMMIT, 1'b0, 1'b1), 8'd0, 16'd0};
    ring_frame(sent, received);
    if (received != sent) begin
      fail($sformatf("commit frame changed: %0h", received));
    end
    staging_weight = shadow_weight;
  endtask

  // A commit that the top refused copies nothing.
  task automatic ring_refused_commit();
    logic [31:0] sent;
    logic [31:0] received;
    sent = {header(0, OP_COMMIT, 1'b1, 1'b0), 8'd0, 16'd0};
    ring_frame(sent, received);
    if (received != sent) begin
      fail($sformatf("refused commit frame changed: %0h", received));
    end
  endtask

  // a write one idle cycle behind a commit finds the commit pending
  task automatic commit_then_write(int addr, int value);
    logic [31:0] frames [$];
    logic [31:0] results [$];
    logic [7:0]  node;
    node = 8'(quad_id) + 8'd1;
    frames.push_back({header(0, OP_COMMIT, 1'b0, 1'b1), 8'd0, 16'd0});
    frames.push_back({header(int'(node), OP_WRITE, 1'b0, 1'b0), 8'(addr), 16'(value)});
    ring_exchange(frames, results);
    if (results[0] != frames[0]
        || results[1] != {header(int'(node), OP_WRITE, 1'b1, 1'b0), 8'(addr), 16'(value)}) begin
      fail($sformatf("commit and write: %0h %0h", results[0], results[1]));
    end
    refused_model++;
    staging_weight = shadow_weight;
  endtask

  task automatic wait_commit_done();
    repeat (12) @(posedge clk_cfg);
    ring_read(int'(REG_COMMIT_STATUS), 0);
  endtask

  task automatic apply();
    @(negedge clk_core);
    cg_cfg_en = 1'b1;
    @(negedge clk_core);
    cg_cfg_en = 1'b0;
    active_weight = staging_weight;
  endtask

  // mode 0 random, 1 all 255, 2 a fixed pattern
  task automatic write_weights(int mode);
    for (int j = 0; j < CHANNELS; j++) begin
      int value;
      case (mode)
        0: value = random_range(0, 255);
        1: value = 255;
        default: value = (j * 37 + 11) % 256;
      endcase
      ring_write(int'(quad_id) + 1, j, value, 1'b0);
    end
  endtask

  task automatic set_weights(int mode);
    write_weights(mode);
    ring_commit();
    wait_commit_done();
    apply();
  endtask

  // RECORD MACRO ACCESSES
  // Each macro must be enabled only for a row write or a row fetch, because the idle power
  // assumes the macros stay disabled outside their accesses. No pin of the partition shows
  // this, and the sign-off bench may not look inside, so only runs given +watch_macros and
  // tb/rxbf_quad_macro_watch.sv, which counts each macro's enabled edges, check it.
  bit watch_macros = $test$plusargs("watch_macros");

  task automatic check_macro_accesses(string when);
    if (!watch_macros) return;
    if (macro_edges.num() != 3) begin
      fail($sformatf("%0d record macros watched", macro_edges.num()));
    end
    foreach (macro_edges[name]) begin
      if (macro_edges[name] != macro_accesses) begin
        fail($sformatf("%s enabled at %0d edges for %0d accesses, %s", name, macro_edges[name],
                       macro_accesses, when));
      end
    end
  endtask

  // RECORD
  // kind 0 random samples, 1 all +2047, 2 all -2048; a record cut short is left running
  task automatic record_pulse(int kind, bit first_in_start, int beats = ROWS * BEATS);
    @(negedge clk_core);
    cg_rec_en = 1'b1;
    smp_valid = 1'b1;                              // outside any record, ignored
    smp_data = random_beat();
    @(negedge clk_core);
    rec_start = 1'b1;
    smp_valid = 1'b0;
    for (int n = 0; n < beats; n++) begin
      int row;
      int beat;
      row = n / BEATS;
      beat = n % BEATS;
      if (n > 0 || !first_in_start) begin
        repeat (random_range(1, 3)) begin
          @(negedge clk_core);
          rec_start = 1'b0;
          smp_valid = 1'b0;
          smp_data = random_beat();
        end
      end
      smp_valid = 1'b1;
      for (int i = 0; i < 4; i++) begin
        int value;
        case (kind)
          0: value = random_range(-2048, 2047);
          1: value = 2047;
          default: value = -2048;
        endcase
        smp_data[12*i +: 12] = 12'(value);
        memory[row][4*beat+i] = value;
      end
      if (beat == BEATS - 1) macro_accesses++;
    end
    if (beats < ROWS * BEATS) return;
    // a beat right after the last one belongs to no record
    @(negedge clk_core);
    rec_start = 1'b0;
    smp_valid = 1'b1;
    smp_data = random_beat();
    @(negedge clk_core);
    smp_valid = 1'b0;
    @(negedge clk_core);
    cg_rec_en = 1'b0;
    check_macro_accesses("after a record");
  endtask

  // REPLAY
  // the row offset that the top gives: the floor of the lowest delay over the beams
  function automatic int lowest_offset(int sx [], int sy []);
    int lowest;
    lowest = 1 << 20;
    for (int b = 0; b < sx.size(); b++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        int e;
        e = element_delay(int'(quad_id), j, sx[b], sy[b]);
        if (e < lowest) lowest = e;
      end
    end
    return floor_div(lowest, 8);
  endfunction

  task automatic replay(int sx [], int sy [], int offset, int rows);
    int beams;
    beams = sx.size();
    for (int row = offset; row <= offset + TAPS + rows; row++) begin
      if (row >= 0 && row < ROWS) macro_accesses++;
    end
    @(negedge clk_core);
    cg_rep_en = 1'b1;
    @(negedge clk_core);
    rep_start = 1'b1;
    rep_offset = OFFSET_W'(offset);
    @(negedge clk_core);
    rep_start = 1'b0;
    rep_offset = OFFSET_W'(random_range(0, 63));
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
    rep_sx = SLOPE_W'(random_range(0, 255));
    rep_sy = SLOPE_W'(random_range(0, 255));
    repeat (LATENCY + 2) @(negedge clk_core);
    cg_rep_en = 1'b0;
    if (expected_psum.size() != 0) begin
      fail($sformatf("%0d partials missing", expected_psum.size()));
    end
    check_macro_accesses("after a replay");
  endtask

  function automatic void set_beams(int column, int row, output int sx [], output int sy []);
    sx = new[BEAMS];
    sy = new[BEAMS];
    for (int b = 0; b < BEAMS; b++) begin
      sx[b] = int'($signed(default_slope(column + b % 4)));
      sy[b] = int'($signed(default_slope(row + b / 4)));
    end
  endfunction

  // the beams of a set at grid position (column, row) of the default table
  task automatic replay_set(int column, int row, int rows);
    int sx [];
    int sy [];
    set_beams(column, row, sx, sy);
    replay(sx, sy, lowest_offset(sx, sy), rows);
  endtask

  // With every gate closed, commands, beats and an apply strobe's absence leave no trace.
  task automatic closed_gates();
    repeat (40) begin
      @(negedge clk_core);
      rec_start = next_random() % 8 == 0;
      smp_valid = next_random() % 2 == 0;
      smp_data = random_beat();
      rep_start = next_random() % 8 == 0;
      rep_offset = OFFSET_W'(random_range(0, 63));
      rep_advance = next_random() % 4 == 0;
      rep_valid = next_random() % 2 == 0;
      rep_sx = SLOPE_W'(random_range(0, 255));
      rep_sy = SLOPE_W'(random_range(0, 255));
    end
    @(negedge clk_core);
    rec_start = 1'b0;
    smp_valid = 1'b0;
    rep_start = 1'b0;
    rep_advance = 1'b0;
    rep_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk_core);
    check_macro_accesses("with every gate closed");
  endtask

  task automatic use_quadrant(int q);
    @(negedge clk_cfg);
    quad_id = 2'(q);
    ring_read(int'(REG_QUAD_ID), q);
  endtask

  task automatic check_status();
    repeat (30) @(posedge clk_cfg);
    $display("quadrant %0d: clamps %0d, refused %0d", quad_id, clamp_model, refused_model);
    ring_read(int'(REG_CLAMPS), clamp_model);
    ring_read(int'(REG_REFUSED), refused_model);
  endtask

  task automatic reset_core();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    // shadow writes are refused while the core domain is in reset
    ring_write(int'(quad_id) + 1, 3, 17, 1'b1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    set_clamp_model(0);
    for (int j = 0; j < CHANNELS; j++) begin
      staging_weight[j] = 255;
      active_weight[j] = 255;
    end
    repeat (4) @(posedge clk_cfg);
  endtask

  // The shadows and REFUSED return to their reset values, and a staged commit survives.
  task automatic reset_cfg();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    refused_model = 0;
    for (int j = 0; j < CHANNELS; j++) shadow_weight[j] = 255;
    repeat (6) @(posedge clk_cfg);
    for (int j = 0; j < CHANNELS; j++) ring_read(j, 255);
    ring_read(int'(REG_REFUSED), 0);
  endtask

  // The core stays in reset through a cfg reset, so no snapshot is taken and CLAMPS keeps
  // its reset value until the core's release.
  task automatic reset_both();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    refused_model = 0;
    for (int j = 0; j < CHANNELS; j++) shadow_weight[j] = 255;
    repeat (6) @(posedge clk_cfg);
    ring_read(int'(REG_CLAMPS), 0, "CLAMPS before any snapshot: ");
    repeat (20) @(posedge clk_cfg);
    ring_read(int'(REG_CLAMPS), 0, "CLAMPS before any snapshot: ");
    ring_write(int'(quad_id) + 1, 3, 17, 1'b1);
    ring_read(int'(REG_REFUSED), 1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    set_clamp_model(0);
    for (int j = 0; j < CHANNELS; j++) begin
      staging_weight[j] = 255;
      active_weight[j] = 255;
    end
    repeat (4) @(posedge clk_cfg);
  endtask

  // TIMED STATUS READS
  // While timed_reads_on is high, CLAMPS is read over and over, with a gap that steps through
  // every phase of the snapshot handshake.
  bit timed_reads_on = 1'b0;
  bit timed_read_busy = 1'b0;
  int timed_reads = 0;
  int counting_reads = 0;

  initial begin
    forever begin
      bit counting;
      wait (timed_reads_on);
      timed_read_busy = 1'b1;
      timed_clamps_read(counting);
      timed_reads++;
      counting_reads += int'(counting);
      repeat (timed_reads % 6) @(posedge clk_cfg);
      timed_read_busy = 1'b0;
    end
  end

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
    for (int j = 0; j < CHANNELS; j++) begin
      shadow_weight[j] = 255;
      staging_weight[j] = 255;
      active_weight[j] = 255;
    end

    // A reset synchronizer can start low, and the pins then give its flops no reset edge, so a
    // flop behind a closed clock gate keeps its start value. Test mode opens every gate and
    // passes the reset pins straight through for the first microsecond, so each flop takes the
    // reset level at a clock edge. The release itself still goes through the synchronizers.
    repeat (10) @(posedge clk_cfg);
    test_mode = 1'b0;
    repeat (3) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_cfg);

    // a start of ones can enable the macros at the first edge, before the reset acts
    foreach (macro_edges[name]) macro_edges[name] = 0;

    // identity, reset values and frames for other nodes
    for (int q = 0; q < 4; q++) begin
      use_quadrant(q);
      ring_read(5, 255);
      ring_read(int'(REG_COMMIT_STATUS), 0);
      ring_read(8'h20, 0);
      ring_pass((q + 1) % 5 + 1, OP_READ);
      ring_pass(q + 1, OP_NONE);
    end

    // random record, random weights, a whole replay of the centre set
    $display("random record, full replay");
    use_quadrant(0);
    record_pulse(0, 1'b1);
    set_weights(0);
    replay_set(2, 2, ROWS);

    // committed weights wait for the apply, and later shadow writes stay out of it
    $display("staged weights, tightest advance spacing");
    use_quadrant(3);
    write_weights(2);
    ring_commit();
    wait_commit_done();
    sx = new[4];
    sy = new[4];
    for (int b = 0; b < 4; b++) begin
      sx[b] = int'($signed(default_slope(4 + b)));
      sy[b] = int'($signed(default_slope(3 + b / 2)));
    end
    replay(sx, sy, lowest_offset(sx, sy), 24);
    ring_write(int'(quad_id) + 1, 7, 3, 1'b0);
    ring_write(int'(quad_id) + 1, 0, 200, 1'b0);
    ring_refused_commit();
    apply();
    replay_set(4, 3, 20);

    // refusals
    $display("refused writes");
    use_quadrant(1);
    ring_write(int'(quad_id) + 1, int'(REG_CLAMPS), 5, 1'b1);
    for (int i = 0; i < 300; i++) begin
      ring_write(int'(quad_id) + 1, 8'h40 + i % 64, i, 1'b1);
    end
    commit_then_write(2, 99);
    wait_commit_done();
    ring_write(int'(quad_id) + 1, 2, 99, 1'b0);
    ring_read(2, 99);
    ring_commit();
    wait_commit_done();
    apply();
    replay_set(3, 0, 10);
    closed_gates();
    replay_set(1, 1, 10);

    // slopes beyond the window, and offsets above the lowest delay
    $display("clamps");
    use_quadrant(2);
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
    replay(sx, sy, lowest_offset(sx, sy), 12);
    replay(sx, sy, lowest_offset(sx, sy) + 3, 12);
    replay(sx, sy, -32, 8);
    replay(sx, sy, 31, 8);
    check_status();

    // every channel clamped for long enough to saturate the count, with CLAMPS read meanwhile
    // at every phase of the snapshot handshake
    set_beams(2, 2, sx, sy);
    timed_reads_on = 1'b1;
    replay(sx, sy, 31, 260);
    timed_reads_on = 1'b0;
    wait (!timed_read_busy);
    $display("%0d timed reads of CLAMPS, %0d while it counted", timed_reads, counting_reads);
    if (counting_reads < 12) fail("too few timed reads of CLAMPS while it counted");
    check_status();

    // both resets, clk_cfg released first
    $display("both resets");
    reset_both();
    check_status();

    // full scale with weight 255, first beat after rec_start
    $display("full scale");
    set_weights(1);
    for (int q = 0; q < 4; q++) begin
      use_quadrant(q);
      record_pulse(q % 2 + 1, q < 2);
      replay_set(2 * (q % 2), 2 * (q / 2), 12);
      replay_set(4 - q, q, 6);
    end

    // a core reset alone returns the weights to 255 and clears the clamp count
    $display("core reset");
    use_quadrant(1);
    set_weights(0);
    record_pulse(0, 1'b0, 1234);
    record_pulse(0, 1'b1, 421);
    record_pulse(0, 1'b1);
    replay_set(1, 3, 16);
    reset_core();
    replay_set(3, 1, 16);
    apply();
    replay_set(2, 3, 8);
    check_status();

    // a cfg reset alone, with weights staged but not applied
    $display("cfg reset");
    write_weights(2);
    ring_commit();
    wait_commit_done();
    reset_cfg();
    apply();
    replay_set(2, 2, 8);
    check_status();

    check_macro_accesses("at the end");
    if (watch_macros) $display("%0d accesses of each record macro", macro_accesses);
    $display("%0d partials checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
