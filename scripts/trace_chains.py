# ============================================================================
# trace_chains.py : scan chains traced through a layout
# ============================================================================

import argparse
import difflib
import os
import re
import sys

from openroad import Design, Tech

CHAINS = 8
SCAN_ENABLE = "scan_en"
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
STORAGE = re.compile(r"^sky130_fd_sc_hd__(s?df|edf|dl[rx]|sedf)")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__df[rsx]")
MUX2 = re.compile(r"^sky130_fd_sc_hd__mux2_")
LATCH = re.compile(r"__dlx")

# Buffers between two hops, and clock cells between a flop and its port
HOP_DEPTH = 16
TREE_DEPTH = 64


# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
def pin_names(master):
    return {mterm.getName() for mterm in master.getMTerms()}


def is_scan_flop(master):
    names = pin_names(master)
    return "SCD" in names and "SCE" in names


def is_storage(master):
    return bool(STORAGE.match(master.getName()))


def is_plain_flop(master):
    return bool(PLAIN_FLOP.match(master.getName())) and not is_scan_flop(master)


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def pin_net(inst, names):
    for name in names:
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def spare_of(inst):
    """(cluster, kind) of a spare instance, or None."""
    match = SPARE_NAME.match(inst.getName())
    return (int(match.group(1)), match.group(2)) if match else None


def reaches_port(net, port):
    """Whether a net comes from a port through single-input cells."""
    for _ in range(TREE_DEPTH):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        inputs = signal_inputs(source.getInst())
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def clock_port(net, cache):
    """Port that a clock net comes from through buffers and clock gates."""
    seen = []
    port = ""
    for _ in range(TREE_DEPTH):
        if net is None:
            break
        if net.getName() in cache:
            port = cache[net.getName()]
            break
        seen.append(net.getName())
        bterms = list(net.getBTerms())
        if bterms:
            port = bterms[0].getName()
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        if "GCLK" in pin_names(inst.getMaster()):
            net = pin_net(inst, ("CLK",))
            continue
        inputs = signal_inputs(inst)
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    for name in seen:
        cache[name] = port
    return port


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
class Cell:
    """One scan cell of a chain: a scan flop, or a plain flop behind a mux2
    whose A1 takes the chain and whose S is on the scan enable."""

    def __init__(self, flop, mux=None):
        self.flop = flop
        self.mux = mux
        self.name = flop.getName()
        self.chain = None
        self.position = None
        self.enabled = True


class Trace:
    def __init__(self, block, chains=CHAINS):
        self.block = block
        self.chains = []
        self.problems = []
        self.cells = {}
        self.clocks = {}
        for index in range(chains):
            self.trace(index)

    def follow(self, net):
        """Scan cells and scan outputs that a net reaches through buffers."""
        found = []
        queue = [(net, 0)]
        visited = {net.getName()}
        while queue:
            current, depth = queue.pop(0)
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    found.append(("port", bterm.getName()))
            for iterm in sinks(current):
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster()
                out = None
                if is_scan_flop(master):
                    if pin == "SCD":
                        found.append(("cell", Cell(inst)))
                    continue
                if MUX2.match(master.getName()):
                    # A mux2 is a scan hop only where its X loads a plain
                    # flop's D; on other mux2 the chain net is a functional input
                    select = pin_net(inst, ("X",))
                    if pin == "A1" and select is not None:
                        for load in sinks(select):
                            if load.getMTerm().getName() == "D" and is_plain_flop(load.getInst().getMaster()):
                                found.append(("cell", Cell(load.getInst(), inst)))
                    continue
                if LATCH.search(master.getName()) and pin == "D":
                    out = pin_net(inst, ("Q",))
                elif len([m for m in master.getMTerms() if m.getIoType() == "INPUT"
                          and m.getSigType() == "SIGNAL"]) == 1:
                    out = pin_net(inst, ("X", "Y"))
                if out is not None and depth < HOP_DEPTH and out.getName() not in visited:
                    visited.add(out.getName())
                    queue.append((out, depth + 1))
        return found

    def trace(self, index):
        port = self.block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            self.problems.append(f"scan_in[{index}] has no net")
            return
        net = port.getNet()
        members = []
        end = None
        while True:
            found = self.follow(net)
            if len(found) != 1:
                self.problems.append(f"chain {index} reaches {len(found)} scan inputs after {len(members)} cells")
                break
            kind, item = found[0]
            if kind == "port":
                end = item
                break
            if item.name in self.cells:
                self.problems.append(f"chain {index} meets {item.name} a second time")
                break
            item.chain = index
            item.position = len(members)
            if item.mux is None:
                item.enabled = reaches_port(item.flop.findITerm("SCE").getNet(), SCAN_ENABLE)
            else:
                item.enabled = reaches_port(item.mux.findITerm("S").getNet(), SCAN_ENABLE)
            self.cells[item.name] = item
            members.append(item)
            net = pin_net(item.flop, ("Q", "Q_N"))
            if net is None:
                self.problems.append(f"chain {index} ends at {item.name} with no output")
                break

        disabled = [cell.name for cell in members if not cell.enabled]
        if disabled:
            self.problems.append(f"chain {index}: {len(disabled)} cell{'' if len(disabled) == 1 else 's'} "
                                 f"whose scan enable is not on "
                                 f"{SCAN_ENABLE} ({', '.join(disabled[:3])})")
        clocks = sorted({clock_port(pin_net(cell.flop, ("CLK",)), self.clocks) for cell in members})
        if len(clocks) > 1 or clocks == [""]:
            self.problems.append(f"chain {index} is clocked from {', '.join(c or 'no port' for c in clocks)}")
        if end is not None and not members:
            self.problems.append(f"chain {index} holds no scan cell")
        if end is not None and end != f"scan_out[{index}]":
            self.problems.append(f"chain {index} ends at {end}")
        if end is not None:
            self.chains.append((index, clocks[0] if clocks else "", members, end))

    def spare_cells(self):
        return [cell for cell in self.cells.values() if cell.mux is not None]

    def write(self, path):
        with open(path, "w") as handle:
            for index, clock, members, _ in self.chains:
                handle.write(f"chain {index} clock {clock} length {len(members)}\n")
                for cell in members:
                    handle.write(f"  {cell.name}\n")


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def full_scan(block, trace):
    """Storage cells outside the spares that are not scan flops on a chain."""
    problems = []
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_storage(master) or spare_of(inst):
            continue
        flops += 1
        if not is_scan_flop(master):
            problems.append(f"{inst.getName()} is a {master.getName()}")
        elif inst.getName() not in trace.cells:
            problems.append(f"{inst.getName()} is on no chain")
    return flops, problems


def used_spares(block, trace, names):
    """Each named spare flop a scan cell: on a chain behind its own cluster's
    mux2, the mux2's S on the scan enable and its X the flop's only D."""
    problems = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            problems.append(f"{name} is not in the layout")
            continue
        spare = spare_of(inst)
        if spare is None or spare[1] != "dfrtp" or not is_plain_flop(inst.getMaster()):
            problems.append(f"{name} is no spare dfrtp ({inst.getMaster().getName()})")
            continue
        cell = trace.cells.get(name)
        if cell is None:
            problems.append(f"{name} is on no chain")
            continue
        mux = spare_of(cell.mux)
        if mux is None or mux != (spare[0], "mux2"):
            problems.append(f"{name} is behind {cell.mux.getName()}, not a mux2 of cluster {spare[0]}")
        if not cell.enabled:
            net = cell.mux.findITerm("S").getNet()
            problems.append(f"{cell.mux.getName()}/S is on {net.getName() if net else 'no net'}, "
                            f"not on {SCAN_ENABLE}")
        data = inst.findITerm("D").getNet()
        source = driver(data) if data is not None else None
        if source is None or source.getInst().getName() != cell.mux.getName():
            problems.append(f"{name}/D is not driven by {cell.mux.getName()} alone")
    return problems


def spare_flops_in_scan(block, trace, used):
    """Spare flops other than the used ones that are scan flops, on a chain
    or on a net of the scan ports, scan inputs or scan enables."""
    nets = scan_nets(block, trace)
    flops = []
    problems = []
    for inst in block.getInsts():
        if not spare_of(inst) or not (inst.findITerm("CLK") is not None or is_scan_flop(inst.getMaster())):
            continue
        flops.append(inst)
        if inst.getName() in used:
            continue
        reasons = []
        if is_scan_flop(inst.getMaster()):
            reasons.append("is a scan flop")
        if inst.getName() in trace.cells:
            reasons.append("is on a chain")
        touched = sorted({iterm.getNet().getName() for iterm in inst.getITerms()
                          if iterm.getNet() is not None and iterm.getNet().getName() in nets})
        if touched:
            reasons.append("touches " + ", ".join(touched))
        if reasons:
            problems.append(f"{inst.getName()} " + ", ".join(reasons))
    return flops, nets, problems


def scan_nets(block, trace):
    """Nets of the test ports, of the scan inputs and enables of scan flops,
    and of the A1 and S inputs of traced spare scan cells."""
    names = set()
    for bterm in block.getBTerms():
        if re.sub(r"\[\d+\]$", "", bterm.getName()) in ("scan_en", "test_mode", "scan_in", "scan_out") \
                and bterm.getNet() is not None:
            names.add(bterm.getNet().getName())
    for inst in block.getInsts():
        if not is_scan_flop(inst.getMaster()):
            continue
        for pin in ("SCD", "SCE"):
            net = pin_net(inst, (pin,))
            if net is not None:
                names.add(net.getName())
    for cell in trace.spare_cells():
        for pin in ("A1", "S"):
            net = pin_net(cell.mux, (pin,))
            if net is not None:
                names.add(net.getName())
    return names


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------
def read_list(path):
    chains = {}
    index = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 6 or words[2] != "clock" or words[4] != "length":
                    raise RuntimeError(f"{path}: bad chain line '{line.strip()}'")
                index = int(words[1])
                chains[index] = (words[3], int(words[5]), [])
            elif index is None or len(words) != 1:
                raise RuntimeError(f"{path}: bad line '{line.strip()}'")
            else:
                chains[index][2].append(words[0])
    return chains


def compare(trace, path):
    """Differences of the traced chains from a chain list, one line each."""
    reference = read_list(path)
    lines = []
    for index, clock, members, _ in trace.chains:
        if index not in reference:
            lines.append(f"chain {index}: not in {path}")
            continue
        old_clock, old_length, old = reference[index]
        new = [cell.name for cell in members]
        if old_length != len(old):
            lines.append(f"chain {index}: {path} gives length {old_length} over {len(old)} names")
        if old_clock != clock:
            lines.append(f"chain {index}: clock {clock}, listed {old_clock}")
        matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
        for tag, i1, i2, j1, j2 in matcher.get_opcodes():
            if tag in ("insert", "replace"):
                after = new[j1 - 1] if j1 > 0 else f"scan_in[{index}]"
                lines.append(f"chain {index}: {', '.join(new[j1:j2])} added after {after}")
            if tag in ("delete", "replace"):
                lines.append(f"chain {index}: {', '.join(old[i1:i2])} left out")
        lines.append(f"chain {index}: length {len(new)}, listed {len(old)} ({len(new) - len(old):+d})")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                            "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout and write their list.")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="layout DEF")
    layout.add_argument("--odb", help="OpenROAD database")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files (default: the platform's and the SRAM's)")
    parser.add_argument("--used-spares", default="",
                        help="spare flops used as scan cells, separated by commas")
    parser.add_argument("--out", help="chain list to write")
    parser.add_argument("--reference", help="chain list to compare the traced chains with")
    args = parser.parse_args()
    if not args.lef:
        args.lef = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"), sram_lef]
    used = [name for name in args.used_spares.split(",") if name]

    try:
        tech = Tech()
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        if args.odb:
            design.readDb(args.odb)
        else:
            design.readDef(args.def_file)
        block = design.getBlock()
        if block is None:
            raise RuntimeError("no block in the layout")
        print(f"Layout  {args.def_file or args.odb}")

        trace = Trace(block)
        failed = []
        for index, clock, members, end in trace.chains:
            spares = [cell.name for cell in members if cell.mux is not None]
            print(f"      chain {index}  {clock:<5} {len(members):>5} cells -> {end}"
                  + (f", spare scan cells {', '.join(spares)}" if spares else ""))
        ok = len(trace.chains) == CHAINS and not trace.problems
        print(f"{'PASS' if ok else 'FAIL'}  scan chains   {len(trace.chains)} of {CHAINS} traced, "
              f"{len(trace.cells)} scan cells")
        for problem in trace.problems:
            print(f"        {problem}")
        if not ok:
            failed.append("scan chains")

        flops, problems = full_scan(block, trace)
        print(f"{'PASS' if not problems else 'FAIL'}  full scan     {flops - len(problems)} of {flops} "
              f"storage cells outside the spares are scan flops on a chain")
        for problem in problems[:10]:
            print(f"        {problem}")
        if problems:
            failed.append("full scan")

        problems = used_spares(block, trace, used)
        print(f"{'PASS' if not problems else 'FAIL'}  used spares   {len(used) - len(problems)} of "
              f"{len(used)} named spare flops are scan cells on a chain")
        for problem in problems:
            print(f"        {problem}")
        if problems:
            failed.append("used spares")

        spares, _, problems = spare_flops_in_scan(block, trace, set(used))
        print(f"{'PASS' if not problems else 'FAIL'}  other spares  {len(problems)} of "
              f"{len(spares) - len(used)} other spare flops in scan")
        for problem in problems[:10]:
            print(f"        {problem}")
        if problems:
            failed.append("other spares")

        if args.reference:
            print(f"      against {args.reference}")
            for line in compare(trace, args.reference):
                print(f"        {line}")
        if args.out:
            # A list left from an earlier run must not stand for this layout
            if os.path.exists(args.out):
                os.remove(args.out)
            if failed:
                print(f"      {args.out} not written")
            else:
                trace.write(args.out)
                print(f"      chain list written to {args.out}")
    except Exception as error:
        print(f"FAIL  trace could not run: {type(error).__name__}: {error}")
        sys.exit(2)

    if failed:
        print(f"trace_chains: {len(failed)} failed: {', '.join(failed)}")
        sys.exit(1)
    print("trace_chains: all passed")
    sys.exit(0)


if __name__ == "__main__":
    main()
