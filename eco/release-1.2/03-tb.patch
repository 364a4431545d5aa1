--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -127,9 +127,9 @@
       0: return '{'b101, 4, 2, 2, 16384, 17, 'hFF, 0, 0, 0, 1};           // workload, first ensemble
       1: return '{'b101, 4, 4, 3, 16384, 18, 'h3C, 0, 0, 4, 2};           // workload, corner set
       2: return '{'b100, 4, 4, 3, 16384, 18, 'h3C, 0, 0, 4, 2};           // workload, replay off
-      3: return '{'b101, 1, 2, 2, 16384, 17, 'hFF, 0, 0, 0, 0};           // single pulse
+      3: return '{'b101, 1, 2, 2, 16384, 15, 'hFF, 0, 0, 0, 0};           // single pulse, saturating
       4: return '{'b101, 1, 1, 3, 12000, 18, 'hF0, 0, 3, 2, 1};           // single pulse, second set
-      5: return '{'b101, 2, 2, 2, 16384, 17, 'hFF, 0, 0, 0, 1};           // pairs
+      5: return '{'b101, 2, 2, 2, 16384, 15, 'hFF, 0, 0, 0, 1};           // pairs, saturating
       6: return '{'b101, 2, 4, 0, 20000, 16, 'h0F, 0, 2, 2, 2};           // pairs, second set, clamping
       7: return '{'b101, 4, 3, 1, 16384, 17, 'hFF, 0, 0, 2, 1};           // early triggers
       8: return '{'b111, 1, 4, 0, 16384, 18, 'hFF, 'hFFFFFFFF, 0, 0, 0};  // search, sweeping
@@ -140,6 +140,9 @@
       13: return '{'b101, 1, 3, 2, 14000, 17, 'hFF, 0, 0, 0, 2};          // single pulse, abandoned
       15: return '{'b111, 1, 1, 3, 16384, 18, 'hFF, 'hFFFFFFFF, 0, 0, 0};  // search, set loaded at (1, 3)
       16: return '{'b101, 1, 3, 4, 16384, 17, 'hFF, 0, 0, 0, 1};           // far tap of the last pair
+      17: return '{'b101, 16, 2, 2, 16384, 0, 'hFF, 0, 0, 0, 0};           // sixteen pulses, every result saturates
+      18: return '{'b101, 1, 3, 1, 16384, 17, 'hFF, 0, 0, 2, 1};           // single pulse, one result saturates
+      19: return '{'b101, 2, 2, 2, 16384, 0, 'hFF, 0, 0, 0, 1};            // pairs, every result saturates
       default: return '{'b101, 2, 2, 2, 14000, 0, 'hFF, 0, 0, 2, 0};      // silence, every bit of the gate sums
     endcase
   endfunction
@@ -161,6 +164,8 @@
       "gates4": return 2;
       "search": return 6;
       "meet": return 16;
+      "saturation": return 3;
+      "saturation_reset": return 2;
       "idle": return 0;
       default: return 1;
     endcase
@@ -1059,15 +1064,18 @@
     if ((value & 1) != 0) fail("COMMIT_STATUS.pending high at the end");
   endtask
 
-  task automatic finish_run();
+  task automatic check_test(string name);
     wait_frames(expect_count);
     wait_ns(4000.0);
-    check_status("final status");
+    check_status($sformatf("final status of %s", name));
     if (frame_open) fail($sformatf("frame %0d left open after %0d words", expect_index, frame_length));
     if (expect_index != expect_count)
       fail($sformatf("%0d frames completed, expected %0d", expect_index, expect_count));
     if (frames_abandoned != abandon_expected)
       fail($sformatf("%0d frames cut, expected %0d", frames_abandoned, abandon_expected));
+  endtask
+
+  task automatic finish_run();
     $display("FIGURE cycles %0d", core_cycle);
     $display("note: %0d pulses, %0d frames, %0d words taken, %0.1f us simulated", pulses_fired,
              frames_whole, words_taken, $realtime / 1000.0);
@@ -1135,14 +1143,14 @@
     ready_mode = READY_HIGH;
     junk_on = 1'b1;
     apply_config(7);
-    fire(0, 0, 0);
+    fire(1, 0, 0);
     drop(0, last_trigger + 2000);
     learn_pulse_cycles();
-    fire(0, 1, next_slot());
-    fire(0, 2, next_slot());
+    fire(1, 1, next_slot());
+    fire(1, 2, next_slot());
     drop(1, last_trigger + pulse_cycles - 1000);
     drop(2, last_trigger + pulse_cycles - 1);
-    fire(0, 3, next_slot());
+    fire(1, 3, next_slot());
     if (last_trigger != drop_at[2] + 1) fail("the trigger after the late drop did not come at c0 + N");
     wait_frames(1);
     reg_read(NODE_TOP, PULSE_CYCLES, value);
@@ -1904,9 +1912,160 @@
     wait_ns(10000.0);
   endtask
 
+  // SATURATION COUNT
+  // Sixteen pulses saturate all 2,048 results, and their frame waits while the next ensemble
+  // starts at c0 + N with a new GATE_SHIFT, under which one result saturates. Both banks are
+  // then full, so the ensemble after them is skipped although it saturates, and the clean
+  // ensemble after that counts only its own results.
+  task automatic test_saturation();
+    ready_mode = READY_LOW;
+    apply_config(17);
+    fire(1, 0, 0);
+    learn_pulse_cycles();
+    for (int p = 1; p < 15; p++) fire(1, p, next_slot());
+    apply_config(18);
+    fire(1, 15, next_slot());
+    fire(1, 1, next_slot());
+
+    apply_config(19);
+    fire(0, 2, next_slot());
+    wait_core(last_trigger + pulse_cycles / 2);
+    if (frames_whole != 0 || frame_open) fail("a frame passed while res_ready was low");
+    ready_mode = READY_HIGH;
+    apply_config(18);
+    fire(0, 3, next_slot());
+    fire(2, 4, next_slot());
+    wait_frames(3);
+    check_reg(NODE_TOP, SKIPPED, 1, "saturating ensemble skipped");
+  endtask
+
+  // Each reset alone while pulses run, with the port, a trigger or a ring frame in the first
+  // cycle after its release. The frame that rst_sys_n cuts comes again with its count, and
+  // rst_core_n between the two pulses of an ensemble drops the first pulse's count.
+  task automatic test_saturation_reset();
+    int value;
+    abandon_rule[0] = RESEND;
+    abandon_expected = 1;
+    ready_mode = READY_HOLD;
+    hold_words = 100;
+    apply_config(5);
+    fire(1, 0, 0);
+    learn_pulse_cycles();
+    fire(0, 1, next_slot());
+    fire(1, 2, next_slot());
+
+    while (!(frame_open && frame_length == 100)) wait_ns(200.0);
+    @(negedge clk_sys);
+    #(3.1);
+    assert_reset(1);
+    wait_ns(2000.0);
+    ready_mode = READY_HIGH;
+    release_reset(1);
+    wait_frames(1);
+
+    wait_core(next_slot(500));
+    assert_reset(0);
+    wait_ns(1000.0);
+    release_reset(0);
+    drop(0, core_cycle + 1);
+    wait_ns(3000.0);
+    check_reg(NODE_TOP, FRAMES, 0, "FRAMES after a core reset in mid-ensemble");
+    commit();
+    check_pending_falls(ring_sent[0]);
+    fire(2, 3, 0);
+    fire(1, 4, next_slot());
+
+    // frames in the first and the sixth clk_cfg cycle after the release
+    wait_core(last_trigger + 3000);
+    assert_reset(2);
+    wait_ns(1000.0);
+    ring_clear();
+    ring_add(NODE_TOP, OP_READ, FRAMES, 0, 0);
+    ring_add(NODE_TOP, OP_READ, FRAMES, 0, 1);
+    ring_on_release = 1'b1;
+    ring_lenient = 1'b1;
+    fork
+      ring_run();
+    join_none
+    wait_ns(10.0);
+    release_reset(2);
+    wait (!ring_busy);
+    mirror_reset();
+    if (ring_rx_valid[0][0] || ring_rx_valid[0][1] || ring_rx_valid[0][2] || ring_rx_valid[0][3])
+      fail("ring frame in the first cycle after the release came back");
+    if (!ring_whole(1)) fail("ring frame in the sixth cycle after the release was lost");
+    ring_expect(1, 1'b1, 1'b0, "read in the sixth cycle after the release");
+    if (ring_whole(1) && ring_value(1) != 0)
+      fail($sformatf("FRAMES %0d during the first ensemble after a core reset", ring_value(1)));
+    ring_lenient = 1'b0;
+  endtask
+
+  // RUN SEQUENCE
+  string cases;
+
+  // The expected results lie in the tests/cases folder of the copy that holds this file,
+  // because two patched copies under build/ must never read each other's frames.
+  function automatic string cases_folder();
+    string file;
+    string tail;
+    file = `__FILE__;
+    tail = "tb/rxbf_tb.sv";
+    if (file.len() >= tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail)
+      return {file.substr(0, file.len() - tail.len() - 1), "tests/cases/"};
+    return "build/eco/src/tests/cases/";
+  endfunction
+
+  task automatic load_expected(string name);
+    int loaded;
+    for (int i = 0; i < MAX_FRAMES * FRAME_WORDS + 1; i++) expect_words[i] = 64'hDEAD_0000_0000_BEEF;
+    for (int i = 0; i < 8; i++) expect_status[i] = 16'hDEAD;
+    $readmemh({cases, name, "_frames.hex"}, expect_words);
+    $readmemh({cases, name, "_status.hex"}, expect_status);
+    expect_count = frames_of(name);
+    loaded = 0;
+    while (loaded < MAX_FRAMES * FRAME_WORDS && expect_words[loaded] !== 64'hDEAD_0000_0000_BEEF)
+      loaded++;
+    if (loaded != expect_count * FRAME_WORDS || expect_status[7] === 16'hDEAD)
+      fail($sformatf("expected results of %s missing or of the wrong length (%0d words)", name, loaded));
+    expect_index = 0;
+    frames_whole = 0;
+    frames_abandoned = 0;
+    abandon_expected = 0;
+    for (int i = 0; i < MAX_FRAMES; i++) abandon_rule[i] = KEEP;
+  endtask
+
+  function automatic int watchdog_of(string name);
+    int span;
+    span = 600 + 250 * (frames_of(name) + 2) * (name == "workload" ? 4 : 2);
+    if (name == "saturation") span += 3000;
+    return span;
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "reset_core": test_reset_core();
+      "reset_sys": test_reset_sys();
+      "reset_cfg": test_reset_cfg();
+      "ring": test_ring();
+      "backpressure": test_backpressure();
+      "early_trigger": test_early_trigger();
+      "search": test_search();
+      "fullscale": test_fullscale();
+      "gates4": test_gates4();
+      "first_beat": test_first_beat();
+      "meet": test_meet();
+      "saturation": test_saturation();
+      "saturation_reset": test_saturation_reset();
+      "idle": test_idle();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // MAIN
   initial begin
-    int loaded;
+    string tests [$];
+    int start;
     int watchdog_us;
 
     clk_core = 1'b0;
@@ -1999,8 +2158,16 @@
     for (int i = 0; i < MAX_FRAMES; i++) abandon_rule[i] = KEEP;
     mirror_reset();
 
-    // settings of the run
+    // settings of the run, with tests separated by commas
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    start = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        tests.push_back(test.substr(start, i - 1));
+        start = i + 1;
+      end
+    cases = cases_folder();
+    if ($value$plusargs("cases=%s", cases)) ;
     core_period = 8.333;
     if ($value$plusargs("period_ns=%f", core_period)) ;
     sys_period = 20.833;
@@ -2008,22 +2175,16 @@
     $display("note: test %s, clk_core %0.3f ns", test, core_period);
 
     // expected results
-    for (int i = 0; i < MAX_FRAMES * FRAME_WORDS + 1; i++) expect_words[i] = 64'hDEAD_0000_0000_BEEF;
-    for (int i = 0; i < 8; i++) expect_status[i] = 16'hDEAD;
-    $readmemh("tests/cases/sine256.hex", sine);
-    $readmemh({"tests/cases/", test, "_frames.hex"}, expect_words);
-    $readmemh({"tests/cases/", test, "_status.hex"}, expect_status);
-    expect_count = frames_of(test);
-    loaded = 0;
-    while (loaded < MAX_FRAMES * FRAME_WORDS && expect_words[loaded] !== 64'hDEAD_0000_0000_BEEF)
-      loaded++;
-    if (loaded != expect_count * FRAME_WORDS || expect_status[7] === 16'hDEAD || $isunknown(sine[255]))
-      fail($sformatf("expected results of %s missing or of the wrong length (%0d words)", test, loaded));
+    $display("note: expected results from %s", cases);
+    $readmemh({cases, "sine256.hex"}, sine);
+    if ($isunknown(sine[255])) fail("sine table missing");
+    load_expected(tests[0]);
 
     engines_on = 1'b1;
     clocks_on = 1'b1;
 
-    watchdog_us = 600 + 250 * (expect_count + 2) * (test == "workload" ? 4 : 2);
+    watchdog_us = 0;
+    foreach (tests[k]) watchdog_us += watchdog_of(tests[k]);
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -2032,23 +2193,19 @@
       end
     join_none
 
-    start_run(test == "reset_sys");
-    case (test)
-      "workload": test_workload();
-      "reset_core": test_reset_core();
-      "reset_sys": test_reset_sys();
-      "reset_cfg": test_reset_cfg();
-      "ring": test_ring();
-      "backpressure": test_backpressure();
-      "early_trigger": test_early_trigger();
-      "search": test_search();
-      "fullscale": test_fullscale();
-      "gates4": test_gates4();
-      "first_beat": test_first_beat();
-      "meet": test_meet();
-      "idle": test_idle();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    // Each test after the first starts from a reset of every domain.
+    start_run(tests[0] == "reset_sys");
+    foreach (tests[k]) begin
+      if (k > 0) begin
+        restart(expect_count);
+        load_expected(tests[k]);
+        junk_on = 1'b0;
+        raw_at_release = 1'b0;
+      end
+      $display("note: test %s", tests[k]);
+      run_test(tests[k]);
+      check_test(tests[k]);
+    end
     finish_run();
   end
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,6 +6,13 @@
 selected with ``+test=NAME`` and reads the core clock's period from
 ``+period_ns``. The other clocks run at 20.833 ns and 100 ns.
 
+``+test`` can name several tests separated by commas, which run one after
+the other in one simulation. Each test after the first starts from a reset
+of every domain, loads its own expected results and ends with the same final
+checks as a run of its own. Sign-off allows twelve runs, so two of them carry
+a second test: ``+test=reset_core,saturation_reset`` and
+``+test=backpressure,saturation``.
+
 Runs
 ----
 
@@ -42,10 +49,12 @@
        which clamps at 6 taps and saturates ``CLAMPS`` in one quadrant.
    * - ``backpressure``
      - ``res_ready`` low from the end of one ensemble to the middle of the
-       second after it, so that ensemble of two pulses is skipped.
+       second after it, so that ensemble of two pulses is skipped. The
+       ensembles alternate between saturating and clean ones, and the skipped
+       one saturates too.
    * - ``early_trigger``
      - Dropped triggers in a record, late in a replay and at c0 + N - 1, then a
-       trigger at c0 + N.
+       trigger at c0 + N. Three results of the ensemble saturate.
    * - ``search``
      - The sweep through the four tiles, then two recentering moves.
    * - ``fullscale``
@@ -78,6 +87,20 @@
        commit travels the ring, triggers in the first cycles after the
        release, and writes and commits at clk_cfg edges 2, 3, 6 and 7 after a
        release.
+   * - ``saturation``
+     - An ensemble of 16 pulses with no gate shift, whose 2,048 saturated
+       results read as 2,047. Its frame waits with ``res_ready`` low while
+       the next ensemble starts at c0 + N with a new ``GATE_SHIFT``, under
+       which exactly one result saturates. With both banks full, an ensemble
+       that saturates every result is skipped, and the clean ensemble after
+       it reads 0.
+   * - ``saturation_reset``
+     - ``rst_sys_n`` alone while a saturating frame is held at word 100, with
+       ``res_ready`` high from the first cycle after the release, so the frame
+       comes again with the same count. ``rst_core_n`` alone between the two
+       pulses of an ensemble whose first pulse saturated, with a trigger in the
+       first cycle after the release, and ``rst_cfg_n`` alone during the next
+       ensemble, with ring frames in the first and the sixth cycle after it.
    * - ``idle``
      - Reset and a few ring accesses only, for the four-state start.
 
@@ -85,21 +108,66 @@
 latency, the result port's hold and frame rules, and the status registers at
 the end.
 
+Saturation count
+----------------
+
+The header's bits 10:0 count the saturated gate results of the frame's
+ensemble, up to 2,047 (Interface of TAMBAQUI-RXBF, section Result port, and
+Plan of TAMBAQUI-RXBF, section Saturation count). The model gives the count
+in every expected header, so every frame of every run checks it. The
+single-pulse and pair configurations of the scenario table use a gate shift
+of 15, which makes most of their frames carry a count, and the cases below
+are shown by the runs named.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 60 40
+
+   * - Case
+     - Run
+   * - every result of a 16-pulse ensemble saturates (2,048, read as 2,047)
+     - ``saturation``
+   * - exactly one result saturates
+     - ``saturation``
+   * - next ensemble's first trigger at c0 + N of a saturating ensemble
+     - ``saturation``, ``fullscale``, ``backpressure``, ``reset_sys``
+   * - saturating ensemble skipped for want of a bank
+     - ``saturation``, ``backpressure``
+   * - new ``GATE_SHIFT`` applied at an ensemble's first pulse while the
+       previous frame waits
+     - ``saturation``
+   * - frames of both banks back to back under ``res_ready`` low
+     - ``saturation``, ``backpressure``
+   * - saturating and clean ensembles alternating in both banks
+     - ``backpressure``, ``reset_sys``, ``reset_cfg``
+   * - ``rst_core_n`` in the middle of a saturating ensemble
+     - ``saturation_reset``
+   * - frame sent again after ``rst_sys_n``, with the same count
+     - ``saturation_reset``, ``reset_sys``
+   * - each reset alone in mid-traffic, with an access in the first cycle
+       after its release
+     - ``saturation_reset``; ``reset_core``, ``reset_sys``, ``reset_cfg``
+       and ``meet`` with saturating frames
+
 Files
 -----
 
-The bench reads these files from the project's root.
+The bench reads these files from the project's root, in the
+``tests/cases`` folder of the copy of the sources that holds the bench
+(``build/eco/src/tests/cases`` for the release's copy). The folder is taken
+from the bench's own path, so that two copies under ``build/`` never read
+each other's files, and ``+cases=FOLDER/`` names another.
 
 .. list-table::
    :header-rows: 1
 
    * - File
      - Content
-   * - ``tests/cases/sine256.hex``
+   * - ``sine256.hex``
      - sine table of the stimulus
-   * - ``tests/cases/NAME_frames.hex``
+   * - ``NAME_frames.hex``
      - expected frames of run NAME
-   * - ``tests/cases/NAME_status.hex``
+   * - ``NAME_status.hex``
      - expected ``DROPPED``, ``SKIPPED``, ``FRAMES``, ``SEARCH`` and ``CLAMPS``
 
 ``python3 model/gen_cases.py`` writes the expected files from the model. Its
--- a/design.json
+++ b/design.json
@@ -81,11 +81,11 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload",
-      "+test=reset_core",
+      "+test=reset_core,saturation_reset",
       "+test=reset_sys",
       "+test=reset_cfg",
       "+test=ring",
-      "+test=backpressure",
+      "+test=backpressure,saturation",
       "+test=early_trigger",
       "+test=search",
       "+test=fullscale",
