"""Picture of the metal-only change of release 1.3: the cells around the changed nets in grey, the two spares
framed, the wiring that the cut removed in red, the new wiring by layer, and the stubs left on the cut nets."""

import argparse
import sys

from meco_wires import net_pins, parse_wiring, pin_places, prune, read_def, read_tech
from splice_picture import OLD_CELL, MEMORY, Canvas, is_memory, read_components, read_masters

REMOVED = 0xd7301f
STUB = 0xfdae61
SPARE = 0xc51b7d
NEW = {"M1": 0x9ecae1, "M2": 0x4292c6, "M3": 0x08519c, "M4": 0x1b7837}
CUTS = {"V1", "V2", "V3"}


def wiring(path, names, tech, lefs):
    widths, vias = tech
    vias = dict(vias)
    text, spans, nets = read_def(path, vias)
    present = [name for name in names if name in nets]
    pins = pin_places(text, spans, present, nets, lefs)
    result = {}
    for name in present:
        header, pieces = parse_wiring(nets[name][2], widths, vias)
        _, stubs = prune(pieces, [pins[pin] for pin in net_pins(header.split(" + ")[0])])
        result[name] = (pieces, stubs)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("changes")
    parser.add_argument("png_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=24.0, help="pixels per micron")
    parser.add_argument("--margin", type=float, default=2.0)
    args = parser.parse_args()

    changes = [line.rstrip("\n").split("\t") for line in open(args.changes) if line.strip() and not line.startswith("#")]
    names = sorted({net for _, old, new in changes for net in (old, new) if net})
    spares = sorted({pin.rsplit("/", 1)[0] for pin, _, _ in changes if pin.startswith("spare_")})
    tech = read_tech(args.tech)
    cell_lefs = [path for path in args.lef if "fakeram" not in path and "fakeregfile" not in path]
    before = wiring(args.start_def, names, tech, cell_lefs)
    after = wiring(args.final_def, names, tech, cell_lefs)

    removed, added, stubs = [], [], []
    for name in names:
        old_pieces = before.get(name, ([], []))[0]
        new_pieces, new_stubs = after.get(name, ([], []))
        old_boxes = {box for piece in old_pieces for box in piece["boxes"]}
        new_boxes = {box for piece in new_pieces for box in piece["boxes"]}
        removed += [box for box in old_boxes - new_boxes]
        added += [box for box in new_boxes - old_boxes]
        stubs += [box for piece in new_stubs for box in piece["boxes"]]
    if not added:
        sys.exit("meco_picture: the final layout adds no wiring to the changed nets")

    masters = read_masters(args.lef)
    cells, die = read_components(args.final_def, masters)
    boxes = removed + added
    left = min(box[1] for box in boxes) / 1000 - args.margin
    bottom = min(box[2] for box in boxes) / 1000 - args.margin
    right = max(box[3] for box in boxes) / 1000 + args.margin
    top = max(box[4] for box in boxes) / 1000 + args.margin
    canvas = Canvas((left, bottom, right, top), masters, args.scale)
    for name, cell in cells.items():
        master, x, y = cell
        width, height = masters[master]["size"]
        if x + width < left or x > right or y + height < bottom or y > top:
            continue
        canvas.draw(cell, MEMORY if is_memory(master, masters) else OLD_CELL, fill=True)
        canvas.draw(cell, 0xffffff, fill=False)
    for name in spares:
        canvas.draw(cells[name], SPARE, fill=False, grow=1)

    def paint(shapes, colour_of):
        for layer, x1, y1, x2, y2 in shapes:
            colour = colour_of(layer)
            if colour is not None:
                canvas.box(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000, colour)

    paint(stubs, lambda layer: STUB if layer not in CUTS else None)
    for metal in ("M1", "M2", "M3", "M4"):
        paint(added, lambda layer: NEW[layer] if layer == metal else None)
    paint(added, lambda layer: 0x000000 if layer in CUTS else None)
    paint(removed, lambda layer: REMOVED if layer not in CUTS else None)
    canvas.legend([(OLD_CELL, "cells of release 1.2", True), (SPARE, "spares used", False),
                   (REMOVED, "wiring cut away", True), (STUB, "stubs left", True)]
                  + [(NEW[metal], "new " + metal, True) for metal in ("M1", "M2", "M3", "M4")]
                  + [(0x000000, "new vias", True)])
    canvas.save(args.png_file)
    print("region %.1f to %.1f um by %.1f to %.1f um: %d shapes removed, %d added, %d in stubs"
          % (left, right, bottom, top, len(removed), len(added), len(stubs)))


if __name__ == "__main__":
    main()
