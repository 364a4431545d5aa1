--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -1532,6 +1532,8 @@
     ring_add(0, OP_READ, ENS_LEN, 'h4321, 1, 1);
     ring_add(1, OP_WRITE, WEIGHT, 'h0011, 1, 2);
     ring_add(0, OP_WRITE, ENS_LEN, 'h0003, 1, 1);
+    ring_add(0, OP_NONE, ENS_LEN, 'h5678, 1, 1);
+    ring_add(2, OP_NONE, WEIGHT, 'h0102, 1, 3);
     ring_run();
     for (int i = 0; i < ring_count; i++)
       if (ring_whole(i) && (ring_rx[i][0] !== ring_tx[i][0] || ring_rx[i][2] !== ring_tx[i][2] ||
