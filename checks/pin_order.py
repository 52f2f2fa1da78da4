import argparse
import re
import sys

import verdicts
from verdicts import CannotRun, verdict

SIDES = ("west", "east", "north", "south")
LISTED = 5


# SCD'S PIN TABLE
# Rows of port, side, layer and the pin's centre in um, inside "set pin_places { ... }".
def read_table(path):
    with open(path) as table:
        text = table.read()
    body = re.search(r"set pin_places \{(.*?)\n\}", text, re.S)
    if not body:
        raise CannotRun(f"no pin_places table in {path}")
    pins = {}
    for line in body.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[1] not in SIDES:
            raise CannotRun(f"{path}: cannot read the row '{line.strip()}'")
        name, side, layer, x, y = words
        pins[name] = (side, layer, float(x), float(y))
    if not pins:
        raise CannotRun(f"no rows in the pin table {path}")
    return pins


# LAYOUT PINS
# Signal ports of a DEF with the side of the die edge that their shape touches, the layer and the centre.
def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CannotRun(f"no units, die area or PINS section in {path}")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not (shape and place):
            raise CannotRun(f"{name.group(1)} has no placed pin shape in {path}")
        if place.group(3) != "N":
            raise CannotRun(f"{name.group(1)} is placed {place.group(3)}, the check reads N only")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        box = (x + x0, y + y0, x + x1, y + y1)
        if box[0] == left:
            side = "west"
        elif box[2] == right:
            side = "east"
        elif box[1] == bottom:
            side = "south"
        elif box[3] == top:
            side = "north"
        else:
            side = "inside"
        pins[name.group(1)] = (side, shape.group(1), (box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale)
    if not pins:
        raise CannotRun(f"no signal pins in {path}")
    return pins


# Ports of one side from south to north or from west to east
def edge_order(pins, side):
    along = 3 if side in ("west", "east") else 2
    return [name for name, pin in sorted(pins.items(), key=lambda item: (item[1][along], item[0])) if pin[0] == side]


def check(reference, layout):
    missing = sorted(set(reference) - set(layout))
    extra = sorted(set(layout) - set(reference))
    verdict("ports", not missing and not extra,
            f"{len(layout)} ports against {len(reference)} of scd"
            + (f"; missing {', '.join(missing[:LISTED])}" if missing else "")
            + (f"; not in scd {', '.join(extra[:LISTED])}" if extra else ""))
    common = {name: pin for name, pin in layout.items() if name in reference}
    moved = [f"{name} on the {pin[0]} side, in scd {reference[name][0]}" for name, pin in sorted(common.items())
             if pin[0] != reference[name][0]]
    verdict("sides", not moved, f"{len(common) - len(moved)} of {len(common)} ports on the side of scd"
            + (f": {'; '.join(moved[:LISTED])}" if moved else ""))
    layers = [f"{name} on {pin[1]}, in scd {reference[name][1]}" for name, pin in sorted(common.items())
              if pin[1] != reference[name][1]]
    verdict("layers", not layers, f"{len(common) - len(layers)} of {len(common)} ports on the layer of scd"
            + (f": {'; '.join(layers[:LISTED])}" if layers else ""))
    for side in SIDES:
        wanted = [name for name in edge_order(reference, side) if name in common]
        found = [name for name in edge_order(common, side) if reference[name][0] == side]
        first = next((index for index, (one, other) in enumerate(zip(wanted, found)) if one != other), None)
        if first is None and len(wanted) != len(found):
            first = min(len(wanted), len(found))
        direction = "south to north" if side in ("west", "east") else "west to east"
        text = f"{side}: {len(found)} ports in the order of scd, {direction}"
        if first is not None:
            text = (f"{side}: place {first + 1} from the {direction.split()[0]} holds "
                    f"{found[first] if first < len(found) else 'nothing'}, in scd "
                    f"{wanted[first] if first < len(wanted) else 'nothing'}")
        verdict("order", first is None, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the frozen pin table of scd")
    parser.add_argument("layout", help="DEF of the derivative")
    options = parser.parse_args()
    try:
        check(read_table(options.reference), read_def(options.layout))
    except (CannotRun, OSError, ValueError) as problem:
        verdict("pins", False, f"cannot run: {problem}")
    print(f"PIN ORDER CHECK {'FAIL' if verdicts.failures else 'PASS'}")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
