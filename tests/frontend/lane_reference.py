#!/usr/bin/env python3
# ============================================================================
# lane_reference.py : front-end regions and their expected results
# ============================================================================

import argparse
import os
import random
import sys

WORDS = 72
GROUPS = 2304
REPAIR_GROUPS = 9
LIST_CAPACITY = 512
RETIRE_SLOTS = 15

STIM_MAGIC = 0x1A7E0001
STIM_END = 0x1A7E00FF
EXPECT_MAGIC = 0xE0000001

VERDICT_SOLVE = 0
VERDICT_MUST_FAIL = 2
VERDICT_LIST_OVERFLOW = 5
VERDICT_STREAM_ERROR = 6


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

class Region:
    def __init__(self, name, blocks, budgets=None, retire_budget=15,
                 gaps="random", error_beat=None, scramble=False):
        self.name = name
        self.blocks = blocks
        self.budgets = list(budgets) if budgets else [4] * REPAIR_GROUPS
        self.retire_budget = retire_budget
        self.gaps = gaps
        self.error_beat = error_beat
        self.scramble = scramble
        self.fails = set()

    def fail(self, rel, group):
        assert 0 <= rel < self.blocks and 0 <= group < GROUPS
        self.fails.add((rel, group))

    def column(self, group, rels):
        for rel in rels:
            self.fail(rel, group)

    def flag_block(self, rel, word, count=5):
        for k in range(count):
            self.fail(rel, 32 * word + k)

    def flags(self):
        table = {}
        for rel, group in self.fails:
            key = (rel, group // 32)
            table[key] = table.get(key, 0) | (1 << (group % 32))
        return table

    def spare_word(self):
        value = 0
        for r, budget in enumerate(self.budgets):
            value |= budget << (3 * r)
        return value


# ----------------------------------------------------------------------------
# Reference of the front-end rules
# ----------------------------------------------------------------------------

def reference(region):
    flags = region.flags()
    budgets = region.budgets
    counts = [None] * GROUPS
    marks = [[] for _ in range(REPAIR_GROUPS)]
    mark_fail = False
    words = []
    entries = 0
    overflow = False
    held = None
    table = {}
    delivered = region.blocks * WORDS
    if region.error_beat is not None:
        delivered = region.error_beat

    def emit(first, second):
        nonlocal entries, overflow
        rel, group, column_a = first
        column_b = second[2] if second else 0
        if len(words) == LIST_CAPACITY:
            overflow = True
            return
        words.append(rel | (group << 7) | (column_a << 11) | (column_b << 19)
                     | ((1 if second else 0) << 27))
        entries += 2 if second else 1

    for beat in range(delivered):
        rel, word = divmod(beat, WORDS)
        group_index = word // 8
        if word == 0:
            flagged = False
        if word % 8 == 0:
            group_fails = 0
        beat_flags = flags.get((rel, word), 0)
        fail_count = bin(beat_flags).count("1")

        counted = False
        if flagged:
            pass
        elif group_fails + fail_count > budgets[group_index]:
            flagged = True
        else:
            counted = True
            group_fails += fail_count

        failing = []
        if counted:
            failing = [32 * word + k for k in range(32) if beat_flags >> k & 1]

        # Counts: block 0 writes every group of the beat, later blocks
        # read and increment the failing groups only
        read = {}
        if rel == 0:
            for group in range(32 * word, 32 * word + 32):
                counts[group] = 1 if group in failing else 0
        else:
            for group in failing:
                assert counts[group] is not None, "count read before written"
                read[group] = counts[group]
                counts[group] = min(counts[group] + 1, 15)

        # Marks and list, in increasing group order
        for group in failing:
            column = group % 256
            if rel > 0 and read[group] == 15 and column not in marks[group_index]:
                if len(marks[group_index]) < budgets[group_index]:
                    marks[group_index].append(column)
                else:
                    mark_fail = True
            if column in marks[group_index]:
                continue
            fail = (rel, group_index, column)
            if held and held[:2] == fail[:2]:
                emit(held, fail)
                held = None
            else:
                assert held is None, "held fail of another RG"
                held = fail
        if word % 8 == 7 and held:
            emit(held, None)
            held = None
        if word == WORDS - 1:
            table[rel] = flagged

    retire = []
    retire_fail = False
    if region.error_beat is None:
        flagged_blocks = [rel for rel in range(region.blocks) if table[rel]]
        retire = flagged_blocks[:RETIRE_SLOTS]
        retire_fail = len(flagged_blocks) > region.retire_budget

    if region.error_beat is not None:
        verdict = VERDICT_STREAM_ERROR
    elif mark_fail or retire_fail:
        verdict = VERDICT_MUST_FAIL
    elif overflow:
        verdict = VERDICT_LIST_OVERFLOW
    else:
        verdict = VERDICT_SOLVE

    return {
        "verdict": verdict,
        "words": words,
        "entries": entries,
        "overflow": overflow,
        "marks": marks,
        "retire": retire,
        "must_fail": mark_fail or retire_fail,
    }


# ----------------------------------------------------------------------------
# Directed and random regions
# ----------------------------------------------------------------------------

def sparse(region, rng, count, rels=None, groups=None):
    rels = rels if rels is not None else range(region.blocks)
    rels = list(rels)
    for _ in range(count):
        rel = rng.choice(rels)
        group = rng.choice(groups) if groups else rng.randrange(GROUPS)
        region.fail(rel, group)


def directed(rng):
    regions = []

    # Random SRAM contents at power-up
    region = Region("power_up", 8, scramble=True)
    region.column(100, range(8))
    region.column(2303, range(8))
    sparse(region, rng, 30)
    regions.append(region)

    # Bad column, then a clean region with one fail in that column
    region = Region("dr1_a", 20)
    region.column(700, range(20))
    region.column(701, range(15))
    region.column(1500, range(2, 18))
    regions.append(region)

    region = Region("dr1_b", 20, gaps="full")
    region.fail(5, 700)
    regions.append(region)

    # Block 0 flagged at beat 0
    region = Region("flag_beat0", 24)
    region.flag_block(0, 0)
    region.column(300, range(17))
    region.column(2000, range(16))
    region.flag_block(7, 71)
    region.fail(9, 512)
    region.flag_block(9, 17)
    regions.append(region)

    # Saturation, late marks and block-table writes at full rate
    region = Region("full_128", 128, gaps="full", scramble=True)
    region.column(5, range(128))
    region.column(6, list(range(15)) + list(range(100, 128)))
    region.column(2303, range(10, 26))
    region.column(1027, range(0, 128, 2))
    for rel in (3, 40, 41, 90, 127):
        region.flag_block(rel, rng.randrange(WORDS))
    sparse(region, rng, 150)
    regions.append(region)

    # Fifth mark in an RG with four spares, two marks in an RG with two
    budgets = [4] * REPAIR_GROUPS
    budgets[3] = 2
    region = Region("fifth_mark", 40, budgets=budgets)
    for group in (256 + 10, 256 + 11, 256 + 100, 256 + 200):
        region.column(group, range(16))
    region.column(256 + 50, range(16, 32))
    region.column(256 + 10, range(32, 40))
    region.column(256 + 11, range(32, 40))
    region.column(3 * 256 + 1, range(16))
    region.column(3 * 256 + 2, range(16))
    regions.append(region)

    # More flagged blocks than retire slots and budget
    region = Region("retire_over", 30)
    for rel in list(range(1, 17)) + [29]:
        region.flag_block(rel, rel % WORDS)
    sparse(region, rng, 20)
    regions.append(region)

    region = Region("retire_fit", 10, retire_budget=3, scramble=True)
    for rel in (2, 5, 9):
        region.flag_block(rel, 40)
    regions.append(region)

    region = Region("retire_exceed", 10, retire_budget=3)
    for rel in (0, 2, 5, 9):
        region.flag_block(rel, 70)
    regions.append(region)

    # Exactly 512 list words, then 513
    for name, total in (("list512", 512), ("list513", 513)):
        region = Region(name, 57)
        for n in range(total):
            rel, group_index = divmod(n, REPAIR_GROUPS)
            region.fail(rel, 256 * group_index + 32 * (n % 8) + rel % 32)
        regions.append(region)

    # Pairing patterns
    budgets = [4] * REPAIR_GROUPS
    budgets[6] = 0
    region = Region("pairing", 6, budgets=budgets)
    region.fail(0, 32 + 3)
    region.fail(0, 160 + 7)
    region.fail(0, 256)
    region.fail(0, 257)
    region.fail(0, 330)
    for k in (0, 9, 17, 31):
        region.fail(0, 512 + k)
    region.fail(1, 64 + 2)
    region.flag_block(1, 7)
    region.fail(1, 600)
    region.fail(2, 2303)
    region.fail(2, 31 * 32 + 4)
    region.fail(3, 33 * 32 + 1)
    for k in (3, 12, 30):
        region.fail(3, 34 * 32 + k)
    for k in (0, 1, 2):
        region.fail(3, 40 * 32 + k)
    region.fail(3, 47 * 32 + 31)
    region.fail(4, 6 * 256 + 5)
    region.fail(4, 7 * 256 + 5)
    for rel in range(2, 6):
        for group in (640, 641, 642, 643):
            region.fail(rel, group)
    regions.append(region)

    # One block, flagged after listed fails
    region = Region("one_block", 1, scramble=True)
    region.fail(0, 10)
    region.fail(0, 11)
    region.fail(0, 300)
    region.flag_block(0, 40)
    region.fail(0, 2000)
    regions.append(region)

    region = Region("one_block_clean", 1, gaps="full")
    region.fail(0, 1234)
    regions.append(region)

    # MUST_FAIL and overflow together, then with a stream error
    for name, error_beat in (("fail_and_overflow", None), ("stream_error", 100 * WORDS + 5)):
        budgets = [4] * REPAIR_GROUPS
        budgets[0] = 1
        region = Region(name, 128, budgets=budgets, error_beat=error_beat)
        region.column(20, range(16))
        region.column(21, range(16, 32))
        for rel in range(128):
            for group_index in range(1, REPAIR_GROUPS):
                region.fail(rel, 256 * group_index + (rel * 7 + group_index) % 256)
        regions.append(region)

    region = Region("after_error", 3, gaps="full")
    region.fail(1, 5)
    region.fail(2, 5)
    regions.append(region)

    return regions


def random_regions(rng, count):
    regions = []
    for n in range(count):
        blocks = rng.randint(2, 24)
        budgets = [rng.choice((0, 1, 2, 3, 4, 4, 4)) for _ in range(REPAIR_GROUPS)]
        region = Region(f"random_{n}", blocks, budgets=budgets,
                        retire_budget=rng.randint(0, 15),
                        gaps=rng.choice(("full", "random", "bursty")),
                        scramble=rng.random() < 0.5)
        for _ in range(rng.randint(0, 3)):
            region.column(rng.randrange(GROUPS), range(blocks))
        for _ in range(rng.randint(0, 3)):
            region.flag_block(rng.randrange(blocks), rng.randrange(WORDS))
        sparse(region, rng, rng.randint(0, 60))
        regions.append(region)
    return regions


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def gap(region, rng):
    if region.gaps == "full":
        return 0
    if region.gaps == "bursty":
        return 40 if rng.random() < 0.02 else 0
    return rng.choice((0, 0, 0, 1, 2, 3, 7))


def write_files(regions, folder, rng):
    stim = []
    expect = []
    names = []
    for index, region in enumerate(regions):
        result = reference(region)
        flags = region.flags()
        error_beat = region.error_beat if region.error_beat is not None else 0xFFFFFFFF
        stim += [STIM_MAGIC, region.blocks - 1, region.spare_word(),
                 region.retire_budget, error_beat, 1 if region.scramble else 0,
                 region.blocks * WORDS]
        for beat in range(region.blocks * WORDS):
            rel, word = divmod(beat, WORDS)
            stim += [gap(region, rng), flags.get((rel, word), 0)]

        spare_valid = 0
        spare_column = [0] * 36
        for r, columns in enumerate(result["marks"]):
            for k, column in enumerate(columns):
                spare_valid |= 1 << (4 * r + k)
                spare_column[4 * r + k] = column
        retire_valid = 0
        retire_rel = [0] * RETIRE_SLOTS
        for j, rel in enumerate(result["retire"]):
            retire_valid |= 1 << j
            retire_rel[j] = rel
        expect += [EXPECT_MAGIC, result["verdict"], len(result["words"]),
                   result["entries"], int(result["overflow"]),
                   int(result["must_fail"]), spare_valid & 0xFFFFFFFF,
                   spare_valid >> 32]
        expect += spare_column + [retire_valid] + retire_rel + result["words"]

        marks = sum(len(columns) for columns in result["marks"])
        names.append(f"{index:2d} {region.name:18s} blocks {region.blocks:3d}  "
                     f"verdict {result['verdict']}  words {len(result['words']):3d}  "
                     f"entries {result['entries']:4d}  overflow {int(result['overflow'])}  "
                     f"marks {marks:2d}  retire {len(result['retire']):2d}  "
                     f"must_fail {int(result['must_fail'])}")
    stim.append(STIM_END)

    with open(os.path.join(folder, "stim.mem"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in stim))
    with open(os.path.join(folder, "expect.mem"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in expect))
    with open(os.path.join(folder, "regions.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    return names, len(stim), len(expect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=8)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    regions = directed(rng) + random_regions(rng, args.random)
    os.makedirs(args.out, exist_ok=True)
    names, stim_words, expect_words = write_files(regions, args.out, rng)
    print("\n".join(names))
    print(f"stimulus {stim_words} words, expected {expect_words} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
