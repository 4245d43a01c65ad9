#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : test case files for the testbench
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from repair_model import (
    ABORTED, ERR_ORDER, ERR_ROTATION, GROUPS, GROUPS_PER_RG, MUST_FAIL, NO_REPAIR,
    NODE_LIMIT_RESET, PLANES, REPAIRED, RETIRES_RESET, RG_COUNT, SPARES_RESET,
    VERDICT_NAMES, Config, RepairAnalyzer, make_region, make_spares, run_plane, run_region,
    stream_order_key,
)

MAGIC        = 0x1CA5E001
HEADER_WORDS = 24
NOT_CHECKED  = 0xFFFFFFFF

DEFAULT_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Search cap while picking seeds; a candidate that needs more is dropped.
SEARCH_NODE_CAP = 20000

# solve_load
SOLVE_LOAD_RETIRES = 13
SOLVE_LOAD_CYCLES  = (17000, 21000)


@dataclass
class Case:
    name:         str
    description:  str
    config:       Config
    fails:        list
    stream_error: str = None
    result:       object = None


def plane_fails(plane, fails):
    return [(plane, rel, group) for rel, group in fails]


def capped(config, cap=SEARCH_NODE_CAP):
    return Config(config.region_reg, config.spares_reg, config.retires_reg,
                  min(config.node_limit, cap))


def solver_cycles(plane):
    return plane.examined + 4 * plane.backtracks


# ----------------------------------------------------------------------------
# Fail patterns
# ----------------------------------------------------------------------------
def column(group, rels):
    return [(rel, group) for rel in rels]


def full_columns(rng, count, block_count, per_rg_limit=4):
    per_rg = [0] * RG_COUNT
    order = list(range(RG_COUNT))
    groups = []
    while len(groups) < count:
        rng.shuffle(order)
        for rg in order:
            if len(groups) == count:
                break
            if per_rg[rg] == per_rg_limit:
                continue
            group = GROUPS_PER_RG * rg + rng.randrange(GROUPS_PER_RG)
            if group in groups:
                continue
            groups.append(group)
            per_rg[rg] += 1
    fails = []
    for group in sorted(groups):
        fails += column(group, range(block_count))
    return fails


def random_small_plane(rng, block_count, rg_choices):
    fails = set()
    for _ in range(rng.randint(0, 4)):
        group = GROUPS_PER_RG * rng.choice(rg_choices) + rng.randrange(24)
        start = rng.randrange(block_count)
        length = rng.randint(1, block_count)
        for rel in range(start, min(block_count, start + length)):
            if rng.random() < 0.85:
                fails.add((rel, group))
    for _ in range(rng.randint(0, 2)):
        rel = rng.randrange(block_count)
        rg = rng.choice(rg_choices)
        for _ in range(rng.randint(2, 7)):
            fails.add((rel, GROUPS_PER_RG * rg + rng.randrange(40)))
    for _ in range(rng.randint(0, 12)):
        rg = rng.choice(rg_choices)
        fails.add((rng.randrange(block_count), GROUPS_PER_RG * rg + rng.randrange(24)))
    return sorted(fails)


def workload_plane(rng, block_count):
    """A repairable plane: fails only in a chosen set of columns and blocks."""
    quota = [rng.randint(1, 3) for _ in range(RG_COUNT)]
    columns = []
    for rg in range(RG_COUNT):
        for column_index in rng.sample(range(GROUPS_PER_RG), quota[rg]):
            columns.append(GROUPS_PER_RG * rg + column_index)
    rng.shuffle(columns)

    rels = list(range(block_count))
    rng.shuffle(rels)
    bad_blocks = sorted(rels[:rng.randint(2, 3)])
    weak_blocks = sorted(rels[3:3 + rng.randint(2, 5)])

    fails = set()

    # full bad columns
    full = columns[:rng.randint(2, 3)]
    for group in full:
        for rel in range(block_count):
            if rng.random() < 0.97:
                fails.add((rel, group))

    # partial columns
    partial = columns[len(full):len(full) + rng.randint(4, 7)]
    for group in partial:
        length = rng.randint(3, 14)
        start = rng.randrange(block_count - length + 1)
        for rel in range(start, start + length):
            fails.add((rel, group))

    # bad blocks
    for rel in bad_blocks:
        burst = rng.randrange(GROUPS - 64)
        for group in range(burst, burst + rng.randint(8, 64)):
            fails.add((rel, group))
        for _ in range(rng.randint(20, 80)):
            fails.add((rel, rng.randrange(GROUPS)))

    # weak blocks
    for rel in weak_blocks:
        for _ in range(rng.randint(2, 6)):
            fails.add((rel, rng.randrange(GROUPS)))

    # sparse single fails
    retired = bad_blocks + weak_blocks
    for _ in range(rng.randint(200, 300)):
        if rng.random() < 0.7:
            fails.add((rng.randrange(block_count), rng.choice(columns)))
        else:
            fails.add((rng.choice(retired), rng.randrange(GROUPS)))
    return sorted(fails)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def workload_case():
    config = Config(region_reg=make_region(960, 128))
    fails = []
    for plane in range(PLANES):
        for attempt in range(1000):
            rng = random.Random(f"workload-{plane}-{attempt}")
            candidate = workload_plane(rng, 128)
            result = run_plane(capped(config, 3000), candidate)
            if result.verdict != REPAIRED or solver_cycles(result) > 150000:
                continue
            if plane == 0 and result.backtracks == 0:
                continue
            fails += plane_fails(plane, candidate)
            break
        else:
            raise RuntimeError(f"no workload plane {plane} found")
    return Case("workload", "full region, realistic fails on every plane", config, fails)


def mixed_case(name, block_first, block_count, spares, retires, node_limit, targets,
               backtrack_planes=()):
    config = Config(make_region(block_first, block_count), make_spares(spares), retires, node_limit)
    fails = []
    verdicts = []
    for plane, target in enumerate(targets):
        if isinstance(target, list):
            fails += plane_fails(plane, target)
            verdicts.append(run_plane(config, target).verdict)
            continue
        verdicts.append(target)
        for attempt in range(20000):
            rng = random.Random(f"{name}-{plane}-{attempt}")
            rg_choices = rng.sample(range(RG_COUNT), rng.randint(1, 3))
            candidate = random_small_plane(rng, block_count, rg_choices)
            result = run_plane(capped(config), candidate)
            if result.verdict != target or solver_cycles(result) > 20000:
                continue
            if target == REPAIRED and not result.nodes:
                continue
            if plane in backtrack_planes and not result.backtracks:
                continue
            fails += plane_fails(plane, candidate)
            break
        else:
            raise RuntimeError(f"{name}: no plane {plane} with verdict {VERDICT_NAMES[target]}")
    names = ", ".join(VERDICT_NAMES[verdict] for verdict in verdicts)
    return Case(name, f"small mixed case ({names})", config, fails)


def dr1_cases():
    config = Config(region_reg=make_region(0, 20))
    case_a = Case("dr1_a", "group 700 fails in all 20 blocks of plane 0", config,
                  plane_fails(0, column(700, range(20))))
    case_b = Case("dr1_b", "clean region after dr1_a but one fail in group 700 at rel 5",
                  config, [(0, 5, 700)])

    flagged_first = [(0, group) for group in range(5)]
    later = column(100, range(1, 17)) + column(200, range(1, 16))
    case_c = Case("dr1_c", "block 0 flagged at beat 0, later column fails",
                  config, plane_fails(0, flagged_first + later))
    return [case_a, case_b, case_c]


def dr2_cases():
    fails_a = [(rel, group) for rel in range(20, 40) for group in range(4)]
    fails_a += column(40, range(15))
    case_a = Case("dr2_a", "groups 0..3 in blocks 20..39, group 40 in blocks 0..14",
                  Config(region_reg=make_region(0, 40)), plane_fails(0, fails_a))

    group = 16 * 32 + 5
    fails_b = column(group, range(15))
    fails_b += [(rel, 17 * 32 + bit) for rel in range(15) for bit in range(5)]
    case_b = Case("dr2_b", "blocks 0..14 counted at word 16, flagged at word 17",
                  Config(region_reg=make_region(0, 20)), plane_fails(0, fails_b))
    return [case_a, case_b]


def column_cases():
    cases = []
    for count in (5, 32, 36):
        fails = []
        for plane in range(PLANES):
            rng = random.Random(f"cols{count}-{plane}")
            fails += plane_fails(plane, full_columns(rng, count, 128))
        cases.append(Case(f"cols{count}", f"{count} full bad columns on every plane",
                          Config(), fails))
    return cases


def list_cases():
    # One listed fail per (block, RG): RG 0..7 hold four columns of 15 blocks
    # and RG 8 four columns of 8 blocks, 512 words in all.
    fails = []
    for rg in range(RG_COUNT):
        length = 15 if rg < 8 else 8
        for k in range(4):
            group = GROUPS_PER_RG * rg + 64 * k + 7
            fails += column(group, [(15 * k + j + 7 * rg) % 128 for j in range(length)])
    extra = (GROUPS_PER_RG * 8 + 64 * 3 + 7, (15 * 3 + 8 + 7 * 8) % 128)
    case_512 = Case("list512", "512 single-fail list words on plane 0", Config(),
                    plane_fails(0, fails))
    case_513 = Case("list513", "513 single-fail list words on plane 0", Config(),
                    plane_fails(0, fails + [(extra[1], extra[0])]))
    return [case_512, case_513]


def nodes_cases():
    spares = [2, 1, 2, 1, 2, 1, 2, 1, 2]
    config = Config(make_region(40, 16), make_spares(spares), 5, NODE_LIMIT_RESET)
    found = []
    for attempt in range(100000):
        rng = random.Random(f"nodes-{attempt}")
        rg_choices = rng.sample(range(RG_COUNT), rng.randint(1, 3))
        candidate = random_small_plane(rng, 16, rg_choices)
        result = run_plane(capped(config, 2000), candidate)
        if result.verdict != REPAIRED or result.backtracks < 2:
            continue
        if not found and result.nodes >= 20:
            found.append((candidate, result.nodes))
        elif found and 5 <= result.nodes < found[0][1]:
            found.append((candidate, result.nodes))
            break
    else:
        raise RuntimeError("no node-limit case found")

    (hard, nodes_k), (easy, _) = found
    fails = plane_fails(0, hard) + plane_fails(1, easy) + plane_fails(2, hard)
    limit_k = Config(config.region_reg, config.spares_reg, config.retires_reg, nodes_k)
    limit_k1 = Config(config.region_reg, config.spares_reg, config.retires_reg, nodes_k - 1)
    return [
        Case("nodes_k", f"node limit {nodes_k}, exactly the nodes plane 0 needs", limit_k, fails),
        Case("nodes_k1", f"node limit {nodes_k - 1}, one node short for plane 0", limit_k1, fails),
    ]


def unwind_case():
    # Column c2 fails in 15 blocks only, so that it is listed and never marked.
    c1, c2, c3 = 10, 20, 30
    plane0 = [(0, c1)] + column(c2, range(1, 16)) + [(17, c3)]
    plane1 = [(0, c1)] + column(c2, range(1, 18))
    config = Config(make_region(0, 20), make_spares([1] + [4] * 8), 15, NODE_LIMIT_RESET)
    return Case("unwind", "15 forced retires, then a dead end that unwinds them in one pop",
                config, plane_fails(0, plane0) + plane_fails(1, plane1))


def budget_cases():
    budget0 = Case("budget0", "every budget 0, one fail on plane 0",
                   Config(make_region(0, 4), 0, 0, 0), [(0, 2, 1234)])

    # plane 0: 36 columns and 15 blocks found by search, depth 51
    plane0 = []
    for rg in range(RG_COUNT):
        for k in range(4):
            group = GROUPS_PER_RG * rg + 16 * k + 5
            start = (rg + 2 * k) % 24
            plane0 += column(group, range(start, start + 5))
    for index in range(15):
        rg = index % RG_COUNT
        plane0.append((30 + index, GROUPS_PER_RG * rg + 200))

    # plane 1: 36 marked columns and 15 flagged blocks, no search
    plane1 = []
    for rg in range(RG_COUNT):
        for k in range(4):
            plane1 += column(GROUPS_PER_RG * rg + 16 * k + 5, range(48))
    for index in range(15):
        plane1.append((20 + index, GROUPS_PER_RG * (index % RG_COUNT) + 100))

    # plane 2: nine marked columns, 27 searched; five flagged blocks, ten searched
    plane2 = []
    for rg in range(RG_COUNT):
        plane2 += column(GROUPS_PER_RG * rg + 3, range(48))
        for k in range(1, 4):
            start = (3 * rg + k) % 20
            plane2 += column(GROUPS_PER_RG * rg + 40 * k, range(start, start + 4))
    for index in range(5):
        rel = 22 + index
        plane2 += [(rel, GROUPS_PER_RG * 4 + 128 + bit) for bit in range(6)]
    for index in range(10):
        plane2.append((30 + index, GROUPS_PER_RG * ((2 * index) % RG_COUNT) + 250))

    config = Config(make_region(1000, 48), 0x3FFFFFFF, 15, NODE_LIMIT_RESET)
    budgetmax = Case("budgetmax", "SPARES written 0x3FFFFFFF, every spare and retire used",
                     config, plane_fails(0, plane0) + plane_fails(1, plane1)
                     + plane_fails(2, plane2))
    return [budget0, budgetmax]


def mark_overflow_case():
    # Three columns of RG 3 reach 16 failing blocks with two spares: the third
    # mark finds the RG full. No block has more than two fails in RG 3.
    first, second, third = (GROUPS_PER_RG * 3 + column for column in (17, 90, 200))
    plane0 = column(first, range(16)) + column(second, [*range(8), *range(16, 24)])
    plane0 += column(third, range(8, 24))
    plane1 = column(first, range(16)) + column(second, [*range(8), *range(16, 24)])
    config = Config(make_region(500, 24), make_spares([4, 4, 4, 2, 4, 4, 4, 4, 4]), 15,
                    NODE_LIMIT_RESET)
    return Case("mark_overflow", "a third must-spare mark in an RG with two spares",
                config, plane_fails(0, plane0) + plane_fails(1, plane1))


def case3():
    return Case("case3", "one group fails in ten blocks, node limit 5",
                Config(make_region(0, 10), SPARES_RESET, RETIRES_RESET, 5),
                plane_fails(0, column(1000, range(10))))


def burst(rel, first_group, count):
    return [(rel, group) for group in range(first_group, first_group + count)]


def retire9_case():
    # RG 5 has two spares, so three fails there flag a block. Planes 0 and 3
    # need one retire more than is left after their flagged blocks, plane 1
    # uses exactly the budget and plane 2 has one flagged block too many.
    flag_group = GROUPS_PER_RG * 5 + 40
    col_a, col_b, col_c = 17, 90, 201

    def flagged(rels):
        return [fail for rel in rels for fail in burst(rel, flag_group, 3)]

    plane0 = flagged([0, 1, 2, 4, 5, 7, 8, 9, 11])
    plane0 += [(13, col_a), (14, col_b), (15, col_c)]
    plane1 = flagged([0, 2, 3, 4, 6, 7, 8, 9, 10, 11]) + column(col_a, [12, 13])
    plane2 = flagged(range(11)) + [(12, col_a)]
    plane3 = flagged([1, 2, 3, 5, 6, 8, 9, 10, 12, 13]) + [(14, col_a), (16, col_b)]
    config = Config(make_region(600, 20), make_spares([1] + [2] * 8), 10, NODE_LIMIT_RESET)
    return Case("retire9", "9 to 11 flagged blocks against a retire budget of 10", config,
                plane_fails(0, plane0) + plane_fails(1, plane1) + plane_fails(2, plane2)
                + plane_fails(3, plane3))


def deep_unwind_case():
    # RG 0 and RG 1 have one spare each. Plane 1 spares column p at level 1
    # and retires 14 blocks of column q, so column c is spared at level 16.
    # The dead end at block 17 unwinds to level 16 and then to level 1, and
    # both pops must free the spare of level 16. Plane 2 swaps the RGs.
    p, q, c, d, e = 5, 6, 60, 61, 62

    def pattern(first_rg, second_rg):
        first = GROUPS_PER_RG * first_rg
        second = GROUPS_PER_RG * second_rg
        fails = [(0, first + p)] + column(first + q, range(1, 15))
        fails += [(15, second + c), (16, second + d), (17, second + e)]
        return fails

    config = Config(make_region(64, 20), make_spares([1, 1] + [4] * 7), 15, NODE_LIMIT_RESET)
    return Case("deep_unwind", "spares placed at level 16 and freed by two pops", config,
                plane_fails(1, pattern(1, 0)) + plane_fails(2, pattern(0, 1)))


def plane3_table_case():
    # Flagged and clean blocks alternate in irregular runs on planes 0 and 3,
    # with the region wrapping past block 1023. RG 6 has one spare, so its
    # fails in clean blocks add retires from the search behind the flagged
    # ones.
    flag_group = GROUPS_PER_RG * 2 + 100
    flagged3 = [1, 3, 4, 8, 13, 14, 20]
    plane3 = [fail for rel in flagged3 for fail in burst(rel, flag_group, 5)]
    plane3 += column(GROUPS_PER_RG * 6 + 33, [2, 5, 9, 15])
    plane3 += [(6, GROUPS_PER_RG * 6 + 34), (10, GROUPS_PER_RG * 6 + 35), (10, 7)]
    plane3 += column(700, range(24))
    flagged0 = [0, 2, 6, 7, 11, 19, 23]
    plane0 = [fail for rel in flagged0 for fail in burst(rel, flag_group, 5)]
    plane0 += [(3, GROUPS_PER_RG * 6 + 33), (5, GROUPS_PER_RG * 6 + 34), (12, 7)]
    config = Config(make_region(1010, 24), make_spares([4] * 6 + [1, 4, 4]), 12,
                    NODE_LIMIT_RESET)
    return Case("plane3_table", "flagged and clean blocks interleaved on planes 0 and 3",
                config, plane_fails(0, plane0) + plane_fails(3, plane3))


def nodes64_case():
    # NODE_LIMIT 100 (0x64): plane 0 aborts at the limit, planes 1 and 3 are
    # repaired after 64 to 99 nodes, and plane 2 is not repaired after
    # exactly 64.
    spares = [2, 1, 2, 1, 2, 1, 2, 1, 2]
    config = Config(make_region(300, 16), make_spares(spares), 5, 100)
    wanted = [(ABORTED, 100, 100), (REPAIRED, 64, 99), (NO_REPAIR, 64, 64), (REPAIRED, 64, 99)]
    fails = []
    for plane, (verdict, low, high) in enumerate(wanted):
        for attempt in range(20000):
            rng = random.Random(f"nodes64-{plane}-{attempt}")
            rg_choices = rng.sample(range(RG_COUNT), rng.randint(1, 3))
            candidate = random_small_plane(rng, 16, rg_choices)
            result = run_plane(config, candidate)
            if result.verdict == verdict and low <= result.nodes <= high:
                fails += plane_fails(plane, candidate)
                break
        else:
            raise RuntimeError(f"nodes64: no plane {plane} found")
    return Case("nodes64", "node counts of 64 to 100 with a node limit of 100", config, fails)


def nodes40001_case():
    # 22 fails on plane 0, each in a block and a column of its own, alternate
    # between RG 0 and RG 1. Four spares in each and 13 retires cannot cover
    # them, and the full search would take 413,691 nodes. NODE_LIMIT 0x40001
    # stops it at 262,145, the first count past bit 17, after about 0.4
    # million solver cycles.
    fails = [(rel, GROUPS_PER_RG * (rel % 2) + 10 + rel) for rel in range(22)]
    config = Config(make_region(500, 22), make_spares([4] * RG_COUNT), 13, 0x40001)
    return Case("nodes40001", "plane 0 stopped at a node limit of 0x40001, bit 18 of the node count",
                config, plane_fails(0, fails))


def solve_load_plane(rng, trap_rg, bad_rg):
    # 13 single fails and four columns of two or three fails share the trap
    # RG, each in a block of its own. With four spares and 13 retires the
    # only repair spares the four columns and retires the 13 blocks, which
    # the search reaches after it has tried the spares on the single fails.
    # A full bad column of another RG is marked.
    rels = list(range(128))
    rng.shuffle(rels)
    columns = rng.sample(range(GROUPS_PER_RG), 4 + SOLVE_LOAD_RETIRES)
    fails = [(rel, GROUPS_PER_RG * trap_rg + column_index)
             for rel, column_index in zip(rels[:SOLVE_LOAD_RETIRES], columns[4:])]
    rels = rels[SOLVE_LOAD_RETIRES:]
    for column_index in columns[:4]:
        length = rng.randint(2, 3)
        fails += column(GROUPS_PER_RG * trap_rg + column_index, rels[:length])
        rels = rels[length:]
    fails += column(GROUPS_PER_RG * bad_rg + rng.randrange(GROUPS_PER_RG), range(128))
    return sorted(fails)


def solve_load_case():
    # Every plane's search takes 17,000 to 21,000 cycles by solver_cycles,
    # which counts four for each backtrack, and ends at a node count of its own
    config = Config(make_region(200, 128), SPARES_RESET, SOLVE_LOAD_RETIRES,
                    NODE_LIMIT_RESET)
    fails = []
    node_counts = set()
    for plane in range(PLANES):
        for attempt in range(1000):
            rng = random.Random(f"solve_load-{plane}-{attempt}")
            candidate = solve_load_plane(rng, 2 * plane + 1, 2 * plane)
            result = run_plane(config, candidate)
            if result.verdict != REPAIRED or result.nodes in node_counts:
                continue
            if not SOLVE_LOAD_CYCLES[0] <= solver_cycles(result) <= SOLVE_LOAD_CYCLES[1]:
                continue
            fails += plane_fails(plane, candidate)
            node_counts.add(result.nodes)
            break
        else:
            raise RuntimeError(f"no solve_load plane {plane} found")
    return Case("solve_load", "full region, a long search on every plane", config, fails)


def flag_burst(rel):
    # five fails in one word of RG 8, over its budget of four
    return burst(rel, GROUPS_PER_RG * 8 + 200, 5)


def staircase_plane(flagged_blocks, first_rel, spares, trap_rg, trap_rel):
    # Open spares, one a block, then two fails of the trap RG in later blocks.
    # Every pop leaves the retire budget full, so the spares after the popped
    # level come back as forced branches, the trap ends them again and the
    # search unwinds one level at a time.
    fails = [fail for rel in flagged_blocks for fail in flag_burst(rel)]
    for index, rg in enumerate(spares):
        fails.append((first_rel + index, GROUPS_PER_RG * rg + 10 + index))
    fails += [(trap_rel, GROUPS_PER_RG * trap_rg + 150), (trap_rel + 1, GROUPS_PER_RG * trap_rg + 155)]
    return fails


def retire_slot_plane(flagged):
    # Four spares fill RG 0, so the later fails of RG 0 are retired from slot
    # flagged on, at levels 5 and up. The dead end at the retire budget pops
    # to level 4, which must free them all. The retire of level 4 then lets
    # column 40 take the free spare, and the plane is repaired.
    fails = [fail for rel in range(flagged) for fail in flag_burst(rel)]
    rel = flagged
    fails += [(rel + index, 20 + index) for index in range(4)]
    rel += 4
    fails += [(rel + index, 40 + index % 2) for index in range(15 - flagged)]
    fails.append((rel + 15 - flagged, 40))
    return fails


def pop_levels_case():
    # Planes 0 and 1: 14 flagged blocks and 36 open spares, popped at levels
    # 36 down to 1. Plane 2: RG 8 full from four marked columns, 14 forced
    # retires and 32 open spares, popped at levels 46 down to 15. Plane 3 as
    # retire_levels with 12 flagged blocks.
    spares36 = [index % RG_COUNT for index in range(36)]
    plane0 = staircase_plane(range(14), 14, spares36, 0, 50)
    plane2 = []
    for rel in range(32):
        first = 1 if rel < 16 else 3
        plane2 += [(rel, GROUPS_PER_RG * 8 + first), (rel, GROUPS_PER_RG * 8 + first + 1)]
    plane2 += [(rel, GROUPS_PER_RG * 8 + 30 + rel) for rel in range(14)]
    plane2 += staircase_plane([], 14, [index % 8 for index in range(32)], 8, 46)
    config = Config(make_region(200, 52), SPARES_RESET, 15, NODE_LIMIT_RESET)
    return Case("pop_levels", "pops at every level from 46 down to 1, one at a time", config,
                plane_fails(0, plane0) + plane_fails(1, plane0) + plane_fails(2, plane2)
                + plane_fails(3, retire_slot_plane(12)))


def retire_levels_case():
    fails = []
    for plane, flagged in enumerate((0, 3, 6, 9)):
        fails += plane_fails(plane, retire_slot_plane(flagged))
    config = Config(make_region(900, 20), SPARES_RESET, 15, NODE_LIMIT_RESET)
    return Case("retire_levels", "retire slots 0 to 11 freed from levels 5 to 7 by one pop",
                config, fails)


def mark_levels_case():
    # Marks fill ways 0 to 2 of every RG, and the search spares way 3 of RG 0
    # to 8 at levels 1 to 9. A second fail in each RG is retired, and a third
    # in RG 0 then finds neither room nor budget, one cover short. A spare
    # slot freed by a pop although its level is lower than the popped one
    # gives the cover that is missing, so the plane must end as NO_REPAIR.
    # All four planes carry the pattern, so every solver runs it.
    fails = []
    for rg in range(RG_COUNT):
        for way in range(3):
            fails += column(GROUPS_PER_RG * rg + 1 + way, range(17))
    fails += [(17 + rg, GROUPS_PER_RG * rg + 50) for rg in range(RG_COUNT)]
    fails += [(26 + rg, GROUPS_PER_RG * rg + 60) for rg in range(RG_COUNT)]
    fails += [(35, 70)]
    config = Config(make_region(300, 36), SPARES_RESET, 9, NODE_LIMIT_RESET)
    return Case("mark_levels", "27 marks and 9 spares kept through pops of deeper levels", config,
                [fail for plane in range(PLANES) for fail in plane_fails(plane, fails)])


def last_beat_case():
    # The only fail of the region stands in its last beat (plane 3, last
    # block, last word). The testbench delivers that beat after a long gap,
    # so the end of the stream must wait for the beat itself.
    config = Config(region_reg=make_region(40, 4))
    return Case("last_beat", "one fail, in the last beat of the region, after a gap", config,
                [(3, 3, GROUPS - 32 + 9)])


def random_cases():
    cases = []
    for index in range(8):
        for attempt in range(10000):
            rng = random.Random(f"rand-{index}-{attempt}")
            block_count = rng.randint(2, 24)
            spares = [rng.randint(0, 7) for _ in range(RG_COUNT)]
            retires = rng.randint(0, 15)
            node_limit = rng.choice([rng.randint(0, 40), NODE_LIMIT_RESET])
            config = Config(make_region(rng.randrange(1024), block_count), make_spares(spares),
                            retires, node_limit)
            fails = []
            for plane in range(PLANES):
                rg_choices = rng.sample(range(RG_COUNT), rng.randint(1, 3))
                fails += plane_fails(plane, random_small_plane(rng, block_count, rg_choices))
            result = run_region(capped(config), fails)
            verdicts = {plane.verdict for plane in result.planes}
            if any(plane.verdict == ABORTED and plane.nodes == SEARCH_NODE_CAP
                   for plane in result.planes):
                continue
            if len(verdicts) < 2 or max(solver_cycles(plane) for plane in result.planes) > 20000:
                continue
            cases.append(Case(f"rand_{index}", f"random small case, seed rand-{index}-{attempt}",
                              config, fails))
            break
        else:
            raise RuntimeError(f"no random case {index} found")
    return cases


def error_cases(small_a):
    note = "LIST_Pp words of 0xffffffff are not checked"
    return [
        Case("err_rotation", f"fails of small_a, rotation error in the stream; {note}",
             small_a.config, small_a.fails, ERR_ROTATION),
        Case("err_order", f"fails of small_a, order error in the stream; {note}",
             small_a.config, small_a.fails, ERR_ORDER),
    ]


def build_cases():
    small_a = mixed_case("small_a", 1020, 8, [2] * RG_COUNT, 2, NODE_LIMIT_RESET,
                         [REPAIRED, MUST_FAIL, NO_REPAIR, REPAIRED])
    small_b = mixed_case("small_b", 100, 12, [1, 2, 3, 4, 1, 2, 3, 4, 2], 3, 6,
                         [ABORTED, REPAIRED, MUST_FAIL, NO_REPAIR])
    flagged_over_budget = column(2 * GROUPS_PER_RG + 9, range(16))
    flagged_over_budget += column(2 * GROUPS_PER_RG + 77, range(16))
    small_c = mixed_case("small_c", 0, 16, [4, 4, 1, 3, 2, 2, 1, 1, 4], 4, 12,
                         [REPAIRED, REPAIRED, ABORTED, flagged_over_budget],
                         backtrack_planes=(1,))

    cases = [workload_case(), small_a, small_b, small_c]
    cases += dr1_cases()
    cases += dr2_cases()
    cases += column_cases()
    cases += list_cases()
    cases += nodes_cases()
    cases += [unwind_case()]
    cases += budget_cases()
    cases += [case3(), mark_overflow_case()]
    cases += random_cases()
    cases += [retire9_case(), deep_unwind_case(), plane3_table_case(), nodes64_case()]
    cases += [last_beat_case()]
    cases += [nodes40001_case()]
    cases += [solve_load_case()]
    cases += error_cases(small_a)
    cases += [pop_levels_case(), retire_levels_case()]
    cases += [mark_levels_case()]
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def run_cases(cases):
    # One analyzer for the whole list, so stale SRAM contents carry over as
    # they do when the testbench runs the cases back to back.
    analyzer = RepairAnalyzer()
    for case in cases:
        case.result = analyzer.run_region(case.config, case.fails, case.stream_error)


def fail_record(plane, rel, group):
    return plane << 30 | rel << 16 | group


def case_words(case):
    result = case.result
    config = case.config
    records = [fail_record(*record) for record in sorted(set(case.fails), key=stream_order_key)]
    results = result.result_words
    header = [
        MAGIC,
        config.region_reg,
        config.spares_reg,
        config.retires_reg,
        config.node_limit_reg,
        len(records),
        len(results),
        0,
        result.verdict_register,
        *result.nodes_registers,
        *[NOT_CHECKED if value is None else value for value in result.list_registers],
        result.status_register,
    ]
    header += [0] * (HEADER_WORDS - len(header))
    expected = []
    for data, last in results:
        expected += [last, data]
    return header, records, expected


def case_text(case):
    header, records, expected = case_words(case)
    lines = [
        "// generated by model/gen_cases.py, do not edit",
        f"// {case.name}: {case.description}",
        "// header",
        *[f"{word:08x}" for word in header],
        "// fail records",
        *[f"{word:08x}" for word in records],
        "// expected results, res_last then res_data",
        *[f"{word:08x}" for word in expected],
    ]
    return "\n".join(lines) + "\n"


def summary_fields(case):
    planes = case.result.planes
    verdicts = " ".join(f"{VERDICT_NAMES[plane.verdict]:<13}" for plane in planes)
    nodes = "/".join(str(plane.nodes) for plane in planes)
    if case.stream_error is None:
        words = "/".join(str(plane.list_word_count) for plane in planes)
    else:
        words = "-"
    return case.config.block_count, verdicts.rstrip(), nodes, words


def summary_line(case):
    block_count, verdicts, nodes, words = summary_fields(case)
    return f"{case.name:<13} {block_count:>3}  {verdicts:<59} nodes {nodes:<22} list {words}"


def readme_text(cases):
    rows = [(case.name, str(block_count), verdicts, nodes, words)
            for case in cases
            for block_count, verdicts, nodes, words in [summary_fields(case)]]
    titles = ("Case", "Blocks", "Verdicts, planes 0 to 3", "Nodes", "List words")
    widths = [max(len(title), *(len(row[index]) for row in rows))
              for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)

    def row_text(row):
        return "  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip()

    lines = [
        "Test cases",
        "==========",
        "",
        "The case files in this folder are written by model/gen_cases.py from the reference",
        "model and read by the testbench. Each file holds the register values of one region,",
        "its fail records in stream order and the result words that the analyzer must send.",
        "The files are not edited by hand: the generator is changed and run again.",
        "",
        "1. Cases",
        "--------",
        "",
        "The expected outcome of each case is given below per plane. The list words of the",
        "two stream-error cases depend on where the testbench breaks the stream and are not",
        "checked.",
        "",
        rule,
        row_text(titles),
        rule,
        *[row_text(row) for row in rows],
        rule,
        "",
    ]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=DEFAULT_DIR)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    cases = build_cases()
    run_cases(cases)

    args.out.mkdir(parents=True, exist_ok=True)
    for case in cases:
        (args.out / f"{case.name}.mem").write_text(case_text(case))
        if not args.quiet:
            print(summary_line(case))
    (args.out / "README.rst").write_text(readme_text(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
