import argparse
import re
import sys
from collections import Counter

import verdicts
from verdicts import CannotRun, verdict

CLOCK_PORTS = ("clk_core", "clk_cfg")
SCAN_ENABLE = "scan_en"
MEMORY = re.compile(r"fake(ram|regfile)\w*$")
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_(L|R|SL)$")
HOLD_BUFFER = re.compile(r"hold[0-9]+$")
CLASSES = ["register tree, clk_core", "register tree, clk_cfg", "memory branches", "memory clock gates",
           "other clock gates", "hold buffers", "scan-enable tree"]


# DEF
# Component masters and the pins on each net; ports appear as pins of PIN.
def read_layout(path):
    masters = {}
    nets = {}
    section = None
    declared = {}
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise CannotRun(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise CannotRun(f"{path}: unparsed {section} statement {' '.join(statement[:6])}")
            name = statement[1].replace("\\", "")
            if section == "COMPONENTS":
                masters[name] = statement[2]
            else:
                pins = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    if statement[index + 3] != ")":
                        raise CannotRun(f"{path}: unparsed connection on net {name}")
                    pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    for key, count in (("COMPONENTS", len(masters)), ("NETS", len(nets))):
        if key not in declared:
            raise CannotRun(f"no {key} section in {path}")
        if declared[key] != count:
            raise CannotRun(f"{path}: {count} {key.lower()} read, {declared[key]} declared")
    return masters, nets


# CLOCK TREES
# Each clock is walked from its port through buffers, inverters and clock gates. Every cell of the walk is
# classed by what it clocks: only memory clock pins, or registers too.
class Trees:
    def __init__(self, masters, nets):
        self.masters = masters
        self.net_of = {}
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net
        self.nets = nets
        self.clock = {}
        self.parent = {}
        self.loads = {}

    def walk(self, port):
        start = self.net_of.get(("PIN", port))
        if start is None:
            raise CannotRun(f"no net on port {port}")
        pending = [(start, None)]
        while pending:
            net, driver = pending.pop()
            for inst, pin in self.nets[net]:
                if inst == "PIN" or inst == driver:
                    continue
                master = self.masters.get(inst)
                if master is None:
                    raise CannotRun(f"net {net} names {inst}, which is no component")
                if PASS_THROUGH.match(master) and pin == "A":
                    output = "Y"
                elif GATE.match(master) and pin == "CLK":
                    output = "GCLK"
                else:
                    self.loads.setdefault(driver, []).append((inst, pin, master))
                    continue
                if inst in self.clock:
                    raise CannotRun(f"{inst} is reached twice in the clock trees")
                self.clock[inst] = port
                self.parent[inst] = driver
                inner = self.net_of.get((inst, output))
                if inner is not None:
                    pending.append((inner, inst))

    # Memory clock pins and register clock pins below each cell of the trees
    def sinks(self):
        below = {inst: [0, 0] for inst in self.clock}
        for driver, loads in self.loads.items():
            memories = sum(1 for _, _, master in loads if MEMORY.match(master))
            others = len(loads) - memories
            inst = driver
            while inst is not None:
                below[inst][0] += memories
                below[inst][1] += others
                inst = self.parent[inst]
        return below

    def path(self, inst):
        cells = []
        while inst is not None:
            cells.append(inst)
            inst = self.parent[inst]
        return list(reversed(cells))


def scan_enable_tree(masters, nets, net_of):
    start = net_of.get(("PIN", SCAN_ENABLE))
    if start is None:
        raise CannotRun(f"no net on port {SCAN_ENABLE}")
    found = []
    pending = [start]
    while pending:
        for inst, pin in nets[pending.pop()]:
            if inst != "PIN" and pin == "A" and PASS_THROUGH.match(masters[inst]):
                found.append(inst)
                inner = net_of.get((inst, "Y"))
                if inner is not None:
                    pending.append(inner)
    return found


def count(path, gates):
    masters, nets = read_layout(path)
    trees = Trees(masters, nets)
    for port in CLOCK_PORTS:
        trees.walk(port)
    below = trees.sinks()
    counts = Counter()
    for inst, port in trees.clock.items():
        memories, registers = below[inst]
        if GATE.match(masters[inst]):
            counts["memory clock gates" if memories and not registers else "other clock gates"] += 1
        elif memories and not registers:
            counts["memory branches"] += 1
        else:
            counts[f"register tree, {port}"] += 1
    counts["hold buffers"] = sum(1 for name in masters if HOLD_BUFFER.match(name))
    counts["scan-enable tree"] = len(scan_enable_tree(masters, nets, trees.net_of))

    # Each memory clock pin with the cells in front of it, from the port
    branches = {}
    for driver, loads in trees.loads.items():
        for inst, pin, master in loads:
            if MEMORY.match(master):
                branches[f"{inst.replace('.u_macro', '')}/{pin}"] = trees.path(driver)
    if not branches:
        raise CannotRun(f"no memory clock pin on the clock trees of {path}")
    return counts, branches, masters


def cells_text(count):
    return f"{count} cell{'' if count == 1 else 's'}"


# Cells in front of the pin's first clock gate, the gate, and cells behind it
def gate_position(cells, masters):
    gates = [index for index, inst in enumerate(cells) if GATE.match(masters[inst])]
    return (gates[0], cells[gates[0]], len(cells) - gates[0] - 1) if gates else None


def branch_text(cells, masters):
    position = gate_position(cells, masters)
    if position is None:
        return f"{cells_text(len(cells))}, no gate"
    return f"{cells_text(position[0])}, {position[1]}, {cells_text(position[2])}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--respin", required=True, help="the respin's final DEF")
    parser.add_argument("--release", required=True, help="release 1.3's final DEF")
    parser.add_argument("--gates", nargs="*", default=[], help="the respin's memory clock gate cells")
    parser.add_argument("--gate-depth", type=int, default=1, help="most tree cells between the port and a gate")
    parser.add_argument("--hold-cap", type=int, help="most hold buffers the respin may add to release 1.3's")
    options = parser.parse_args()
    try:
        release, release_branches, release_masters = count(options.release, [])
        respin, respin_branches, respin_masters = count(options.respin, options.gates)
        print(f"{'class':<26} {'release 1.3':>11} {'respin':>8} {'added':>7}")
        for name in CLASSES:
            print(f"{name:<26} {release[name]:>11} {respin[name]:>8} {respin[name] - release[name]:>+7}")
        print()
        print(f"{'memory clock pin':<18} {'release 1.3, from the port':<28} respin, from the port")
        for pin in sorted(set(release_branches) | set(respin_branches)):
            ours = branch_text(respin_branches[pin], respin_masters) if pin in respin_branches else "not clocked"
            theirs = branch_text(release_branches[pin], release_masters) if pin in release_branches else "not clocked"
            print(f"{pin:<18} {theirs:<28} {ours}")
        print()
        for name in CLASSES:
            print(f"FIGURE {name.replace(', ', '_').replace(' ', '_').replace('-', '_')}_added {respin[name] - release[name]}")
        verdict("tree-cells", set(respin_branches) == set(release_branches),
                f"{len(respin_branches)} memory clock pins on the respin's trees, {len(release_branches)} on release 1.3's")
        if options.gates:
            missing = [gate for gate in options.gates if gate not in respin_masters]
            verdict("gates", not missing, f"{len(options.gates) - len(missing)} of {len(options.gates)} memory clock gates "
                    f"in the respin" + (f", missing {', '.join(missing)}" if missing else ""))
            positions = {pin: gate_position(cells, respin_masters) for pin, cells in respin_branches.items()}
            ungated = sorted(pin for pin, position in positions.items() if position is None or position[1] not in options.gates)
            verdict("gates", not ungated, f"{len(positions) - len(ungated)} of {len(positions)} memory clock pins "
                    f"behind a memory clock gate" + (f", not {', '.join(ungated[:4])}" if ungated else ""))
            deep = sorted(f"{pin} ({cells_text(position[0])})" for pin, position in positions.items()
                          if position is not None and position[0] > options.gate_depth)
            verdict("gates", not deep, f"every memory clock gate within {cells_text(options.gate_depth)} of its clock "
                    f"port" + (f", not {', '.join(deep[:4])}" if deep else ""))
        added = respin["hold buffers"] - release["hold buffers"]
        if options.hold_cap is not None:
            verdict("hold-cap", added <= options.hold_cap,
                    f"{added:+d} hold buffers against release 1.3's {release['hold buffers']}, cap {options.hold_cap}")
        else:
            print(f"note: {added:+d} hold buffers against release 1.3's; no cap given, none judged")
    except (CannotRun, OSError, UnicodeDecodeError, ValueError) as problem:
        verdict("tree-cells", False, f"cannot run: {problem}")
    print("TREE CELLS CHECK FAIL" if verdicts.failures else "TREE CELLS CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
