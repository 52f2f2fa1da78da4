"""Picture of the ECO of release 1.1: the region of the die that the change touched, with the cells of release 1.0
in grey and the new cells in colour."""

import argparse
import re

import numpy

from layout_picture import read_masters, write_png

BACKGROUND = 0xffffff
OLD_CELL = 0xcfcfcf
MEMORY = 0x9a9a9a
NEW_FLOP = 0xc51b7d
NEW_GATE = 0x2166ac
NEW_BUFFER = 0x1b7837
REMOVED = 0xe66101
FRAME = 0x303030
SPACER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place and not SPACER.match(master):
            cells[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--margin", type=float, default=4.0)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    start = components(args.start_def)
    final = components(args.final_def)
    added = {name: cell for name, cell in final.items() if name not in start}
    removed = {name: cell for name, cell in start.items() if name not in final}
    touched = list(added.values()) + list(removed.values())
    left = min(x for _, x, _ in touched) - args.margin
    bottom = min(y for _, _, y in touched) - args.margin
    right = max(x + masters[master]["size"][0] for master, x, _ in touched) + args.margin
    top = max(y + masters[master]["size"][1] for master, _, y in touched) + args.margin

    width = int((right - left) * args.scale)
    height = int((top - bottom) * args.scale)
    image = numpy.full((height, width), BACKGROUND, dtype=numpy.uint32)

    def draw(cell, colour, fill=True):
        master, x, y = cell
        size = masters[master]["size"]
        column_left = int((x - left) * args.scale)
        column_right = max(column_left + 1, int((x + size[0] - left) * args.scale) - 1)
        row_top = int((top - y - size[1]) * args.scale)
        row_bottom = max(row_top + 1, int((top - y) * args.scale) - 1)
        column_left, column_right = max(0, column_left), min(width, column_right)
        row_top, row_bottom = max(0, row_top), min(height, row_bottom)
        if column_left >= column_right or row_top >= row_bottom:
            return
        if fill:
            image[row_top:row_bottom, column_left:column_right] = colour
        else:
            image[row_top, column_left:column_right] = colour
            image[row_bottom - 1, column_left:column_right] = colour
            image[row_top:row_bottom, column_left] = colour
            image[row_top:row_bottom, column_right - 1] = colour

    for name, cell in final.items():
        if name not in added:
            draw(cell, MEMORY if masters[cell[0]]["block"] else OLD_CELL)
    for cell in removed.values():
        draw(cell, REMOVED, fill=False)
    for cell in added.values():
        master = cell[0]
        draw(cell, NEW_FLOP if FLOP.match(master) else NEW_BUFFER if BUFFER.match(master) else NEW_GATE)
    image[0, :] = image[-1, :] = FRAME
    image[:, 0] = image[:, -1] = FRAME
    write_png(image, args.png_file)
    print("region %.1f to %.1f um by %.1f to %.1f um: %d cells added, %d removed"
          % (left, right, bottom, top, len(added), len(removed)))


if __name__ == "__main__":
    main()
