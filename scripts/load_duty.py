#!/usr/bin/env python3
# ============================================================================
# load_duty.py : register banks and their load duty from hold muxes
# ============================================================================
"""Find the hold mux of every register bit with a load enable in the final
netlist, group the bits into banks by the net that selects hold, and give
each bank's load duty from the sign-off activity."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_netlist  # noqa: E402
from flat_netlist import fail  # noqa: E402

flat_netlist.PROGRAM = "load_duty"

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                       "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
ENABLE_MARK = "$_DFFE_"
CONE_DEPTH = 3
SELECT_DEPTH = 2
MOST_LEAVES = 16
PAIR = "two selects"
PARTIAL = "select covering part of hold"


def register_name(flop):
    return re.sub(r"(\[\d+\])?\$.*$", "", flop)


# ----------------------------------------------------------------------------
# Boolean cones
# ----------------------------------------------------------------------------
class Cones:
    """Truth tables of small cones of logic, buffers and inverters folded."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.compiled = {}
        self.roots = {}

    def function(self, instance):
        """Output pin, input pins and compiled function of a single-output
        combinational cell, or None."""
        name = instance.cell
        if name not in self.compiled:
            cell = self.cells[name]
            outputs = [pin for pin, way in cell.directions.items() if way == "output"]
            inputs = [pin for pin, way in cell.directions.items() if way == "input"]
            entry = None
            if not cell.sequential and not cell.clock_gate and len(outputs) == 1 \
                    and outputs[0] in cell.functions and inputs:
                text = cell.functions[outputs[0]].replace("!", "~").replace("*", "&").replace("+", "|")
                entry = (outputs[0], inputs, compile(text, name, "eval"))
            self.compiled[name] = entry
        return self.compiled[name]

    def unary(self, instance):
        """Input pin and polarity of a buffer or inverter, or None."""
        entry = self.function(instance)
        if entry is None or len(entry[1]) != 1:
            return None
        value = eval(entry[2], {}, {entry[1][0]: 0b10}) & 0b11
        if value == 0b10:
            return entry[1][0], 0
        if value == 0b01:
            return entry[1][0], 1
        return None

    def root(self, net):
        """The net behind a chain of buffers and inverters, and the parity
        of the inverters on the way."""
        if net in self.roots:
            return self.roots[net]
        start, polarity = net, 0
        for _ in range(1000):
            driver = self.netlist.driver(net)
            if driver is None or driver[0] is None:
                break
            step = self.unary(driver[0])
            if step is None:
                break
            polarity ^= step[1]
            net = self.netlist.net(driver[0], step[0])
            if net is None:
                fail(f"{driver[0].name}.{step[0]} is not connected")
        else:
            fail(f"buffer loop behind net {start}")
        self.roots[start] = (net, polarity)
        return net, polarity

    def logic_driver(self, net):
        """The combinational cell that drives a root net, or None."""
        driver = self.netlist.driver(net)
        if driver is None or driver[0] is None or self.function(driver[0]) is None:
            return None
        return driver[0]

    def input_roots(self, instance):
        entry = self.function(instance)
        roots = {}
        for pin in entry[1]:
            net = self.netlist.net(instance, pin)
            if net is None:
                value = instance.pins.get(pin)
                if isinstance(value, str) and value.startswith("'"):
                    roots[pin] = ("'" + value[-1], 0)
                    continue
                fail(f"{instance.name}.{pin} is not connected")
            roots[pin] = self.root(net)
        return roots

    def leaves(self, expanded):
        found = set()
        for instance in expanded.values():
            for net, _ in self.input_roots(instance).values():
                if net not in expanded:
                    found.add(net)
        return found

    def tables(self, expanded, outputs):
        """Truth tables of the given root nets over the cone's leaves, as
        integers with one bit a row; constants count as leaves fixed."""
        leaves = sorted(self.leaves(expanded) | {net for net in outputs if net not in expanded})
        variables = [leaf for leaf in leaves if not leaf.startswith("'")]
        rows = 1 << len(variables)
        mask = (1 << rows) - 1
        patterns = {}
        for index, leaf in enumerate(variables):
            block = ((1 << (1 << index)) - 1) << (1 << index)
            period = 1 << (index + 1)
            pattern = 0
            for start in range(0, rows, period):
                pattern |= block << start
            patterns[leaf] = pattern & mask
        for leaf in leaves:
            if leaf.startswith("'"):
                patterns[leaf] = mask if leaf == "'1" else 0
        values = dict(patterns)

        def value(net):
            if net not in values:
                instance = expanded[net]
                entry = self.function(instance)
                inputs = {}
                for pin, (source, polarity) in self.input_roots(instance).items():
                    inputs[pin] = value(source) ^ (mask if polarity else 0)
                values[net] = eval(entry[2], {}, inputs) & mask
            return values[net]

        return variables, patterns, mask, [value(net) for net in outputs]

    def expand(self, nets, depth):
        """Cone of every combinational cell within depth cells behind nets."""
        expanded, frontier = {}, list(nets)
        for _ in range(depth):
            grown = []
            for net in frontier:
                instance = self.logic_driver(net)
                if instance is not None and net not in expanded:
                    expanded[net] = instance
                    grown.extend(source for source, _ in self.input_roots(instance).values())
            frontier = grown
        return expanded


# ----------------------------------------------------------------------------
# Hold structure
# ----------------------------------------------------------------------------
class Hold:
    """Select literals whose conjunction holds the bit, or a reason."""

    def __init__(self, literals=None, reason=None, kind=None):
        self.literals = literals or []
        self.reason = reason
        self.kind = kind


def literal_table(patterns, mask, net, value):
    return patterns[net] if value else ~patterns[net] & mask


def find_hold(cones, flop):
    netlist = cones.netlist
    q_net = netlist.net(flop, "Q")
    d_net = netlist.net(flop, "D")
    if q_net is None or d_net is None:
        return Hold(reason="D or Q not connected")
    d_root, d_polarity = cones.root(d_net)
    hold_cell = cones.logic_driver(d_root)
    if hold_cell is None:
        return Hold(reason="D is not driven by logic")

    # Take in every cell near D that reads Q
    expanded = {d_root: hold_cell}
    for _ in range(CONE_DEPTH - 1):
        leaves = cones.leaves(expanded)
        grown = False
        for leaf in leaves:
            instance = cones.logic_driver(leaf)
            if instance is not None and any(net == q_net for net, _ in cones.input_roots(instance).values()):
                expanded[leaf] = instance
                grown = True
        if not grown:
            break
    leaves = cones.leaves(expanded)
    if q_net not in leaves:
        return Hold(reason=f"Q not within {CONE_DEPTH} cells of D")
    first_leaves = sorted(leaves - {q_net})

    # Widen the cone behind the other inputs until one net alone is the
    # hold condition, to see reconvergent select logic
    pairs = partial = None
    for level in range(SELECT_DEPTH + 1):
        if level:
            grown = False
            for leaf in sorted(cones.leaves(expanded) - {q_net}):
                instance = cones.logic_driver(leaf)
                if instance is not None:
                    expanded[leaf] = instance
                    grown = True
            if not grown:
                break
        if len(cones.leaves(expanded)) > MOST_LEAVES:
            if level == 0:
                return Hold(reason=f"hold cone has more than {MOST_LEAVES} inputs")
            break
        candidates = [net for net in first_leaves if net not in expanded] + \
            [net for net in expanded if net != d_root]
        variables, patterns, mask, tables = cones.tables(expanded, candidates + [d_root])
        d_table = tables[-1] if not d_polarity else ~tables[-1] & mask
        q_bit = 1 << variables.index(q_net)
        q_table = patterns[q_net]

        # Rows where D equals Q whatever Q is
        equal = ~(d_table ^ q_table) & mask
        hold = equal & (equal >> q_bit) & ~q_table & mask
        hold |= hold << q_bit
        if hold == 0:
            # Behind a counter's carry the select reads Q too
            if level:
                break
            return Hold(reason="D never holds Q")

        for net, table in zip(candidates, tables):
            if (table & ~q_table) != ((table & q_table) >> q_bit):
                continue
            for value in (0, 1):
                literal = table if value else ~table & mask
                if hold == literal:
                    return Hold([(net, value)], kind="select" if level == 0 else "select behind logic")
                if literal and literal & ~hold == 0:
                    cover = bin(literal).count("1") / bin(hold).count("1")
                    if partial is None or cover > partial[0]:
                        partial = (cover, net, value)

        if level == 0:
            others = [net for net in variables if net != q_net]
            for first in range(len(others)):
                for second in range(first + 1, len(others)):
                    for value_a in (0, 1):
                        for value_b in (0, 1):
                            table = literal_table(patterns, mask, others[first], value_a) & \
                                literal_table(patterns, mask, others[second], value_b)
                            if hold == table and pairs is None:
                                pairs = ((others[first], value_a), (others[second], value_b))
    if pairs:
        return reduce_pair(cones, *pairs)
    if partial:
        return Hold([partial[1:]], kind=PARTIAL)
    return Hold(reason="no select net holds the bit")


def reduce_pair(cones, literal_a, literal_b):
    """Two select literals become one where the logic behind them shows that
    one implies the other; else the pair stays and its duty is bounded."""
    (net_a, value_a), (net_b, value_b) = literal_a, literal_b
    for depth in range(1, SELECT_DEPTH + 1):
        expanded = cones.expand([net_a, net_b], depth)
        if net_a not in expanded and net_b not in expanded:
            break
        if len(cones.leaves(expanded) | {net_a, net_b}) > MOST_LEAVES + 2:
            break
        _, patterns, mask, (table_a, table_b) = cones.tables(expanded, [net_a, net_b])
        table_a = table_a if value_a else ~table_a & mask
        table_b = table_b if value_b else ~table_b & mask
        if table_a & ~table_b == 0:
            return Hold([literal_a], kind="select, implies second")
        if table_b & ~table_a == 0:
            return Hold([literal_b], kind="select, implies second")
    return Hold([literal_a, literal_b], kind="two selects")


# ----------------------------------------------------------------------------
# Duty
# ----------------------------------------------------------------------------
def driver_key(netlist, net):
    """Activity key of the pin or port that drives a net."""
    driver = netlist.driver(net)
    if driver is None:
        fail(f"net {net} has no driver")
    return net if driver[0] is None else f"{driver[0].name}.{driver[1]}"


def net_duty(netlist, activity, net):
    """Share of time at 1 of a net, read at the pin that drives it."""
    if net.startswith("'"):
        return 1.0 if net == "'1" else 0.0
    key = driver_key(netlist, net)
    if key not in activity:
        fail(f"no activity for {key} (driver of {net})")
    return activity[key][1]


def hold_duty(netlist, activity, hold):
    """Share of time in hold, with a low and a high bound. One select is
    exact, or a low bound where it covers only part of the hold condition.
    For two selects the estimate takes them as independent, and the bounds
    are those that any correlation allows."""
    shares = []
    for net, value in hold.literals:
        duty = net_duty(netlist, activity, net)
        shares.append(duty if value else 1.0 - duty)
    if len(shares) == 2:
        return shares[0] * shares[1], max(0.0, shares[0] + shares[1] - 1.0), min(shares)
    if hold.kind == PARTIAL:
        return shares[0], shares[0], 1.0
    return shares[0], shares[0], shares[0]


def analyse(netlist, cells, activity):
    """Every flop with an RTL enable: unit, register, bank key, hold share
    and bounds, or the reason it was not understood."""
    cones = Cones(netlist, cells)
    bits = []
    for instance in sorted(netlist.instances.values(), key=lambda item: item.name):
        cell = cells[instance.cell]
        if not cell.sequential or ENABLE_MARK not in instance.name:
            continue
        unit = flat_netlist.unit_of(instance.name)
        if unit is None:
            fail(f"enabled flop {instance.name} is in no unit")
        hold = find_hold(cones, instance)
        entry = {"flop": instance.name, "unit": unit, "register": register_name(instance.name),
                 "hold": hold}
        if hold.literals:
            entry["bank"] = tuple(hold.literals)
            entry["hold_share"] = hold_duty(netlist, activity, hold)
        bits.append(entry)
    if not bits:
        fail(f"{netlist.path}: no flop name holds {ENABLE_MARK}")
    return bits


def bank_name(registers):
    names = sorted(registers)
    if len(names) == 1:
        return names[0]
    prefix = os.path.commonprefix(names)
    prefix = prefix[:prefix.rfind(".") + 1]
    return prefix + "{" + ",".join(name[len(prefix):] for name in names) + "}"


def banks_of(bits):
    banks = defaultdict(list)
    for bit in bits:
        if "bank" in bit:
            banks[bit["bank"]].append(bit)
    table = []
    for key, members in banks.items():
        units = sorted({bit["unit"] for bit in members})
        share, low, high = members[0]["hold_share"]
        table.append({"units": units, "name": bank_name({bit["register"] for bit in members}),
                      "bits": len(members), "load": 1.0 - share, "load_low": 1.0 - high,
                      "load_high": 1.0 - low, "key": key,
                      "kind": Counter(bit["hold"].kind for bit in members).most_common(1)[0][0]})
    table.sort(key=lambda bank: (bank["units"], bank["name"], bank["key"]))
    return table


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def select_text(key):
    return " & ".join(f"{net}={value}" for net, value in key)


def write_banks(path, banks):
    with open(path, "w") as handle:
        handle.write("unit\tbank\tbits\tload_duty\tload_low\tload_high\thold_when\tkind\n")
        for bank in banks:
            handle.write(f"{'+'.join(bank['units'])}\t{bank['name']}\t{bank['bits']}\t"
                         f"{bank['load']:.6f}\t{bank['load_low']:.6f}\t{bank['load_high']:.6f}\t"
                         f"{select_text(bank['key'])}\t{bank['kind']}\n")


def unit_rows(bits, banks):
    rows = {}
    for unit in sorted({bit["unit"] for bit in bits}, key=flat_netlist.unit_order):
        members = [bit for bit in bits if bit["unit"] == unit]
        known = [bit for bit in members if "bank" in bit]
        rows[unit] = {
            "banks": sum(1 for bank in banks if unit in bank["units"]),
            "bits": len(members),
            "known": len(known),
            "pairs": sum(1 for bit in known if bit["hold"].kind == PAIR),
            "partial": sum(1 for bit in known if bit["hold"].kind == PARTIAL),
            "load": sum(1.0 - bit["hold_share"][0] for bit in known),
            "low": sum(1.0 - bit["hold_share"][2] for bit in known),
            "high": sum(1.0 - bit["hold_share"][1] for bit in known),
        }
    total = {key: sum(row[key] for row in rows.values()) for key in next(iter(rows.values()))}
    total["banks"] = len(banks)
    rows["total"] = total
    return rows


UNIT_HEADER = ["unit", "banks", "bits", "not_understood", "two_select_bits", "partial_select_bits",
               "load_duty", "load_low", "load_high"]


def unit_fields(unit, row):
    known = max(row["known"], 1)
    return [unit, str(row["banks"]), str(row["bits"]), str(row["bits"] - row["known"]),
            str(row["pairs"]), str(row["partial"]), f"{row['load'] / known:.4f}",
            f"{row['low'] / known:.4f}", f"{row['high'] / known:.4f}"]


def write_units(path, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(UNIT_HEADER) + "\n")
        for unit, row in rows.items():
            handle.write("\t".join(unit_fields(unit, row)) + "\n")


METHOD = """\
# Load duty of register banks

Generated by scripts/load_duty.py from {netlist} and {activity}.

Every flop whose name carries `$_DFFE_` has a load enable in the RTL. The cell
that drives its D pin (through buffers and inverters) is the hold cell. The
cone is extended by up to {depth} cells to take in every cell that reads the
flop's own Q, and each cone input is traced back through buffers and
inverters to its root net. A truth table over the root nets gives the hold
condition: the input values for which D equals Q whatever Q is.

The select of a bank is the net, or the pair of nets, whose value is exactly
the hold condition. If no cone input alone is the hold condition, the cone
is widened by up to {select} more cells behind the other inputs, and an
internal net that equals the hold condition is taken (kind "select behind
logic"). If two selects are found, the logic behind both is compared, and
one of them is kept if it implies the other. Failing both, a net whose one
value always holds the bit is taken as the select (kind "{partial}").
Bits whose selects are the same root nets with the same hold values form
one bank, named after its registers.

The load duty of a bank is the share of time its select is in the load
state, read from the activity at the pin that drives the select. It is
exact for one select and a time share, not a share of clock edges. It is
approximate in these cases:

- Two selects (kind "{pair}"): the duty takes them as independent. The low
  and high columns are the bounds that any correlation allows.
- One select that covers part of the hold condition (kind "{partial}"),
  such as a counter bit that also holds when its carry is 0: the duty is
  the share of time that select is not holding, a high bound on the loads.
  The kind column of the banks table gives the kind of most of the bank's
  bits.
- A select that changes late in the cycle is read as its share of time,
  which can differ from its value at the clock edge.
- A flop behind a unit clock gate loads only while its clock runs, so its
  share of clock edges that load is higher than the time share.

Bits whose hold structure was not understood are listed in
not_understood{suffix}.tsv with the reason, and are counted in the bits
column but not in the duty.

## Per unit

| {header} |
|{rule}|
{table}
"""


def write_method(path, rows, args, suffix):
    lines = ["| " + " | ".join(unit_fields(unit, row)) + " |" for unit, row in rows.items()]
    with open(path, "w") as handle:
        handle.write(METHOD.format(netlist=args.netlist, activity=args.activity, depth=CONE_DEPTH,
                                   select=SELECT_DEPTH, pair=PAIR, partial=PARTIAL, suffix=suffix,
                                   header=" | ".join(UNIT_HEADER),
                                   rule="|".join("---" for _ in UNIT_HEADER),
                                   table="\n".join(lines)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist (flat Verilog)")
    parser.add_argument("--activity", required=True, help="sign-off activity.tcl")
    parser.add_argument("--liberty", action="append", default=[],
                        help=f"Liberty file, repeatable (default: {LIBERTY})")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of the SRAM macros")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--label", default="", help="grade label in file names")
    args = parser.parse_args()

    cells = flat_netlist.read_liberty((args.liberty or [LIBERTY]) + args.macro_liberty)
    netlist = flat_netlist.Netlist(args.netlist)
    netlist.bind(cells)
    activity = flat_netlist.read_activity(args.activity)

    bits = analyse(netlist, cells, activity)
    banks = banks_of(bits)
    rows = unit_rows(bits, banks)

    os.makedirs(args.out, exist_ok=True)
    suffix = f"_{args.label}" if args.label else ""
    write_banks(os.path.join(args.out, f"banks{suffix}.tsv"), banks)
    write_units(os.path.join(args.out, f"load_duty{suffix}.tsv"), rows)
    write_method(os.path.join(args.out, f"load_duty{suffix}.md"), rows, args, suffix)
    with open(os.path.join(args.out, f"not_understood{suffix}.tsv"), "w") as handle:
        handle.write("flop\treason\n")
        for bit in bits:
            if "bank" not in bit:
                handle.write(f"{bit['flop']}\t{bit['hold'].reason}\n")

    print(f"{'unit':<24}{'banks':>7}{'bits':>7}{'unknown':>9}{'pairs':>7}{'partial':>9}{'load duty':>11}")
    for unit, row in rows.items():
        print(f"{unit:<24}{row['banks']:>7}{row['bits']:>7}{row['bits'] - row['known']:>9}"
              f"{row['pairs']:>7}{row['partial']:>9}{row['load'] / max(row['known'], 1):>11.4f}")
    reasons = Counter(bit["hold"].reason for bit in bits if "bank" not in bit)
    for reason, count in reasons.most_common():
        print(f"not understood: {count} bits, {reason}")
    kinds = Counter(bit["hold"].kind for bit in bits if "bank" in bit)
    for kind, count in kinds.most_common():
        print(f"hold found: {count} bits, {kind}")


if __name__ == "__main__":
    main()
