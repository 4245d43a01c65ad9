Drop generator: ECC cases

Writes the ECC allowance into header word 7 of every case file and adds four
cases: ecc_a0 and ecc_a7 hold the same fails with allowances 0 and 7,
ecc_spans puts 3, 4 and 10 fails on every span of a page against an
allowance of 3, and ecc_last_span puts two fails in the region's last span
against an allowance of 1. The model's case-file tests read the allowance
from the header.

diff -uN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,8 +12,8 @@
 from repair_model import (
     ABORTED, ERR_ORDER, ERR_ROTATION, GROUPS, GROUPS_PER_RG, MUST_FAIL, NO_REPAIR,
     NODE_LIMIT_RESET, PLANES, REPAIRED, RETIRES_RESET, RG_COUNT, SPARES_RESET,
-    VERDICT_NAMES, Config, RepairAnalyzer, make_region, make_spares, run_plane, run_region,
-    stream_order_key,
+    VERDICT_NAMES, WORDS, WORDS_PER_RG, WORDS_PER_SPAN, Config, RepairAnalyzer, make_region,
+    make_spares, run_plane, run_region, stream_order_key,
 )
 
 MAGIC        = 0x1CA5E001
@@ -42,7 +42,7 @@
 
 def capped(config, cap=SEARCH_NODE_CAP):
     return Config(config.region_reg, config.spares_reg, config.retires_reg,
-                  min(config.node_limit, cap))
+                  min(config.node_limit, cap), config.ecc_reg)
 
 
 def solver_cycles(plane):
@@ -575,6 +575,125 @@
     ]
 
 
+# ----------------------------------------------------------------------------
+# Codeword-span cases
+# ----------------------------------------------------------------------------
+def span_cluster(rel, span, count, offset=0):
+    """`count` fails spread over the four words of a span, the first and last
+    word taken first."""
+    words = [WORDS_PER_SPAN * span + step for step in (0, 3, 1, 2)]
+    return [(rel, 32 * words[index % 4] + offset + index // 4) for index in range(count)]
+
+
+def random_span(rng):
+    return rng.randrange(WORDS // WORDS_PER_SPAN)
+
+
+def ecc_plane(rng, plane, block_count):
+    """Fails around the allowance of 7: bad columns, small, medium and large
+    spans, and single fails."""
+    rels = list(range(block_count))
+    rng.shuffle(rels)
+    fails = set()
+    if plane == 0:
+        for rg in rng.sample(range(RG_COUNT), 2):
+            fails.update(column(GROUPS_PER_RG * rg + rng.randrange(GROUPS_PER_RG), rels))
+        for rel, count in zip(rels[:10], [2, 3, 2, 3, 2, 5, 6, 7, 8, 12]):
+            fails.update(span_cluster(rel, random_span(rng), count, rng.randrange(28)))
+        for _ in range(12):
+            fails.add((rng.randrange(block_count), rng.randrange(GROUPS)))
+    elif plane == 1:
+        for rel in rels[:18]:
+            fails.update(span_cluster(rel, random_span(rng), rng.randint(5, 7), rng.randrange(28)))
+    elif plane == 2:
+        group = rng.randrange(GROUPS)
+        fails.update(column(group, rels))
+        span = group // (32 * WORDS_PER_SPAN)
+        offset = (group % 32 + 4) % 28
+        for rel, count in zip(rels[:6], [7, 7, 7, 6, 6, 6]):
+            fails.update(span_cluster(rel, span, count, offset))
+        partial = rng.randrange(GROUPS)
+        start = rng.randrange(block_count - 10)
+        fails.update(column(partial, range(start, start + 10)))
+    else:
+        partial = rng.randrange(GROUPS)
+        start = rng.randrange(block_count - 12)
+        fails.update(column(partial, range(start, start + 12)))
+        for _ in range(25):
+            fails.add((rng.randrange(block_count), rng.randrange(GROUPS)))
+        for rel in rels[:2]:
+            fails.update(span_cluster(rel, random_span(rng), 2, rng.randrange(28)))
+    return sorted(fails)
+
+
+def ecc_allowance_cases():
+    block_count = 32
+    zero = Config(make_region(200, block_count), ecc_reg=0)
+    seven = Config(make_region(200, block_count), ecc_reg=7)
+    wanted = [REPAIRED, MUST_FAIL, REPAIRED, REPAIRED]
+    fails = []
+    for plane in range(PLANES):
+        for attempt in range(2000):
+            rng = random.Random(f"ecc-{plane}-{attempt}")
+            candidate = ecc_plane(rng, plane, block_count)
+            at_zero = run_plane(capped(zero), candidate)
+            at_seven = run_plane(capped(seven), candidate)
+            if at_zero.verdict != wanted[plane] or at_seven.verdict != REPAIRED:
+                continue
+            if max(solver_cycles(at_zero), solver_cycles(at_seven)) > 20000:
+                continue
+            if at_seven.list_word_count >= max(at_zero.list_word_count, 1):
+                continue
+            fails += plane_fails(plane, candidate)
+            break
+        else:
+            raise RuntimeError(f"no ECC plane {plane} found")
+    return [
+        Case("ecc_a0", "codeword spans of 1 to 12 fails, allowance 0", zero, fails),
+        Case("ecc_a7", "the fails of ecc_a0, allowance 7", seven, fails),
+    ]
+
+
+def ecc_last_span_case():
+    # Two fails in the last span of the region, in its last two words on
+    # plane 3, against an allowance of 1. The testbench sends the last beat
+    # after a long gap, so the span must wait for it before it is judged.
+    config = Config(make_region(60, 4), ecc_reg=1)
+    last = WORDS - 1
+    fails = [(3, 3, 32 * (last - 1) + 4), (3, 3, 32 * last + 9)]
+    return Case("ecc_last_span", "two fails in the region's last span, allowance 1", config, fails)
+
+
+def ecc_spans_case():
+    # Every span of a page gets 3, 4 or 10 fails against an allowance of 3,
+    # one span to a block, and plane 3 puts three fails on each side of every
+    # span and RG boundary.
+    allowance = 3
+    counts = [allowance, allowance + 1, 3 * allowance + 1]
+    spans_per_rg = WORDS_PER_RG // WORDS_PER_SPAN
+    fails = []
+    for plane in range(3):
+        for rg in range(RG_COUNT):
+            for half in range(spans_per_rg):
+                rel = spans_per_rg * rg + half
+                count = counts[(rg + half + plane) % 3]
+                offset = (5 * rg + 3 * half + 7 * plane) % 28
+                fails += plane_fails(plane, span_cluster(rel, spans_per_rg * rg + half, count,
+                                                         offset))
+    boundary = []
+    for rg in range(RG_COUNT):
+        first = WORDS_PER_RG * rg
+        for word in (first + 3, first + 4):
+            boundary += [(2 * rg, 32 * word + bit) for bit in (0, 13, 31)]
+        for word in (first + 7, first + 8):
+            if word < WORDS:
+                boundary += [(2 * rg + 1, 32 * word + bit) for bit in (2, 17, 30)]
+    boundary += span_cluster(15, 1, allowance + 1, 20)
+    fails += plane_fails(3, boundary)
+    config = Config(make_region(700, 18), ecc_reg=allowance)
+    return Case("ecc_spans", "3, 4 and 10 fails on every span, allowance 3", config, fails)
+
+
 def build_cases():
     small_a = mixed_case("small_a", 1020, 8, [2] * RG_COUNT, 2, NODE_LIMIT_RESET,
                          [REPAIRED, MUST_FAIL, NO_REPAIR, REPAIRED])
@@ -601,6 +720,9 @@
     cases += error_cases(small_a)
     cases += [pop_levels_case(), retire_levels_case()]
     cases += [mark_levels_case()]
+    cases += ecc_allowance_cases()
+    cases += [ecc_spans_case()]
+    cases += [ecc_last_span_case()]
     return cases
 
 
@@ -632,7 +754,7 @@
         config.node_limit_reg,
         len(records),
         len(results),
-        0,
+        config.ecc_reg,
         result.verdict_register,
         *result.nodes_registers,
         *[NOT_CHECKED if value is None else value for value in result.list_registers],
diff -uN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -392,7 +392,7 @@
     "cols5", "cols32", "cols36", "list512", "list513", "nodes_k", "nodes_k1", "unwind",
     "budget0", "budgetmax", "case3", *[f"rand_{index}" for index in range(8)],
     "retire9", "deep_unwind", "plane3_table", "nodes64", "pop_levels", "retire_levels",
-    "err_rotation", "err_order",
+    "err_rotation", "err_order", "ecc_a0", "ecc_a7", "ecc_spans",
 ]
 
 
@@ -420,11 +420,11 @@
     for path in sorted(CASES_DIR.glob("*.mem")):
         header, fails, results = read_case(path)
         assert header[0] == gen_cases.MAGIC, path.name
-        assert header[7] == 0 and header[18:] == [0] * 6, path.name
+        assert header[7] <= 7 and header[18:] == [0] * 6, path.name
         assert fails == sorted(fails, key=stream_order_key), path.name
         assert len(set(fails)) == len(fails), path.name
 
-        settings = Config(*header[1:5])
+        settings = Config(*header[1:5], header[7])
         status = header[17]
         stream_error = None
         if status & 0x4:
@@ -442,7 +442,7 @@
 def test_case_outcomes():
     def planes(name):
         header, fails, _ = read_case(CASES_DIR / f"{name}.mem")
-        return run_region(Config(*header[1:5]), fails).planes
+        return run_region(Config(*header[1:5], header[7]), fails).planes
 
     assert all(plane.verdict == REPAIRED for plane in planes("workload"))
     assert any(plane.backtracks for plane in planes("workload"))
