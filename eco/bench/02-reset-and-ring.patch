diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 17:42:48.166123318 +0000
+++ b/tb/README.rst	2026-12-23 19:22:23.627989134 +0000
@@ -9,9 +9,9 @@
 ``+test`` can name several tests separated by commas, which run one after
 the other in one simulation. Each test after the first starts from a reset
 of every domain, loads its own expected results and ends with the same final
-checks as a run of its own. Sign-off allows twelve runs, so two of them carry
-a second test: ``+test=reset_core,saturation_reset`` and
-``+test=backpressure,saturation``.
+checks as a run of its own. Sign-off allows twelve runs, so three of them
+carry more tests: ``+test=reset_core,saturation_reset,result_core_reset``,
+``+test=backpressure,saturation`` and ``+test=ring,ring_done_set``.
 
 Runs
 ----
@@ -101,12 +101,28 @@
        pulses of an ensemble whose first pulse saturated, with a trigger in the
        first cycle after the release, and ``rst_cfg_n`` alone during the next
        ensemble, with ring frames in the first and the sixth cycle after it.
+   * - ``ring_done_set``
+     - Commit frames that reach the top with done, or done and refused,
+       already set. ``11 00 00 00`` after a shadow write of ``ENS_LEN``
+       comes back unchanged, ``COMMIT_STATUS`` and every ``REFUSED`` read 0,
+       and a pulse forms no frame, because ``ENS_LEN`` 8 stays active. After
+       a core reset, ``13 00 00 00`` one idle cycle behind a commit leaves
+       ``COMMIT_STATUS`` at 0. Then ``11 00 00 00`` after a weight write to
+       quadrant 0 must not start a copy there: the write right behind it is
+       carried out, and the next frame shows the committed weights.
+   * - ``result_core_reset``
+     - ``rst_core_n`` alone 15 ns after a rising ``clk_sys`` edge while a
+       header waits with ``res_ready`` low. ``res_valid`` and ``res_first``
+       may change only at rising ``clk_sys`` edges while ``rst_sys_n`` is
+       high, and must be low after ``RESULT_CORE_RESET_EDGES`` of them.
    * - ``idle``
      - Reset and a few ring accesses only, for the four-state start.
 
 Every run also checks the pass-through in every cycle, the ring's six-cycle
 latency, the result port's hold and frame rules, and the status registers at
-the end.
+the end. ``res_valid`` must be low 1 ns after ``rst_sys_n`` asserts, and by
+the ``RESULT_CORE_RESET_EDGES``-th rising ``clk_sys`` edge (4) after
+``rst_core_n`` alone asserts.
 
 Saturation count
 ----------------
@@ -185,6 +201,26 @@
 ``idle`` in the four-state simulator. A run that fails on the RTL as it stands
 is listed in ``signoff/pending``, the project's one list of open items.
 
+Unit benches
+------------
+
+``tb/units`` holds benches of single units, each with a source list
+``NAME.f`` whose top module is ``NAME``. ``bash tools/units.sh`` runs them
+all in the four-state simulator, and ``UNITS_RTL=FOLDER`` reads another copy
+of the RTL.
+
+A zero-delay simulation clears every flop of a reset at the same instant, so
+it cannot show two clears of one reset arriving apart. The benches of
+``rxbf_quad_regs`` and ``rxbf_top_regs`` therefore replace ``rxbf_sync`` with
+``rxbf_sync_late_clear.sv``, whose clear comes 50 ps after its pin, while
+every other flop clears at once. Each trial writes shadows, commits, waits
+for the copy into staging and asserts ``rst_cfg_n`` alone at a time after it,
+swept from 0 to 500 ns in steps of 20 ps, so that it falls in every phase of
+``clk_core`` while the commit is pending. Staging must keep the committed
+copy, and the apply that follows must take it. At the top the apply comes
+only where ``cfg_staged`` is high and ``cfg_inflight`` low, as the sequencer
+does it, and the active values must otherwise stay as they were.
+
 Partition testbench
 -------------------
 
diff -ruN a/tb/rxbf_tb.sv b/tb/rxbf_tb.sv
--- a/tb/rxbf_tb.sv	2026-12-23 17:42:48.166318805 +0000
+++ b/tb/rxbf_tb.sv	2026-12-23 19:33:57.908976891 +0000
@@ -39,6 +39,8 @@
   localparam int MAX_FRAMES = 16;
   localparam int RING_MAX = 160;
   localparam int ERROR_LIMIT = 40;
+  // rising clk_sys edges after rst_core_n alone asserts by which res_valid and res_first are low
+  localparam int RESULT_CORE_RESET_EDGES = 4;
 
   // SCENARIO TABLE
   // model/gen_cases.py holds the same values and writes the expected results from them.
@@ -166,6 +168,8 @@
       "meet": return 16;
       "saturation": return 3;
       "saturation_reset": return 2;
+      "ring_done_set": return 1;
+      "result_core_reset": return 0;
       "idle": return 0;
       default: return 1;
     endcase
@@ -327,10 +331,13 @@
     end
   end
 
+  realtime sys_rise_time;
+
   initial begin
     wait (clocks_on);
     #(3.1);
     forever begin
+      sys_rise_time = $realtime;
       clk_sys = 1'b1;
       #(high_phase(sys_period));
       clk_sys = 1'b0;
@@ -616,8 +623,11 @@
     if (x_checks_on && $isunknown({res_valid, res_first}))
       fail($sformatf("res_valid %b or res_first %b unknown", res_valid, res_first));
     if (checks_on) begin
-      if (in_reset && $realtime - reset_time > 1.0 && res_valid === 1'b1)
-        fail("res_valid high while a reset is asserted");
+      if (!rst_sys_n && $realtime - reset_time > 1.0 && res_valid === 1'b1)
+        fail("res_valid high while rst_sys_n is asserted");
+      if (rst_sys_n && !rst_core_n && core_reset_sys_edges >= RESULT_CORE_RESET_EDGES && res_valid === 1'b1)
+        fail($sformatf("res_valid high %0d rising clk_sys edges after rst_core_n asserted",
+                       core_reset_sys_edges));
       if (held_valid && !reset_seen &&
           (res_valid !== 1'b1 || res_first !== held_first || res_data !== held_data))
         fail($sformatf("a waiting word changed: %b %b %h after %b %h", res_valid, res_first,
@@ -638,6 +648,23 @@
     end
   end
 
+  // rising clk_sys edges since rst_core_n asserted
+  int core_reset_sys_edges;
+
+  always @(negedge rst_core_n) core_reset_sys_edges = 0;
+
+  always @(posedge clk_sys)
+    if (rst_core_n === 1'b0) core_reset_sys_edges++;
+
+  // The fabric samples res_valid and res_first on clk_sys, so while rst_sys_n is high they may
+  // change only at its rising edges.
+  bit port_edge_watch;
+
+  always @(res_valid or res_first)
+    if (port_edge_watch && rst_sys_n === 1'b1 && $realtime != sys_rise_time)
+      fail($sformatf("res_valid %b res_first %b changed %0.3f ns after the rising clk_sys edge at %0.3f ns",
+                     res_valid, res_first, $realtime - sys_rise_time, sys_rise_time));
+
   // REGISTER RING
   longint cfg_cycle;
   logic [7:0] ring_tx [RING_MAX][4];
@@ -2000,6 +2027,102 @@
     ring_lenient = 1'b0;
   endtask
 
+  // COMMITS WITH FLAGS ALREADY SET
+  task automatic ring_unchanged(int i, string what);
+    if (!ring_whole(i)) begin
+      fail($sformatf("%s: frame %h %h %h %h came back incomplete", what, ring_tx[i][0], ring_tx[i][1],
+                     ring_tx[i][2], ring_tx[i][3]));
+    end else if (ring_rx[i][0] !== ring_tx[i][0] || ring_rx[i][2] !== ring_tx[i][2] ||
+                 ring_rx[i][3] !== ring_tx[i][3]) begin
+      fail($sformatf("%s: frame %h %h %h %h came back as %h %h %h %h", what, ring_tx[i][0], ring_tx[i][1],
+                     ring_tx[i][2], ring_tx[i][3], ring_rx[i][0], ring_rx[i][1], ring_rx[i][2],
+                     ring_rx[i][3]));
+    end
+  endtask
+
+  // A commit frame that reaches the top with done, or done and refused, already set passes
+  // unchanged and no node copies it. The quadrant part relies on the commit staged before it:
+  // a copy of the written weight would show in the frame of the next pulse.
+  task automatic test_ring_done_set();
+    int words_before;
+    ready_mode = READY_LOW;
+    reg_write(NODE_TOP, ENS_LEN, 1);
+    ring_clear();
+    ring_add(NODE_TOP, OP_COMMIT, 0, 0, 1, 1);
+    ring_run();
+    ring_unchanged(0, "commit with done set");
+    check_reg(NODE_TOP, COMMIT_STATUS, 0, "after a commit with done set");
+    check_reg(NODE_TOP, REFUSED, 0, "after a commit with done set");
+    for (int q = 1; q <= 4; q++) check_reg(q, REFUSED, 0, "after a commit with done set");
+    words_before = words_taken;
+    fire(0, 0, 0);
+    learn_pulse_cycles();
+    wait_core(last_trigger + pulse_cycles + 1000);
+    if (res_valid !== 1'b0 || words_taken != words_before)
+      fail("a frame followed the first pulse, so the commit with done set was carried out");
+
+    // The core reset ends the ensemble of eight and keeps the shadows.
+    assert_reset(0);
+    wait_ns(1000.0);
+    release_reset(0);
+    wait_ns(3000.0);
+    ready_mode = READY_HIGH;
+
+    write_config(3);
+    ring_clear();
+    ring_add(NODE_TOP, OP_COMMIT, 0, 0);
+    ring_add(NODE_TOP, OP_COMMIT, 0, 0, 1, 3);
+    ring_run();
+    ring_expect(0, 1'b1, 1'b0, "commit ahead of one with done and refused set");
+    ring_unchanged(1, "commit with done and refused set");
+    check_pending_falls(ring_sent[0]);
+    check_reg(NODE_TOP, COMMIT_STATUS, 0, "after a commit with done and refused set behind one");
+
+    // A quadrant that took the frame up would refuse the write right behind it.
+    reg_write(1, WEIGHT + 3, 'h00);
+    ring_clear();
+    ring_add(NODE_TOP, OP_COMMIT, 0, 0, 1, 1);
+    ring_add(1, OP_WRITE, WEIGHT + 5, 'h00);
+    ring_run();
+    ring_unchanged(0, "commit with done set after a weight write");
+    ring_expect(1, 1'b1, 1'b0, "weight write right behind a commit with done set");
+    mirror_quad[0][5] = 'h00;
+    check_reg(NODE_TOP, COMMIT_STATUS, 0, "after a commit with done set");
+    check_reg(NODE_TOP, REFUSED, 0, "after the commits with flags set");
+    check_reg(1, COMMIT_STATUS, 0, "quadrant 0 after a commit with done set");
+    check_reg(1, REFUSED, 0, "quadrant 0 after a commit with done set");
+    fire(0, 0, 0);
+  endtask
+
+  // RESULT PORT UNDER RST_CORE_N ALONE
+  // A header waits with res_valid high when rst_core_n alone asserts 15 ns after a rising clk_sys
+  // edge. res_valid and res_first may change only at rising clk_sys edges, and must be low after
+  // RESULT_CORE_RESET_EDGES of them.
+  task automatic test_result_core_reset();
+    ready_mode = READY_LOW;
+    apply_config(3);
+    fire(0, 0, 0);
+    learn_pulse_cycles();
+    wait_core(last_trigger + pulse_cycles + 1000);
+    if (res_valid !== 1'b1 || res_first !== 1'b1) fail("no header waits at the result port");
+
+    port_edge_watch = 1'b1;
+    @(posedge clk_sys);
+    #(15.0);
+    assert_reset(0);
+    repeat (RESULT_CORE_RESET_EDGES) @(posedge clk_sys);
+    #(1.0);
+    if (res_valid !== 1'b0 || res_first !== 1'b0)
+      fail($sformatf("res_valid %b res_first %b %0d rising clk_sys edges after rst_core_n asserted",
+                     res_valid, res_first, RESULT_CORE_RESET_EDGES));
+    wait_ns(1000.0);
+    ready_mode = READY_HIGH;
+    release_reset(0);
+    wait_ns(3000.0);
+    check_reg(NODE_TOP, FRAMES, 0, "FRAMES after a core reset");
+    port_edge_watch = 1'b0;
+  endtask
+
   // RUN SEQUENCE
   string cases;
 
@@ -2057,6 +2180,8 @@
       "meet": test_meet();
       "saturation": test_saturation();
       "saturation_reset": test_saturation_reset();
+      "ring_done_set": test_ring_done_set();
+      "result_core_reset": test_result_core_reset();
       "idle": test_idle();
       default: fail($sformatf("unknown test %s", name));
     endcase
@@ -2138,6 +2263,9 @@
     reset_events = 0;
     reset_events_seen = 0;
     reset_time = 0;
+    sys_rise_time = 0;
+    core_reset_sys_edges = 0;
+    port_edge_watch = 1'b0;
     ring_count = 0;
     ring_busy = 1'b0;
     ring_started = 1'b0;
diff -ruN a/tb/units/rxbf_quad_regs_tb.f b/tb/units/rxbf_quad_regs_tb.f
--- a/tb/units/rxbf_quad_regs_tb.f	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/rxbf_quad_regs_tb.f	2026-12-23 17:47:43.434370194 +0000
@@ -0,0 +1,10 @@
+rtl/rxbf_pkg.sv
+rtl/rxbf_reset_sync.sv
+rtl/rxbf_clock_gate.sv
+rtl/rxbf_ring_port.sv
+rtl/rxbf_commit_sync.sv
+rtl/rxbf_status_sync.sv
+rtl/rxbf_quad_regs.sv
+build/bench/tb/models/sg13g2_slgcp_1.v
+build/bench/tb/units/rxbf_sync_late_clear.sv
+build/bench/tb/units/rxbf_quad_regs_tb.sv
diff -ruN a/tb/units/rxbf_quad_regs_tb.sv b/tb/units/rxbf_quad_regs_tb.sv
--- a/tb/units/rxbf_quad_regs_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/rxbf_quad_regs_tb.sv	2026-12-23 17:54:08.321913702 +0000
@@ -0,0 +1,246 @@
+`timescale 1ns/1ps
+
+module rxbf_quad_regs_tb;
+
+  localparam real CORE_PERIOD = 8.333;
+  localparam real CFG_PERIOD = 100.0;
+  localparam real SWEEP_NS = 500.0;
+  localparam real STEP_NS = 0.02;
+  localparam int CHANNELS = 16;
+  localparam int LATENCY = 1;                    // ring cycles through the node
+  localparam int REPORT_LIMIT = 10;
+
+  // PORTS
+  logic                     clk_cfg;
+  logic                     clk_core;
+  logic                     rst_cfg_n;
+  logic                     rst_core_n;
+  logic                     apply_clk;
+  logic                     apply_open;
+  logic [7:0]               ring_in_data;
+  logic                     ring_in_valid;
+  logic [7:0]               ring_out_data;
+  logic                     ring_out_valid;
+  logic [CHANNELS-1:0][7:0] weight;
+
+  assign apply_clk = clk_core & apply_open;
+
+  rxbf_quad_regs dut (
+    .clk_cfg       (clk_cfg),
+    .rst_cfg_n     (rst_cfg_n),
+    .clk_core      (clk_core),
+    .rst_core_n    (rst_core_n),
+    .apply_clk     (apply_clk),
+    .test_mode     (1'b0),
+    .quad_id       (2'd0),
+    .ring_in_data  (ring_in_data),
+    .ring_in_valid (ring_in_valid),
+    .ring_out_data (ring_out_data),
+    .ring_out_valid(ring_out_valid),
+    .clamps        (16'd0),
+    .weight        (weight)
+  );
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
+  real first_failed;
+  real last_failed;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= REPORT_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
+  endtask
+
+  // RING
+  // Each frame follows an idle cycle. Bytes are driven at falling clk_cfg edges, and the output
+  // is sampled just before the rising edge, because a node merges the address check of a write
+  // into byte 0 combinationally from the next byte at its input.
+  task automatic ring_frame(input logic [7:0] frame [4], output logic [7:0] back [4],
+                            output bit whole);
+    whole = 1'b1;
+    @(negedge clk_cfg);
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    for (int cycle = 0; cycle < 4 + LATENCY; cycle++) begin
+      @(negedge clk_cfg);
+      ring_in_valid = cycle < 4;
+      ring_in_data = cycle < 4 ? frame[cycle] : 8'h00;
+      #(CFG_PERIOD / 2 - 1.0);
+      if (cycle >= LATENCY) begin
+        back[cycle - LATENCY] = ring_out_data;
+        if (ring_out_valid !== 1'b1) whole = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic weight_write(int channel, logic [7:0] value);
+    logic [7:0] frame [4];
+    logic [7:0] back [4];
+    bit whole;
+    frame = '{8'h28, 8'(channel), 8'h00, value};
+    ring_frame(frame, back, whole);
+    if (!whole || back[0] !== 8'h29)
+      fail($sformatf("write of WEIGHT[%0d] came back %h, whole %b", channel, back[0], whole));
+  endtask
+
+  // The top has taken the commit up, so byte 0 arrives with done set.
+  task automatic commit_taken_up();
+    logic [7:0] frame [4];
+    logic [7:0] back [4];
+    bit whole;
+    frame = '{8'h11, 8'h00, 8'h00, 8'h00};
+    ring_frame(frame, back, whole);
+    if (!whole || back != frame)
+      fail($sformatf("commit came back %h %h %h %h, whole %b", back[0], back[1], back[2], back[3],
+                     whole));
+  endtask
+
+  // RESETS
+  // The releases fall one nanosecond before a falling edge, away from the rising edges.
+  task automatic release_cfg();
+    @(posedge clk_cfg);
+    #(CFG_PERIOD / 2 - 1.0);
+    rst_cfg_n = 1'b1;
+    repeat (6) @(negedge clk_cfg);
+  endtask
+
+  task automatic apply();
+    @(negedge clk_core);
+    apply_open = 1'b1;
+    @(negedge clk_core);
+    apply_open = 1'b0;
+  endtask
+
+  // TRIAL
+  task automatic count_failed(real offset);
+    if (failed_trials == 0) first_failed = offset;
+    last_failed = offset;
+    failed_trials++;
+  endtask
+
+  // Writes two weights, commits and waits for the copy, then asserts rst_cfg_n the given time
+  // after the clk_core edge that made the copy. Staging must keep the copy, and the apply that
+  // follows must take it.
+  int met_pending;
+
+  task automatic trial(int number, real offset);
+    logic [CHANNELS-1:0][7:0] expected;
+    logic [7:0] first;
+    logic [7:0] second;
+    bit copied;
+    bit bad;
+
+    first = 8'(1 + number % 250);
+    second = 8'(251 - number % 250);
+    expected = {CHANNELS{8'd255}};
+    expected[3] = first;
+    expected[12] = second;
+
+    release_cfg();
+    weight_write(3, first);
+    weight_write(12, second);
+    commit_taken_up();
+
+    copied = 1'b0;
+    fork
+      begin
+        wait (dut.staging === expected);
+        copied = 1'b1;
+      end
+      #(2000.0);
+    join_any
+    disable fork;
+    if (!copied) begin
+      fail($sformatf("trial %0d: no copy within 2 us of the commit", number));
+      count_failed(offset);
+      rst_cfg_n = 1'b0;
+      return;
+    end
+
+    #(offset);
+    rst_cfg_n = 1'b0;
+    if (dut.pending === 1'b1) met_pending++;
+    #(300.0);
+
+    bad = 1'b0;
+    if (dut.staging !== expected) begin
+      fail($sformatf("reset %0.3f ns after the copy: staging %h, committed %h", offset, dut.staging,
+                     expected));
+      bad = 1'b1;
+    end
+    apply();
+    #(1.0);
+    if (weight !== expected) begin
+      fail($sformatf("reset %0.3f ns after the copy: apply gave %h, committed %h", offset, weight,
+                     expected));
+      bad = 1'b1;
+    end
+    if (bad) count_failed(offset);
+  endtask
+
+  // MAIN
+  initial begin
+    int trials;
+
+    errors = 0;
+    failed_trials = 0;
+    met_pending = 0;
+    apply_open = 1'b0;
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+
+    // Both resets fall once after time zero, so that every flop sees an edge.
+    rst_cfg_n = 1'b1;
+    rst_core_n = 1'b1;
+    #(1.0);
+    rst_cfg_n = 1'b0;
+    rst_core_n = 1'b0;
+    #(500.0);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    #(200.0);
+    if (weight !== {CHANNELS{8'd255}}) fail($sformatf("weights after reset %h", weight));
+
+    trials = 0;
+    while (trials * STEP_NS < SWEEP_NS) begin
+      trial(trials, trials * STEP_NS);
+      trials++;
+    end
+
+    $display("note: %0d trials from 0 to %0.0f ns after the copy in steps of %0.3f ns, %0d met a pending commit",
+             trials, SWEEP_NS, STEP_NS, met_pending);
+    if (met_pending == 0) fail("no trial asserted the reset while the commit was pending");
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d of %0d trials lost the committed copy, with resets %0.3f to %0.3f ns after it",
+               failed_trials, trials, first_failed, last_failed);
+      $fatal(1, "bench failed");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/units/rxbf_sync_late_clear.sv b/tb/units/rxbf_sync_late_clear.sv
--- a/tb/units/rxbf_sync_late_clear.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/rxbf_sync_late_clear.sv	2026-12-23 19:30:18.673027065 +0000
@@ -0,0 +1,29 @@
+`timescale 1ns/1ps
+
+module rxbf_sync #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  // The clear reaches these flops 50 ps after the pin, while every other flop of the unit
+  // clears at once, as on two reset branches of a layout.
+  logic             late_rst_n;
+  logic [WIDTH-1:0] meta;
+
+  assign #0.05 late_rst_n = rst_n;
+
+  always_ff @(posedge clk or negedge late_rst_n) begin
+    if (!late_rst_n) begin
+      meta <= '0;
+      q <= '0;
+    end else begin
+      meta <= d;
+      q <= meta;
+    end
+  end
+
+endmodule
diff -ruN a/tb/units/rxbf_top_regs_tb.f b/tb/units/rxbf_top_regs_tb.f
--- a/tb/units/rxbf_top_regs_tb.f	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/rxbf_top_regs_tb.f	2026-12-23 17:57:32.627703782 +0000
@@ -0,0 +1,10 @@
+rtl/rxbf_pkg.sv
+rtl/rxbf_reset_sync.sv
+rtl/rxbf_clock_gate.sv
+rtl/rxbf_ring_port.sv
+rtl/rxbf_commit_sync.sv
+rtl/rxbf_status_sync.sv
+rtl/rxbf_top_regs.sv
+build/bench/tb/models/sg13g2_slgcp_1.v
+build/bench/tb/units/rxbf_sync_late_clear.sv
+build/bench/tb/units/rxbf_top_regs_tb.sv
diff -ruN a/tb/units/rxbf_top_regs_tb.sv b/tb/units/rxbf_top_regs_tb.sv
--- a/tb/units/rxbf_top_regs_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/rxbf_top_regs_tb.sv	2026-12-23 17:57:34.997703016 +0000
@@ -0,0 +1,296 @@
+`timescale 1ns/1ps
+
+module rxbf_top_regs_tb;
+
+  import rxbf_pkg::*;
+
+  localparam real CORE_PERIOD = 8.333;
+  localparam real CFG_PERIOD = 100.0;
+  localparam real SWEEP_NS = 500.0;
+  localparam real STEP_NS = 0.02;
+  localparam int QUADRANTS = 4;
+  localparam int LATENCY = 6;                    // ring cycles from ring_in to ring_out
+  localparam int REPORT_LIMIT = 10;
+
+  // PORTS
+  logic        clk_cfg;
+  logic        clk_core;
+  logic        rst_cfg_n;
+  logic        rst_core_n;
+  logic [7:0]  ring_in_data;
+  logic        ring_in_valid;
+  logic [7:0]  to_quad_data;
+  logic        to_quad_valid;
+  logic [7:0]  from_quad_data;
+  logic        from_quad_valid;
+  logic [7:0]  ring_out_data;
+  logic        ring_out_valid;
+  top_cfg_t    cfg;
+  logic        cfg_staged;
+  logic        cfg_inflight;
+  logic        cfg_apply;
+
+  rxbf_top_regs dut (
+    .clk_cfg        (clk_cfg),
+    .rst_cfg_n      (rst_cfg_n),
+    .clk_core       (clk_core),
+    .rst_core_n     (rst_core_n),
+    .test_mode      (1'b0),
+    .ring_in_data   (ring_in_data),
+    .ring_in_valid  (ring_in_valid),
+    .to_quad_data   (to_quad_data),
+    .to_quad_valid  (to_quad_valid),
+    .from_quad_data (from_quad_data),
+    .from_quad_valid(from_quad_valid),
+    .ring_out_data  (ring_out_data),
+    .ring_out_valid (ring_out_valid),
+    .cfg            (cfg),
+    .cfg_staged     (cfg_staged),
+    .cfg_inflight   (cfg_inflight),
+    .cfg_apply      (cfg_apply),
+    .status         ('0)
+  );
+
+  // QUADRANT NODES
+  // Each passes the ring on with one register, as a quadrant node does with a commit, which it
+  // never refuses.
+  logic [7:0] quad_data [QUADRANTS];
+  logic       quad_valid [QUADRANTS];
+
+  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
+    if (!rst_cfg_n) begin
+      for (int q = 0; q < QUADRANTS; q++) begin
+        quad_data[q] <= '0;
+        quad_valid[q] <= 1'b0;
+      end
+    end else begin
+      quad_data[0] <= to_quad_data;
+      quad_valid[0] <= to_quad_valid;
+      for (int q = 1; q < QUADRANTS; q++) begin
+        quad_data[q] <= quad_data[q - 1];
+        quad_valid[q] <= quad_valid[q - 1];
+      end
+    end
+  end
+
+  assign from_quad_data = quad_data[QUADRANTS - 1];
+  assign from_quad_valid = quad_valid[QUADRANTS - 1];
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
+  real first_failed;
+  real last_failed;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= REPORT_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
+  endtask
+
+  // RING
+  // Each frame follows an idle cycle. Bytes are driven at falling clk_cfg edges and sampled
+  // just before the rising edge.
+  task automatic ring_frame(input logic [7:0] frame [4], output logic [7:0] back [4],
+                            output bit whole);
+    whole = 1'b1;
+    @(negedge clk_cfg);
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+    for (int cycle = 0; cycle < 4 + LATENCY; cycle++) begin
+      @(negedge clk_cfg);
+      ring_in_valid = cycle < 4;
+      ring_in_data = cycle < 4 ? frame[cycle] : 8'h00;
+      #(CFG_PERIOD / 2 - 1.0);
+      if (cycle >= LATENCY) begin
+        back[cycle - LATENCY] = ring_out_data;
+        if (ring_out_valid !== 1'b1) whole = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic reg_write(logic [7:0] address, logic [15:0] value);
+    logic [7:0] frame [4];
+    logic [7:0] back [4];
+    bit whole;
+    frame = '{8'h08, address, value[15:8], value[7:0]};
+    ring_frame(frame, back, whole);
+    if (!whole || back[0] !== 8'h09)
+      fail($sformatf("write of register %02h came back %h, whole %b", address, back[0], whole));
+  endtask
+
+  task automatic commit();
+    logic [7:0] frame [4];
+    logic [7:0] back [4];
+    bit whole;
+    frame = '{8'h10, 8'h00, 8'h00, 8'h00};
+    ring_frame(frame, back, whole);
+    if (!whole || back[0] !== 8'h11)
+      fail($sformatf("commit came back %h, whole %b", back[0], whole));
+  endtask
+
+  // RESETS AND APPLY
+  task automatic release_cfg();
+    @(posedge clk_cfg);
+    #(CFG_PERIOD / 2 - 1.0);
+    rst_cfg_n = 1'b1;
+    repeat (6) @(negedge clk_cfg);
+  endtask
+
+  // The sequencer applies at an ensemble's first trigger what is staged and not withdrawn.
+  task automatic apply(output bit applied);
+    @(negedge clk_core);
+    applied = cfg_staged === 1'b1 && cfg_inflight === 1'b0;
+    cfg_apply = applied;
+    @(negedge clk_core);
+    cfg_apply = 1'b0;
+  endtask
+
+  // TRIAL
+  // Writes ENS_LEN and PHASE_INC, commits and waits for the top's copy, then asserts rst_cfg_n
+  // the given time after the clk_core edge that made it. Staging must keep the copy, and an
+  // apply must take it or, where the reset withdrew it, leave the active values as they were.
+  int met_pending;
+  int kept_staged;
+
+  task automatic count_failed(real offset);
+    if (failed_trials == 0) first_failed = offset;
+    last_failed = offset;
+    failed_trials++;
+  endtask
+
+  task automatic trial(int number, real offset);
+    top_cfg_t committed;
+    top_cfg_t active_before;
+    logic [4:0] length;
+    logic [15:0] phase;
+    bit copied;
+    bit applied;
+    bit bad;
+
+    length = 5'(1 + number % 15);
+    if (length >= 5'd8) length++;
+    phase = 16'(number * 40503 + 1);
+    if (phase == 16'd16384) phase++;
+
+    release_cfg();
+    reg_write(8'h01, 16'(length));
+    reg_write(8'h03, phase);
+    commit();
+
+    copied = 1'b0;
+    fork
+      begin
+        wait (dut.staging.ens_len === length && dut.staging.phase_inc === phase);
+        copied = 1'b1;
+      end
+      #(2000.0);
+    join_any
+    disable fork;
+    if (!copied) begin
+      fail($sformatf("trial %0d: no copy within 2 us of the commit", number));
+      count_failed(offset);
+      rst_cfg_n = 1'b0;
+      return;
+    end
+    committed = dut.staging;
+    active_before = cfg;
+
+    #(offset);
+    rst_cfg_n = 1'b0;
+    if (dut.commit_open === 1'b1) met_pending++;
+    #(300.0);
+
+    bad = 1'b0;
+    if (dut.staging !== committed) begin
+      fail($sformatf("reset %0.3f ns after the copy: staging ENS_LEN %0d PHASE_INC %0d, committed %0d %0d",
+                     offset, dut.staging.ens_len, dut.staging.phase_inc, length, phase));
+      bad = 1'b1;
+    end
+    if (cfg_staged === 1'b1) kept_staged++;
+    apply(applied);
+    #(1.0);
+    if (applied && cfg !== committed) begin
+      fail($sformatf("reset %0.3f ns after the copy: apply gave ENS_LEN %0d PHASE_INC %0d, committed %0d %0d",
+                     offset, cfg.ens_len, cfg.phase_inc, length, phase));
+      bad = 1'b1;
+    end
+    if (!applied && cfg !== active_before) begin
+      fail($sformatf("reset %0.3f ns after the copy: active values changed with nothing staged", offset));
+      bad = 1'b1;
+    end
+    if (cfg_staged !== 1'b0) begin
+      fail($sformatf("reset %0.3f ns after the copy: cfg_staged %b after the apply", offset, cfg_staged));
+      bad = 1'b1;
+    end
+    if (bad) count_failed(offset);
+  endtask
+
+  // MAIN
+  initial begin
+    int trials;
+
+    errors = 0;
+    failed_trials = 0;
+    met_pending = 0;
+    kept_staged = 0;
+    cfg_apply = 1'b0;
+    ring_in_valid = 1'b0;
+    ring_in_data = '0;
+
+    // Both resets fall once after time zero, so that every flop sees an edge.
+    rst_cfg_n = 1'b1;
+    rst_core_n = 1'b1;
+    #(1.0);
+    rst_cfg_n = 1'b0;
+    rst_core_n = 1'b0;
+    #(500.0);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    #(200.0);
+    if (cfg.ens_len !== 5'd8 || cfg.phase_inc !== 16'd16384 || cfg_staged !== 1'b0)
+      fail($sformatf("after reset ENS_LEN %0d PHASE_INC %0d cfg_staged %b", cfg.ens_len, cfg.phase_inc,
+                     cfg_staged));
+
+    trials = 0;
+    while (trials * STEP_NS < SWEEP_NS) begin
+      trial(trials, trials * STEP_NS);
+      trials++;
+    end
+
+    $display("note: %0d trials from 0 to %0.0f ns after the copy in steps of %0.3f ns, %0d met a pending commit",
+             trials, SWEEP_NS, STEP_NS, met_pending);
+    $display("note: the copy stayed staged through the reset in %0d trials", kept_staged);
+    if (met_pending == 0) fail("no trial asserted the reset while the commit was pending");
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d of %0d trials lost the committed copy, with resets %0.3f to %0.3f ns after it",
+               failed_trials, trials, first_failed, last_failed);
+      $fatal(1, "bench failed");
+    end
+    $finish;
+  end
+
+endmodule
