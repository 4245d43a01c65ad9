Eco1 model: failed planes and the error kind in the map

The model's ID is 0x494A0101, its STATUS holds FAILED whenever a plane of
the region is not REPAIRED, and the header of a STREAM_ERROR map holds the
error kind in bit 26. New tests cover FAILED for each verdict on each plane
and on every generated case, and bit 26 in both error kinds and in no other
map. The stream-error status of the model's tests gains FAILED.

diff -uN a/model/repair_model.py b/model/repair_model.py
--- a/model/repair_model.py
+++ b/model/repair_model.py
@@ -52,7 +52,7 @@
 # ----------------------------------------------------------------------------
 # Register reset values
 # ----------------------------------------------------------------------------
-ID_VALUE         = 0x494A0100
+ID_VALUE         = 0x494A0101
 REGION_RESET     = 0x007F0000
 SPARES_RESET     = 0x04924924
 RETIRES_RESET    = 0x0000000F
@@ -441,6 +441,8 @@
             status |= 1 << 2
             if self.stream_error == ERR_ORDER:
                 status |= 1 << 3
+        if any(plane.verdict != REPAIRED for plane in self.planes):
+            status |= 1 << 4
         return status
 
     @property
@@ -448,7 +450,7 @@
         return [word for plane in self.planes for word in plane.result_words]
 
 
-def map_words(config, plane, verdict, nodes, spare_slots, retire_slots):
+def map_words(config, plane, verdict, nodes, spare_slots, retire_slots, error_kind=0):
     spares = []
     retires = []
     if verdict == REPAIRED:
@@ -457,7 +459,7 @@
         retires = [rel for rel in retire_slots if rel is not None]
 
     words = [
-        1 << 28 | plane << 24 | verdict << 16 | len(spares) << 8 | len(retires),
+        1 << 28 | error_kind << 26 | plane << 24 | verdict << 16 | len(spares) << 8 | len(retires),
         2 << 28 | nodes,
     ]
     for rg, column in spares:
@@ -551,7 +553,7 @@
 
         if stream_error is not None:
             return self.plane_result(config, plane, STREAM_ERROR, 0, lane, marks, [], list_words,
-                                     list_checked=False)
+                                     list_checked=False, error_kind=int(stream_error == ERR_ORDER))
 
         flagged = lane.must_repair()
         if lane.must_fail:
@@ -569,7 +571,8 @@
                                  flagged, list_words, spare_slots, retire_slots, solved)
 
     def plane_result(self, config, plane, verdict, nodes, lane, marks, flagged, list_words,
-                     spare_slots=None, retire_slots=None, solved=None, list_checked=True):
+                     spare_slots=None, retire_slots=None, solved=None, list_checked=True,
+                     error_kind=0):
         if spare_slots is None:
             spare_slots = [[None] * SPARE_SLOTS for _ in range(RG_COUNT)]
             for rg in range(RG_COUNT):
@@ -580,7 +583,7 @@
             for j, rel in enumerate(flagged[:RETIRE_SLOTS]):
                 retire_slots[j] = rel
 
-        words = map_words(config, plane, verdict, nodes, spare_slots, retire_slots)
+        words = map_words(config, plane, verdict, nodes, spare_slots, retire_slots, error_kind)
         result = PlaneResult(
             plane=plane,
             verdict=verdict,
diff -uN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -373,7 +373,7 @@
     assert len(region.result_words) == 2 + 4 + 2 + 2
 
 
-@pytest.mark.parametrize("kind, status", [(ERR_ROTATION, 0x6), (ERR_ORDER, 0xE)])
+@pytest.mark.parametrize("kind, status", [(ERR_ROTATION, 0x16), (ERR_ORDER, 0x1E)])
 def test_stream_error(kind, status):
     region = run_region(config(4), on_plane(0, column(300, range(3))), kind, error_beat=100)
     assert region.verdict_register == 0x6666
diff -uN a/tests/model/test_eco1.py b/tests/model/test_eco1.py
--- a/tests/model/test_eco1.py
+++ b/tests/model/test_eco1.py
@@ -0,0 +1,103 @@
+# ============================================================================
+# test_eco1.py : tests of the failed-plane flag and the error kind in maps
+# ============================================================================
+
+import sys
+from pathlib import Path
+
+import pytest
+
+ROOT = Path(__file__).resolve().parents[2]
+sys.path.insert(0, str(ROOT / "model"))
+
+import gen_cases   # noqa: E402
+from repair_model import (   # noqa: E402
+    ABORTED, ERR_ORDER, ERR_ROTATION, ID_VALUE, MUST_FAIL, NO_REPAIR, NODE_LIMIT_RESET, PLANES,
+    REPAIRED, RG_COUNT, STREAM_ERROR, Config, make_region, make_spares, run_region,
+)
+
+FAILED   = 1 << 4
+KIND_BIT = 1 << 26
+HEADER   = 0x1
+
+
+def config(block_count, spares=(4,) * RG_COUNT, retires=15, node_limit=NODE_LIMIT_RESET):
+    return Config(make_region(0, block_count), make_spares(list(spares)), retires, node_limit)
+
+
+def headers(region):
+    return [data for data, _ in region.result_words if data >> 28 == HEADER]
+
+
+@pytest.fixture(scope="module")
+def generated_cases():
+    cases = gen_cases.build_cases()
+    gen_cases.run_cases(cases)
+    return cases
+
+
+# ----------------------------------------------------------------------------
+# Identification
+# ----------------------------------------------------------------------------
+def test_id_names_revision_eco1():
+    assert ID_VALUE == 0x494A0101
+
+
+# ----------------------------------------------------------------------------
+# Failed planes
+# ----------------------------------------------------------------------------
+def test_failed_is_clear_when_every_plane_is_repaired():
+    fails = [(plane, rel, 300 + plane) for plane in range(PLANES) for rel in range(3)]
+    region = run_region(config(4), fails)
+    assert [plane.verdict for plane in region.planes] == [REPAIRED] * PLANES
+    assert region.status_register == 0x2
+
+
+# One plane fails, the other three are clean and REPAIRED
+@pytest.mark.parametrize("plane", range(PLANES))
+@pytest.mark.parametrize("verdict, settings, fails", [
+    (MUST_FAIL, dict(spares=(0,) * RG_COUNT, retires=0), [(0, 40)]),
+    (NO_REPAIR, dict(spares=(1,) * RG_COUNT, retires=0), [(0, 40), (1, 41)]),
+    (ABORTED, dict(node_limit=0), [(0, 40)]),
+])
+def test_failed_is_set_by_any_plane(plane, verdict, settings, fails):
+    region = run_region(config(2, **settings), [(plane, rel, group) for rel, group in fails])
+    verdicts = [REPAIRED] * PLANES
+    verdicts[plane] = verdict
+    assert [result.verdict for result in region.planes] == verdicts
+    assert region.status_register == 0x2 | FAILED
+
+
+@pytest.mark.parametrize("kind, status", [(ERR_ROTATION, 0x16), (ERR_ORDER, 0x1E)])
+def test_failed_is_set_after_a_stream_error(kind, status):
+    region = run_region(config(2), [], kind, error_beat=7)
+    assert region.status_register == status
+
+
+def test_failed_follows_the_verdicts_of_every_case(generated_cases):
+    for case in generated_cases:
+        region = case.result
+        failed = any(plane.verdict != REPAIRED for plane in region.planes)
+        assert bool(region.status_register & FAILED) == failed, case.name
+
+
+# ----------------------------------------------------------------------------
+# Error kind in the header
+# ----------------------------------------------------------------------------
+@pytest.mark.parametrize("kind, bit", [(ERR_ROTATION, 0), (ERR_ORDER, KIND_BIT)])
+def test_header_carries_the_error_kind(kind, bit):
+    region = run_region(config(4), [(1, 2, 700)], kind, error_beat=500)
+    assert [plane.verdict for plane in region.planes] == [STREAM_ERROR] * PLANES
+    assert headers(region) == [0x1 << 28 | plane << 24 | STREAM_ERROR << 16 | bit
+                               for plane in range(PLANES)]
+
+
+def test_kind_bit_only_in_order_error_headers(generated_cases):
+    seen = set()
+    for case in generated_cases:
+        for data, _ in case.result.result_words:
+            order_header = (data >> 28 == HEADER and (data >> 16) & 0xF == STREAM_ERROR
+                            and case.stream_error == ERR_ORDER)
+            assert bool(data & KIND_BIT) == order_header, (case.name, hex(data))
+            seen.add(order_header)
+    assert seen == {False, True}
