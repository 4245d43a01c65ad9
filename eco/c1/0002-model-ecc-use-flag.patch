c1 model: ECC use flag in header bit 27

The model's ID is 0x494A0301. A plane that drops a span sets bit 27 of its
map header, except in a region with a stream error. The drop's random
regions compare with the rule applied by hand, which now also sets bit 27.
New tests cover the span at the allowance and one over it for every
allowance, allowance 0 and 7, a one-block region, regions back to back,
stream errors after dropped spans, and the flag in every generated case
against a count of its fail records.

diff -uN a/model/repair_model.py b/model/repair_model.py
--- a/model/repair_model.py
+++ b/model/repair_model.py
@@ -52,7 +52,7 @@
 # ----------------------------------------------------------------------------
 # Register reset values
 # ----------------------------------------------------------------------------
-ID_VALUE         = 0x494A0300
+ID_VALUE         = 0x494A0301
 REGION_RESET     = 0x007F0000
 SPARES_RESET     = 0x04924924
 RETIRES_RESET    = 0x0000000F
@@ -395,6 +395,7 @@
     examined:     int = 0
     max_depth:    int = 0
     list_checked: bool = True
+    ecc_used:     bool = False
 
     @property
     def list_word_count(self):
@@ -450,7 +451,7 @@
         return [word for plane in self.planes for word in plane.result_words]
 
 
-def map_words(config, plane, verdict, nodes, spare_slots, retire_slots, error_kind=0):
+def map_words(config, plane, verdict, nodes, spare_slots, retire_slots, error_kind=0, ecc_used=False):
     spares = []
     retires = []
     if verdict == REPAIRED:
@@ -459,7 +460,8 @@
         retires = [rel for rel in retire_slots if rel is not None]
 
     words = [
-        1 << 28 | error_kind << 26 | plane << 24 | verdict << 16 | len(spares) << 8 | len(retires),
+        1 << 28 | int(ecc_used) << 27 | error_kind << 26 | plane << 24 | verdict << 16
+        | len(spares) << 8 | len(retires),
         2 << 28 | nodes,
     ]
     for rg, column in spares:
@@ -499,6 +501,16 @@
             if span_fails[(plane, rel, word // WORDS_PER_SPAN)] > allowance}
 
 
+def planes_with_tolerated_spans(flags, allowance):
+    """Planes on which some span had 1 to `allowance` failing groups, so that
+    the rule cleared them."""
+    span_fails = {}
+    for (plane, rel, word), value in flags.items():
+        span = (plane, rel, word // WORDS_PER_SPAN)
+        span_fails[span] = span_fails.get(span, 0) + bin(value).count("1")
+    return {plane for (plane, _, _), count in span_fails.items() if 0 < count <= allowance}
+
+
 def stream_order_key(record):
     plane, rel, group = record
     return rel, group // 32, plane, group
@@ -543,10 +555,15 @@
             source = flags if n // PLANES >= held_from[plane] else tolerated
             self.lanes[plane].beat(rel, word, source.get((plane, rel, word), 0))
 
-        planes = [self.finish_plane(config, p, stream_error) for p in range(PLANES)]
+        # A STREAM_ERROR map never carries the ECC use flag
+        ecc_planes = set()
+        if stream_error is None:
+            ecc_planes = planes_with_tolerated_spans(flags, config.ecc_allowance)
+
+        planes = [self.finish_plane(config, p, stream_error, p in ecc_planes) for p in range(PLANES)]
         return RegionResult(config, planes, stream_error)
 
-    def finish_plane(self, config, plane, stream_error):
+    def finish_plane(self, config, plane, stream_error, ecc_used=False):
         lane = self.lanes[plane]
         list_words = lane.list_sram[:lane.list_words]
         marks = [list(columns) for columns in lane.marks]
@@ -557,10 +574,11 @@
 
         flagged = lane.must_repair()
         if lane.must_fail:
-            return self.plane_result(config, plane, MUST_FAIL, 0, lane, marks, flagged, list_words)
+            return self.plane_result(config, plane, MUST_FAIL, 0, lane, marks, flagged, list_words,
+                                     ecc_used=ecc_used)
         if lane.overflow:
             return self.plane_result(config, plane, LIST_OVERFLOW, 0, lane, marks, flagged,
-                                     list_words)
+                                     list_words, ecc_used=ecc_used)
 
         solved = solve(list_words, config.spare_budget, config.retire_budget, config.node_limit,
                        marks, flagged)
@@ -568,11 +586,12 @@
                        for rg_slots in solved.spare_slots]
         retire_slots = [None if slot is None else slot[0] for slot in solved.retire_slots]
         return self.plane_result(config, plane, solved.verdict, solved.nodes, lane, marks,
-                                 flagged, list_words, spare_slots, retire_slots, solved)
+                                 flagged, list_words, spare_slots, retire_slots, solved,
+                                 ecc_used=ecc_used)
 
     def plane_result(self, config, plane, verdict, nodes, lane, marks, flagged, list_words,
                      spare_slots=None, retire_slots=None, solved=None, list_checked=True,
-                     error_kind=0):
+                     error_kind=0, ecc_used=False):
         if spare_slots is None:
             spare_slots = [[None] * SPARE_SLOTS for _ in range(RG_COUNT)]
             for rg in range(RG_COUNT):
@@ -583,7 +602,8 @@
             for j, rel in enumerate(flagged[:RETIRE_SLOTS]):
                 retire_slots[j] = rel
 
-        words = map_words(config, plane, verdict, nodes, spare_slots, retire_slots, error_kind)
+        words = map_words(config, plane, verdict, nodes, spare_slots, retire_slots, error_kind,
+                          ecc_used)
         result = PlaneResult(
             plane=plane,
             verdict=verdict,
@@ -597,6 +617,7 @@
             retire_slots=retire_slots,
             result_words=words,
             list_checked=list_checked,
+            ecc_used=ecc_used,
         )
         if solved is not None:
             result.backtracks = solved.backtracks
@@ -613,10 +634,11 @@
     """One plane of a region on its own, from its fails (rel, group)."""
     analyzer = RepairAnalyzer(count_fill)
     flags = fail_flags([(plane, rel, group) for rel, group in fails], config.block_count)
+    ecc_used = plane in planes_with_tolerated_spans(flags, config.ecc_allowance)
     flags = tolerate_spans(flags, config.ecc_allowance)
     lane = analyzer.lanes[plane]
     lane.start(config)
     for rel in range(config.block_count):
         for word in range(WORDS):
             lane.beat(rel, word, flags.get((plane, rel, word), 0))
-    return analyzer.finish_plane(config, plane, None)
+    return analyzer.finish_plane(config, plane, None, ecc_used)
diff -uN a/tests/model/test_ecc.py b/tests/model/test_ecc.py
--- a/tests/model/test_ecc.py
+++ b/tests/model/test_ecc.py
@@ -47,6 +47,21 @@
             if totals[(plane, rel, group // 128)] > allowance]
 
 
+def with_ecc_bit(outcome, fails, allowance):
+    """The outcome with bit 27 set in the header of each plane that dropped a span."""
+    totals = {}
+    for plane, rel, group in fails:
+        key = (plane, rel, group // 128)
+        totals[key] = totals.get(key, 0) + 1
+    planes = {plane for (plane, _, _), count in totals.items() if count <= allowance}
+    marked = []
+    for plane, fields in enumerate(outcome):
+        words = [(data | (1 << 27 if data >> 28 == 1 and plane in planes else 0), last)
+                 for data, last in fields[-1]]
+        marked.append((*fields[:-1], words))
+    return marked
+
+
 # ----------------------------------------------------------------------------
 # Geometry and register
 # ----------------------------------------------------------------------------
@@ -173,8 +188,8 @@
     retires = rng.randint(0, 15)
     settings = Config(region, spares, retires, 3000, allowance)
     plain = Config(region, spares, retires, 3000, 0)
-    assert outcome(run_region(settings, fails)) == outcome(
-        run_region(plain, without_tolerated_spans(fails, allowance)))
+    expected = outcome(run_region(plain, without_tolerated_spans(fails, allowance)))
+    assert outcome(run_region(settings, fails)) == with_ecc_bit(expected, fails, allowance)
 
 
 def test_stream_error_passes_held_beats_unchanged():
diff -uN a/tests/model/test_eco1.py b/tests/model/test_eco1.py
--- a/tests/model/test_eco1.py
+++ b/tests/model/test_eco1.py
@@ -39,8 +39,8 @@
 # ----------------------------------------------------------------------------
 # Identification
 # ----------------------------------------------------------------------------
-def test_id_names_revision_c0():
-    assert ID_VALUE == 0x494A0300
+def test_id_names_revision_c1():
+    assert ID_VALUE == 0x494A0301
 
 
 # ----------------------------------------------------------------------------
diff -uN a/tests/model/test_c1.py b/tests/model/test_c1.py
--- a/tests/model/test_c1.py
+++ b/tests/model/test_c1.py
@@ -0,0 +1,183 @@
+# ============================================================================
+# test_c1.py : tests of the ECC use flag in header bit 27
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
+    ERR_ORDER, ERR_ROTATION, ID_VALUE, PLANES, REPAIRED, RG_COUNT, STREAM_ERROR, WORDS,
+    Config, RepairAnalyzer, make_region, make_spares, run_plane, run_region,
+)
+
+ECC_BIT  = 1 << 27
+KIND_BIT = 1 << 26
+HEADER   = 0x1
+
+
+def ecc_config(block_count, allowance, block_first=0):
+    return Config(make_region(block_first, block_count), make_spares([4] * RG_COUNT), 15,
+                  0x00FFFFFF, allowance)
+
+
+def span_fails(plane, rel, span, count):
+    """`count` fails spread over the four words of a span."""
+    words = [4 * span, 4 * span + 3, 4 * span + 1, 4 * span + 2]
+    return [(plane, rel, 32 * words[index % 4] + index // 4) for index in range(count)]
+
+
+def headers(region):
+    return [data for data, _ in region.result_words if data >> 28 == HEADER]
+
+
+def ecc_bits(region):
+    return [int(bool(data & ECC_BIT)) for data in headers(region)]
+
+
+def planes_by_records(case):
+    """Planes with a span of 1 to ALLOWANCE fails, counted from the records."""
+    totals = {}
+    for plane, rel, group in set(case.fails):
+        key = (plane, rel, group // 128)
+        totals[key] = totals.get(key, 0) + 1
+    return {plane for (plane, _, _), count in totals.items() if count <= case.config.ecc_allowance}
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
+def test_id_names_revision_c1():
+    assert ID_VALUE == 0x494A0301
+
+
+# ----------------------------------------------------------------------------
+# Set and clear
+# ----------------------------------------------------------------------------
+@pytest.mark.parametrize("allowance", range(1, 8))
+def test_span_at_the_allowance_sets_the_flag_and_one_over_does_not(allowance):
+    at = run_region(ecc_config(2, allowance), span_fails(1, 1, 7, allowance))
+    over = run_region(ecc_config(2, allowance), span_fails(1, 1, 7, allowance + 1))
+    assert ecc_bits(at) == [0, 1, 0, 0]
+    assert ecc_bits(over) == [0, 0, 0, 0]
+
+
+@pytest.mark.parametrize("count", range(0, 13))
+def test_allowance_zero_never_sets_the_flag(count):
+    region = run_region(ecc_config(2, 0), span_fails(2, 0, 3, count))
+    assert ecc_bits(region) == [0] * PLANES
+
+
+def test_allowance_seven_sets_the_flag_from_one_to_seven_fails():
+    for count in range(1, 13):
+        region = run_region(ecc_config(1, 7), span_fails(3, 0, 17, count))
+        assert ecc_bits(region) == [0, 0, 0, int(count <= 7)], count
+
+
+def test_clean_plane_and_clean_span_leave_the_flag_clear():
+    # Spans without a fail are judged at every allowance, and drop nothing
+    region = run_region(ecc_config(4, 7), [])
+    assert ecc_bits(region) == [0] * PLANES
+
+
+def test_one_dropped_span_among_kept_ones_sets_the_flag():
+    fails = span_fails(0, 0, 2, 9) + span_fails(0, 2, 5, 3) + span_fails(0, 3, 17, 10)
+    region = run_region(ecc_config(4, 3), fails)
+    assert ecc_bits(region) == [1, 0, 0, 0]
+
+
+def test_flag_does_not_change_the_rest_of_the_map():
+    kept = [(0, rel, group) for rel in range(4) for group in (700, 701, 702)]
+    region = run_region(ecc_config(4, 2), span_fails(0, 0, 4, 2) + kept)
+    plain = run_region(ecc_config(4, 0), kept)
+    assert ecc_bits(region) == [1, 0, 0, 0]
+    assert [(data & ~ECC_BIT, last) for data, last in region.result_words] == plain.result_words
+
+
+def test_one_block_region():
+    fails = [(1, 0, 32 * 50 + 3)] + span_fails(2, 0, 11, 2) + [(3, 0, 32 * (WORDS - 1) + 5)]
+    region = run_region(ecc_config(1, 1, block_first=1023), fails)
+    assert ecc_bits(region) == [0, 1, 0, 1]
+    assert [plane.verdict for plane in region.planes] == [REPAIRED] * PLANES
+
+
+def test_back_to_back_regions_clear_the_flag():
+    analyzer = RepairAnalyzer()
+    first = analyzer.run_region(ecc_config(2, 5), span_fails(1, 0, 0, 5) + span_fails(3, 1, 9, 1))
+    second = analyzer.run_region(ecc_config(2, 5), span_fails(0, 1, 4, 2) + span_fails(1, 0, 0, 6))
+    assert ecc_bits(first) == [0, 1, 0, 1]
+    assert ecc_bits(second) == [1, 0, 0, 0]
+
+
+def test_region_after_an_abandoned_one_starts_clear():
+    # The model has no reset: a region run after one that dropped spans on
+    # every plane is judged on its own spans, as after the core reset.
+    analyzer = RepairAnalyzer()
+    before = analyzer.run_region(ecc_config(4, 7), [record for plane in range(PLANES)
+                                                     for record in span_fails(plane, 0, 1, 3)])
+    after = analyzer.run_region(ecc_config(4, 7), span_fails(2, 3, 6, 8))
+    assert ecc_bits(before) == [1] * PLANES
+    assert ecc_bits(after) == [0] * PLANES
+
+
+def test_run_plane_agrees_with_run_region():
+    fails = span_fails(2, 1, 8, 4)
+    plane = run_plane(ecc_config(2, 4), [(rel, group) for _, rel, group in fails], plane=2)
+    assert plane.ecc_used and plane.result_words[0][0] & ECC_BIT
+
+
+# ----------------------------------------------------------------------------
+# Stream errors
+# ----------------------------------------------------------------------------
+@pytest.mark.parametrize("kind, kind_bit", [(ERR_ROTATION, 0), (ERR_ORDER, KIND_BIT)])
+@pytest.mark.parametrize("error_beat", [5, 4 * 40 + 2, 288 + 4 * 21, 2 * 288 - 1])
+def test_stream_error_map_never_carries_the_flag(kind, kind_bit, error_beat):
+    # Block 0 drops a span on every plane, and the error falls before, inside
+    # or after span 5 of block 1, which would drop as well
+    fails = [record for plane in range(PLANES) for record in span_fails(plane, 0, 0, 1 + plane % 3)]
+    fails += [record for plane in range(PLANES) for record in span_fails(plane, 1, 5, 2)]
+    region = run_region(ecc_config(2, 3), fails, kind, error_beat=error_beat)
+    assert [plane.verdict for plane in region.planes] == [STREAM_ERROR] * PLANES
+    assert headers(region) == [HEADER << 28 | kind_bit | plane << 24 | STREAM_ERROR << 16
+                               for plane in range(PLANES)]
+
+
+# ----------------------------------------------------------------------------
+# Generated cases
+# ----------------------------------------------------------------------------
+def test_every_case_carries_the_flag_of_its_spans(generated_cases):
+    for case in generated_cases:
+        planes = set() if case.stream_error else planes_by_records(case)
+        assert ecc_bits(case.result) == [int(plane in planes) for plane in range(PLANES)], case.name
+
+
+def test_flag_only_in_cases_with_an_allowance(generated_cases):
+    flagged = sorted(case.name for case in generated_cases if any(ecc_bits(case.result)))
+    assert flagged == ["ecc_a7", "ecc_a7_edge", "ecc_exact", "ecc_one_block", "ecc_spans"]
+    for case in generated_cases:
+        if case.config.ecc_allowance == 0:
+            assert not any(ecc_bits(case.result)), case.name
+
+
+def test_c1_cases_cover_the_flag(generated_cases):
+    named = {case.name: case for case in generated_cases}
+    assert ecc_bits(named["ecc_a7_edge"].result) == [0, 1, 0, 1]
+    assert ecc_bits(named["ecc_exact"].result) == [1, 0, 1, 0]
+    assert ecc_bits(named["ecc_one_block"].result) == [0, 1, 0, 1]
+    assert named["ecc_one_block"].config.block_count == 1
+    for name in ("ecc_err_rot", "ecc_err_ord"):
+        case = named[name]
+        assert planes_by_records(case) == set(range(PLANES))
+        assert ecc_bits(case.result) == [0] * PLANES
