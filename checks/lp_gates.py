import argparse
import os
import re
import sys

import verdicts
from margins import SLACK_LINE, read_facts
from verdicts import CannotRun, verdict

CORNERS = ("SS", "FF", "TT")
SESSION_CORNERS = ("SS", "FF")
REQUIRED = ("SS", "FF")
SIDES = {"max": "setup", "min": "hold"}
CLASS = "clock gate"
ROOT = "clk_core"


# SIGN-OFF FACTS
# The slack of each gate's enable check, by corner and side, from the sign-off's func timing facts. A corner
# that the sign-off did not time is left out, but SS and FF must be there.
def gate_slacks(timing, gates):
    found = {}
    corners = []
    for corner in CORNERS:
        path = os.path.join(timing, "func", corner, "sta.tsv")
        if corner not in REQUIRED and not os.path.isfile(path):
            continue
        facts = read_facts(path)
        corners.append(corner)
        for side, slack, end, start in facts["slacks"]:
            gate, _, pin = end.rpartition("/")
            if gate in gates and pin == "ENA":
                key = (gate, corner, side)
                if key not in found or slack < found[key][0]:
                    found[key] = (slack, start)
    return found, corners


# Rewritten only when the gates change, so that the timer's sessions run again only then
def write_endpoints(gates, directory):
    os.makedirs(directory, exist_ok=True)
    text = "".join(f"{CLASS}\t{side}\t{gate}/ENA\n" for gate in gates for side in SIDES)
    for corner in SESSION_CORNERS:
        path = os.path.join(directory, f"func_{corner}.endpoints")
        if not os.path.isfile(path) or open(path).read() != text:
            with open(path, "w") as out:
                out.write(text)


# RERUN OF THE TIMER
# Full paths of the enable checks, each with its capture clock from the clock port to the gate's clock pin.
PIN = re.compile(r"^\s*(?:(\d+)\s+[\d.]+\s+)?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$")
EDGE = re.compile(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")


def read_paths(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    paths = {}
    heading = None
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith("CLASS\t"):
                heading = tuple(line.rstrip("\n").split("\t")[1:])
                lines = []
                continue
            lines.append(line.rstrip("\n"))
            if SLACK_LINE.match(line) and heading is not None:
                paths[heading] = lines
                heading = None
    return paths


def capture_clock(lines, gate, where):
    if not any("clock gating-check end-point" in line for line in lines):
        raise CannotRun(f"{where}: the enable of {gate} is not timed as a clock gating check")
    arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival is None:
        raise CannotRun(f"{where}: no data arrival time in the path to {gate}")
    edge = None
    pins = []
    for line in lines[arrival + 1:]:
        match = EDGE.match(line)
        if match:
            edge = float(match.group(1))
            clock = match.group(2)
            continue
        match = PIN.match(line)
        if match:
            pins.append((match.group(3), match.group(4), float(match.group(2)), match.group(1) is not None))
            continue
        if "clock uncertainty" in line or "library" in line:
            break
    slack = next(float(SLACK_LINE.match(line).group(1)) for line in lines if SLACK_LINE.match(line))
    if edge is None or not pins:
        raise CannotRun(f"{where}: no capture clock in the path to {gate}")
    cells = sum(1 for _, _, _, output in pins[1:] if output)
    return {"clock": clock, "first": pins[0][0], "last": pins[-1][0], "cells": cells,
            "latency": pins[-1][2] - edge, "slack": slack / 1000.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--gates", nargs="+", required=True, help="the clock gate cells of the memories")
    parser.add_argument("--endpoints", help="write the endpoints to time again into this folder")
    parser.add_argument("--sessions", help="the folder of the timer's rerun with the full paths")
    options = parser.parse_args()
    try:
        if options.endpoints:
            write_endpoints(options.gates, options.endpoints)
            print(f"{2 * len(SESSION_CORNERS) * len(options.gates)} endpoints to time again written to {options.endpoints}")
            return 0
        if not options.sessions:
            raise CannotRun("no folder of the timer's rerun given")
        found, corners = gate_slacks(options.timing, options.gates)
        reruns = {corner: read_paths(os.path.join(options.sessions, f"func_{corner}.paths"))
                  for corner in SESSION_CORNERS}
        print(f"{'gate':<27} {'corner':<6} {'check':<5} {'slack ps':>9} {'cells':>5} {'latency':>8}  start")
        rows = []
        for gate in options.gates:
            for corner in corners:
                for side, check in SIDES.items():
                    key = (gate, corner, side)
                    clock = None
                    if corner in reruns:
                        where = f"func {corner} {check}"
                        lines = reruns[corner].get((CLASS, side, f"{gate}/ENA"))
                        if lines is None:
                            raise CannotRun(f"{where}: no full path to {gate}/ENA; the rerun is older than the endpoints")
                        clock = capture_clock(lines, gate, where)
                    rows.append((key, clock))
                    if key not in found:
                        print(f"{gate:<27} {corner:<6} {check:<5} {'none':>9}")
                        continue
                    slack, start = found[key]
                    extra = f"{clock['cells']:>5} {clock['latency']:>8.1f}" if clock else f"{'':>5} {'':>8}"
                    print(f"{gate:<27} {corner:<6} {check:<5} {1000 * slack:>+9.1f} {extra}  {start}")
        print()
        for (gate, corner, side), clock in rows:
            check = SIDES[side]
            if (gate, corner, side) not in found:
                verdict("gates", False, f"{gate} enable, {check} at {corner}: not timed by the sign-off")
                continue
            slack = found[(gate, corner, side)][0]
            text = f"{gate} enable, {check} at {corner}: {1000 * slack:+.1f} ps"
            ok = slack >= 0
            if clock:
                rooted = clock["clock"] == ROOT and clock["first"] == ROOT and clock["last"] == f"{gate}/CLK"
                agrees = abs(clock["slack"] - slack) <= 1e-5
                ok = ok and rooted and agrees
                cells = f"{clock['cells']} cell{'' if clock['cells'] == 1 else 's'}"
                text += f", clocked from port {clock['first']} through {cells} to {clock['last']}, {clock['latency']:.1f} ps"
                if not agrees:
                    text += f"; the rerun gives {1000 * clock['slack']:+.1f} ps"
            verdict("gates", ok, text)
    except (CannotRun, OSError, UnicodeDecodeError, ValueError, StopIteration) as problem:
        verdict("gates", False, f"cannot run: {problem}")
    print("GATE CHECK FAIL" if verdicts.failures else "GATE CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
