import argparse
import re
import sys

import numpy

import verdicts
from verdicts import CannotRun, verdict

SPARE = re.compile(r"spare_[a-z]+[0-9]+_([a-z0-9]+?)(_[0-9]+)?$")
REGISTER = re.compile(r"(SDF|DFF|ICG|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
UNIT = re.compile(r"(u_[a-z0-9_]+?)\.")
TIES = ("tielo", "tiehi")


# COMPONENTS
# Every placed cell of a DEF by name, master and origin in um
def read_cells(path):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        raise CannotRun(f"no units or COMPONENTS section in {path}")
    scale = float(units.group(1))
    cells = []
    for statement in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    if not cells:
        raise CannotRun(f"no placed cells in {path}")
    return cells


# For every unit and every kind of spare, the largest distance from a register of the unit to the nearest spare of
# that kind, x and y added, between cell origins
def check(cells, limit, wrapper):
    spares = {}
    registers = {}
    for name, master, x, y in cells:
        spare = SPARE.fullmatch(name)
        if spare:
            if spare.group(1) not in TIES:
                spares.setdefault(spare.group(1), []).append((x, y))
            continue
        if not name.startswith(wrapper):
            continue
        unit = UNIT.match(name[len(wrapper):])
        if unit and REGISTER.fullmatch(master):
            registers.setdefault(unit.group(1), []).append((name, x, y))
    if not spares:
        raise CannotRun("no spare cells in the layout")
    if not registers:
        raise CannotRun("no registers of a unit in the layout")
    places = {kind: numpy.array(points) for kind, points in spares.items()}
    print(f"spares       {sum(len(points) for points in spares.values())} cells of {len(spares)} kinds: "
          + ", ".join(f"{kind} {len(points)}" for kind, points in sorted(spares.items())))
    for unit in sorted(registers):
        names = [register[0] for register in registers[unit]]
        points = numpy.array([register[1:] for register in registers[unit]])
        nearest = numpy.zeros(len(points))
        farthest_kind = [""] * len(points)
        for kind in sorted(places):
            spread = numpy.abs(points[:, None, :] - places[kind][None, :, :]).sum(axis=2).min(axis=1)
            for index in numpy.nonzero(spread > nearest)[0]:
                farthest_kind[index] = kind
            nearest = numpy.maximum(nearest, spread)
        beyond = int((nearest > limit).sum())
        worst = int(nearest.argmax())
        text = (f"{unit}: {len(names)} registers, largest distance {nearest[worst]:.1f} um, to the nearest "
                f"{farthest_kind[worst]} from {names[worst]}")
        if beyond:
            text += f"; {beyond} registers beyond {limit:g} um"
        verdict("reach", not beyond, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest distance to each kind of spare, um")
    parser.add_argument("--wrapper", default="", help="instance path of the units, such as u_scd.")
    parser.add_argument("layout", help="placed or routed DEF")
    options = parser.parse_args()
    try:
        check(read_cells(options.layout), options.limit, options.wrapper)
    except (CannotRun, OSError, ValueError) as problem:
        verdict("reach", False, f"cannot run: {problem}")
    print(f"SPARE REACH CHECK {'FAIL' if verdicts.failures else 'PASS'}")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
