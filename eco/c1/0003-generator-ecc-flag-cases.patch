c1 case generator: cases of the ECC use flag

Five cases are added after the drop's, so every earlier case is generated
from the same SRAM contents as before: ecc_a7_edge (spans of 8 and of
exactly 7 fails at allowance 7), ecc_exact (spans of exactly 2 and of 3
fails at allowance 2), ecc_one_block (a one-block region at allowance 1)
and ecc_err_rot and ecc_err_ord (spans dropped on every plane before a
stream error, allowance 3). The flags of neighbouring cases differ on each
plane, so a flag that is not cleared at the region start shows in the
next map. The README names four stream-error cases.

diff -uN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -706,6 +706,58 @@
     return Case("ecc_spans", "3, 4 and 10 fails on every span, allowance 3", config, fails)
 
 
+# ----------------------------------------------------------------------------
+# ECC use flag cases
+# ----------------------------------------------------------------------------
+def ecc_edge_case():
+    # Plane 0 has one span of 8 fails and plane 1 one of exactly 7. Plane 3's
+    # single fail stands in the region's last span, away from its last word.
+    config = Config(make_region(500, 3), ecc_reg=7)
+    fails = plane_fails(0, span_cluster(1, 9, 8, 3))
+    fails += plane_fails(1, span_cluster(0, 2, 7, 12))
+    fails += plane_fails(3, [(2, 32 * (WORDS - 4) + 21)])
+    return Case("ecc_a7_edge", "spans of 8 and of exactly 7 fails, allowance 7", config, fails)
+
+
+def ecc_exact_case():
+    # Planes 0 and 2 have spans of 2 and 1 fails, plane 1 only spans of 3.
+    # Plane 0's last span holds two fails in words 68 and 70.
+    config = Config(make_region(300, 4), ecc_reg=2)
+    last = WORDS - 4
+    fails = plane_fails(0, span_cluster(1, 6, 2, 5) + [(3, 32 * last + 1), (3, 32 * (last + 2) + 30)])
+    fails += plane_fails(1, span_cluster(0, 3, 3, 9) + span_cluster(2, 17, 3, 0))
+    fails += plane_fails(2, [(3, 32 * 40 + 7)])
+    return Case("ecc_exact", "spans of exactly 2 and of 3 fails, allowance 2", config, fails)
+
+
+def ecc_one_block_case():
+    config = Config(make_region(1023, 1), ecc_reg=1)
+    fails = plane_fails(1, [(0, 32 * 50 + 3)])
+    fails += plane_fails(2, span_cluster(0, 11, 2, 6))
+    fails += plane_fails(3, [(0, 17)])
+    return Case("ecc_one_block", "one block, spans of 1 and 2 fails, allowance 1", config, fails)
+
+
+def ecc_error_cases():
+    # Every plane drops spans in block 0 before the error, and span 5 of
+    # block 1, where the testbench breaks the stream, holds 2 fails.
+    config = Config(make_region(880, 4), ecc_reg=3)
+    fails = []
+    for plane in range(PLANES):
+        pattern = span_cluster(0, plane, 1 + plane % 3, 4 * plane)
+        pattern += span_cluster(0, 10, 5, plane)
+        pattern += span_cluster(1, 5, 2, 8 + plane)
+        pattern += span_cluster(2, 12 + plane, 3, 1)
+        fails += plane_fails(plane, pattern)
+    note = "LIST_Pp words of 0xffffffff are not checked"
+    return [
+        Case("ecc_err_rot", f"spans dropped, then a rotation error, allowance 3; {note}", config, fails,
+             ERR_ROTATION),
+        Case("ecc_err_ord", f"spans dropped, then an order error, allowance 3; {note}", config, fails,
+             ERR_ORDER),
+    ]
+
+
 def build_cases():
     small_a = mixed_case("small_a", 1020, 8, [2] * RG_COUNT, 2, NODE_LIMIT_RESET,
                          [REPAIRED, MUST_FAIL, NO_REPAIR, REPAIRED])
@@ -736,6 +788,8 @@
     cases += ecc_allowance_cases()
     cases += [ecc_spans_case()]
     cases += [ecc_last_span_case()]
+    cases += [ecc_edge_case(), ecc_exact_case(), ecc_one_block_case()]
+    cases += ecc_error_cases()
     return cases
 
 
@@ -836,7 +890,7 @@
         "--------",
         "",
         "The expected outcome of each case is given below per plane. The list words of the",
-        "two stream-error cases depend on where the testbench breaks the stream and are not",
+        "four stream-error cases depend on where the testbench breaks the stream and are not",
         "checked.",
         "",
         rule,
