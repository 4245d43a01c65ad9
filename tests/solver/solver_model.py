#!/usr/bin/env python3
# ============================================================================
# solver_model.py : solver reference and job file writer
# ============================================================================

import argparse
import random
import sys

GROUPS = 9
SPARES = 36
RETIRES = 15
LEVELS = 51
LIST_WORDS = 512

REPAIRED = 1
NO_REPAIR = 3
ABORTED = 4

JOB_MAGIC = 0x50150000
RECORD_HEADER = 116


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

class Job:
    def __init__(self, name):
        self.name = name
        self.spare_budget = [4] * GROUPS
        self.retire_budget = 15
        self.node_limit = 0xFFFFFF
        self.verdict = 0
        self.words = []
        self.spare = [None] * SPARES
        self.retire = [None] * RETIRES
        self.release_delay = 0
        self.start_delay = 0

    def entries(self):
        """Entries in list order as (rel, group, col, second entry of a word)."""
        listed = []
        for word in self.words:
            rel = word & 0x7F
            group = (word >> 7) & 0xF
            listed.append((rel, group, (word >> 11) & 0xFF, False))
            if (word >> 27) & 1:
                listed.append((rel, group, (word >> 19) & 0xFF, True))
        return listed


def list_word(rel, group, first, second=None):
    word = rel | (group << 7) | (first << 11)
    if second is not None:
        word |= (second << 19) | (1 << 27)
    return word


def pack(fails):
    """Pairs fails of one block and repair group as the list writer does."""
    words = []
    held = None
    for fail in fails:
        if held is not None and held[0] == fail[0] and held[1] == fail[1]:
            words.append(list_word(held[0], held[1], held[2], fail[2]))
            held = None
        else:
            if held is not None:
                words.append(list_word(*held))
            held = fail
    if held is not None:
        words.append(list_word(*held))
    return words


# ----------------------------------------------------------------------------
# Reference search
# ----------------------------------------------------------------------------

class Outcome:
    def __init__(self):
        self.verdict = 0
        self.nodes = 0
        self.pops = 0
        self.examined = 0
        self.second_restarts = 0
        self.deepest = 0
        self.widest_unwind = 0
        self.spare = [None] * SPARES
        self.retire = [None] * RETIRES


def lowest_free(slots, first, count):
    for slot in range(first, first + count):
        if slots[slot] is None:
            return slot
    raise AssertionError("no free slot")


def solve(job, examine_cap=None):
    outcome = Outcome()
    if job.verdict != 0:
        outcome.verdict = job.verdict
        return outcome

    # Slots hold (column or block, level)
    spare = [None if s is None else (s, 0) for s in job.spare]
    retire = [None if r is None else (r, 0) for r in job.retire]
    stack = [None] * (LEVELS + 1)
    entries = job.entries()
    depth = 0
    nodes = 0
    index = 0

    while True:
        if index == len(entries):
            outcome.verdict = REPAIRED
            break
        rel, group, col, _ = entries[index]
        outcome.examined += 1
        if examine_cap is not None and outcome.examined > examine_cap:
            return None
        covered = any(spare[4 * group + k] is not None and spare[4 * group + k][0] == col for k in range(4))
        covered = covered or any(r is not None and r[0] == rel for r in retire)
        if covered:
            index += 1
            continue
        spare_used = sum(1 for k in range(4) if spare[4 * group + k] is not None)
        retire_used = sum(1 for r in retire if r is not None)
        spare_room = spare_used < job.spare_budget[group]
        retire_room = retire_used < job.retire_budget
        if spare_room or retire_room:
            if nodes == job.node_limit:
                outcome.verdict = ABORTED
                break
            nodes += 1
            depth += 1
            if spare_room:
                spare[lowest_free(spare, 4 * group, 4)] = (col, depth)
                stack[depth] = [rel, index, retire_room]
            else:
                retire[lowest_free(retire, 0, RETIRES)] = (rel, depth)
                stack[depth] = [rel, index, False]
            index += 1
            outcome.deepest = max(outcome.deepest, depth)
            continue

        # Dead end
        open_levels = [level for level in range(1, depth + 1) if stack[level][2]]
        if not open_levels:
            outcome.verdict = NO_REPAIR
            break
        if nodes == job.node_limit:
            outcome.verdict = ABORTED
            break
        level = max(open_levels)
        outcome.widest_unwind = max(outcome.widest_unwind, depth - level + 1)
        spare = [None if s is not None and s[1] >= level else s for s in spare]
        retire = [None if r is not None and r[1] >= level else r for r in retire]
        nodes += 1
        outcome.pops += 1
        depth = level
        stack[level][2] = False
        retire[lowest_free(retire, 0, RETIRES)] = (stack[level][0], level)
        index = stack[level][1] + 1
        outcome.second_restarts += index < len(entries) and entries[index][3]

    outcome.nodes = nodes
    outcome.spare = [None if s is None else s[0] for s in spare]
    outcome.retire = [None if r is None else r[0] for r in retire]
    return outcome


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def record(job, outcome):
    spare_valid = sum(1 << slot for slot in range(SPARES) if job.spare[slot] is not None)
    retire_valid = sum(1 << slot for slot in range(RETIRES) if job.retire[slot] is not None)
    budget = sum(job.spare_budget[group] << (3 * group) for group in range(GROUPS))
    words = [
        JOB_MAGIC,
        budget,
        job.retire_budget,
        job.node_limit,
        job.verdict,
        len(job.words),
        spare_valid & 0xFFFFFFFF,
        spare_valid >> 32,
    ]
    words += [job.spare[slot] or 0 for slot in range(SPARES)]
    words.append(retire_valid)
    words += [job.retire[slot] or 0 for slot in range(RETIRES)]
    words += [outcome.verdict, outcome.nodes, outcome.pops, outcome.examined]
    for slot in range(SPARES):
        col = outcome.spare[slot]
        words.append(0 if col is None else (1 << 31) | (256 * (slot // 4) + col))
    for slot in range(RETIRES):
        rel = outcome.retire[slot]
        words.append(0 if rel is None else (1 << 31) | rel)
    words.append(job.start_delay | (job.release_delay << 8))
    assert len(words) == RECORD_HEADER
    words += job.words
    return ["// %s" % job.name] + ["%08x" % word for word in words]


# ----------------------------------------------------------------------------
# Directed jobs
# ----------------------------------------------------------------------------

def directed():
    jobs = []

    job = Job("empty list")
    jobs.append(job)

    for verdict in (2, 5, 6):
        job = Job("verdict %d passed through" % verdict)
        job.verdict = verdict
        job.words = [list_word(1, 0, 5)]
        job.spare[0] = 9
        job.retire[0] = 3
        jobs.append(job)

    job = Job("all covered by must-repair slots")
    job.spare[0] = 10
    job.spare[4] = 20
    job.retire[0] = 7
    job.words = [list_word(7, 2, 33), list_word(1, 0, 10), list_word(2, 1, 20, 20), list_word(7, 8, 1, 2)]
    jobs.append(job)

    job = Job("no budget")
    job.spare_budget = [0] * GROUPS
    job.retire_budget = 0
    job.words = [list_word(3, 4, 100)]
    jobs.append(job)

    job = Job("node limit zero")
    job.node_limit = 0
    job.words = [list_word(3, 4, 100)]
    jobs.append(job)

    # One spare in group 0, then a column in blocks 1..17: 15 forced retires
    # and a dead end that unwinds 15 levels in one backtrack.
    job = Job("unwind")
    job.spare_budget = [1] + [4] * (GROUPS - 1)
    job.words = [list_word(0, 0, 11)] + [list_word(rel, 0, 22) for rel in range(1, 18)]
    jobs.append(job)

    job = Job("restart on the second entry of a word")
    job.spare_budget = [1] + [4] * (GROUPS - 1)
    job.retire_budget = 1
    job.words = [list_word(0, 0, 1, 2), list_word(1, 0, 3)]
    jobs.append(job)

    # Every spare and retire slot filled, 51 levels deep
    full = [list_word(100, group, 10 * k + 1) for group in range(GROUPS) for k in range(4)]
    full += [list_word(rel, 0, 200) for rel in range(15)]
    job = Job("all 51 slots")
    job.words = list(full)
    jobs.append(job)

    job = Job("unwind from level 51, then abort")
    job.words = full + [list_word(15, 0, 200)]
    job.node_limit = 3000
    jobs.append(job)

    job = Job("abort at a backtrack")
    job.spare_budget = [1] + [4] * (GROUPS - 1)
    job.words = [list_word(0, 0, 11)] + [list_word(rel, 0, 22) for rel in range(1, 18)]
    job.node_limit = 16
    jobs.append(job)

    job = Job("512 single words, all covered")
    job.spare = [5, None, None, None] * GROUPS
    job.words = [list_word(rel % 128, rel % GROUPS, 5) for rel in range(LIST_WORDS)]
    jobs.append(job)

    job = Job("512 paired words, all covered")
    job.spare = [5, 6, None, None] * GROUPS
    job.words = [list_word(rel % 128, rel % GROUPS, 5, 6) for rel in range(LIST_WORDS)]
    jobs.append(job)

    job = Job("must-repair slots out of order")
    job.spare_budget = [2] * GROUPS
    job.spare[1] = 40
    job.spare[7] = 41
    job.retire[3] = 9
    job.retire_budget = 3
    job.words = pack([(0, 0, 1), (0, 0, 40), (1, 1, 2), (1, 1, 5), (2, 1, 6), (9, 1, 7), (4, 0, 8), (5, 0, 9)])
    jobs.append(job)

    return jobs


# ----------------------------------------------------------------------------
# Random jobs
# ----------------------------------------------------------------------------

def random_job(rng, number):
    job = Job("random %d" % number)
    job.spare_budget = [rng.choice((0, 1, 2, 3, 4, 4, 4, 4)) for _ in range(GROUPS)]
    job.retire_budget = rng.choice((0, 2, 5, 10, 15, 15, 15, rng.randint(0, 15)))
    job.start_delay = rng.choice((0, 0, 1, 3))
    job.release_delay = rng.choice((0, 0, 1, 5))
    if rng.random() < 0.03:
        job.verdict = rng.choice((2, 5, 6))

    # Fail pattern: partial bad columns, bad blocks and scattered fails
    blocks = rng.randint(1, 128)
    fails = set()
    for _ in range(rng.randint(0, 6)):
        group = rng.randrange(GROUPS)
        col = rng.randrange(256)
        rate = rng.choice((0.05, 0.1, 0.3, 1.0))
        for rel in range(blocks):
            if rng.random() < rate:
                fails.add((rel, group, col))
    for _ in range(rng.randint(0, 4)):
        rel = rng.randrange(blocks)
        group = rng.randrange(GROUPS)
        for _ in range(rng.randint(1, 4)):
            fails.add((rel, group, rng.randrange(256)))
    for _ in range(rng.randint(0, 30)):
        fails.add((rng.randrange(blocks), rng.randrange(GROUPS), rng.randrange(256)))
    ordered = sorted(fails, key=lambda fail: (fail[0], 256 * fail[1] + fail[2]))
    job.words = pack(ordered)[:LIST_WORDS]

    # Must-repair slots within the budgets
    for group in range(GROUPS):
        marks = rng.randint(0, job.spare_budget[group]) if rng.random() < 0.3 else 0
        slots = list(range(4))
        if rng.random() < 0.2:
            rng.shuffle(slots)
        for slot in slots[:marks]:
            job.spare[4 * group + slot] = rng.randrange(256)
    retired = rng.randint(0, job.retire_budget) if rng.random() < 0.3 else 0
    for slot, rel in enumerate(rng.sample(range(128), retired)):
        job.retire[slot] = rel

    limit_kind = rng.random()
    if limit_kind < 0.15:
        job.node_limit = rng.randint(0, 40)
    elif limit_kind < 0.25:
        job.node_limit = rng.randint(0, 0xFFFFFF)
    return job


def fit_limit(rng, job, cap):
    """Runs the reference, lowering the node limit of a search that is too long."""
    while True:
        outcome = solve(job, examine_cap=cap)
        if outcome is not None:
            return outcome
        job.node_limit = rng.randint(0, 300)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=2000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    jobs = directed()
    for number in range(args.random):
        jobs.append(random_job(rng, number))

    lines = []
    verdicts = {}
    searched = 0
    backtracks = 0
    second_restarts = 0
    deepest = 0
    widest_unwind = 0
    for job in jobs:
        outcome = fit_limit(rng, job, 40000)

        # Limits set to exactly the nodes a search needs, and one less
        if job.verdict == 0 and outcome.nodes >= 2 and rng.random() < 0.1:
            job.node_limit = outcome.nodes - rng.choice((0, 1))
            job.name += ", limit %d" % job.node_limit
            outcome = solve(job)
        verdicts[outcome.verdict] = verdicts.get(outcome.verdict, 0) + 1
        searched += outcome.pops > 0
        backtracks += outcome.pops
        second_restarts += outcome.second_restarts
        deepest = max(deepest, outcome.deepest)
        widest_unwind = max(widest_unwind, outcome.widest_unwind)
        lines += record(job, outcome)

    with open(args.out, "w") as handle:
        handle.write("%08x\n" % len(jobs))
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join("verdict %d: %d" % (v, n) for v, n in sorted(verdicts.items()))
    print("solver_model: %d jobs (%s)" % (len(jobs), summary))
    print("solver_model: %d jobs backtrack, %d backtracks, %d restart on a second entry, "
          "depth up to %d, up to %d levels unwound at once"
          % (searched, backtracks, second_restarts, deepest, widest_unwind))
    return 0


if __name__ == "__main__":
    sys.exit(main())
