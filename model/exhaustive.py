# ============================================================================
# exhaustive.py : repairability by enumeration for small geometries
# ============================================================================

from itertools import combinations

RG_COUNT      = 9
GROUPS_PER_RG = 256

MAX_SUBSETS = 2_000_000


def columns_by_block(fails):
    """Fails (rel, group) to {rel: [column mask of each RG]}."""
    blocks = {}
    for rel, group in fails:
        masks = blocks.setdefault(rel, [0] * RG_COUNT)
        masks[group // GROUPS_PER_RG] |= 1 << (group % GROUPS_PER_RG)
    return blocks


def subset_count(block_count, retire_budget):
    total = 0
    size = 1
    for k in range(min(block_count, retire_budget) + 1):
        total += size
        size = size * (block_count - k) // (k + 1)
    return total


def find_repair(fails, spare_budget, retire_budget):
    """Return (spared groups, retired blocks) for some valid repair, or None.

    Every set of at most retire_budget failing blocks is tried in turn; the
    fails left over must then fit in each RG's spare budget.
    """
    blocks = columns_by_block(fails)
    rels = sorted(blocks)
    if subset_count(len(rels), retire_budget) > MAX_SUBSETS:
        raise ValueError(f"{len(rels)} failing blocks is too many to enumerate")

    for size in range(min(len(rels), retire_budget) + 1):
        for retired in combinations(rels, size):
            kept = [blocks[rel] for rel in rels if rel not in retired]
            union = [0] * RG_COUNT
            for rg in range(RG_COUNT):
                for masks in kept:
                    union[rg] |= masks[rg]
                if union[rg].bit_count() > spare_budget[rg]:
                    break
            else:
                spared = [GROUPS_PER_RG * rg + column
                          for rg in range(RG_COUNT)
                          for column in range(GROUPS_PER_RG) if (union[rg] >> column) & 1]
                return spared, list(retired)
    return None


def repairable(fails, spare_budget, retire_budget):
    return find_repair(fails, spare_budget, retire_budget) is not None


def check_repair(fails, spare_budget, retire_budget, spared_groups, retired_blocks):
    """Return a list of faults of a repair map; empty when it is valid."""
    faults = []
    spared = set(spared_groups)
    retired = set(retired_blocks)
    if len(retired) != len(retired_blocks):
        faults.append("a block is retired twice")
    if len(spared) != len(spared_groups):
        faults.append("a group is spared twice")
    if len(retired) > retire_budget:
        faults.append(f"{len(retired)} retired blocks, budget {retire_budget}")
    for rg in range(RG_COUNT):
        used = sum(1 for group in spared if group // GROUPS_PER_RG == rg)
        if used > spare_budget[rg]:
            faults.append(f"RG {rg}: {used} spares, budget {spare_budget[rg]}")
    for rel, group in fails:
        if group not in spared and rel not in retired:
            faults.append(f"fail at rel {rel} group {group} not covered")
    return faults
