--- a/model/cbf_angles.py
+++ b/model/cbf_angles.py
@@ -18,6 +18,9 @@
 # Codebook field to (phi bits, psi bits)
 CODEBOOK_BITS = {0: (4, 2), 1: (6, 4), 2: (7, 5), 3: (9, 7)}
 
+# Codebooks whose psi index rounds to nearest (SU 4/2)
+ROUNDED_PSI_CODEBOOKS = (0,)
+
 # Slot schedule
 SLOT_CYCLES = 15
 SLOTS = 15
@@ -115,10 +118,13 @@
     return (result["angle"] >> (ANGLE_BITS - bits)) & ((1 << bits) - 1)
 
 
-def psi_index(result, bits):
-    """psi index, floor(psi / (pi / 2^(b+1))) saturated to 0 .. 2^b - 1."""
+def psi_index(result, bits, rounded=False):
+    """psi index, floor(psi / (pi / 2^(b+1))) or rounded, saturated to 0 .. 2^b - 1."""
     if result["quadrant"] == 0:
-        return result["residual"] >> (ANGLE_BITS - 2 - bits)
+        residual = result["residual"]
+        if rounded:
+            residual += 1 << (ANGLE_BITS - 3 - bits)
+        return min(residual >> (ANGLE_BITS - 2 - bits), (1 << bits) - 1)
     if result["quadrant"] == 1:
         return (1 << bits) - 1
     return 0
@@ -186,6 +192,7 @@
     """
     nt, two_columns = _geometry(cfg)
     phi_bits, psi_bits = CODEBOOK_BITS[cfg["codebook"] & 3]
+    rounded = (cfg["codebook"] & 3) in ROUNDED_PSI_CODEBOOKS
 
     # Scale to the internal format
     work = [[[_wrap(part << INPUT_SHIFT) for part in v[row][column]]
@@ -230,7 +237,7 @@
                 writes += [(0, 1, 0, re_top), (0, 1, 1, im_top),
                            (row, 1, 0, re_row), (row, 1, 1, im_row)]
             key = ("psi", column, row)
-            indices[key] = psi_index(result, psi_bits)
+            indices[key] = psi_index(result, psi_bits, rounded)
             raw[key] = result["angle"]
             vectorings.append((key, x, y, result))
 
--- a/model/cbf_report.py
+++ b/model/cbf_report.py
@@ -38,9 +38,14 @@
 
 
 def report_beats(cfg, tones):
-    """Split the report into 256-bit beats, last one flagged."""
+    """Split the report into 256-bit beats, last one flagged.
+
+    A partly filled last beat carries a one in its top bit.
+    """
     value, length = report_bits(cfg, tones)
     count = (length + BEAT_BITS - 1) // BEAT_BITS
+    if length % BEAT_BITS:
+        value |= 1 << (BEAT_BITS * count - 1)
     mask = (1 << BEAT_BITS) - 1
     return [((value >> (BEAT_BITS * i)) & mask, i == count - 1)
             for i in range(count)]
