--- a/tb/units/rxbf_top_regs_tb.f
+++ b/tb/units/rxbf_top_regs_tb.f
@@ -4,6 +4,7 @@
 rtl/rxbf_ring_port.sv
 rtl/rxbf_commit_sync.sv
 rtl/rxbf_status_sync.sv
+rtl/rxbf_status_sync_gated.sv
 rtl/rxbf_top_regs.sv
 build/bench/tb/models/sg13g2_slgcp_1.v
 build/bench/tb/units/rxbf_sync_late_clear.sv
