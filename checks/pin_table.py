import argparse
import re
import sys
import textwrap

from abstract_check import grid_rect, microns, read_lef, side_of, the_macro
from verdicts import CannotRun

SIDES = ["west", "east", "north", "south"]
SUPPLY_USES = ("POWER", "GROUND")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def spread(values):
    low, high = min(values), max(values)
    return microns(low) if abs(high - low) < 5e-4 else f"{microns(low)} to {microns(high)}"


def layer_range(layers):
    numbers = sorted(int(layer[1:]) for layer in layers)
    if numbers and numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 2:
        return f"M{numbers[0]} to M{numbers[-1]}"
    return ", ".join(f"M{number}" for number in numbers)


# PORTS AND BUSES
def port_rows(macro, units):
    width, height = (round(value * units) for value in macro.size)
    groups = {}
    for pin in macro.pins.values():
        if pin.use in SUPPLY_USES:
            continue
        if len(pin.shapes) != 1:
            raise CannotRun(f"pin {pin.name} has {len(pin.shapes)} shapes, the table takes one")
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        layer, rect = pin.shapes[0]
        side = side_of(grid_rect(rect, units), width, height)
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        groups.setdefault(base, []).append((bit, pin.direction.lower(), side, layer, centre))

    rows = []
    for base, bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        kinds = {(direction, side, layer) for _, direction, side, layer, _ in bits}
        if len(kinds) != 1:
            raise CannotRun(f"the bits of {base} differ in direction, side or layer")
        direction, side, layer = kinds.pop()
        along = 1 if side in ("west", "east") else 0
        first, last = bits[0][4], bits[-1][4]
        if bits[0][0] is None:
            name, pitch = base, ""
        else:
            name = f"{base}[{bits[-1][0]}:{bits[0][0]}]"
            steps = [bits[index + 1][4][along] - bits[index][4][along] for index in range(len(bits) - 1)]
            if any(step * steps[0] <= 0 for step in steps):
                raise CannotRun(f"the bits of {base} are not in order along the {side} edge")
            pitch = spread([abs(step) for step in steps])
        x = microns(first[0]) if abs(first[0] - last[0]) < 5e-4 else f"{microns(first[0])} to {microns(last[0])}"
        y = microns(first[1]) if abs(first[1] - last[1]) < 5e-4 else f"{microns(first[1])} to {microns(last[1])}"
        rows.append((SIDES.index(side) if side in SIDES else len(SIDES), first[along],
                     (name, direction, side, layer, x, y, pitch)))
    return [row for _, _, row in sorted(rows)]


def supply_rows(macro):
    rows = []
    for pin in sorted(macro.pins.values(), key=lambda pin: pin.name):
        if pin.use not in SUPPLY_USES:
            continue
        # The tallest shape at each x is the strap, and the short ones at the die edges are its ends.
        straps = {}
        for layer, rect in pin.shapes:
            key = (layer, rect[0], rect[2])
            if rect[3] - rect[1] > straps.get(key, (0, 0, 0, 0))[3] - straps.get(key, (0, 0, 0, 0))[1]:
                straps[key] = rect
        layers = sorted({layer for layer, _, _ in straps})
        centres = sorted((rect[0] + rect[2]) / 2 for rect in straps.values())
        widths = [rect[2] - rect[0] for rect in straps.values()]
        lengths = [rect[3] - rect[1] for rect in straps.values()]
        steps = [centres[index + 1] - centres[index] for index in range(len(centres) - 1)]
        rows.append((pin.name, pin.use.lower(), " ".join(layers), len(straps), spread(widths), spread(lengths),
                     f"{microns(centres[0])} to {microns(centres[-1])}", spread(steps) if steps else ""))
    return rows


# DOCUMENT
def paragraph(text):
    return textwrap.wrap(text, 115) + [""]


def write_table(macro, units, run, path, target):
    width, height = macro.size
    full = [layer for layer, rects in macro.obstructions.items() if re.fullmatch(r"M\d+", layer)
            and any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height for rect in rects)]
    signal_shapes = {tuple(sorted((round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3))))
                     for pin in macro.pins.values() if pin.use not in SUPPLY_USES for _, rect in pin.shapes}
    lines = [f".. make {target} writes this file from the abstract (LEF) of the hand-off views.", ""]
    lines += paragraph(f"The abstract of run {run} is {microns(width)} um wide and {microns(height)} um high, "
                       f"{width * height:,.1f} um2, with its origin at the lower-left corner. Its obstructions "
                       f"cover the whole outline on {layer_range(full)}, so the top routes nothing across the block.")
    shape = ""
    if len(signal_shapes) == 1:
        across, depth = signal_shapes.pop()
        shape = (f"Every signal pin is a {microns(across)} um wide rectangle that reaches {microns(depth)} um into "
                 f"the block from its edge. ")
    lines += paragraph(shape + "Positions are pin centres in um from the lower-left corner. A bus takes one row, "
                       "with its positions from the lowest to the highest bit and the spacing of neighbouring bits "
                       "as its pitch.")
    lines += table(("port", "direction", "side", "layer", "x (um)", "y (um)", "pitch (um)"), port_rows(macro, units))
    lines.append("")
    lines += paragraph("The supply pins are vertical straps:")
    lines += table(("pin", "use", "layer", "straps", "width (um)", "length (um)", "x (um)", "pitch (um)"),
                   supply_rows(macro))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="scd")
    parser.add_argument("--run", required=True, help="the run whose views the abstract belongs to")
    parser.add_argument("--output", required=True)
    parser.add_argument("--target", default="pin-table", help="the make target named in the file's first line")
    options = parser.parse_args()
    try:
        units, macros = read_lef(options.lef)
        write_table(the_macro(macros, options.top), units, options.run, options.output, options.target)
    except (CannotRun, OSError, ValueError) as problem:
        print(f"pin table: {problem}")
        return 1
    print(f"wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
