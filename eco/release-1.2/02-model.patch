--- a/model/rxbf_model.py
+++ b/model/rxbf_model.py
@@ -26,6 +26,7 @@
 CORR_BITS = 32
 CORR_SHIFT = 5
 MAX_ENSEMBLE = 16
+SATURATED_MAX = 2047
 TILES = ((0, 0), (4, 0), (0, 4), (4, 4))
 
 COSINE = np.array(cosine_table(), dtype=np.int64)
@@ -35,7 +36,7 @@
     "Config", "Tracker", "PassThrough", "PulseTrace", "package_taps",
     "stimulus", "stimulus_record", "constant_record", "write_sine_hex",
     "element_of", "pulse_datapath", "autocorrelation_update", "search_move",
-    "header_word", "pair_words", "round5",
+    "header_word", "pair_words", "round5", "saturated_results",
 ]
 
 
@@ -174,6 +175,7 @@
     quadrature: np.ndarray        # Q[s, b]
     gate_sums: np.ndarray         # [gate, beam, I or Q] before the shift
     z: np.ndarray                 # [gate, beam, I or Q], 16 bits
+    saturated: np.ndarray = None  # [gate, beam], z clamped in I, Q or both
     first: bool = False
     lag_one: bool = False
     accumulated: bool = False
@@ -215,6 +217,12 @@
     return sums, saturate(sums >> gate_shift, Z_BITS)
 
 
+def saturated_results(gate_sums, gate_shift):
+    shifted = np.asarray(gate_sums) >> gate_shift
+    limit = 1 << (Z_BITS - 1)
+    return ((shifted < -limit) | (shifted >= limit)).any(axis=-1)
+
+
 def pulse_datapath(record, config, set_column, set_row, taps):
     delays = set_delays(config.slope_x, config.slope_y, set_column, set_row)
     offsets = quadrant_offsets(delays)
@@ -229,7 +237,8 @@
                                    config.gate_len, config.gate_shift)
     assert fits_signed(gate_sums, GATE_ACC_BITS)
     return PulseTrace(set_column, set_row, delays, offsets, whole, fraction, clamped,
-                      partials, beam_sums, in_phase, quadrature, gate_sums, z)
+                      partials, beam_sums, in_phase, quadrature, gate_sums, z,
+                      saturated_results(gate_sums, config.gate_shift))
 
 
 # AUTOCORRELATION
@@ -265,7 +274,7 @@
 # RESULT FRAME
 
 def header_word(frame_number, skipped, dropped, lag_one, pulses, set_column, set_row,
-                best_beam, below_threshold):
+                best_beam, below_threshold, saturated=0):
     return ((frame_number & 0xFFFF) << 48
             | min(skipped, 255) << 40
             | min(dropped, 255) << 32
@@ -274,7 +283,8 @@
             | (set_column & 7) << 19
             | (set_row & 7) << 16
             | (best_beam & 0xF) << 12
-            | int(below_threshold) << 11)
+            | int(below_threshold) << 11
+            | min(saturated, SATURATED_MAX))
 
 
 def pair_words(r0, z_in_phase, z_quadrature, r1_real, r1_imag):
@@ -334,6 +344,7 @@
         self.bank = Bank()
         self.lag_one_count = 0
         self.dropped_in_ensemble = 0
+        self.saturated_in_ensemble = 0
         self.skipped_since_frame = 0
         self.frame_number = 0
         self.frames_waiting = 0
@@ -399,6 +410,7 @@
             self.ensemble_row = self.set_row
             self.lag_one_count = 0
             self.dropped_in_ensemble = 0
+            self.saturated_in_ensemble = 0
             if self.ensemble_skipped:
                 self.skipped_since_frame += 1
                 self.skipped_total = min(self.skipped_total + 1, 0xFFFF)
@@ -420,6 +432,7 @@
                     autocorrelation_update(self.bank, 16 * g + b, int(trace.z[g, b, 0]),
                                            int(trace.z[g, b, 1]), trace.first, trace.lag_one)
             self.lag_one_count += int(trace.lag_one)
+            self.saturated_in_ensemble += int(trace.saturated.sum())
 
         self.position += 1
         if self.position < self.ensemble_len:
@@ -436,7 +449,7 @@
         words = [header_word(self.frame_number, self.skipped_since_frame,
                              self.dropped_in_ensemble, self.lag_one_count,
                              self.ensemble_len, self.ensemble_column, self.ensemble_row,
-                             best, below)]
+                             best, below, self.saturated_in_ensemble)]
         for pair in range(PAIRS):
             words.extend(pair_words(self.bank.r0[pair], self.bank.z_in_phase[pair],
                                     self.bank.z_quadrature[pair], self.bank.r1_real[pair],
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -60,9 +60,9 @@
     (0b101, 4, 2, 2, 16384, 17, 0xFF, 0, 0, 0, 1),               # 0 workload, first ensemble
     (0b101, 4, 4, 3, 16384, 18, 0x3C, 0, 0, 4, 2),               # 1 workload, corner set
     (0b100, 4, 4, 3, 16384, 18, 0x3C, 0, 0, 4, 2),               # 2 workload, replay off
-    (0b101, 1, 2, 2, 16384, 17, 0xFF, 0, 0, 0, 0),               # 3 single pulse
+    (0b101, 1, 2, 2, 16384, 15, 0xFF, 0, 0, 0, 0),               # 3 single pulse, saturating
     (0b101, 1, 1, 3, 12000, 18, 0xF0, 0, 3, 2, 1),               # 4 single pulse, second set
-    (0b101, 2, 2, 2, 16384, 17, 0xFF, 0, 0, 0, 1),               # 5 pairs
+    (0b101, 2, 2, 2, 16384, 15, 0xFF, 0, 0, 0, 1),               # 5 pairs, saturating
     (0b101, 2, 4, 0, 20000, 16, 0x0F, 0, 2, 2, 2),               # 6 pairs, second set, clamping
     (0b101, 4, 3, 1, 16384, 17, 0xFF, 0, 0, 2, 1),               # 7 early triggers
     (0b111, 1, 4, 0, 16384, 18, 0xFF, 0xFFFFFFFF, 0, 0, 0),      # 8 search, sweeping
@@ -74,6 +74,9 @@
     (0b101, 2, 2, 2, 14000, 0, 0xFF, 0, 0, 2, 0),                # 14 silence, every bit of the gate sums
     (0b111, 1, 1, 3, 16384, 18, 0xFF, 0xFFFFFFFF, 0, 0, 0),      # 15 search, set loaded at (1, 3)
     (0b101, 1, 3, 4, 16384, 17, 0xFF, 0, 0, 0, 1),               # 16 far tap of the last pair
+    (0b101, 16, 2, 2, 16384, 0, 0xFF, 0, 0, 0, 0),               # 17 sixteen pulses, every result saturates
+    (0b101, 1, 3, 1, 16384, 17, 0xFF, 0, 0, 2, 1),               # 18 single pulse, one result saturates
+    (0b101, 2, 2, 2, 16384, 0, 0xFF, 0, 0, 0, 1),                # 19 pairs, every result saturates
 ]
 
 # PARTS OF THE RUN meet
@@ -143,8 +146,8 @@
         ("pulse_skipped", 1, 2), ("pulse", 1, 3, 0), ("pulse", 0, 4, 0), ("pulse", 0, 5, 0),
     ],
     "early_trigger": [
-        ("commit", 7), ("pulse", 0, 0, 1), ("pulse", 0, 1, 0), ("pulse", 0, 2, 2),
-        ("pulse", 0, 3, 0),
+        ("commit", 7), ("pulse", 1, 0, 1), ("pulse", 1, 1, 0), ("pulse", 1, 2, 2),
+        ("pulse", 1, 3, 0),
     ],
     "search": [
         ("commit", 8), ("pulse", 5, 0, 0), ("pulse", 5, 1, 0), ("pulse", 5, 2, 0),
@@ -163,6 +166,14 @@
         ("commit", 12), ("pulse", 0, 0, 0), ("pulse", 0, 1, 0), ("pulse", 0, 2, 0),
         ("pulse", 0, 3, 0),
     ],
+    "saturation": (
+        [("commit", 17)] + [("pulse", 1, p, 0) for p in range(16)]
+        + [("commit", 18), ("pulse", 1, 1, 0), ("commit", 19), ("pulse_skipped", 0, 2),
+           ("commit", 18), ("pulse", 0, 3, 0), ("pulse", 2, 4, 0)]),
+    "saturation_reset": [
+        ("commit", 5), ("pulse", 1, 0, 0), ("pulse", 0, 1, 0), ("pulse", 1, 2, 0),
+        ("reset_core",), ("commit", 5), ("pulse", 2, 3, 0), ("pulse", 1, 4, 0),
+    ],
     "meet": (COMMIT_ORDER + COMMIT_START + [("reset_core",)] + STATUS_READ + [("reset_core",)]
              + BANK_FREE + [("reset_core",)] + RESET_OVERLAP + RESET_COMMIT),
 }
@@ -232,7 +243,7 @@
         print(f"{name:14s} frame {header >> 48 & 0xFFFF:3d} skipped {header >> 40 & 0xFF} "
               f"dropped {header >> 32 & 0xFF} lag-one {header >> 27 & 0x1F} "
               f"pulses {header >> 22 & 0x1F} set ({header >> 19 & 7}, {header >> 16 & 7}) "
-              f"best {header >> 12 & 0xF} below {header >> 11 & 1}")
+              f"best {header >> 12 & 0xF} below {header >> 11 & 1} saturated {header & 0x7FF}")
 
 
 def main():
