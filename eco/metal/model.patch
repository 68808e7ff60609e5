diff -ruN a/model/ec_model.py b/model/ec_model.py
--- a/model/ec_model.py
+++ b/model/ec_model.py
@@ -213,3 +213,17 @@
     if trace:
         return out, {"rx": rx_bank, "ref": ref_bank, "frames": record}
     return out
+
+
+# STATUS.CLIPPED
+
+FULL_SCALE = (-32768, 32767)
+
+
+# The flag after out[0], out[1] and on have left the block. Each entry of
+# clears is the index of the last word that left before a clearing pass
+# started or in its cycle, since the pass then wins (-1 if none had left).
+def clipped(out, clears=()):
+    first = max([p + 1 for p in clears], default=0)
+    real, imag = unpack(np.asarray(out, np.int64)[first:])
+    return bool(np.any(np.isin(real, FULL_SCALE) | np.isin(imag, FULL_SCALE)))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -123,6 +123,33 @@
     return good, f"cancellation {adapted:.2f} dB (cfg {cfg[4] / 100:.2f}), {frozen:.2f} dB with MU = 0"
 
 
+# Words one step inside full scale must leave the flag clear, and a clear
+# in the cycle of a full-scale word must win over it.
+def check_clipped():
+    pack = ec_model.pack
+    near = [pack(32766, -32767), pack(-32767, 32766), 0]
+    words = near + [pack(7, -32768)] + near
+    _, _, saturate, _ = load_case("saturate")
+    _, _, slips, _ = load_case("slips")
+    cases = (
+        ("near full scale", near, (), False),
+        ("I at -32768", [pack(-32768, 5)], (), True),
+        ("I at 32767", near + [pack(32767, 0)], (), True),
+        ("Q at 32767", [pack(0, 32767)] + near, (), True),
+        ("Q at -32768", words, (), True),
+        ("clear before the word", words, (2,), True),
+        ("clear with the word", words, (3,), False),
+        ("clear after the word", words, (5,), False),
+        ("two clears", words, (-1, 2), True),
+        ("saturate", saturate, (), True),
+        ("saturate, cleared with its last word", saturate, (len(saturate) - 1,), False),
+        ("slips, cleared with out[941]", slips, (941,), False),
+        ("slips, cleared before out[941]", slips, (940,), True),
+    )
+    faults = [name for name, out, clears, expected in cases if ec_model.clipped(out, clears) != expected]
+    return not faults, f"{len(cases)} sequences as expected" if not faults else "wrong: " + ", ".join(faults)
+
+
 # The comparison must see a single flipped bit of one input word.
 def check_corruption():
     rx, ref, expected, cfg = load_case("workload")
@@ -137,7 +164,7 @@
     failed = 0
     start = time.time()
     for check in (check_fft, check_prototype, check_impulse, check_reconstruction,
-                  check_vectors, check_convergence, check_corruption):
+                  check_vectors, check_convergence, check_corruption, check_clipped):
         good, message = check()
         failed += not good
         print(f"{'PASS' if good else 'FAIL'} {check.__name__[6:]:15s} {message}")
