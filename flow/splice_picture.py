"""Picture of the ECO of release 1.1: the region of the die that the change touched and the memories, with the
cells of release 1.0 in grey and the new cells in colour."""

import argparse
import re
import sys

import numpy

from layout_picture import Lettering, write_png

BACKGROUND = 0xffffff
OLD_CELL = 0xcfcfcf
MEMORY = 0x9a9a9a
NEW_FLOP = 0xc51b7d
NEW_GATE = 0x2166ac
NEW_BUFFER = 0x1b7837
REMOVED = 0xe66101
FRAME = 0x303030
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB)")


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words == ["END", name]:
                    name = None
    return masters


def is_memory(master, masters):
    return masters[master]["class"] == "BLOCK"


# DEF
# Every component must have its master in the LEFs given, so that a LEF left off the command line stops the
# picture instead of dropping its cells. Taps and fill are then left out by their class.
def read_components(path, masters):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()
    die = [int(value) / units for value in corners]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"{path}: master {master} of {name} is in none of the LEF files")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place and masters[master]["class"] not in PHYSICAL_CLASSES:
            cells[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    return cells, die


# REGION
# The cells the change touched and every memory, with a margin, inside the die.
def region(cells, masters, margin, die):
    if not cells:
        sys.exit("no cells to draw")
    left = max(die[0], min(x for _, x, _ in cells) - margin)
    bottom = max(die[1], min(y for _, _, y in cells) - margin)
    right = min(die[2], max(x + masters[master]["size"][0] for master, x, _ in cells) + margin)
    top = min(die[3], max(y + masters[master]["size"][1] for master, _, y in cells) + margin)
    return left, bottom, right, top


# DRAWING
class Canvas:
    def __init__(self, bounds, masters, scale):
        self.left, self.bottom, self.right, self.top = bounds
        self.masters = masters
        self.scale = scale
        self.width = int((self.right - self.left) * scale)
        self.height = int((self.top - self.bottom) * scale)
        self.image = numpy.full((self.height, self.width), BACKGROUND, dtype=numpy.uint32)

    def draw(self, cell, colour, fill=True, grow=0):
        master, x, y = cell
        width, height = self.masters[master]["size"]
        self.box(x, y, x + width, y + height, colour, fill, grow)

    def box(self, left, bottom, right, top, colour, fill=True, grow=0):
        column_left = int((left - self.left) * self.scale)
        column_right = max(column_left + 1, int((right - self.left) * self.scale) - 1)
        row_top = int((self.top - top) * self.scale)
        row_bottom = max(row_top + 1, int((self.top - bottom) * self.scale) - 1)
        column_left, column_right = max(0, column_left - grow), min(self.width, column_right + grow)
        row_top, row_bottom = max(0, row_top - grow), min(self.height, row_bottom + grow)
        if column_left >= column_right or row_top >= row_bottom:
            return
        self.swatch(column_left, row_top, column_right, row_bottom, colour, fill)

    def swatch(self, column_left, row_top, column_right, row_bottom, colour, fill=True):
        image = self.image
        if fill:
            image[row_top:row_bottom, column_left:column_right] = colour
        else:
            image[row_top, column_left:column_right] = colour
            image[row_bottom - 1, column_left:column_right] = colour
            image[row_top:row_bottom, column_left] = colour
            image[row_top:row_bottom, column_right - 1] = colour

    # Entries run left to right under the region and wrap to a new line at the right edge.
    def legend(self, entries):
        lettering = Lettering()
        places = []
        column, row = 6, self.height + 12
        for colour, text, fill in entries:
            width = 16 + lettering.size(text)[0] + 14
            if column + width > self.width:
                column, row = 6, row + 18
            places.append((column, row))
            column += width
        band = numpy.full((row + 16 - self.height, self.width), BACKGROUND, dtype=numpy.uint32)
        self.image = numpy.vstack([self.image[:self.height], band])
        for (colour, text, fill), (column, row) in zip(entries, places):
            self.swatch(column, row - 5, column + 10, row + 5, colour, fill)
            lettering.paste(self.image, text, (column + 16 + lettering.size(text)[0] / 2, row))

    def save(self, path):
        image = self.image
        image[0, :] = image[self.height - 1, :] = FRAME
        image[:self.height, 0] = image[:self.height, -1] = FRAME
        write_png(image, path)


def read_change(scale):
    """Both layouts from the command line, the cells added and removed, the memories and a canvas that holds
    them all."""
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=scale, help="pixels per micron")
    parser.add_argument("--margin", type=float, default=4.0)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    start, die = read_components(args.start_def, masters)
    final, _ = read_components(args.final_def, masters)
    added = {name: cell for name, cell in final.items() if name not in start}
    removed = {name: cell for name, cell in start.items() if name not in final}
    memories = [cell for cell in final.values() if is_memory(cell[0], masters)]
    touched = list(added.values()) + list(removed.values())
    canvas = Canvas(region(touched + memories, masters, args.margin, die), masters, args.scale)
    return args, masters, start, final, added, removed, memories, canvas


def main():
    args, masters, start, final, added, removed, memories, canvas = read_change(4.0)

    for name, cell in final.items():
        if name not in added:
            canvas.draw(cell, MEMORY if is_memory(cell[0], masters) else OLD_CELL)
    for cell in removed.values():
        canvas.draw(cell, REMOVED, fill=False)
    for cell in added.values():
        master = cell[0]
        canvas.draw(cell, NEW_FLOP if FLOP.match(master) else NEW_BUFFER if BUFFER.match(master) else NEW_GATE)
    canvas.save(args.png_file)
    print("region %.1f to %.1f um by %.1f to %.1f um: %d cells added, %d removed, %d memories"
          % (canvas.left, canvas.right, canvas.bottom, canvas.top, len(added), len(removed), len(memories)))


if __name__ == "__main__":
    main()
