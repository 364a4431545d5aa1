--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -1096,34 +1096,56 @@
     realtime idle_end;
     int replay;
     int value;
+    int interval;                                // cycles between triggers, 0 for the earliest
+    int idle_pulses;                             // whole intervals with replay off, 0 for one record
+    longint spacing;
 
+    interval = 0;
+    idle_pulses = 0;
+    if ($value$plusargs("pulse_interval=%d", interval)) ;
+    if ($value$plusargs("idle_pulses=%d", idle_pulses)) ;
     ready_mode = READY_HIGH;
     junk_on = 1'b1;
     apply_config(0);
     fire(0, 0, 0);
     learn_pulse_cycles();
-    fire(0, 1, next_slot());
+    if (interval != 0 && interval < pulse_cycles)
+      fail($sformatf("pulse interval %0d shorter than PULSE_CYCLES %0d", interval, pulse_cycles));
+    spacing = interval != 0 ? interval : pulse_cycles;
+    fire(0, 1, last_trigger + spacing);
     apply_config(1);
-    fire(0, 2, next_slot());
+    fire(0, 2, last_trigger + spacing);
     full_start = last_trigger_time;
-    fire(0, 3, next_slot());
+    fire(0, 3, last_trigger + spacing);
     ready_mode = READY_RANDOM;
-    fire(1, 4, next_slot());
-    fire(1, 5, next_slot());
+    fire(1, 4, last_trigger + spacing);
+    fire(1, 5, last_trigger + spacing);
     apply_config(2);
-    fire(1, 6, next_slot());
-    fire(1, 7, next_slot());
+    fire(1, 6, last_trigger + spacing);
+    fire(1, 7, last_trigger + spacing);
     reg_read(NODE_TOP, REPLAY_CYCLES, replay);
     reg_read(NODE_TOP, PULSE_CYCLES, value);
-    wait_core(next_slot());
+    wait_core(last_trigger + spacing);
     full_end = $realtime;
 
     // recorded with replay off
-    fire(1, 8, next_slot());
-    wait_frames(2);
-    idle_start = frame_end_time > last_trigger_time ? frame_end_time : last_trigger_time;
-    wait (records_done == 9);
-    idle_end = record_end_time;
+    fire(1, 8, last_trigger + spacing);
+    if (idle_pulses == 0) begin
+      wait_frames(2);
+      idle_start = frame_end_time > last_trigger_time ? frame_end_time : last_trigger_time;
+      wait (records_done == 9);
+      idle_end = record_end_time;
+    end else begin
+      idle_start = last_trigger_time;
+      for (int p = 9; p < 8 + idle_pulses; p++) fire(1, p, last_trigger + spacing);
+      wait_core(last_trigger + spacing);
+      idle_end = $realtime;
+      wait_frames(2);
+      if (frame_end_time > idle_start) fail("the last frame ended after the first pulse with replay off");
+      if (records_done != 8 + idle_pulses)
+        fail($sformatf("%0d records by the end of the idle intervals, expected %0d", records_done,
+                       8 + idle_pulses));
+    end
 
     if (replay != 8192) fail($sformatf("REPLAY_CYCLES %0d, expected 8192", replay));
     if (value != pulse_cycles) fail($sformatf("PULSE_CYCLES went from %0d to %0d", pulse_cycles, value));
@@ -1132,6 +1154,7 @@
     for (int q = 0; q < 4; q++) check_reg(q + 1, CLAMPS, 0, "corner set");
     $display("FIGURE replay_cycles %0d", replay);
     $display("FIGURE pulse_cycles %0d", value);
+    if (interval != 0) $display("FIGURE pulse_interval %0d", interval);
     $display("FIGURE full_start_ns %0.0f", full_start);
     $display("FIGURE full_end_ns %0.0f", full_end);
     $display("FIGURE idle_start_ns %0.0f", idle_start);
