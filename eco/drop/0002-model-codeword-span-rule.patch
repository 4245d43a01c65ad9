Drop model: codeword-span rule

Adds the ECC register to the model's configuration and applies the span rule
to the beats before the front ends: a span of four aligned words whose
failing groups number at most ALLOWANCE enters with its flags cleared. At a
stream error the beats still in a front end's delay line go on unchanged. New
tests cover the rule.

diff -uN a/model/repair_model.py b/model/repair_model.py
--- a/model/repair_model.py
+++ b/model/repair_model.py
@@ -13,6 +13,7 @@
 RG_COUNT        = 9
 WORDS_PER_RG    = 8
 GROUPS_PER_RG   = 256
+WORDS_PER_SPAN  = 4
 BLOCKS          = 1024
 MAX_BLOCK_COUNT = 128
 BEATS_PER_BLOCK = WORDS * PLANES
@@ -56,6 +57,7 @@
 SPARES_RESET     = 0x04924924
 RETIRES_RESET    = 0x0000000F
 NODE_LIMIT_RESET = 0x00FFFFFF
+ECC_RESET        = 0x00000000
 
 ERR_ROTATION = "rotation"
 ERR_ORDER    = "order"
@@ -86,6 +88,7 @@
     spares_reg:     int = SPARES_RESET
     retires_reg:    int = RETIRES_RESET
     node_limit_reg: int = NODE_LIMIT_RESET
+    ecc_reg:        int = ECC_RESET
 
     @property
     def block_first(self):
@@ -107,6 +110,10 @@
     def node_limit(self):
         return self.node_limit_reg & 0xFFFFFF
 
+    @property
+    def ecc_allowance(self):
+        return self.ecc_reg & 0x7
+
     def block_number(self, rel):
         return (self.block_first + rel) % BLOCKS
 
@@ -475,6 +482,21 @@
     return flags
 
 
+def tolerate_spans(flags, allowance):
+    """Beat flags after the codeword-span rule.
+
+    A span is words 4s to 4s + 3 of one block of one plane. When all its beats
+    together hold at most `allowance` failing groups, each of them enters the
+    front end with its flags cleared; otherwise all four enter unchanged.
+    """
+    span_fails = {}
+    for (plane, rel, word), value in flags.items():
+        span = (plane, rel, word // WORDS_PER_SPAN)
+        span_fails[span] = span_fails.get(span, 0) + bin(value).count("1")
+    return {(plane, rel, word): value for (plane, rel, word), value in flags.items()
+            if span_fails[(plane, rel, word // WORDS_PER_SPAN)] > allowance}
+
+
 def stream_order_key(record):
     plane, rel, group = record
     return rel, group // 32, plane, group
@@ -496,9 +518,18 @@
         """
         assert stream_error in (None, ERR_ROTATION, ERR_ORDER)
         flags = fail_flags(fails, config.block_count)
+        tolerated = tolerate_spans(flags, config.ecc_allowance)
         beats = config.block_count * BEATS_PER_BLOCK
         last_beat = beats if stream_error is None else min(error_beat, beats)
 
+        # The last beats of each plane are still in its delay line at a
+        # stream error, and they leave it unchanged.
+        held_from = [last_beat] * PLANES
+        if stream_error is not None:
+            for plane in range(PLANES):
+                delivered = (last_beat - plane + PLANES - 1) // PLANES
+                held_from[plane] = delivered - WORDS_PER_SPAN
+
         for lane in self.lanes:
             lane.start(config)
 
@@ -507,7 +538,8 @@
             plane = n % PLANES
             rel = n // BEATS_PER_BLOCK
             word = (n // PLANES) % WORDS
-            self.lanes[plane].beat(rel, word, flags.get((plane, rel, word), 0))
+            source = flags if n // PLANES >= held_from[plane] else tolerated
+            self.lanes[plane].beat(rel, word, source.get((plane, rel, word), 0))
 
         planes = [self.finish_plane(config, p, stream_error) for p in range(PLANES)]
         return RegionResult(config, planes, stream_error)
@@ -578,6 +610,7 @@
     """One plane of a region on its own, from its fails (rel, group)."""
     analyzer = RepairAnalyzer(count_fill)
     flags = fail_flags([(plane, rel, group) for rel, group in fails], config.block_count)
+    flags = tolerate_spans(flags, config.ecc_allowance)
     lane = analyzer.lanes[plane]
     lane.start(config)
     for rel in range(config.block_count):
diff -uN a/tests/model/test_ecc.py b/tests/model/test_ecc.py
--- a/tests/model/test_ecc.py
+++ b/tests/model/test_ecc.py
@@ -0,0 +1,187 @@
+# ============================================================================
+# test_ecc.py : tests of the codeword-span rule of the drop
+# ============================================================================
+
+import random
+import sys
+from pathlib import Path
+
+import pytest
+
+ROOT = Path(__file__).resolve().parents[2]
+sys.path.insert(0, str(ROOT / "model"))
+
+import gen_cases      # noqa: E402
+import repair_model   # noqa: E402
+from repair_model import (   # noqa: E402
+    ERR_ORDER, GROUPS_PER_RG, PLANES, RG_COUNT, WORDS, WORDS_PER_RG, WORDS_PER_SPAN, Config,
+    RepairAnalyzer, fail_flags, make_region, make_spares, pack_list_word, run_region,
+    tolerate_spans,
+)
+
+
+def ecc_config(block_count, allowance, spares=(4,) * RG_COUNT, retires=15):
+    return Config(make_region(0, block_count), make_spares(list(spares)), retires,
+                  repair_model.NODE_LIMIT_RESET, allowance)
+
+
+def span_fails(plane, rel, span, count):
+    """`count` fails spread over the four words of a span, first and last word first."""
+    words = [4 * span, 4 * span + 3, 4 * span + 1, 4 * span + 2]
+    return [(plane, rel, 32 * words[index % 4] + index // 4) for index in range(count)]
+
+
+def outcome(region):
+    return [(plane.verdict, plane.nodes, plane.marks, plane.flagged, plane.list_words,
+             plane.list_entries, plane.overflow, plane.result_words)
+            for plane in region.planes]
+
+
+def without_tolerated_spans(fails, allowance):
+    """The rule written out on fail records, apart from the model's own code."""
+    totals = {}
+    for plane, rel, group in fails:
+        key = (plane, rel, group // 128)
+        totals[key] = totals.get(key, 0) + 1
+    return [(plane, rel, group) for plane, rel, group in fails
+            if totals[(plane, rel, group // 128)] > allowance]
+
+
+# ----------------------------------------------------------------------------
+# Geometry and register
+# ----------------------------------------------------------------------------
+def test_spans_never_cross_repair_groups():
+    assert WORDS % WORDS_PER_SPAN == 0
+    assert WORDS_PER_RG % WORDS_PER_SPAN == 0
+    for span in range(WORDS // WORDS_PER_SPAN):
+        first = WORDS_PER_SPAN * span
+        last = first + WORDS_PER_SPAN - 1
+        assert first // WORDS_PER_RG == last // WORDS_PER_RG
+
+
+def test_ecc_register_holds_three_bits():
+    assert Config().ecc_allowance == 0
+    assert Config(ecc_reg=0xFFFFFFFF).ecc_allowance == 7
+    assert Config(ecc_reg=0x0000000D).ecc_allowance == 5
+
+
+# ----------------------------------------------------------------------------
+# The rule on beat flags
+# ----------------------------------------------------------------------------
+@pytest.mark.parametrize("allowance", range(8))
+def test_span_at_allowance_is_dropped_and_above_is_kept_whole(allowance):
+    for count in range(1, 13):
+        flags = fail_flags(span_fails(0, 3, 5, count), 4)
+        kept = tolerate_spans(flags, allowance)
+        if count <= allowance:
+            assert kept == {}, count
+        else:
+            assert kept == flags, count
+
+
+def test_allowance_seven_drops_up_to_seven_and_keeps_eight():
+    for count in range(1, 8):
+        region = run_region(ecc_config(2, 7), span_fails(1, 1, 9, count))
+        assert region.planes[1].list_words == [] and region.planes[1].flagged == []
+    fails = span_fails(1, 1, 9, 8)
+    assert tolerate_spans(fail_flags(fails, 2), 7) == fail_flags(fails, 2)
+    assert outcome(run_region(ecc_config(2, 7), fails)) == outcome(run_region(ecc_config(2, 0),
+                                                                              fails))
+    assert run_region(ecc_config(2, 7), fails).planes[1].flagged == [1]
+
+
+def test_spans_are_counted_apart():
+    # Three fails on each side of a span boundary inside an RG and of an RG
+    # boundary: six in eight words, but three in each span.
+    fails = []
+    for word in (3, 4, 15, 16):
+        fails += [(2, 0, 32 * word + bit) for bit in (0, 9, 31)]
+    region = run_region(ecc_config(1, 3), fails)
+    assert region.planes[2].list_words == []
+    flags = fail_flags(fails, 1)
+    assert tolerate_spans(flags, 2) == flags
+
+
+def test_planes_and_blocks_are_counted_apart():
+    fails = span_fails(0, 0, 0, 4) + span_fails(1, 0, 0, 4) + span_fails(0, 1, 0, 4)
+    flags = fail_flags(fails, 2)
+    assert tolerate_spans(flags, 4) == {}
+    assert tolerate_spans(flags, 3) == flags
+
+
+def test_dropped_beats_still_end_their_repair_group():
+    # Three kept fails in span 4 (RG 2) leave one fail held. The RG's last
+    # beat belongs to a dropped span and must still flush it, before the
+    # fails of RG 3 are paired.
+    fails = [(0, 0, 32 * 16 + bit) for bit in (1, 2, 3)] + [(0, 0, 32 * 23 + 4)]
+    fails += [(0, 0, 32 * 24 + bit) for bit in (5, 6, 7)]
+    region = run_region(ecc_config(1, 2), fails)
+    assert region.planes[0].list_words == [
+        pack_list_word(0, 2, 1, 2),
+        pack_list_word(0, 2, 3),
+        pack_list_word(0, 3, 5, 6),
+        pack_list_word(0, 3, 7),
+    ]
+
+
+def test_first_block_of_dropped_span_is_not_counted():
+    # A column failing in all 20 blocks alone in its span: marked at allowance
+    # 0, never seen at allowance 1.
+    fails = [(0, rel, 700) for rel in range(20)]
+    base = run_region(ecc_config(20, 0), fails)
+    assert base.planes[0].marks[2] == [700 % GROUPS_PER_RG]
+    dropped = run_region(ecc_config(20, 1), fails)
+    assert dropped.planes[0].marks[2] == [] and dropped.planes[0].list_words == []
+
+
+# ----------------------------------------------------------------------------
+# Equivalence
+# ----------------------------------------------------------------------------
+def base_outcome(monkeypatch, case):
+    with monkeypatch.context() as patch:
+        patch.setattr(repair_model, "tolerate_spans", lambda flags, allowance: flags)
+        return outcome(RepairAnalyzer().run_region(case.config, case.fails, case.stream_error))
+
+
+def test_allowance_zero_equals_base_on_every_base_case(monkeypatch):
+    cases = [case for case in gen_cases.build_cases() if not case.name.startswith("ecc_")]
+    assert len(cases) >= 30
+    for case in cases:
+        assert case.config.ecc_allowance == 0, case.name
+        drop = outcome(RepairAnalyzer().run_region(case.config, case.fails, case.stream_error))
+        assert drop == base_outcome(monkeypatch, case), case.name
+
+
+@pytest.mark.parametrize("seed", range(40))
+def test_random_regions_follow_the_rule(seed):
+    rng = random.Random(f"ecc-{seed}")
+    block_count = rng.randint(1, 12)
+    allowance = rng.randrange(8)
+    fails = set()
+    for _ in range(rng.randint(0, 40)):
+        plane = rng.randrange(PLANES)
+        rel = rng.randrange(block_count)
+        base = 128 * rng.randrange(18)
+        for _ in range(rng.randint(1, 10)):
+            fails.add((plane, rel, base + rng.randrange(128)))
+    for _ in range(rng.randint(0, 3)):
+        group = rng.randrange(2304)
+        fails.update((rng.randrange(PLANES), rel, group) for rel in range(block_count))
+    fails = sorted(fails)
+    region = make_region(0, block_count)
+    spares = make_spares([rng.randint(0, 4) for _ in range(RG_COUNT)])
+    retires = rng.randint(0, 15)
+    settings = Config(region, spares, retires, 3000, allowance)
+    plain = Config(region, spares, retires, 3000, 0)
+    assert outcome(run_region(settings, fails)) == outcome(
+        run_region(plain, without_tolerated_spans(fails, allowance)))
+
+
+def test_stream_error_passes_held_beats_unchanged():
+    # Plane 0 takes beats 0, 4, 8 and on. At an error at beat 40 it has taken
+    # words 0 to 9, and words 6 to 9 are still in its delay line.
+    fails = [(0, 0, 32 * 1 + bit) for bit in (0, 1)] + [(0, 0, 32 * 9 + bit) for bit in (0, 1)]
+    region = run_region(ecc_config(1, 7), fails, ERR_ORDER, error_beat=40)
+    assert region.planes[0].list_entries == 2
+    region = run_region(ecc_config(1, 0), fails, ERR_ORDER, error_beat=40)
+    assert region.planes[0].list_entries == 4
