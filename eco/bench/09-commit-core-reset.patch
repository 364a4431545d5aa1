--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,9 +9,11 @@
 ``+test`` can name several tests separated by commas, which run one after
 the other in one simulation. Each test after the first starts from a reset
 of every domain, loads its own expected results and ends with the same final
-checks as a run of its own. Sign-off allows twelve runs, so three of them
+checks as a run of its own. Sign-off allows twelve runs, so four of them
 carry more tests: ``+test=reset_core,saturation_reset,result_core_reset``,
-``+test=backpressure,saturation`` and ``+test=ring,ring_done_set``.
+``+test=backpressure,saturation``,
+``+test=ring,ring_done_set,commit_core_reset`` and
+``+test=first_beat,stream_lag``.
 
 Runs
 ----
@@ -115,6 +117,14 @@
        header waits with ``res_ready`` low. ``res_valid`` and ``res_first``
        may change only at rising ``clk_sys`` edges while ``rst_sys_n`` is
        high, and must be low after ``RESULT_CORE_RESET_EDGES`` of them.
+   * - ``commit_core_reset``
+     - Six commits of shadows with ``ENS_LEN`` 1 and every weight 40, each
+       with ``rst_core_n`` alone low for 30 to 241 ns, from 190 ns before to
+       215 ns after the clk_cfg edge at which the top raises its copy
+       request. Each commit comes back done, ``COMMIT_STATUS`` then reads 0
+       at every node, and the pulse after it forms no frame, because the
+       reset values stay active. After a long core reset the same commit
+       completes, and its pulse gives the one expected frame.
    * - ``idle``
      - Reset and a few ring accesses only, for the four-state start.
 
@@ -221,6 +231,17 @@
 only where ``cfg_staged`` is high and ``cfg_inflight`` low, as the sequencer
 does it, and the active values must otherwise stay as they were.
 
+``rxbf_commit_reset_tb`` joins the top node and four quadrant nodes in a
+ring, each with its own core reset synchronizer, as in the block. Each trial
+writes the shadows, commits, and asserts the core reset pin alone for 3 to
+260 ns at a time from 300 ns before to 300 ns after the top raises its copy
+request, in steps of 7.3 ns. From then until the next commit nothing may be
+staged at the top, the top's pending bit must be low from the third
+``clk_cfg`` edge after the assertion, and so must every quadrant's where the
+commit frame had passed the last quadrant node before the assertion (275 of
+the 415 resets), and an apply must leave the reset values. A second commit
+must then complete at every node and be applied whole.
+
 Partition testbench
 -------------------
 
@@ -228,8 +249,9 @@
 every partial beam against its own model of the delay split, with the
 partition's latency of 11 cycles. Its one run, ``workload``, passes through
 every quadrant number with records, replays, refused writes and commits,
-clamps, a ``rst_core_n`` reset alone, a ``rst_cfg_n`` reset alone and a
-``rst_cfg_n`` reset inside a ``rst_core_n`` reset.
+clamps, a ``rst_core_n`` reset alone, a ``rst_core_n`` reset of 30 ns
+while a commit's request still stands after its copy, a ``rst_cfg_n`` reset
+alone and a ``rst_cfg_n`` reset inside a ``rst_core_n`` reset.
 
 ``CLAMPS`` is checked twice more against its timing:
 
--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -118,6 +118,7 @@
     case (table_index)
       0: return 255;
       1: return (37 * j + 101 * q + 13) & 255;
+      3: return 40;
       default: return (64 * q + 16 * j + 15) & 255;
     endcase
   endfunction
@@ -145,6 +146,7 @@
       17: return '{'b101, 16, 2, 2, 16384, 0, 'hFF, 0, 0, 0, 0};           // sixteen pulses, every result saturates
       18: return '{'b101, 1, 3, 1, 16384, 17, 'hFF, 0, 0, 2, 1};           // single pulse, one result saturates
       19: return '{'b101, 2, 2, 2, 16384, 0, 'hFF, 0, 0, 0, 1};            // pairs, every result saturates
+      20: return '{'b001, 1, 2, 2, 5000, 13, 'hFF, 0, 0, 0, 3};            // single pulse, weights of 40
       default: return '{'b101, 2, 2, 2, 14000, 0, 'hFF, 0, 0, 2, 0};      // silence, every bit of the gate sums
     endcase
   endfunction
@@ -170,6 +172,7 @@
       "saturation_reset": return 2;
       "ring_done_set": return 1;
       "result_core_reset": return 0;
+      "commit_core_reset": return 1;
       "idle": return 0;
       default: return 1;
     endcase
@@ -2137,6 +2140,57 @@
     fire(0, 0, 0);
   endtask
 
+  // COMMIT ACROSS A SHORT CORE RESET
+  // The shadows hold configuration 20 (ENS_LEN 1, every weight 40), and each trial commits them
+  // and asserts rst_core_n alone for a short time around the top's copy request, which leaves
+  // at clk_cfg edge T + 9 when the top takes byte 0 at edge T. The commit is abandoned, so the
+  // pulse after it runs the reset values (ENS_LEN 8) and ends no frame. The next trial's reset
+  // ends that ensemble. After a last, long reset the commit completes and its pulse gives the
+  // one expected frame.
+  localparam int SHORT_RESETS = 6;
+  localparam real SHORT_RESET_AT [SHORT_RESETS] = '{-190.3, -61.7, 17.9, 88.1, 200.3, 214.9};
+  localparam real SHORT_RESET_LENGTH [SHORT_RESETS] = '{30.2, 120.4, 30.2, 60.6, 30.2, 240.8};
+
+  task automatic test_commit_core_reset();
+    int words_before;
+    ready_mode = READY_HIGH;
+    write_config(20);
+    for (int i = 0; i < SHORT_RESETS; i++) begin
+      ring_clear();
+      ring_add(NODE_TOP, OP_COMMIT, 0, 0);
+      fork
+        ring_run();
+      join_none
+      wait (ring_started && ring_sent[0] >= 0);
+      @(posedge clk_cfg);
+      #(9 * cfg_period + SHORT_RESET_AT[i]);
+      assert_reset(0);
+      #(SHORT_RESET_LENGTH[i]);
+      rst_core_n = 1'b1;
+      wait (!ring_busy);
+      ring_expect(0, 1'b1, 1'b0, "commit taken up before a short core reset");
+      wait_ns(2000.0);
+      check_reg(NODE_TOP, COMMIT_STATUS, 0, "commit abandoned by a short core reset");
+      for (int q = 1; q <= 4; q++) check_reg(q, COMMIT_STATUS, 0, "quadrant after a short core reset");
+
+      words_before = words_taken;
+      fire(0, i, 0);
+      if (i == 0) learn_pulse_cycles();
+      wait_core(last_trigger + pulse_cycles + 1000);
+      if (res_valid !== 1'b0 || words_taken != words_before)
+        fail($sformatf("a frame followed the pulse after a commit abandoned by a core reset of %0.1f ns at %0.1f ns from the request",
+                       SHORT_RESET_LENGTH[i], SHORT_RESET_AT[i]));
+    end
+
+    assert_reset(0);
+    wait_ns(1000.0);
+    release_reset(0);
+    wait_ns(3000.0);
+    commit();
+    check_pending_falls(ring_sent[0]);
+    fire(0, SHORT_RESETS, 0);
+  endtask
+
   // RESULT PORT UNDER RST_CORE_N ALONE
   // A header waits with res_valid high when rst_core_n alone asserts 15 ns after a rising clk_sys
   // edge. res_valid and res_first may change only at rising clk_sys edges, and must be low after
@@ -2228,6 +2282,7 @@
       "saturation_reset": test_saturation_reset();
       "ring_done_set": test_ring_done_set();
       "result_core_reset": test_result_core_reset();
+      "commit_core_reset": test_commit_core_reset();
       "idle": test_idle();
       default: fail($sformatf("unknown test %s", name));
     endcase
--- a/tb/rxbf_quad_tb.sv
+++ b/tb/rxbf_quad_tb.sv
@@ -625,6 +625,23 @@
     repeat (4) @(posedge clk_cfg);
   endtask
 
+  // A core reset of 30 ns, 120 ns after the node raised its copy request, lands after the copy
+  // and ends before the request is withdrawn. No copy follows the release, so staging keeps the
+  // reset weights that the reset gave it.
+  task automatic commit_then_short_reset_core();
+    ring_commit();
+    #(120.0);
+    rst_core_n = 1'b0;
+    #(30.0);
+    rst_core_n = 1'b1;
+    set_clamp_model(0);
+    for (int j = 0; j < CHANNELS; j++) begin
+      staging_weight[j] = 255;
+      active_weight[j] = 255;
+    end
+    wait_commit_done();
+  endtask
+
   // The shadows and REFUSED return to their reset values, and a staged commit survives.
   task automatic reset_cfg();
     @(negedge clk_cfg);
@@ -835,6 +852,8 @@
     write_weights(2);
     commit_then_reset_core();
     reset_core();
+    write_weights(0);
+    commit_then_short_reset_core();
     replay_set(3, 1, 16);
     apply();
     replay_set(2, 3, 8);
--- /dev/null
+++ b/tb/units/rxbf_commit_reset_tb.f
@@ -0,0 +1,12 @@
+rtl/rxbf_pkg.sv
+rtl/rxbf_sync.sv
+rtl/rxbf_reset_sync.sv
+rtl/rxbf_clock_gate.sv
+rtl/rxbf_ring_port.sv
+rtl/rxbf_commit_sync.sv
+rtl/rxbf_status_sync.sv
+rtl/rxbf_status_sync_gated.sv
+rtl/rxbf_top_regs.sv
+rtl/rxbf_quad_regs.sv
+build/bench/tb/models/sg13g2_slgcp_1.v
+build/bench/tb/units/rxbf_commit_reset_tb.sv
--- /dev/null
+++ b/tb/units/rxbf_commit_reset_tb.sv
@@ -0,0 +1,436 @@
+`timescale 1ns/1ps
+
+module rxbf_commit_reset_tb;
+
+  import rxbf_pkg::*;
+
+  localparam real CORE_PERIOD = 8.333;
+  localparam real CFG_PERIOD = 100.0;
+  localparam real FIRST_NS = -300.0;
+  localparam real LAST_NS = 300.0;
+  localparam real STEP_NS = 7.3;
+  localparam int LENGTHS = 5;
+  localparam real LENGTH_NS [LENGTHS] = '{3.1, 30.0, 90.0, 170.0, 260.0};
+  localparam int QUADRANTS = 4;
+  localparam int REPORT_LIMIT = 10;
+
+  // RING OF THE TOP NODE AND FOUR QUADRANT NODES
+  // Each node has its own core reset synchronizer, as in the block.
+  logic        clk_cfg;
+  logic        clk_core;
+  logic        rst_cfg_n;
+  logic        rst_core_pin_n;
+  logic        top_core_rst_n;
+  logic [7:0]  ring_in_data;
+  logic        ring_in_valid;
+  logic [7:0]  ring_out_data;
+  logic        ring_out_valid;
+  logic [7:0]  node_data [QUADRANTS + 1];
+  logic        node_valid [QUADRANTS + 1];
+  top_cfg_t    cfg;
+  logic        cfg_staged;
+  logic        cfg_inflight;
+  logic        cfg_apply;
+  logic        apply_open;
+  logic        apply_clk;
+  logic [CHANNELS-1:0][7:0] weight [QUADRANTS];
+
+  assign apply_clk = clk_core & apply_open;
+
+  rxbf_reset_sync u_top_core_reset (
+    .clk      (clk_core),
+    .rst_in_n (rst_core_pin_n),
+    .test_mode(1'b0),
+    .rst_out_n(top_core_rst_n)
+  );
+
+  rxbf_top_regs dut (
+    .clk_cfg        (clk_cfg),
+    .rst_cfg_n      (rst_cfg_n),
+    .clk_core       (clk_core),
+    .rst_core_n     (top_core_rst_n),
+    .test_mode      (1'b0),
+    .ring_in_data   (ring_in_data),
+    .ring_in_valid  (ring_in_valid),
+    .to_quad_data   (node_data[0]),
+    .to_quad_valid  (node_valid[0]),
+    .from_quad_data (node_data[QUADRANTS]),
+    .from_quad_valid(node_valid[QUADRANTS]),
+    .ring_out_data  (ring_out_data),
+    .ring_out_valid (ring_out_valid),
+    .cfg            (cfg),
+    .cfg_staged     (cfg_staged),
+    .cfg_inflight   (cfg_inflight),
+    .cfg_apply      (cfg_apply),
+    .status         ('0)
+  );
+
+  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quad
+    logic core_rst_n;
+
+    rxbf_reset_sync u_core_reset (
+      .clk      (clk_core),
+      .rst_in_n (rst_core_pin_n),
+      .test_mode(1'b0),
+      .rst_out_n(core_rst_n)
+    );
+
+    rxbf_quad_regs u_regs (
+      .clk_cfg       (clk_cfg),
+      .rst_cfg_n     (rst_cfg_n),
+      .clk_core      (clk_core),
+      .rst_core_n    (core_rst_n),
+      .apply_clk     (apply_clk),
+      .test_mode     (1'b0),
+      .quad_id       (2'(q)),
+      .ring_in_data  (node_data[q]),
+      .ring_in_valid (node_valid[q]),
+      .ring_out_data (node_data[q + 1]),
+      .ring_out_valid(node_valid[q + 1]),
+      .clamps        (16'd0),
+      .weight        (weight[q])
+    );
+  end
+
+  // CLOCKS
+  initial begin
+    clk_core = 1'b0;
+    forever begin
+      #(CORE_PERIOD - 4.166);
+      clk_core = 1'b1;
+      #(4.166);
+      clk_core = 1'b0;
+    end
+  end
+
+  initial begin
+    clk_cfg = 1'b0;
+    #(7.7);
+    forever begin
+      clk_cfg = 1'b1;
+      #(CFG_PERIOD / 2);
+      clk_cfg = 1'b0;
+      #(CFG_PERIOD / 2);
+    end
+  end
+
+  // CHECKS
+  int errors;
+  int failed_trials;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= REPORT_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
+  endtask
+
+  // Nothing may be staged from the release of a core reset until a later commit completes.
+  bit watch_staged;
+  int staged_seen;
+
+  always @(posedge clk_core) begin
+    if (watch_staged && cfg_staged !== 1'b0) staged_seen++;
+  end
+
+  // The top's pending bit must be low from the third clk_cfg edge after the assertion until the
+  // next commit. So must every quadrant's where the commit frame had passed the last quadrant
+  // node before the assertion; where it had not, that node may still take it up afterwards.
+  int edges_since_reset;                         // -1 when not watching
+  int pending_late;
+  int quad_pending_late;
+  bit last_quad_started;
+  bit quads_watched;
+  int quads_checked;
+
+  always @(posedge g_quad[QUADRANTS - 1].u_regs.pending) last_quad_started = 1'b1;
+
+  always @(posedge clk_cfg) begin
+    if (edges_since_reset >= 0) begin
+      edges_since_reset++;
+      #(1.0);
+      if (edges_since_reset >= 3 && dut.copy_pending !== 1'b0) pending_late++;
+      if (edges_since_reset >= 3 && quads_watched && quad_pending()) quad_pending_late++;
+    end
+  end
+
+  // RING
+  // Bytes are driven at falling clk_cfg edges after an idle cycle, and the output is sampled
+  // just before the rising edge.
+  task automatic ring_frame(input logic [7:0] frame [4], output logic [7:0] back [4],
+                            output bit whole);
+    int taken;
+    taken = 0;
+    @(negedge clk_cfg);
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    for (int cycle = 0; cycle < 24 && taken < 4; cycle++) begin
+      @(negedge clk_cfg);
+      ring_in_valid = cycle < 4;
+      ring_in_data = cycle < 4 ? frame[cycle] : 8'h00;
+      #(CFG_PERIOD / 2 - 1.0);
+      if (ring_out_valid === 1'b1) begin
+        back[taken] = ring_out_data;
+        taken++;
+      end
+    end
+    whole = taken == 4;
+  endtask
+
+  task automatic reg_write(int node, logic [7:0] address, logic [15:0] value);
+    logic [7:0] frame [4];
+    logic [7:0] back [4];
+    bit whole;
+    frame = '{{3'(node), OP_WRITE, 3'b000}, address, value[15:8], value[7:0]};
+    ring_frame(frame, back, whole);
+    if (!whole || back[0] !== (frame[0] | 8'h01))
+      fail($sformatf("write of node %0d register %02h came back %h, whole %b", node, address, back[0],
+                     whole));
+  endtask
+
+  task automatic commit(output logic [7:0] outcome);
+    logic [7:0] frame [4];
+    logic [7:0] back [4];
+    bit whole;
+    frame = '{{NODE_TOP, OP_COMMIT, 3'b000}, 8'h00, 8'h00, 8'h00};
+    ring_frame(frame, back, whole);
+    outcome = whole ? back[0] : 8'hXX;
+  endtask
+
+  function automatic bit quad_pending();
+    bit pending;
+    pending = 1'b0;
+    for (int q = 0; q < QUADRANTS; q++) begin
+      case (q)
+        0: pending |= g_quad[0].u_regs.pending;
+        1: pending |= g_quad[1].u_regs.pending;
+        2: pending |= g_quad[2].u_regs.pending;
+        default: pending |= g_quad[3].u_regs.pending;
+      endcase
+    end
+    return pending;
+  endfunction
+
+  function automatic bit any_pending();
+    return dut.copy_pending | quad_pending();
+  endfunction
+
+  task automatic wait_idle(string what);
+    repeat (40) begin
+      if (!any_pending()) return;
+      @(posedge clk_cfg);
+    end
+    fail($sformatf("%s: a commit still pending 4 us later", what));
+  endtask
+
+  // The sequencer applies at an ensemble's first trigger what is staged and not withdrawn, and
+  // opens the quadrants' apply gate in the same cycle.
+  task automatic apply(output bit applied);
+    @(negedge clk_core);
+    applied = cfg_staged === 1'b1 && cfg_inflight === 1'b0;
+    cfg_apply = applied;
+    apply_open = applied;
+    @(negedge clk_core);
+    cfg_apply = 1'b0;
+    apply_open = 1'b0;
+  endtask
+
+  // SHADOW MODEL
+  logic [4:0]  shadow_ens_len;
+  logic [7:0]  shadow_weight [QUADRANTS][CHANNELS];
+
+  task automatic write_shadows(int number);
+    logic [4:0] length;
+    int channel;
+    length = 5'(1 + number % 15);
+    if (length >= 5'd8) length++;
+    reg_write(0, REG_ENS_LEN, 16'(length));
+    shadow_ens_len = length;
+    channel = number % CHANNELS;
+    for (int q = 0; q < QUADRANTS; q++) begin
+      logic [7:0] value;
+      value = 8'(number * 7 + 50 * q + 1);
+      if (value == 8'd255) value = 8'd254;
+      reg_write(q + 1, 8'(channel), 16'(value));
+      shadow_weight[q][channel] = value;
+    end
+  endtask
+
+  function automatic bit weights_are(int q, bit reset_values);
+    for (int j = 0; j < CHANNELS; j++)
+      if (weight[q][j] !== (reset_values ? 8'd255 : shadow_weight[q][j])) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // TRIAL
+  // The commit's request leaves the top this long after the clk_cfg edge that takes byte 0.
+  real request_delay;
+  int met_request;
+  int refused_commits;
+
+  task automatic trial(int number, real offset, real length);
+    logic [7:0] outcome;
+    realtime started;
+    bit met;
+    bit applied;
+    bit bad;
+
+    bad = 1'b0;
+    write_shadows(number);
+
+    // commit with a core reset around the top's request
+    met = 1'b0;
+    last_quad_started = 1'b0;
+    fork
+      commit(outcome);
+      begin
+        @(negedge clk_cfg);
+        @(posedge clk_cfg);
+        started = $realtime;
+        #(CFG_PERIOD + request_delay + offset);
+        rst_core_pin_n = 1'b0;
+        met = dut.copy_pending === 1'b1;
+        quads_watched = last_quad_started;
+        if (quads_watched) quads_checked++;
+        watch_staged = 1'b1;
+        edges_since_reset = 0;
+        #(length);
+        rst_core_pin_n = 1'b1;
+      end
+    join
+    if (met) met_request++;
+    if (outcome === 8'h12) refused_commits++;
+    else if (outcome !== 8'h11)
+      fail($sformatf("reset %0.1f ns long at %0.1f ns: commit came back %h", length, offset, outcome));
+    #(1000.0);
+    wait_idle($sformatf("reset %0.1f ns long at %0.1f ns", length, offset));
+
+    // nothing staged, nothing applied, reset values active
+    apply(applied);
+    if (staged_seen != 0 || applied) begin
+      fail($sformatf("reset %0.1f ns long at %0.1f ns: abandoned commit staged in %0d cycles, applied %b",
+                     length, offset, staged_seen, applied));
+      bad = 1'b1;
+    end
+    if (cfg.ens_len !== DEFAULT_ENS_LEN) begin
+      fail($sformatf("reset %0.1f ns long at %0.1f ns: active ENS_LEN %0d", length, offset, cfg.ens_len));
+      bad = 1'b1;
+    end
+    for (int q = 0; q < QUADRANTS; q++)
+      if (!weights_are(q, 1'b1)) begin
+        fail($sformatf("reset %0.1f ns long at %0.1f ns: quadrant %0d weights changed", length, offset, q));
+        bad = 1'b1;
+      end
+    if (pending_late != 0) begin
+      fail($sformatf("reset %0.1f ns long at %0.1f ns: the top's commit pending after the third clk_cfg edge",
+                     length, offset));
+      bad = 1'b1;
+    end
+    if (quad_pending_late != 0) begin
+      fail($sformatf("reset %0.1f ns long at %0.1f ns: a quadrant's commit pending after the third clk_cfg edge",
+                     length, offset));
+      bad = 1'b1;
+    end
+    watch_staged = 1'b0;
+    staged_seen = 0;
+    edges_since_reset = -1;
+    pending_late = 0;
+    quad_pending_late = 0;
+
+    // a later commit completes at every node and is applied whole
+    write_shadows(number + 1000);
+    commit(outcome);
+    if (outcome !== 8'h11) begin
+      fail($sformatf("reset %0.1f ns long at %0.1f ns: next commit came back %h", length, offset, outcome));
+      bad = 1'b1;
+    end
+    wait_idle("next commit");
+    repeat (4) @(posedge clk_core);
+    apply(applied);
+    #(1.0);
+    if (!applied || cfg.ens_len !== shadow_ens_len) begin
+      fail($sformatf("reset %0.1f ns long at %0.1f ns: next commit applied %b with ENS_LEN %0d, committed %0d",
+                     length, offset, applied, cfg.ens_len, shadow_ens_len));
+      bad = 1'b1;
+    end
+    for (int q = 0; q < QUADRANTS; q++)
+      if (!weights_are(q, 1'b0)) begin
+        fail($sformatf("reset %0.1f ns long at %0.1f ns: next commit left quadrant %0d without its weights",
+                       length, offset, q));
+        bad = 1'b1;
+      end
+    if (bad) failed_trials++;
+  endtask
+
+  // MAIN
+  initial begin
+    int trials;
+    logic [7:0] outcome;
+    realtime taken;
+
+    errors = 0;
+    failed_trials = 0;
+    met_request = 0;
+    refused_commits = 0;
+    watch_staged = 1'b0;
+    staged_seen = 0;
+    edges_since_reset = -1;
+    pending_late = 0;
+    quad_pending_late = 0;
+    quads_watched = 1'b0;
+    quads_checked = 0;
+    cfg_apply = 1'b0;
+    apply_open = 1'b0;
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    for (int q = 0; q < QUADRANTS; q++)
+      for (int j = 0; j < CHANNELS; j++) shadow_weight[q][j] = 8'd255;
+
+    // Both resets fall once after time zero, so that every flop sees an edge.
+    rst_cfg_n = 1'b1;
+    rst_core_pin_n = 1'b1;
+    #(1.0);
+    rst_cfg_n = 1'b0;
+    rst_core_pin_n = 1'b0;
+    #(500.0);
+    rst_cfg_n = 1'b1;
+    rst_core_pin_n = 1'b1;
+    #(2000.0);
+
+    // where the top's request rises after the edge that takes byte 0
+    fork
+      commit(outcome);
+      begin
+        @(negedge clk_cfg);
+        @(posedge clk_cfg);
+        taken = $realtime + CFG_PERIOD;
+        wait (dut.u_commit_sync.request === 1'b1);
+        request_delay = $realtime - taken;
+      end
+    join
+    if (outcome !== 8'h11) fail($sformatf("first commit came back %h", outcome));
+    wait_idle("first commit");
+    $display("note: the top's request rises %0.1f ns after the edge that takes byte 0", request_delay);
+
+    trials = 0;
+    for (int l = 0; l < LENGTHS; l++)
+      for (real offset = FIRST_NS; offset <= LAST_NS; offset += STEP_NS) begin
+        trial(trials, offset, LENGTH_NS[l]);
+        trials++;
+      end
+
+    $display("note: %0d trials, resets of %0.1f to %0.1f ns from %0.0f to %0.0f ns around the top's request",
+             trials, LENGTH_NS[0], LENGTH_NS[LENGTHS - 1], FIRST_NS, LAST_NS);
+    $display("note: %0d resets met the top's commit pending, %0d commits were refused", met_request,
+             refused_commits);
+    $display("note: the quadrants' pending bits were judged after %0d resets", quads_checked);
+    if (met_request == 0) fail("no reset met the top's commit pending");
+    if (quads_checked == 0) fail("no reset came after the last quadrant node took the commit");
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d of %0d trials", failed_trials, trials);
+      $fatal(1, "bench failed");
+    end
+    $finish;
+  end
+
+endmodule
