--- /dev/null
+++ b/tests/test_saturation.py
@@ -0,0 +1,40 @@
+import pathlib
+import sys
+
+import numpy as np
+
+REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(REPOSITORY / "model"))
+
+import rxbf_model as model
+from rxbf_model import Config, Tracker, stimulus_record
+
+TAPS = model.package_taps()
+
+
+def test_header_saturation_field():
+    word = model.header_word(0, 0, 0, 0, 16, 2, 2, 0, False, 2048)
+    assert word & 0x7FF == 2047
+    assert model.header_word(0, 0, 0, 0, 1, 2, 2, 0, False, 1) & 0x7FF == 1
+
+
+def test_saturated_results_either_part():
+    sums = np.zeros((8, 16, 2), dtype=np.int64)
+    sums[0, 0, 0] = 32768 << 4
+    sums[1, 2, 1] = -32769 << 4
+    sums[2, 3] = (-32768 << 4, 32767 << 4)
+    assert model.saturated_results(sums, 4).sum() == 2
+
+
+def test_sixteen_saturating_pulses_read_2047_and_skipped_ensemble_counts_nowhere():
+    tracker = Tracker(taps=TAPS)
+    tracker.commit(Config(taps=TAPS, ens_len=16, gate_shift=0))
+    frames = []
+    for p in range(16):
+        frames += tracker.pulse(stimulus_record(p, 1500, -16, gx=-27, gy=-5, seed=11))
+    assert frames[0][0] & 0x7FF == 2047
+    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=0))
+    assert tracker.pulse(stimulus_record(0, 900, 24, gx=5, gy=-16, seed=5), bank_free=False) == []
+    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=24))
+    frame = tracker.pulse(stimulus_record(1, 900, 24, gx=5, gy=-16, seed=5), bank_free=True)[0]
+    assert frame[0] >> 40 & 0xFF == 1 and frame[0] & 0x7FF == 0
