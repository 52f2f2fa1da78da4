"""Writes the [frozen] table of release 1.1: the routed database of release 1.0 as its start, and each cell of it
that the ECO removed or moved, named with its reason."""

import argparse
import re
import sys

SPACER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|ICG|fake)")


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def netlist(path):
    text = open(path).read()
    loads = {}
    drives = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
                drives.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append((name, master))
    return drives, loads


def registers_reached(cell, drives, loads, limit=2):
    found = []
    seen = {cell}
    frontier = [cell]
    while frontier and len(found) < limit:
        following = []
        for name in frontier:
            for net in drives.get(name, []):
                for load, master in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if REGISTER.match(master):
                        found.append(load)
                    else:
                        following.append(load)
        frontier = following
    return found[:limit]


def escape(name):
    return name.replace("\\", "\\\\").replace('"', '\\"')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("start_netlist")
    parser.add_argument("final_def")
    parser.add_argument("output")
    args = parser.parse_args()

    start = components(args.start_def)
    final = components(args.final_def)
    drives, loads = netlist(args.start_netlist)

    removed = sorted(name for name, (master, _) in start.items() if name not in final and not SPACER.match(master))
    moved = sorted(name for name, (master, place) in start.items()
                   if name in final and not SPACER.match(master) and final[name][1] != place)

    lines = [
        "# Written by make record-splice-frozen from the final layouts of releases 1.0 and 1.1.",
        "[frozen]",
        'start = "build/flow/final.def"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
        'reason = "release 1.1 is a functional change laid into the routed database of release 1.0"',
        "except = [",
    ]
    for name in removed:
        cell = name.replace("\\", "")
        reached = registers_reached(cell, drives, loads)
        if reached:
            reason = "removed: it served only the old logic of %s" % ", ".join(reached)
        elif not any(loads.get(net) for net in drives.get(cell, [])):
            reason = "removed: it drove nothing in release 1.0 already"
        else:
            reason = "removed: none of its loads reach a register"
        lines.append('    "%s",  # %s, %s' % (escape(name), start[name][0], reason))
    for name in moved:
        lines.append('    "%s",  # %s, moved by the placer' % (escape(name), start[name][0]))
    lines.append("]")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("%d removed and %d moved cells named" % (len(removed), len(moved)))
    if moved:
        sys.exit("cells of release 1.0 moved: %s" % ", ".join(moved[:5]))


if __name__ == "__main__":
    main()
