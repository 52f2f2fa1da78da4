import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import verdicts
from abstract_check import listed, microns, on_grid, read_lef, the_macro
from verdicts import CannotRun, verdict


# LAYER MAP
def layer_map(technology):
    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        raise CannotRun(f"cannot read {technology}: {problem}")
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise CannotRun(f"no LEF/DEF layer map in {technology}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def layer_index(layout, mapping, name):
    if name not in mapping:
        raise CannotRun(f"the kit's layer map has no {name}")
    return layout.layer(*mapping[name])


# KIT
# A kit memory is a CLASS BLOCK macro of the kit's LEF. When no GDS of the kit has it either, an empty cell
# of that name is a black box and not a lost layout.
def kit_blocks(kit):
    blocks = set()
    for path in sorted(glob.glob(os.path.join(kit, "**", "*.lef"), recursive=True)):
        macro = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return blocks


def kit_layouts(kit):
    paths = sorted(path for pattern in ("*.gds", "*.gds.gz", "*.gds2", "*.gdsii", "*.oas")
                   for path in glob.glob(os.path.join(kit, "**", pattern), recursive=True))
    names = set()
    for path in paths:
        library = db.Layout()
        try:
            library.read(path)
        except RuntimeError as problem:
            raise CannotRun(f"cannot read the kit's {path}: {problem}")
        names.update(cell.name for cell in library.each_cell() if not cell.is_empty())
    return paths, names


# GDS
def read_gds(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        raise CannotRun(f"KLayout cannot read {path}: {problem}")
    return layout


def check_top(layout, top_name):
    tops = [cell.name for cell in layout.top_cells()]
    verdict("top", tops == [top_name], f"top cells: {listed(tops) or 'none'}, expected {top_name} alone")
    if top_name not in tops:
        raise CannotRun(f"no top cell {top_name}")
    return layout.cell(top_name)


def check_outline(layout, top, mapping, macro, grid):
    boxes = [shape.bbox() for shape in top.shapes(layer_index(layout, mapping, "DIEAREA")).each()]
    width, height = (on_grid(value, grid) for value in macro.size)
    found = " ".join(f"{microns(box.width() / grid)} x {microns(box.height() / grid)} um at "
                     f"{microns(box.left / grid)} {microns(box.bottom / grid)}" for box in boxes) or "none"
    verdict("outline", [(box.left, box.bottom, box.right, box.top) for box in boxes] == [(0, 0, width, height)],
            f"die area {found}, LEF SIZE {microns(macro.size[0])} x {microns(macro.size[1])} um")


def check_cells(layout, top, kit):
    hierarchy = [top] + [layout.cell(index) for index in sorted(top.called_cells())]
    empty = [cell for cell in hierarchy if cell.is_empty()]
    blocks = kit_blocks(kit)
    paths, drawn = kit_layouts(kit)
    bad = []
    for cell in sorted(empty, key=lambda cell: cell.name):
        placed = sum(1 for _ in cell.each_parent_inst())
        state = "referenced but not defined in the GDS" if cell.is_ghost_cell() else "defined with no shape or child"
        if cell.name in blocks and cell.name not in drawn:
            verdict("black-box", True, f"{cell.name} has no layout in this GDS ({placed} placed, {state}) and none in "
                    f"the kit's {len(paths)} GDS files. Memory black box: the top must merge the memory's own GDS")
        elif cell.name in drawn:
            bad.append(f"{cell.name} is empty ({placed} placed, {state}) although the kit's GDS has its layout")
        else:
            bad.append(f"{cell.name} is empty ({placed} placed, {state}) and is no memory of the kit")
    verdict("cells", not bad, f"{len(hierarchy)} cells in the hierarchy of {top.name}, {len(empty)} empty"
            + (f": {'; '.join(bad[:8])}" if bad else ", all of them memory black boxes" if empty else ""))


def check_pins(layout, top, mapping, macro, grid):
    shapes = {}
    for pin in macro.pins.values():
        for layer, rect in pin.shapes:
            shapes.setdefault(layer, set()).add((pin.name, tuple(on_grid(value, grid) for value in rect)))

    # PIN SHAPES
    wrong = []
    count = 0
    for layer, expected in sorted(shapes.items()):
        index = layer_index(layout, mapping, f"{layer}.PIN")
        found = {(box.left, box.bottom, box.right, box.top)
                 for box in (shape.bbox() for shape in top.shapes(index).each())}
        wanted = {rect for _, rect in expected}
        for name, rect in sorted(expected):
            if rect not in found:
                wrong.append(f"{name} has no {layer} pin shape at " + " ".join(microns(value / grid) for value in rect))
        for rect in sorted(found - wanted):
            place = " ".join(microns(value / grid) for value in rect)
            wrong.append(f"{layer} pin shape at {place} belongs to no pin")
        count += len(expected)
    verdict("pin-shapes", not wrong, f"{count - len(wrong)} of {count} LEF pin shapes drawn on their pin layer"
            + (f": {'; '.join(wrong[:8])}" if wrong else ""))

    # LABELS
    labels = {}
    elsewhere = {}
    for purpose in sorted(name for name in mapping if name.endswith((".LABEL", ".PIN"))):
        layer = purpose.split(".")[0]
        for shape in top.shapes(layer_index(layout, mapping, purpose)).each(db.Shapes.STexts):
            text = shape.text
            if layer in shapes:
                labels.setdefault(text.string, []).append((layer, text.x, text.y))
            else:
                elsewhere[layer] = elsewhere.get(layer, 0) + 1
    missing = []
    misplaced = []
    for pin in sorted(macro.pins.values(), key=lambda pin: pin.name):
        found = labels.get(pin.name, [])
        if not found:
            missing.append(f"{pin.name} has no label")
            continue
        for layer, x, y in found:
            inside = any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                         for name, rect in shapes.get(layer, ()) if name == pin.name)
            if not inside:
                place = f"{microns(x / grid)} {microns(y / grid)}"
                misplaced.append(f"{pin.name} label on {layer} at {place} is off its pin")
    wrong = missing + misplaced
    signals = sum(1 for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND"))
    verdict("labels", not wrong, f"{len(macro.pins) - len(missing)} of {len(macro.pins)} LEF pins labelled "
            f"({signals} signal, {len(macro.pins) - signals} supply), every label on its pin's layer and shape"
            if not wrong else f"{len(macro.pins) - len(missing)} of {len(macro.pins)} LEF pins labelled: "
            + "; ".join(wrong[:8]))

    # STRAY LABELS
    stray = sorted(name for name in labels if name not in macro.pins)
    total = sum(len(found) for found in labels.values()) + sum(elsewhere.values())
    others = ", ".join(f"{count} on {layer}" for layer, count in sorted(elsewhere.items()))
    verdict("label-names", not stray and not elsewhere, f"{total} texts on the pin and label layers of {top.name}"
            + (f", naming no LEF pin: {listed(stray)}" if stray else "")
            + (f", on layers with no LEF pin: {others}" if others else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract the labels are held to")
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology with its layer map")
    parser.add_argument("--kit", required=True, help="the kit's folder, searched for memory LEF and GDS")
    options = parser.parse_args()
    try:
        _, macros = read_lef(options.lef)
        macro = the_macro(macros, options.top)
        mapping = layer_map(options.technology)
        layout = read_gds(options.gds)
        grid = round(1 / layout.dbu)
        top = check_top(layout, options.top)
        check_outline(layout, top, mapping, macro, grid)
        check_cells(layout, top, options.kit)
        check_pins(layout, top, mapping, macro, grid)
    except (CannotRun, OSError, UnicodeDecodeError, ValueError, IndexError) as problem:
        verdict("gds", False, f"cannot run: {problem}")
    print("GDS CHECK FAIL" if verdicts.failures else "GDS CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
