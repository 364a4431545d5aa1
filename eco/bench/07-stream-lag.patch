--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -378,6 +378,7 @@
   int record_pattern;
   realtime record_end_time;
   int records_done;
+  int stream_lag [4];                            // cycles each stream's beats come after stream 0's
   bit junk_on;
   bit raw_at_release;
   int unsigned core_random;
@@ -431,7 +432,8 @@
   task automatic core_step();
     bit trigger;
     bit fired;
-    bit beat_valid;
+    bit beat_valid [4];
+    bit stream_done;
     logic [47:0] beat [4];
     logic [95:0] raw_data;
     bit raw_valid;
@@ -476,38 +478,46 @@
     if (trigger && !fired)
       drop_times.push_back($realtime + core_period - high_phase(core_period));
 
-    beat_valid = 1'b0;
-    for (int k = 0; k < 4; k++) beat[k] = '0;
+    for (int k = 0; k < 4; k++) begin
+      beat_valid[k] = 1'b0;
+      beat[k] = '0;
+    end
     if (record_on) begin
-      offset = core_cycle - record_start - record_phase;
-      if (offset >= 0) begin
+      stream_done = 1'b1;
+      for (int k = 0; k < 4; k++) begin
+        offset = core_cycle - record_start - record_phase - stream_lag[k];
+        if (offset < 0) begin
+          stream_done = 1'b0;
+          continue;
+        end
         n = int'(offset / INSTANT);
         position = int'(offset % INSTANT);
         found = -1;
         for (int b = 0; b < 4; b++)
           if (beat_position(record_pattern, b) == position) found = b;
         if (found >= 0 && n < ROWS) begin
-          beat_valid = 1'b1;
-          for (int k = 0; k < 4; k++)
-            beat[k] = beat_of(record_stimulus, record_number, k, n, found);
-          if (n == ROWS - 1 && found == 3) begin
-            record_on = 1'b0;
-            record_end_time = $realtime;
-            records_done++;
-          end
+          beat_valid[k] = 1'b1;
+          beat[k] = beat_of(record_stimulus, record_number, k, n, found);
         end
+        if (n < ROWS - 1 || (n == ROWS - 1 && position < beat_position(record_pattern, 3))) stream_done = 1'b0;
+      end
+      if (stream_done) begin
+        record_on = 1'b0;
+        record_end_time = $realtime;
+        records_done++;
       end
     end else if (junk_on && rst_core_n && core_cycle % INSTANT < 4) begin
-      beat_valid = 1'b1;
-      for (int k = 0; k < 4; k++)
+      for (int k = 0; k < 4; k++) begin
+        beat_valid[k] = 1'b1;
         beat[k] = {next_random(core_random), next_random(core_random)};
+      end
     end
 
     pulse_trig = trigger;
-    smp_q0_valid = beat_valid;
-    smp_q1_valid = beat_valid;
-    smp_q2_valid = beat_valid;
-    smp_q3_valid = beat_valid;
+    smp_q0_valid = beat_valid[0];
+    smp_q1_valid = beat_valid[1];
+    smp_q2_valid = beat_valid[2];
+    smp_q3_valid = beat_valid[3];
     smp_q0_data = beat[0];
     smp_q1_data = beat[1];
     smp_q2_data = beat[2];
@@ -1218,6 +1228,14 @@
     fire(0, 3, next_slot(64), 14, 3);
   endtask
 
+  // The streams pass their beats in different cycles, so each stream's window
+  // closes in a cycle of its own and the record ends with the last of them. The
+  // results are those of first_beat.
+  task automatic test_stream_lag();
+    stream_lag = '{0, 3, 1, 6};
+    test_first_beat();
+  endtask
+
   task automatic test_fullscale();
     ready_mode = READY_HIGH;
     apply_config(10);
@@ -2165,10 +2183,12 @@
 
   task automatic load_expected(string name);
     int loaded;
+    string source;
     for (int i = 0; i < MAX_FRAMES * FRAME_WORDS + 1; i++) expect_words[i] = 64'hDEAD_0000_0000_BEEF;
     for (int i = 0; i < 8; i++) expect_status[i] = 16'hDEAD;
-    $readmemh({cases, name, "_frames.hex"}, expect_words);
-    $readmemh({cases, name, "_status.hex"}, expect_status);
+    source = name == "stream_lag" ? "first_beat" : name;
+    $readmemh({cases, source, "_frames.hex"}, expect_words);
+    $readmemh({cases, source, "_status.hex"}, expect_status);
     expect_count = frames_of(name);
     loaded = 0;
     while (loaded < MAX_FRAMES * FRAME_WORDS && expect_words[loaded] !== 64'hDEAD_0000_0000_BEEF)
@@ -2202,6 +2222,7 @@
       "fullscale": test_fullscale();
       "gates4": test_gates4();
       "first_beat": test_first_beat();
+      "stream_lag": test_stream_lag();
       "meet": test_meet();
       "saturation": test_saturation();
       "saturation_reset": test_saturation_reset();
@@ -2356,6 +2377,7 @@
         raw_at_release = 1'b0;
       end
       $display("note: test %s", tests[k]);
+      for (int i = 0; i < 4; i++) stream_lag[i] = 0;
       run_test(tests[k]);
       check_test(tests[k]);
     end
