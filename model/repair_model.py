# ============================================================================
# repair_model.py : bit-accurate reference model of the repair analyzer
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
PLANES          = 4
GROUPS          = 2304
WORDS           = 72
RG_COUNT        = 9
WORDS_PER_RG    = 8
GROUPS_PER_RG   = 256
BLOCKS          = 1024
MAX_BLOCK_COUNT = 128
BEATS_PER_BLOCK = WORDS * PLANES

COUNT_WORDS      = 288
BLOCK_TABLE_BASE = 288
SRAM_WORDS       = 512
COUNT_MAX        = 15

LIST_CAPACITY = 512
SPARE_SLOTS   = 4
RETIRE_SLOTS  = 15
STACK_LEVELS  = 51

# ----------------------------------------------------------------------------
# Verdict codes
# ----------------------------------------------------------------------------
NONE          = 0
REPAIRED      = 1
MUST_FAIL     = 2
NO_REPAIR     = 3
ABORTED       = 4
LIST_OVERFLOW = 5
STREAM_ERROR  = 6

VERDICT_NAMES = {
    NONE:          "NONE",
    REPAIRED:      "REPAIRED",
    MUST_FAIL:     "MUST_FAIL",
    NO_REPAIR:     "NO_REPAIR",
    ABORTED:       "ABORTED",
    LIST_OVERFLOW: "LIST_OVERFLOW",
    STREAM_ERROR:  "STREAM_ERROR",
}

# ----------------------------------------------------------------------------
# Register reset values
# ----------------------------------------------------------------------------
ID_VALUE         = 0x494A0100
REGION_RESET     = 0x007F0000
SPARES_RESET     = 0x04924924
RETIRES_RESET    = 0x0000000F
NODE_LIMIT_RESET = 0x00FFFFFF

ERR_ROTATION = "rotation"
ERR_ORDER    = "order"


def make_region(block_first, block_count):
    assert 0 <= block_first < BLOCKS and 1 <= block_count <= MAX_BLOCK_COUNT
    return (block_count - 1) << 16 | block_first


def make_spares(budgets):
    assert len(budgets) == RG_COUNT
    value = 0
    for rg, budget in enumerate(budgets):
        assert 0 <= budget <= 7
        value |= budget << (3 * rg)
    return value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Config:
    """Register values as written; the properties give the fields as stored."""

    region_reg:     int = REGION_RESET
    spares_reg:     int = SPARES_RESET
    retires_reg:    int = RETIRES_RESET
    node_limit_reg: int = NODE_LIMIT_RESET

    @property
    def block_first(self):
        return self.region_reg & 0x3FF

    @property
    def block_count(self):
        return ((self.region_reg >> 16) & 0x7F) + 1

    @property
    def spare_budget(self):
        return tuple(min((self.spares_reg >> (3 * rg)) & 7, 4) for rg in range(RG_COUNT))

    @property
    def retire_budget(self):
        return self.retires_reg & 0xF

    @property
    def node_limit(self):
        return self.node_limit_reg & 0xFFFFFF

    def block_number(self, rel):
        return (self.block_first + rel) % BLOCKS


# ----------------------------------------------------------------------------
# List word format
# ----------------------------------------------------------------------------
def pack_list_word(rel, rg, column_a, column_b=None):
    word = rel | rg << 7 | column_a << 11
    if column_b is not None:
        word |= column_b << 19 | 1 << 27
    return word


def unpack_list_word(word):
    rel = word & 0x7F
    rg = (word >> 7) & 0xF
    column_a = (word >> 11) & 0xFF
    column_b = (word >> 19) & 0xFF if (word >> 27) & 1 else None
    return rel, rg, column_a, column_b


# ----------------------------------------------------------------------------
# Plane front end
# ----------------------------------------------------------------------------
class PlaneLane:
    """Compressor, count unit, list writer and must-repair pass of one plane.

    The count and list SRAMs belong to the analyzer and keep their contents
    from one region to the next, as the macros do.
    """

    def __init__(self, count_sram, list_sram):
        self.count_sram = count_sram
        self.list_sram = list_sram

    def start(self, config):
        self.config = config
        self.budget = config.spare_budget

        self.block_flagged = False
        self.rg_fails = 0

        self.marks = [[] for _ in range(RG_COUNT)]
        self.must_fail = False

        self.held = None
        self.list_words = 0
        self.list_entries = 0
        self.overflow = False

    # compressor, count unit and list writer for one beat
    def beat(self, rel, word, flags):
        rg = word // WORDS_PER_RG
        if word == 0:
            self.block_flagged = False
        if word % WORDS_PER_RG == 0:
            self.rg_fails = 0

        groups = [32 * word + bit for bit in range(32) if (flags >> bit) & 1] if flags else []

        # compressor
        counted = False
        if not self.block_flagged:
            if self.rg_fails + len(groups) > self.budget[rg]:
                self.block_flagged = True
            else:
                counted = True
                self.rg_fails += len(groups)

        # count unit
        if rel == 0:
            for quarter in range(4):
                value = 0
                if counted:
                    for j in range(8):
                        if (flags >> (8 * quarter + j)) & 1:
                            value |= 1 << (4 * j)
                self.count_sram[4 * word + quarter] = value
        elif counted:
            for quarter in range(4):
                byte = (flags >> (8 * quarter)) & 0xFF
                if byte == 0:
                    continue
                address = 4 * word + quarter
                value = self.count_sram[address]
                for j in range(8):
                    if not (byte >> j) & 1:
                        continue
                    count = (value >> (4 * j)) & 0xF
                    if count == COUNT_MAX:
                        self.mark(rg, (32 * word + 8 * quarter + j) % GROUPS_PER_RG)
                    value = value & ~(0xF << (4 * j)) | min(count + 1, COUNT_MAX) << (4 * j)
                self.count_sram[address] = value

        # list writer
        if counted:
            for group in groups:
                column = group % GROUPS_PER_RG
                if column not in self.marks[rg]:
                    self.list_fail(rel, rg, column)
        if word % WORDS_PER_RG == WORDS_PER_RG - 1 and self.held is not None:
            self.write_list_word(pack_list_word(*self.held), 1)
            self.held = None

        # block table
        if word == WORDS - 1:
            self.count_sram[BLOCK_TABLE_BASE + rel] = int(self.block_flagged)

    def mark(self, rg, column):
        if column in self.marks[rg]:
            return
        if len(self.marks[rg]) >= self.budget[rg]:
            self.must_fail = True
            return
        self.marks[rg].append(column)

    def list_fail(self, rel, rg, column):
        if self.held is not None and self.held[:2] == (rel, rg):
            self.write_list_word(pack_list_word(rel, rg, self.held[2], column), 2)
            self.held = None
        else:
            assert self.held is None
            self.held = (rel, rg, column)

    def write_list_word(self, value, entries):
        if self.overflow:
            return
        if self.list_words == LIST_CAPACITY:
            self.overflow = True
            return
        self.list_sram[self.list_words] = value
        self.list_words += 1
        self.list_entries += entries

    # must-repair pass
    def must_repair(self):
        flagged = [rel for rel in range(self.config.block_count)
                   if self.count_sram[BLOCK_TABLE_BASE + rel] & 1]
        if len(flagged) > self.config.retire_budget:
            self.must_fail = True
        return flagged


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
@dataclass
class Decision:
    rel:   int
    index: int
    open:  bool


@dataclass
class SolveResult:
    verdict:      int
    nodes:        int
    spare_slots:  list       # [rg][k] = (column, level) or None
    retire_slots: list       # [j] = (rel, level) or None
    backtracks:   int = 0
    examined:     int = 0
    max_depth:    int = 0


def lowest_free(slots):
    return next(index for index, slot in enumerate(slots) if slot is None)


def solve(list_words, spare_budget, retire_budget, node_limit, marks, must_retire):
    """Branch and bound over one plane's list, in the order of the RTL.

    Entry 2m is column A of list word m and entry 2m+1 its column B. A word
    without B leaves entry 2m+1 empty; the walk steps over it, and the list
    ends after entry 2 * len(list_words) - 1.
    """
    entries = []
    for word in list_words:
        rel, rg, column_a, column_b = unpack_list_word(word)
        entries.append((rel, rg, column_a))
        entries.append(None if column_b is None else (rel, rg, column_b))
    end = len(entries)

    # must-repair slots at level 0
    spare = [[None] * SPARE_SLOTS for _ in range(RG_COUNT)]
    for rg in range(RG_COUNT):
        for k, column in enumerate(marks[rg]):
            spare[rg][k] = (column, 0)
    retire = [None] * RETIRE_SLOTS
    for j, rel in enumerate(must_retire[:RETIRE_SLOTS]):
        retire[j] = (rel, 0)

    stack = [None] * (STACK_LEVELS + 1)
    depth = 0
    nodes = 0
    i = 0
    backtracks = 0
    examined = 0
    max_depth = 0

    def result(verdict):
        return SolveResult(verdict, nodes, spare, retire, backtracks, examined, max_depth)

    while True:
        if i == end:
            return result(REPAIRED)
        entry = entries[i]
        if entry is None:
            i += 1
            continue
        examined += 1
        rel, rg, column = entry

        covered = (any(slot is not None and slot[0] == column for slot in spare[rg])
                   or any(slot is not None and slot[0] == rel for slot in retire))
        if covered:
            i += 1
            continue

        can_spare = sum(slot is not None for slot in spare[rg]) < spare_budget[rg]
        can_retire = sum(slot is not None for slot in retire) < retire_budget

        # branch
        if can_spare or can_retire:
            if nodes == node_limit:
                return result(ABORTED)
            nodes += 1
            depth += 1
            max_depth = max(max_depth, depth)
            if can_spare:
                spare[rg][lowest_free(spare[rg])] = (column, depth)
                stack[depth] = Decision(rel, i, can_retire)
            else:
                retire[lowest_free(retire)] = (rel, depth)
                stack[depth] = Decision(rel, i, False)
            i += 1
            continue

        # dead end
        level = next((level for level in range(depth, 0, -1) if stack[level].open), None)
        if level is None:
            return result(NO_REPAIR)
        if nodes == node_limit:
            return result(ABORTED)

        for rg_slots in spare:
            for k, slot in enumerate(rg_slots):
                if slot is not None and slot[1] >= level:
                    rg_slots[k] = None
        for j, slot in enumerate(retire):
            if slot is not None and slot[1] >= level:
                retire[j] = None

        nodes += 1
        backtracks += 1
        depth = level
        stack[level].open = False
        retire[lowest_free(retire)] = (stack[level].rel, level)
        i = stack[level].index + 1


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
@dataclass
class PlaneResult:
    plane:        int
    verdict:      int
    nodes:        int
    marks:        list       # columns per RG in mark slot order
    flagged:      list       # flagged rel blocks in increasing order
    list_words:   list       # written list words in order
    list_entries: int
    overflow:     bool
    spare_slots:  list       # [rg][k] = column or None
    retire_slots: list       # [j] = rel or None
    result_words: list       # (data, last)
    backtracks:   int = 0
    examined:     int = 0
    max_depth:    int = 0
    list_checked: bool = True

    @property
    def list_word_count(self):
        return len(self.list_words)

    @property
    def spares_used(self):
        return [(rg, column) for rg in range(RG_COUNT)
                for column in self.spare_slots[rg] if column is not None]

    @property
    def retires_used(self):
        return [rel for rel in self.retire_slots if rel is not None]

    @property
    def list_register(self):
        if not self.list_checked:
            return None
        return self.list_word_count | self.list_entries << 16 | int(self.overflow) << 31


@dataclass
class RegionResult:
    config:       Config
    planes:       list
    stream_error: str = None

    @property
    def verdict_register(self):
        return sum(plane.verdict << (4 * plane.plane) for plane in self.planes)

    @property
    def nodes_registers(self):
        return [plane.nodes for plane in self.planes]

    @property
    def list_registers(self):
        return [plane.list_register for plane in self.planes]

    @property
    def status_register(self):
        status = 1 << 1
        if self.stream_error is not None:
            status |= 1 << 2
            if self.stream_error == ERR_ORDER:
                status |= 1 << 3
        return status

    @property
    def result_words(self):
        return [word for plane in self.planes for word in plane.result_words]


def map_words(config, plane, verdict, nodes, spare_slots, retire_slots):
    spares = []
    retires = []
    if verdict == REPAIRED:
        spares = [(rg, column) for rg in range(RG_COUNT)
                  for column in spare_slots[rg] if column is not None]
        retires = [rel for rel in retire_slots if rel is not None]

    words = [
        1 << 28 | plane << 24 | verdict << 16 | len(spares) << 8 | len(retires),
        2 << 28 | nodes,
    ]
    for rg, column in spares:
        words.append(3 << 28 | rg << 16 | (GROUPS_PER_RG * rg + column))
    for rel in retires:
        words.append(4 << 28 | config.block_number(rel))
    return [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Analyzer
# ----------------------------------------------------------------------------
def fail_flags(fails, block_count):
    """Fail records (plane, rel, group) to beat flags keyed (plane, rel, word)."""
    flags = {}
    for plane, rel, group in fails:
        assert 0 <= plane < PLANES, plane
        assert 0 <= rel < block_count, (rel, block_count)
        assert 0 <= group < GROUPS, group
        key = (plane, rel, group // 32)
        flags[key] = flags.get(key, 0) | 1 << (group % 32)
    return flags


def stream_order_key(record):
    plane, rel, group = record
    return rel, group // 32, plane, group


class RepairAnalyzer:
    """The four planes and their SRAMs, run one region at a time."""

    def __init__(self, count_fill=0):
        self.count_srams = [[count_fill] * SRAM_WORDS for _ in range(PLANES)]
        self.list_srams = [[0] * SRAM_WORDS for _ in range(PLANES)]
        self.lanes = [PlaneLane(self.count_srams[p], self.list_srams[p]) for p in range(PLANES)]

    def run_region(self, config, fails, stream_error=None, error_beat=0):
        """Run one region.

        stream_error is None, ERR_ROTATION or ERR_ORDER; with an error, the
        beats before error_beat reach the front ends and the rest are dropped.
        """
        assert stream_error in (None, ERR_ROTATION, ERR_ORDER)
        flags = fail_flags(fails, config.block_count)
        beats = config.block_count * BEATS_PER_BLOCK
        last_beat = beats if stream_error is None else min(error_beat, beats)

        for lane in self.lanes:
            lane.start(config)

        # stream
        for n in range(last_beat):
            plane = n % PLANES
            rel = n // BEATS_PER_BLOCK
            word = (n // PLANES) % WORDS
            self.lanes[plane].beat(rel, word, flags.get((plane, rel, word), 0))

        planes = [self.finish_plane(config, p, stream_error) for p in range(PLANES)]
        return RegionResult(config, planes, stream_error)

    def finish_plane(self, config, plane, stream_error):
        lane = self.lanes[plane]
        list_words = lane.list_sram[:lane.list_words]
        marks = [list(columns) for columns in lane.marks]

        if stream_error is not None:
            return self.plane_result(config, plane, STREAM_ERROR, 0, lane, marks, [], list_words,
                                     list_checked=False)

        flagged = lane.must_repair()
        if lane.must_fail:
            return self.plane_result(config, plane, MUST_FAIL, 0, lane, marks, flagged, list_words)
        if lane.overflow:
            return self.plane_result(config, plane, LIST_OVERFLOW, 0, lane, marks, flagged,
                                     list_words)

        solved = solve(list_words, config.spare_budget, config.retire_budget, config.node_limit,
                       marks, flagged)
        spare_slots = [[None if slot is None else slot[0] for slot in rg_slots]
                       for rg_slots in solved.spare_slots]
        retire_slots = [None if slot is None else slot[0] for slot in solved.retire_slots]
        return self.plane_result(config, plane, solved.verdict, solved.nodes, lane, marks,
                                 flagged, list_words, spare_slots, retire_slots, solved)

    def plane_result(self, config, plane, verdict, nodes, lane, marks, flagged, list_words,
                     spare_slots=None, retire_slots=None, solved=None, list_checked=True):
        if spare_slots is None:
            spare_slots = [[None] * SPARE_SLOTS for _ in range(RG_COUNT)]
            for rg in range(RG_COUNT):
                for k, column in enumerate(marks[rg]):
                    spare_slots[rg][k] = column
        if retire_slots is None:
            retire_slots = [None] * RETIRE_SLOTS
            for j, rel in enumerate(flagged[:RETIRE_SLOTS]):
                retire_slots[j] = rel

        words = map_words(config, plane, verdict, nodes, spare_slots, retire_slots)
        result = PlaneResult(
            plane=plane,
            verdict=verdict,
            nodes=nodes,
            marks=marks,
            flagged=flagged,
            list_words=list_words,
            list_entries=lane.list_entries,
            overflow=lane.overflow,
            spare_slots=spare_slots,
            retire_slots=retire_slots,
            result_words=words,
            list_checked=list_checked,
        )
        if solved is not None:
            result.backtracks = solved.backtracks
            result.examined = solved.examined
            result.max_depth = solved.max_depth
        return result


def run_region(config, fails, stream_error=None, error_beat=0, count_fill=0):
    return RepairAnalyzer(count_fill).run_region(config, fails, stream_error, error_beat)


def run_plane(config, fails, plane=0, count_fill=0):
    """One plane of a region on its own, from its fails (rel, group)."""
    analyzer = RepairAnalyzer(count_fill)
    flags = fail_flags([(plane, rel, group) for rel, group in fails], config.block_count)
    lane = analyzer.lanes[plane]
    lane.start(config)
    for rel in range(config.block_count):
        for word in range(WORDS):
            lane.beat(rel, word, flags.get((plane, rel, word), 0))
    return analyzer.finish_plane(config, plane, None)
