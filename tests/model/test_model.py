# ============================================================================
# test_model.py : tests of the reference model and the case files
# ============================================================================

import random
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import exhaustive   # noqa: E402
import gen_cases    # noqa: E402
from repair_model import (   # noqa: E402
    ABORTED, ERR_ORDER, ERR_ROTATION, GROUPS_PER_RG, LIST_OVERFLOW, MUST_FAIL, NO_REPAIR,
    NODE_LIMIT_RESET, PLANES, REPAIRED, RG_COUNT, SPARES_RESET, STREAM_ERROR, Config,
    RepairAnalyzer, make_region, make_spares, pack_list_word, run_plane, run_region,
    stream_order_key,
)

CASES_DIR = ROOT / "tests" / "cases"
RANDOM_CASES = 400
MAX_SUBSETS = 20000


def column(group, rels):
    return [(rel, group) for rel in rels]


def on_plane(plane, fails):
    return [(plane, rel, group) for rel, group in fails]


def config(block_count, block_first=0, spares=(4,) * RG_COUNT, retires=15,
           node_limit=NODE_LIMIT_RESET):
    return Config(make_region(block_first, block_count), make_spares(list(spares)), retires,
                  node_limit)


def spared_groups(plane):
    return [GROUPS_PER_RG * rg + column for rg, column in plane.spares_used]


# ----------------------------------------------------------------------------
# Random small cases
# ----------------------------------------------------------------------------
def random_case(seed):
    rng = random.Random(f"model-{seed}")
    block_count = rng.choice([rng.randint(1, 12), rng.randint(16, 20)])
    spares = [rng.choice([0, 1, 1, 2, 2, 3, 4, 4, 5, 7]) for _ in range(RG_COUNT)]
    rg_choices = rng.sample(range(RG_COUNT), rng.randint(1, 3))

    fails = set()
    for _ in range(rng.randint(0, 4)):
        group = GROUPS_PER_RG * rng.choice(rg_choices) + rng.randrange(20)
        start = rng.randrange(block_count)
        for rel in range(start, min(block_count, start + rng.randint(1, 20))):
            if rng.random() < 0.9:
                fails.add((rel, group))
    if block_count >= 16 and rng.random() < 0.6:
        for _ in range(rng.randint(1, 3)):
            group = GROUPS_PER_RG * rng.choice(rg_choices) + rng.randrange(20)
            fails.update((rel, group) for rel in range(block_count) if rng.random() < 0.95)
    for _ in range(rng.randint(0, 2)):
        rel = rng.randrange(block_count)
        base = GROUPS_PER_RG * rng.choice(rg_choices) + rng.randrange(0, 200)
        for _ in range(rng.randint(2, 7)):
            fails.add((rel, base + rng.randrange(40)))
    for _ in range(rng.randint(0, 10)):
        group = GROUPS_PER_RG * rng.choice(rg_choices) + rng.randrange(20)
        fails.add((rng.randrange(block_count), group))

    failing_blocks = len({rel for rel, _ in fails})
    retires = rng.randint(0, 6)
    while exhaustive.subset_count(failing_blocks, retires) > MAX_SUBSETS:
        retires -= 1
    settings = Config(make_region(rng.randrange(1024), block_count), make_spares(spares),
                      retires, NODE_LIMIT_RESET)
    return settings, sorted(fails)


def solved_random_cases():
    results = []
    for seed in range(RANDOM_CASES):
        settings, fails = random_case(seed)
        plane = run_plane(settings, fails)
        found = exhaustive.find_repair(fails, settings.spare_budget, settings.retire_budget)
        results.append((seed, settings, fails, plane, found))
    return results


@pytest.fixture(scope="module")
def random_results():
    return solved_random_cases()


def test_random_verdicts_agree_with_exhaustive(random_results):
    for seed, settings, fails, plane, found in random_results:
        assert plane.verdict in (REPAIRED, MUST_FAIL, NO_REPAIR), seed
        assert (plane.verdict == REPAIRED) == (found is not None), seed


def test_random_repaired_maps_are_valid(random_results):
    for seed, settings, fails, plane, found in random_results:
        if plane.verdict != REPAIRED:
            continue
        faults = exhaustive.check_repair(fails, settings.spare_budget, settings.retire_budget,
                                         spared_groups(plane), plane.retires_used)
        assert not faults, (seed, faults)


def test_random_cases_cover_every_outcome(random_results):
    verdicts = Counter(plane.verdict for _, _, _, plane, _ in random_results)
    assert len(random_results) >= 300
    assert verdicts[REPAIRED] >= 100
    assert verdicts[NO_REPAIR] >= 30
    assert verdicts[MUST_FAIL] >= 30
    assert sum(1 for *_, plane, _ in random_results if any(plane.marks)) >= 20
    assert sum(1 for *_, plane, _ in random_results if plane.flagged) >= 50
    assert sum(1 for *_, plane, _ in random_results if plane.backtracks) >= 20


def test_random_planes_match_full_region():
    for seed in range(20):
        settings, fails = random_case(seed)
        alone = run_plane(settings, fails, plane=seed % PLANES)
        region = run_region(settings, on_plane(seed % PLANES, fails)).planes[seed % PLANES]
        assert alone == region, seed


# ----------------------------------------------------------------------------
# Search order
# ----------------------------------------------------------------------------
def test_search_order_and_node_count():
    # RG 0 has one spare and one retire: spare c1, retire block 1, dead end at
    # block 2, back to level 1 to retire block 0, then spare c2.
    c1, c2 = 10, 11
    fails = [(0, c1), (1, c2), (2, c2)]
    plane = run_plane(config(4, spares=(1,) + (4,) * 8, retires=1), fails)
    assert plane.verdict == REPAIRED
    assert plane.nodes == 4
    assert plane.backtracks == 1
    assert plane.spare_slots[0] == [c2, None, None, None]
    assert plane.retire_slots[0] == 0


def test_list_word_format_and_pairing():
    # Three fails of one block and RG pair as (A, B) and a single A.
    fails = [(3, 2 * GROUPS_PER_RG + 5), (3, 2 * GROUPS_PER_RG + 9),
             (3, 2 * GROUPS_PER_RG + 200)]
    plane = run_plane(config(8), fails)
    assert plane.list_words == [pack_list_word(3, 2, 5, 9), pack_list_word(3, 2, 200)]
    assert plane.list_words[0] == 3 | 2 << 7 | 5 << 11 | 9 << 19 | 1 << 27
    assert plane.list_entries == 3


def test_spares_register_clamps_to_four():
    assert Config(spares_reg=0x3FFFFFFF).spare_budget == (4,) * RG_COUNT
    assert Config(spares_reg=SPARES_RESET).spare_budget == (4,) * RG_COUNT
    assert Config(spares_reg=make_spares([0, 1, 2, 3, 4, 5, 6, 7, 0])).spare_budget == \
        (0, 1, 2, 3, 4, 4, 4, 4, 0)


# ----------------------------------------------------------------------------
# Node limit
# ----------------------------------------------------------------------------
def test_node_limit_k_passes_and_k_minus_one_aborts(random_results):
    checked = 0
    for seed, settings, fails, plane, _ in random_results:
        if plane.verdict not in (REPAIRED, NO_REPAIR) or plane.nodes == 0:
            continue
        exact = Config(settings.region_reg, settings.spares_reg, settings.retires_reg, plane.nodes)
        short = Config(settings.region_reg, settings.spares_reg, settings.retires_reg,
                       plane.nodes - 1)
        at_limit = run_plane(exact, fails)
        below = run_plane(short, fails)
        assert (at_limit.verdict, at_limit.nodes) == (plane.verdict, plane.nodes), seed
        assert (below.verdict, below.nodes) == (ABORTED, plane.nodes - 1), seed
        checked += 1
    assert checked >= 100


def test_node_limit_zero_aborts_at_first_branch():
    fails = [(0, 100)]
    assert run_plane(config(2, node_limit=0), fails).verdict == ABORTED
    assert run_plane(config(2, node_limit=0), []).verdict == REPAIRED
    assert run_plane(config(2, node_limit=1), fails).verdict == REPAIRED


def test_review_case_one_group_in_ten_blocks():
    plane = run_plane(config(10, node_limit=5), column(1000, range(10)))
    assert plane.verdict == REPAIRED
    assert plane.nodes == 1
    assert spared_groups(plane) == [1000]
    assert plane.retires_used == []


# ----------------------------------------------------------------------------
# DR-1: counts never depend on earlier SRAM contents
# ----------------------------------------------------------------------------
def test_dr1_second_region_ignores_first():
    analyzer = RepairAnalyzer()
    settings = config(20)
    first = analyzer.run_region(settings, on_plane(0, column(700, range(20))))
    assert first.planes[0].verdict == REPAIRED
    assert first.planes[0].marks[2] == [700 % GROUPS_PER_RG]
    assert (analyzer.count_srams[0][700 // 8] >> (4 * (700 % 8))) & 0xF == 15

    second = analyzer.run_region(settings, [(0, 5, 700)])
    plane = second.planes[0]
    assert plane.verdict == REPAIRED
    assert plane.nodes == 1
    assert not any(plane.marks)
    assert plane.list_words == [pack_list_word(5, 2, 700 % GROUPS_PER_RG)]
    assert spared_groups(plane) == [700]
    assert second.planes == run_region(settings, [(0, 5, 700)]).planes


def test_dr1_first_block_flagged_at_beat_zero():
    fails = [(0, group) for group in range(5)]
    fails += column(100, range(1, 17)) + column(200, range(1, 16))
    clean = run_plane(config(20), fails)
    stale = run_plane(config(20), fails, count_fill=0xFFFFFFFF)
    assert clean == stale
    assert clean.verdict == REPAIRED
    assert clean.flagged == [0]
    assert clean.marks[0] == [100]
    assert clean.nodes == 1
    assert sorted(spared_groups(clean)) == [100, 200]
    assert clean.list_word_count == 15


def test_dr1_random_sram_contents():
    rng = random.Random("dr1-fill")
    for seed in range(40):
        settings, fails = random_case(seed)
        used = 288 + settings.block_count
        stale = RepairAnalyzer()
        for sram in stale.count_srams:
            sram[:] = [rng.getrandbits(32) for _ in sram]
        clean = RepairAnalyzer()
        stale_plane = stale.run_region(settings, on_plane(1, fails)).planes[1]
        clean_plane = clean.run_region(settings, on_plane(1, fails)).planes[1]
        assert stale_plane == clean_plane, seed
        assert stale.count_srams[1][:used] == clean.count_srams[1][:used], seed


# ----------------------------------------------------------------------------
# DR-2: the must-spare mark
# ----------------------------------------------------------------------------
def test_dr2_case_a():
    fails = [(rel, group) for rel in range(20, 40) for group in range(4)]
    fails += column(40, range(15))
    plane = run_plane(config(40), fails)
    assert plane.verdict == REPAIRED
    assert plane.marks[0] == [0, 1, 2, 3]
    assert spared_groups(plane) == [0, 1, 2, 3]
    assert plane.retires_used == list(range(15))
    assert plane.nodes == 15


def test_dr2_case_b():
    group = 16 * 32 + 5
    fails = column(group, range(15))
    fails += [(rel, 17 * 32 + bit) for rel in range(15) for bit in range(5)]
    plane = run_plane(config(20), fails)
    assert plane.verdict == REPAIRED
    assert plane.flagged == list(range(15))
    assert plane.retires_used == list(range(15))
    assert plane.spares_used == []
    assert plane.nodes == 0


def test_dr2_mark_over_budget_is_must_fail():
    first, second, third = (GROUPS_PER_RG * 3 + column for column in (17, 90, 200))
    fails = column(first, range(16)) + column(second, [*range(8), *range(16, 24)])
    fails += column(third, range(8, 24))
    spares = (4, 4, 4, 2, 4, 4, 4, 4, 4)
    plane = run_plane(config(24, spares=spares, retires=3), fails)
    assert plane.verdict == MUST_FAIL
    assert plane.marks[3] == [17, 90]
    assert exhaustive.find_repair(fails, spares, 3) is None


# ----------------------------------------------------------------------------
# DR-3: list capacity
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("count", [5, 32, 36])
def test_dr3_full_columns_repaired(count):
    groups = [GROUPS_PER_RG * (index % RG_COUNT) + 31 * (index // RG_COUNT) + 2
              for index in range(count)]
    fails = [(rel, group) for group in groups for rel in range(128)]
    plane = run_plane(config(128), fails)
    assert plane.verdict == REPAIRED
    assert plane.nodes == 0
    assert sorted(spared_groups(plane)) == sorted(groups)
    assert plane.list_entries == 15 * count
    if count == 36:
        assert plane.list_word_count == 270


def single_fail_words(count):
    fails = []
    for index in range(count):
        rg = index % RG_COUNT
        rel = index // RG_COUNT
        fails.append((rel, GROUPS_PER_RG * rg + 7 + 64 * (rel // 15)))
    return fails


def test_dr3_exactly_512_words_is_not_overflow():
    plane = run_plane(config(128), single_fail_words(512))
    assert plane.list_word_count == 512
    assert plane.list_entries == 512
    assert not plane.overflow
    assert plane.verdict != LIST_OVERFLOW


def test_dr3_513_words_overflow():
    plane = run_plane(config(128), single_fail_words(513))
    assert plane.list_word_count == 512
    assert plane.overflow
    assert plane.verdict == LIST_OVERFLOW
    assert plane.list_register == 512 | 512 << 16 | 1 << 31


# ----------------------------------------------------------------------------
# DR-4: a dead end that unwinds many levels
# ----------------------------------------------------------------------------
def test_dr4_unwind():
    c1, c2, c3 = 10, 20, 30
    fails = [(0, c1)] + column(c2, range(1, 16)) + [(17, c3)]
    plane = run_plane(config(20, spares=(1,) + (4,) * 8, retires=15), fails)
    assert plane.verdict == REPAIRED
    assert plane.max_depth == 16
    assert plane.backtracks == 1
    assert plane.nodes == 1 + 15 + 1 + 1 + 1
    assert spared_groups(plane) == [c2]
    assert plane.retires_used == [0, 17]


def test_dr4_column_in_seventeen_blocks_is_marked():
    # With c2 failing in blocks 1..17 its count reads 15 in block 16, so c2
    # takes RG 0's spare as a mark and the search never backtracks.
    c1, c2 = 10, 20
    fails = [(0, c1)] + column(c2, range(1, 18))
    plane = run_plane(config(20, spares=(1,) + (4,) * 8, retires=15), fails)
    assert plane.marks[0] == [c2]
    assert plane.verdict == REPAIRED
    assert plane.nodes == 1
    assert plane.backtracks == 0


# ----------------------------------------------------------------------------
# Result stream and status
# ----------------------------------------------------------------------------
def test_result_words_and_status():
    fails = on_plane(1, column(300, range(3)) + [(2, 5), (2, 6), (2, 7), (2, 8), (2, 9)])
    region = run_region(config(4, block_first=1022), fails)
    plane = region.planes[1]
    assert plane.verdict == REPAIRED
    assert plane.result_words == [
        (0x1 << 28 | 1 << 24 | REPAIRED << 16 | 1 << 8 | 1, 0),
        (0x2 << 28 | 1, 0),
        (0x3 << 28 | 1 << 16 | 300, 0),
        (0x4 << 28 | 0, 1),
    ]
    assert region.verdict_register == 0x1111
    assert region.status_register == 0x2
    assert len(region.result_words) == 2 + 4 + 2 + 2


@pytest.mark.parametrize("kind, status", [(ERR_ROTATION, 0x6), (ERR_ORDER, 0xE)])
def test_stream_error(kind, status):
    region = run_region(config(4), on_plane(0, column(300, range(3))), kind, error_beat=100)
    assert region.verdict_register == 0x6666
    assert region.status_register == status
    assert region.nodes_registers == [0] * PLANES
    for plane in region.planes:
        assert plane.verdict == STREAM_ERROR
        assert [last for _, last in plane.result_words] == [0, 1]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
REQUIRED_CASES = [
    "workload", "small_a", "small_b", "small_c", "dr1_a", "dr1_b", "dr1_c", "dr2_a", "dr2_b",
    "cols5", "cols32", "cols36", "list512", "list513", "nodes_k", "nodes_k1", "unwind",
    "budget0", "budgetmax", "case3", *[f"rand_{index}" for index in range(8)],
    "retire9", "deep_unwind", "plane3_table", "nodes64", "pop_levels", "retire_levels",
    "err_rotation", "err_order",
]


def read_case(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    header = words[:gen_cases.HEADER_WORDS]
    fail_count, result_count = header[5], header[6]
    records = words[gen_cases.HEADER_WORDS:gen_cases.HEADER_WORDS + fail_count]
    expected = words[gen_cases.HEADER_WORDS + fail_count:]
    assert len(expected) == 2 * result_count
    fails = [(record >> 30, (record >> 16) & 0x7F, record & 0xFFF) for record in records]
    results = [(expected[2 * index + 1], expected[2 * index]) for index in range(result_count)]
    return header, fails, results


def test_case_files_present_and_small():
    names = {path.stem for path in CASES_DIR.glob("*.mem")}
    assert set(REQUIRED_CASES) <= names
    assert sum(path.stat().st_size for path in CASES_DIR.iterdir()) < 2 * 1024 * 1024


def test_case_files_match_model():
    for path in sorted(CASES_DIR.glob("*.mem")):
        header, fails, results = read_case(path)
        assert header[0] == gen_cases.MAGIC, path.name
        assert header[7] == 0 and header[18:] == [0] * 6, path.name
        assert fails == sorted(fails, key=stream_order_key), path.name
        assert len(set(fails)) == len(fails), path.name

        settings = Config(*header[1:5])
        status = header[17]
        stream_error = None
        if status & 0x4:
            stream_error = ERR_ORDER if status & 0x8 else ERR_ROTATION
        region = run_region(settings, fails, stream_error)
        assert header[8] == region.verdict_register, path.name
        assert header[9:13] == region.nodes_registers, path.name
        expected_lists = [gen_cases.NOT_CHECKED if value is None else value
                          for value in region.list_registers]
        assert header[13:17] == expected_lists, path.name
        assert status == region.status_register, path.name
        assert results == region.result_words, path.name


def test_case_outcomes():
    def planes(name):
        header, fails, _ = read_case(CASES_DIR / f"{name}.mem")
        return run_region(Config(*header[1:5]), fails).planes

    assert all(plane.verdict == REPAIRED for plane in planes("workload"))
    assert any(plane.backtracks for plane in planes("workload"))
    assert max(plane.nodes for plane in planes("workload")) <= 5000
    assert [plane.verdict for plane in planes("list513")][0] == LIST_OVERFLOW
    assert planes("list512")[0].list_word_count == 512
    k = planes("nodes_k")[0]
    k1 = planes("nodes_k1")[0]
    assert k.verdict == REPAIRED and k.nodes >= 20 and k.backtracks
    assert (k1.verdict, k1.nodes) == (ABORTED, k.nodes - 1)
    assert planes("budget0")[0].verdict == MUST_FAIL
    budgetmax = planes("budgetmax")
    assert all(len(budgetmax[p].spares_used) == 36 for p in range(3))
    assert all(len(budgetmax[p].retires_used) == 15 for p in range(3))
    assert planes("unwind")[0].backtracks == 1
    assert planes("cols36")[0].list_word_count == 270

    # retire budget 10 against 9, 10, 11 and 10 flagged blocks
    retire9 = planes("retire9")
    assert [len(plane.flagged) for plane in retire9] == [9, 10, 11, 10]
    assert [plane.verdict for plane in retire9] == [NO_REPAIR, REPAIRED, MUST_FAIL, NO_REPAIR]
    assert len(retire9[1].retires_used) == 10

    # a spare of level 16 freed by a pop to level 16 and by one to level 1
    deep = planes("deep_unwind")
    for plane in deep[1:3]:
        assert (plane.verdict, plane.backtracks, plane.max_depth) == (REPAIRED, 2, 17)

    # retires from the block table first, then from the search
    table = planes("plane3_table")[3]
    assert table.verdict == REPAIRED
    assert table.retires_used[:len(table.flagged)] == table.flagged
    assert len(table.retires_used) > len(table.flagged)
    assert any(later - earlier > 1 for earlier, later in zip(table.flagged, table.flagged[1:]))

    # node counts with bit 6 set, plane 0 stopped at the limit of 100
    nodes64 = planes("nodes64")
    assert [plane.verdict for plane in nodes64] == [ABORTED, REPAIRED, NO_REPAIR, REPAIRED]
    assert nodes64[0].nodes == 100
    assert all(64 <= plane.nodes <= 100 for plane in nodes64)

    # one pop a level, from level 36 on planes 0 and 1 and from 46 on plane 2
    levels = planes("pop_levels")
    assert [(plane.verdict, plane.backtracks, plane.max_depth) for plane in levels[:3]] == [
        (NO_REPAIR, 36, 37), (NO_REPAIR, 36, 37), (NO_REPAIR, 32, 47)]
    assert len(levels[0].flagged) == 14 and len(levels[2].marks[8]) == 4

    # retires at levels 5 and up, freed by a single pop to level 4
    for plane, flagged in zip(planes("retire_levels") + levels[3:], (0, 3, 6, 9, 12)):
        assert (plane.verdict, plane.backtracks, len(plane.flagged)) == (REPAIRED, 1, flagged)
        assert len(plane.retires_used) == flagged + 1 + (15 - flagged) // 2

    # plane 0 stopped at 0x40001 nodes, the first count with bit 18 set
    deep = planes("nodes40001")
    assert (deep[0].verdict, deep[0].nodes) == (ABORTED, 0x40001)
    assert all((plane.verdict, plane.nodes) == (REPAIRED, 0) for plane in deep[1:])

    # a long search on every plane of a full region, each with its own node count
    load = planes("solve_load")
    cycles = [gen_cases.solver_cycles(plane) for plane in load]
    assert all(plane.verdict == REPAIRED for plane in load)
    assert all(10000 <= count <= 30000 for count in cycles)
    assert max(cycles) <= 1.25 * min(cycles)
    assert len({plane.nodes for plane in load}) == PLANES
    assert all(len(plane.retires_used) == 13 and not plane.flagged for plane in load)
    header, _, _ = read_case(CASES_DIR / "solve_load.mem")
    assert Config(*header[1:5]).block_count == 128


def test_generator_is_reproducible(tmp_path):
    gen_cases.main(["--out", str(tmp_path), "--quiet"])
    fresh = sorted(path.name for path in tmp_path.iterdir())
    stored = sorted(path.name for path in CASES_DIR.iterdir())
    assert fresh == stored
    for name in fresh:
        assert (tmp_path / name).read_bytes() == (CASES_DIR / name).read_bytes(), name
