import argparse
import os
import re
import sys

import verdicts
from verdicts import CannotRun, verdict


# CLASSES
# A path goes to the first class that takes it. Scan links and clock crossings come first, then the two
# port interfaces, then the units: a unit takes the paths that end in it, and after that the paths that
# start in it and end in none of the listed units (a macro pin, the frame control, the classifier).
UNITS = [
    ("SAD lanes", ("u_search.u_sad.",)),
    ("weight unit", ("u_search.u_weight.",)),
    ("histogram", ("u_hist.", "u_hist_0.", "u_hist_1.", "u_hist_2.")),
    ("running minimum", ("u_search.u_best.",)),
    ("window loader", ("u_search.u_loader.",)),
    ("window strips", ("u_search.u_strips.",)),
]
CORE_TO_CFG = "core to cfg"
CFG_TO_CORE = "cfg to core"
SCAN = "scan shift"
RECORDS = "record port"
AXIL = "AXI4-Lite"
OTHER = "other"

# Rows of the table: class, mode, corner, check. Setup is judged at SS and hold at FF, the crossings at both.
FUNCTIONAL = [RECORDS, AXIL] + [name for name, _ in UNITS]
ROWS = []
for name in FUNCTIONAL + [SCAN, OTHER]:
    ROWS += [(name, "func", "SS", "setup"), (name, "func", "FF", "hold")]
for name in (CORE_TO_CFG, CFG_TO_CORE):
    ROWS += [(name, "func", corner, check) for check in ("setup", "hold") for corner in ("SS", "FF")]
ROWS += [(SCAN, "shift", "SS", "setup"), (SCAN, "shift", "FF", "hold"),
         (OTHER, "shift", "SS", "setup"), (OTHER, "shift", "FF", "hold")]
SIDE = {"setup": "max", "hold": "min"}

# The catch-all may be empty. Every other row must hold a path.
MAY_BE_EMPTY = {OTHER}


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def is_scan_port(name):
    return name.startswith("scan_in[") or name.startswith("scan_out[")


# A level that wraps scd names every instance with its wrapper's prefix (u_scd. in scd_l128). Ports keep their names.
def classify(mode, start, end, launch, capture, wrapper=""):
    if end.endswith("/SI") or is_scan_port(start) or is_scan_port(end):
        return SCAN
    if mode != "func":
        return OTHER
    if launch != capture:
        return CORE_TO_CFG if launch == "clk_core" else CFG_TO_CORE
    if end.startswith("m_axis_rec_") or start == "m_axis_rec_tready" or end.startswith(wrapper + "u_gop.m_axis_rec_"):
        return RECORDS
    config = wrapper + "u_cfg."
    if end.startswith("s_axil_") or start.startswith("s_axil_") or end.startswith(config) or start.startswith(config):
        return AXIL
    for point in (end, start):
        for name, prefixes in UNITS:
            if point.startswith(tuple(wrapper + prefix for prefix in prefixes)):
                return name
    return OTHER


# SIGN-OFF FACTS
# sta.tsv of one mode and corner: a "slack" line for each endpoint (side, check, port flag, slack in ns,
# endpoint, startpoint of its worst path), the clock of each register ("sink"), the port delays as the
# timer holds them ("sdc"), and an "end" line once the file is complete.
def read_facts(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    facts = {"slacks": [], "sinks": {}, "ports": {}, "clocks": {}, "ended": False}
    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise CannotRun(f"{path} line {number}: unparsed slack line")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise CannotRun(f"{path} line {number}: slack {fields[4]!r} is no number")
                facts["slacks"].append((fields[1], slack, fields[5], fields[6]))
            elif kind == "sink":
                if len(fields) != 4:
                    raise CannotRun(f"{path} line {number}: unparsed sink line")
                facts["sinks"][instance_of(fields[2])] = fields[1]
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                if "-clock" not in fields or not fields[-1].startswith("ports:"):
                    raise CannotRun(f"{path} line {number}: unparsed port delay")
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                facts["ports"][fields[-1].split(":", 1)[1]] = clock
            elif kind == "clock":
                if len(fields) < 5:
                    raise CannotRun(f"{path} line {number}: unparsed clock line")
                for source_port in fields[4:]:
                    facts["clocks"][source_port] = fields[1]
            elif kind == "end":
                facts["ended"] = True
    if not facts["ended"]:
        raise CannotRun(f"{path} has no end line: the timer's run did not finish writing it")
    for key in ("slacks", "sinks", "clocks"):
        if not facts[key]:
            raise CannotRun(f"{path} holds no {key[:-1]} line")
    return facts


# CLOCKS OF MACROS AND CLOCK GATES
# The sign-off names the clock of every flip-flop, but not of the memories and the clock gates. Those are
# traced in the netlist through the tree's buffers, inverters and gates to a clock port. The same trace is
# held against every flip-flop that the sign-off names, so that a wrong trace cannot go unnoticed.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_clock_network(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    with open(path, errors="replace") as source:
        text = source.read()
    drivers = {}
    clock_nets = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        name = plain(name)
        if cell.startswith(("BUF", "INV", "HB")) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]
        elif cell.startswith("ICG") and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = pins["CLK"]
        clock_nets[name] = [pins[pin] for pin in CLOCK_PINS if pin in pins]
    if not clock_nets:
        raise CannotRun(f"no instance read from {path}")
    return drivers, clock_nets


def trace_clock(net, drivers, sources):
    for _ in range(200):
        if net in sources:
            return sources[net]
        if net not in drivers:
            return None
        net = drivers[net]
    return None


def instance_clocks(facts, network):
    drivers, clock_nets = network
    sources = facts["clocks"]
    clocks = dict(facts["sinks"])
    wrong = []
    for instance, nets in clock_nets.items():
        traced = {trace_clock(net, drivers, sources) for net in nets}
        if len(traced) != 1 or None in traced:
            continue
        clock = traced.pop()
        if instance in clocks:
            if clocks[instance] != clock:
                wrong.append(f"{instance} ({clocks[instance]}, traced {clock})")
        else:
            clocks[instance] = clock
    missing = [instance for instance in facts["sinks"] if instance not in clock_nets]
    if wrong:
        raise CannotRun(f"netlist trace and sign-off disagree on {len(wrong)} clocks: {' '.join(wrong[:3])}")
    if missing:
        raise CannotRun(f"{len(missing)} registers of the sign-off not in the netlist: {' '.join(missing[:3])}")
    return clocks


def clock_of(point, clocks, ports):
    instance = instance_of(point)
    if instance is None:
        return ports.get(point)
    return clocks.get(instance)


# WORST PATHS
def worst_paths(timing, network, wrapper):
    worst = {}
    counts = {}
    for mode, corner in sorted({(row[1], row[2]) for row in ROWS}):
        facts = read_facts(os.path.join(timing, mode, corner, "sta.tsv"))
        clocks = instance_clocks(facts, network)
        for side, slack, end, start in facts["slacks"]:
            launch = clock_of(start, clocks, facts["ports"])
            capture = clock_of(end, clocks, facts["ports"])
            if launch is None or capture is None:
                raise CannotRun(f"{mode} {corner}: no clock known for {start if launch is None else end}")
            name = classify(mode, start, end, launch, capture, wrapper)
            key = (name, mode, corner, side)
            counts[key] = counts.get(key, 0) + 1
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
    return worst, counts


# RERUN OF THE TIMER
# The sign-off keeps one path per endpoint, so a crossing path behind a worse path of the same clock is
# missing from it. The crossings come from the timer run again on the sign-off's layout and parasitics,
# which also writes each row's full path. Its slacks must equal the sign-off's wherever both have the path.
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_crossings(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    found = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in ("max", "min"):
                raise CannotRun(f"{path} line {number}: unparsed crossing line")
            name = CORE_TO_CFG if fields[0] == "clk_core" else CFG_TO_CORE
            if fields[3] == "0":
                continue
            found[(name, fields[2])] = (float(fields[4]), fields[5], fields[6], int(fields[3]))
    return found


def read_path_slacks(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    slacks = {}
    heading = None
    with open(path) as source:
        for line in source:
            if line.startswith("CLASS\t") or line.startswith("CROSSING\t"):
                heading = tuple(line.rstrip("\n").split("\t")[1:])
                continue
            match = SLACK_LINE.match(line)
            if match and heading is not None:
                slacks[heading] = float(match.group(1)) / 1000.0
                heading = None
    return slacks


# PATH ANATOMY
# The parts of a full path report in ps: the launch and capture clock latencies (from the clock edge to the
# register's clock pin, or to the reference pin of a port delay), the start's clock-to-output or the port's
# external delay, cell and wire delay behind it, the library check and the hold buffers on the way. Skew is the
# capture latency less the launch latency plus the reconvergence credit, so it includes the derates.
PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$")
TEXT_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?([a-z].*?)\s*$")
START_LINE = re.compile(r"^Startpoint: (\S+)")


def read_anatomies(path):
    anatomies = {}
    heading = None
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith("CLASS\t") or line.startswith("CROSSING\t"):
                heading = tuple(line.rstrip("\n").split("\t")[1:])
                lines = []
                continue
            lines.append(line.rstrip("\n"))
            if SLACK_LINE.match(line) and heading is not None:
                anatomies[heading] = anatomy(lines, path)
                heading = None
    return anatomies


def anatomy(lines, path):
    start = None
    parts = {"cells": 0, "logic": 0.0, "wire": 0.0, "hold_buffers": 0, "external": 0.0, "library": 0.0,
             "uncertainty": 0.0, "pessimism": 0.0}
    section = "launch"
    edge = None
    last_clock_time = None
    for line in lines:
        match = START_LINE.match(line)
        if match:
            start = match.group(1)
            continue
        pin = PIN_LINE.match(line)
        text = None if pin else TEXT_LINE.match(line)
        if text and text.group(3).startswith("clock ") and text.group(3).endswith("edge)"):
            edge = float(text.group(2))
            continue
        if section == "launch":
            if text and text.group(3) == "input external delay":
                parts["launch"] = last_clock_time - edge
                parts["external"] = float(text.group(1))
                section = "data"
            elif pin and pin.group(1) and pin.group(6).rsplit("/", 1)[0] == start and last_clock_time is not None:
                parts["launch"] = last_clock_time - edge
                parts["clock_to_output"] = float(pin.group(4))
                section = "data"
            elif pin:
                last_clock_time = float(pin.group(5))
            continue
        if section == "data":
            if pin and pin.group(1):
                if pin.group(7) != "in":
                    parts["cells"] += 1
                    parts["logic"] += float(pin.group(4))
                    parts["hold_buffers"] += pin.group(6).startswith("hold")
            elif pin:
                parts["wire"] += float(pin.group(4))
            elif "data arrival time" in line:
                section = "capture"
            continue
        if pin:
            last_clock_time = float(pin.group(5))
        elif text:
            name = text.group(3)
            if name == "clock uncertainty":
                parts["capture"] = last_clock_time - edge
                parts["uncertainty"] = float(text.group(1))
            elif name == "clock reconvergence pessimism":
                parts["pessimism"] = float(text.group(1))
            elif name.startswith("library "):
                parts["library"] = float(text.group(1))
            elif name == "output external delay":
                parts["external"] = float(text.group(1))
    if "launch" not in parts or "capture" not in parts:
        raise CannotRun(f"{path}: unparsed path report from {start}")
    parts["skew"] = parts["capture"] - parts["launch"] + parts["pessimism"]
    parts["start"] = parts.get("clock_to_output", parts["external"])
    return parts


def merge_rerun(worst, counts, sessions):
    anatomies = {}
    for corner in ("SS", "FF"):
        session = f"func_{corner}"
        crossings = read_crossings(os.path.join(sessions, f"{session}.crossings"))
        reports = read_anatomies(os.path.join(sessions, f"{session}.crossing_paths"))
        for name, launch, capture in ((CORE_TO_CFG, "clk_core", "clk_cfg"), (CFG_TO_CORE, "clk_cfg", "clk_core")):
            for side in ("max", "min"):
                key = (name, "func", corner, side)
                if (name, side) not in crossings:
                    continue
                slack, start, end, endpoints = crossings[(name, side)]
                if key in worst and slack > worst[key][0] + 1e-5:
                    raise CannotRun(f"{session}: rerun gives {name} {side} {1000 * slack:+.1f} ps, the sign-off "
                                    f"{1000 * worst[key][0]:+.1f} ps on an endpoint of its own")
                worst[key] = (slack, start, end)
                counts[key] = endpoints
                if (launch, capture, side) not in reports:
                    raise CannotRun(f"{session}: no full path of {name} {side}")
                anatomies[key] = reports[(launch, capture, side)]
    compared = 0
    for mode, corner in sorted({(row[1], row[2]) for row in ROWS}):
        session = f"{mode}_{corner}"
        path = os.path.join(sessions, f"{session}.paths")
        slacks = read_path_slacks(path)
        reports = read_anatomies(path)
        for (name, row_mode, row_corner, side), (slack, start, end) in worst.items():
            if (row_mode, row_corner) != (mode, corner) or name in (CORE_TO_CFG, CFG_TO_CORE):
                continue
            if (name, side, end) not in slacks:
                if (name, mode, corner, "setup" if side == "max" else "hold") in ROWS:
                    raise CannotRun(f"{session}: no full path of {name} {side} to {end}; the rerun is older than "
                                    f"the sign-off")
                continue
            compared += 1
            if abs(slacks[(name, side, end)] - slack) > 1e-5:
                raise CannotRun(f"{session}: rerun gives {1000 * slacks[(name, side, end)]:+.1f} ps at {end}, "
                                f"the sign-off {1000 * slack:+.1f} ps")
            anatomies[(name, mode, corner, side)] = reports[(name, side, end)]
    print(f"rerun: {compared} paths equal to the sign-off's within 0.01 ps")
    return anatomies


def write_endpoints(worst, directory):
    os.makedirs(directory, exist_ok=True)
    written = 0
    for mode, corner in sorted({(row[1], row[2]) for row in ROWS}):
        lines = []
        for name, row_mode, row_corner, check in ROWS:
            key = (name, row_mode, row_corner, SIDE[check])
            if (row_mode, row_corner) == (mode, corner) and key in worst and name not in (CORE_TO_CFG, CFG_TO_CORE):
                lines.append(f"{name}\t{SIDE[check]}\t{worst[key][2]}\n")
        path = os.path.join(directory, f"{mode}_{corner}.endpoints")
        text = "".join(lines)
        written += len(lines)
        if not os.path.isfile(path) or open(path).read() != text:
            with open(path, "w") as out:
                out.write(text)
    return written


# TABLE
def print_table(worst, counts):
    print(f"{'class':<16} {'mode':<5} {'corner':<6} {'check':<5} {'slack ps':>9} {'ends':>6}  start -> end")
    for name, mode, corner, check in ROWS:
        key = (name, mode, corner, SIDE[check])
        if key in worst:
            slack, start, end = worst[key]
            print(f"{name:<16} {mode:<5} {corner:<6} {check:<5} {1000 * slack:>+9.1f} {counts[key]:>6}  {start} -> {end}")
        else:
            print(f"{name:<16} {mode:<5} {corner:<6} {check:<5} {'none':>9} {0:>6}")
    print()
    for name, mode, corner, check in ROWS:
        key = (name, mode, corner, SIDE[check])
        if name in MAY_BE_EMPTY and key not in worst:
            continue
        verdict("margins", key in worst,
                f"{name}, {mode} {check} at {corner}: " +
                (f"{counts[key]} endpoints" if key in worst else "no path found"))


def print_anatomy(worst, anatomies):
    print()
    print(f"{'class':<16} {'mode':<5} {'corner':<6} {'check':<5} {'cells':>5} {'start':>7} {'logic':>7} {'wire':>6} "
          f"{'launch':>7} {'capture':>7} {'skew':>6} {'library':>7} {'hold buffers':>12}")
    for name, mode, corner, check in ROWS:
        key = (name, mode, corner, SIDE[check])
        if key not in anatomies:
            continue
        parts = anatomies[key]
        print(f"{name:<16} {mode:<5} {corner:<6} {check:<5} {parts['cells']:>5} {parts['start']:>7.1f} "
              f"{parts['logic']:>7.1f} {parts['wire']:>6.1f} {parts['launch']:>7.1f} {parts['capture']:>7.1f} "
              f"{parts['skew']:>+6.1f} {parts['library']:>7.1f} {parts['hold_buffers']:>12}")
    print()


# TOLERATED CLOCK SKEW
# A later clk_cfg at the block's pins eats the hold slack of core-to-cfg paths and the setup slack of
# cfg-to-core paths; an earlier one the other two.
def print_skew(worst):
    def least(pairs):
        found = [worst[(name, "func", corner, side)][0] for name, side in pairs for corner in ("SS", "FF")
                 if (name, "func", corner, side) in worst]
        return 1000 * min(found) if len(found) == 4 else None
    late = least([(CORE_TO_CFG, "min"), (CFG_TO_CORE, "max")])
    early = least([(CORE_TO_CFG, "max"), (CFG_TO_CORE, "min")])
    if late is not None and early is not None:
        print(f"FIGURE cfg_late_tolerance_ps {late:.1f}")
        print(f"FIGURE cfg_early_tolerance_ps {early:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--netlist", required=True, help="the netlist that the sign-off timed")
    parser.add_argument("--endpoints", help="write each session's endpoints to time again into this folder")
    parser.add_argument("--sessions", help="the folder of the timer's rerun: crossings and full paths")
    parser.add_argument("--wrapper", default="", help="prefix of every instance name, such as u_scd.")
    options = parser.parse_args()
    try:
        network = read_clock_network(options.netlist)
        worst, counts = worst_paths(options.timing, network, options.wrapper)
        if options.endpoints:
            written = write_endpoints(worst, options.endpoints)
            print(f"{written} endpoints to time again written to {options.endpoints}")
            return 0
        if not options.sessions:
            raise CannotRun("no folder of the timer's rerun given, and the crossings come from it")
        anatomies = merge_rerun(worst, counts, options.sessions)
        print_table(worst, counts)
        print_anatomy(worst, anatomies)
        print_skew(worst)
    except (CannotRun, OSError, UnicodeDecodeError, ValueError) as problem:
        verdict("margins", False, f"cannot run: {problem}")
    print("MARGINS CHECK FAIL" if verdicts.failures else "MARGINS CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
