--- a/tb/rxbf_quad_tb.sv
+++ b/tb/rxbf_quad_tb.sv
@@ -607,6 +607,24 @@
     repeat (4) @(posedge clk_cfg);
   endtask
 
+  // A core reset just after the node takes a commit abandons it, and pending clears while
+  // the reset is still held. ring_commit returns at the clk_cfg edge that raises the request.
+  task automatic commit_then_reset_core();
+    ring_commit();
+    #1;
+    rst_core_n = 1'b0;
+    repeat (4) @(posedge clk_cfg);
+    ring_read(int'(REG_COMMIT_STATUS), 0, "COMMIT_STATUS in a core reset after a commit: ");
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    set_clamp_model(0);
+    for (int j = 0; j < CHANNELS; j++) begin
+      staging_weight[j] = 255;
+      active_weight[j] = 255;
+    end
+    repeat (4) @(posedge clk_cfg);
+  endtask
+
   // The shadows and REFUSED return to their reset values, and a staged commit survives.
   task automatic reset_cfg();
     @(negedge clk_cfg);
@@ -814,6 +832,8 @@
     record_pulse(0, 1'b1, 421);
     record_pulse(0, 1'b1);
     replay_set(1, 3, 16);
+    write_weights(2);
+    commit_then_reset_core();
     reset_core();
     replay_set(3, 1, 16);
     apply();
