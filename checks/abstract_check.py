import argparse
import fnmatch
import os
import re
import sys

import verdicts
from verdicts import CannotRun, verdict

# Planned pin sides and layers
PIN_PLAN = [
    ("s_axis_pix_*", "west", "M4"),
    ("m_axis_rec_*", "east", "M4"),
    ("s_axil_*", "north", "M5"),
    ("clk_*", "south", "M5"),
    ("rst_*", "south", "M5"),
    ("scan_*", "south", "M5"),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"


def listed(names, limit=8):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# LEF
# Shapes other than rectangles, and any statement not known here, stop the check instead of being skipped.
class Macro:
    def __init__(self, name):
        self.name = name
        self.block_class = None
        self.foreign = None
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.words.append((word, number))
        self.index = 0

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def next(self):
        if self.index >= len(self.words):
            raise CannotRun(f"{self.path} ends inside a statement")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, text):
        line = self.words[max(self.index - 1, 0)][1] if self.words else 0
        raise CannotRun(f"{self.path} line {line}: {text}")

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"{text} is not a number")


def read_lef(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no LEF file {path}")
    tokens = Tokens(path)
    units = None
    macros = {}
    while tokens.peek() is not None:
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while (word := tokens.next()) != "END":
                words = tokens.statement()
                if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    tokens.fail(f"cannot read UNITS {word} {' '.join(words)}")
                units = int(tokens.number(words[1]))
            if tokens.next() != "UNITS":
                tokens.fail("UNITS not closed")
        elif word == "MACRO":
            macro = read_macro(tokens)
            macros[macro.name] = macro
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
        else:
            tokens.fail(f"cannot read {word}")
    if not macros:
        raise CannotRun(f"{path} defines no macro")
    return units, macros


def read_macro(tokens):
    macro = Macro(tokens.next())
    while True:
        word = tokens.next()
        if word == "CLASS":
            macro.block_class = " ".join(tokens.statement())
        elif word == "FOREIGN":
            macro.foreign = tokens.statement()
        elif word == "ORIGIN":
            words = tokens.statement()
            macro.origin = tuple(tokens.number(value) for value in words[:2])
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"cannot read SIZE {' '.join(words)}")
            macro.size = (tokens.number(words[0]), tokens.number(words[2]))
        elif word in ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
            tokens.statement()
        elif word == "PIN":
            pin = read_pin(tokens)
            if pin.name in macro.pins:
                tokens.fail(f"pin {pin.name} defined twice")
            macro.pins[pin.name] = pin
        elif word == "OBS":
            for layer, rect in read_geometry(tokens):
                macro.obstructions.setdefault(layer, []).append(rect)
        elif word == "END":
            if tokens.next() != macro.name:
                tokens.fail(f"macro {macro.name} not closed by its name")
            return macro
        else:
            tokens.fail(f"cannot read {word} in macro {macro.name}")


def read_pin(tokens):
    pin = Pin(tokens.next())
    while True:
        word = tokens.next()
        if word == "DIRECTION":
            pin.direction = tokens.statement()[0]
        elif word == "USE":
            pin.use = tokens.statement()[0]
        elif word in ("SHAPE", "PROPERTY", "MUSTJOIN", "NETEXPR", "TAPERRULE") or word.startswith("ANTENNA"):
            tokens.statement()
        elif word == "PORT":
            pin.shapes.extend(read_geometry(tokens))
        elif word == "END":
            if tokens.next() != pin.name:
                tokens.fail(f"pin {pin.name} not closed by its name")
            return pin
        else:
            tokens.fail(f"cannot read {word} in pin {pin.name}")


def read_geometry(tokens):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "LAYER":
            words = tokens.statement()
            if len(words) != 1:
                tokens.fail(f"cannot read LAYER {' '.join(words)}")
            layer = words[0]
        elif word == "RECT":
            words = tokens.statement()
            if len(words) != 4 or layer is None:
                tokens.fail(f"cannot read RECT {' '.join(words)}")
            x1, y1, x2, y2 = (tokens.number(value) for value in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "CLASS":
            tokens.statement()
        elif word == "END":
            return shapes
        else:
            tokens.fail(f"cannot read {word} in a port or obstruction")


def on_grid(value, units):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise CannotRun(f"{value} um is off the {1 / units} um grid")
    return round(scaled)


def grid_rect(rect, units):
    return tuple(on_grid(value, units) for value in rect)


def side_of(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = [side for side, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                        ("north", y2 >= height)) if touches]
    if len(sides) == 1:
        return sides[0]
    return "inside" if not sides else "corner"


def planned(name):
    for pattern, side, layer in PIN_PLAN:
        if fnmatch.fnmatchcase(name, pattern):
            return side, layer
    return None


def the_macro(macros, name):
    if name not in macros:
        raise CannotRun(f"no macro {name} in the LEF, only {listed(macros)}")
    macro = macros[name]
    if macro.size is None:
        raise CannotRun(f"macro {name} has no SIZE")
    return macro


# DEF HEADER AND PINS
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF file {path}")
    units = None
    die = None
    design = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(points) != 4:
                    raise CannotRun(f"the die area is no rectangle: {line.strip()}")
                die = (min(points[0], points[2]), min(points[1], points[3]), max(points[0], points[2]),
                       max(points[1], points[3]))
            elif words[:1] == ["PINS"]:
                body = []
                for line in layout:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    body.append(line)
                else:
                    raise CannotRun("PINS section not closed")
                pins = read_def_pins(" ".join(body))
                if len(pins) != int(words[1]):
                    raise CannotRun(f"{len(pins)} pins read, {words[1]} declared")
                break
        else:
            raise CannotRun(f"no PINS section in {path}")
    if units is None or die is None or design is None:
        raise CannotRun(f"no DESIGN, UNITS or DIEAREA before the pins in {path}")
    return design, units, die, pins


def read_def_pins(text):
    pins = {}
    for statement in text.replace(";", " ; ").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CannotRun(f"cannot read pin {' '.join(words[:6])}")
        pin = DefPin(words[1])
        clauses = []
        for word in words[2:]:
            if word == "+":
                clauses.append([])
            elif clauses:
                clauses[-1].append(word)
            else:
                raise CannotRun(f"cannot read pin {pin.name} at {word}")
        pending = []
        for clause in clauses:
            key = clause[0] if clause else ""
            if key == "NET":
                pin.net = clause[1]
            elif key == "DIRECTION":
                pin.direction = clause[1]
            elif key == "USE":
                pin.use = clause[1]
            elif key in ("SPECIAL", "PORT"):
                if pending:
                    raise CannotRun(f"pin {pin.name} has shapes without a place")
            elif key == "LAYER":
                numbers = [word for word in clause[2:] if word not in ("(", ")")]
                if len(numbers) != 4 or not all(re.fullmatch(r"-?\d+", number) for number in numbers):
                    raise CannotRun(f"cannot read pin {pin.name}: + {' '.join(clause)}")
                pending.append((clause[1], tuple(int(number) for number in numbers)))
            elif key in ("FIXED", "PLACED", "COVER"):
                numbers = [word for word in clause[1:] if word not in ("(", ")")]
                if len(numbers) != 3 or numbers[2] not in ORIENTATIONS:
                    raise CannotRun(f"cannot read pin {pin.name}: + {' '.join(clause)}")
                x, y = int(numbers[0]), int(numbers[1])
                turn = ORIENTATIONS[numbers[2]]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [turn(x1, y1), turn(x2, y2)]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                pending = []
            else:
                raise CannotRun(f"cannot read pin {pin.name}: + {' '.join(clause)}")
        if pending:
            raise CannotRun(f"pin {pin.name} has shapes without a place")
        pins[pin.name] = pin
    return pins


# LAYOUT SHAPES
# The block's own port shapes are left out of the extents, but the pins of the cells inside count.
def layout_shapes(def_path, lef_files, units):
    import klayout.db as db

    for lef in lef_files:
        if not os.path.isfile(lef):
            raise CannotRun(f"no LEF file {lef}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 1.0 / units
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1  # cells from their LEF, else they come in empty
    config.produce_obstructions = True
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Labels and the outline are read only to keep the reader from warning about them; both are skipped below.
    config.produce_labels = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_inst_names = False
    config.produce_net_names = True
    config.net_property_name = "net"
    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as problem:
        raise CannotRun(f"KLayout cannot read {def_path}: {problem}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{len(tops)} top cells in the layout read from {def_path}")
    top = tops[0]
    hollow = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
    if hollow:
        raise CannotRun(f"no LEF geometry for {listed(hollow)}")

    # cell extents by layer
    placements = {}
    for instance in top.each_inst():
        placements.setdefault(instance.cell_index, []).append(instance.trans)
    extents = {}
    straps = {}
    for index in layout.layer_indexes():
        base, _, purpose = layout.get_info(index).name.partition(".")
        if purpose == "LABEL" or base == "OUTLINE":
            continue
        if purpose == "PIN":
            box = db.Box()
            for cell_index, transforms in placements.items():
                inner = layout.cell(cell_index).bbox_per_layer(index)
                if not inner.empty():
                    for transform in transforms:
                        box += inner.transformed(transform)
        else:
            box = top.bbox_per_layer(index)
        if not box.empty():
            extents[base] = extents.get(base, db.Box()) + box
        if base == SUPPLY_LAYER and purpose == "":
            for shape in top.shapes(index).each():
                strap = shape.bbox()
                net = str(shape.property("net"))
                straps.setdefault(net, []).append((strap.left, strap.bottom, strap.right, strap.top))
    return {layer: (box.left, box.bottom, box.right, box.top) for layer, box in extents.items()}, straps


def uncovered(rect, cover):
    import klayout.db as db

    left = db.Region(db.Box(*rect))
    for piece in cover:
        left -= db.Region(db.Box(*piece))
    return left.area()


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# LAYER STACK
def layer_stack(tech_lef):
    with open(tech_lef) as text:
        found = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text.read(), re.M)
    if not found:
        raise CannotRun(f"no layer in {tech_lef}")
    return found


# CHECKS
def check_outline(macro, units, die):
    width, height = (on_grid(value, units) for value in macro.size)
    origin = tuple(on_grid(value, units) for value in macro.origin)
    foreign = macro.foreign or []
    foreign_origin = tuple(on_grid(float(value), units) for value in foreign[1:3]) if len(foreign) >= 3 else (0, 0)
    ok = (die == (0, 0, width, height) and origin == (0, 0) and foreign_origin == (0, 0)
          and (macro.block_class or "").startswith("BLOCK"))
    size = f"{microns(macro.size[0])} x {microns(macro.size[1])} um"
    corner = f"{microns(macro.origin[0])} {microns(macro.origin[1])}"
    verdict("outline", ok, f"LEF CLASS {macro.block_class}, SIZE {size}, origin {corner}, DEF DIEAREA "
            + " ".join(microns(value / units) for value in die))
    return width, height


def shown(shapes, units):
    text = ", ".join(f"{layer} " + " ".join(microns(value / units) for value in rect) for layer, rect in shapes)
    return text or "none"


def check_pins(macro, units, def_pins, width, height):
    signal_ports = {name: pin for name, pin in def_pins.items() if pin.use not in ("POWER", "GROUND")}
    lef_signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = set(signal_ports) - set(lef_signals)
    extra = set(lef_signals) - set(signal_ports)
    text = f"{len(signal_ports)} signal ports in the DEF, {len(lef_signals)} in the LEF"
    if missing:
        text += f", missing from the LEF: {listed(missing)}"
    if extra:
        text += f", not in the DEF: {listed(extra)}"
    verdict("pins", not missing and not extra and bool(signal_ports), text)

    # direction and use
    common = sorted(set(signal_ports) & set(lef_signals))
    kind = lambda pin: f"{pin.direction} {pin.use}"
    wrong = [f"{name} {kind(lef_signals[name])}, DEF {kind(signal_ports[name])}" for name in common
             if kind(lef_signals[name]) != kind(signal_ports[name])]
    verdict("direction", not wrong, f"{len(common) - len(wrong)} of {len(common)} with the DEF's direction and use"
            + (f": {'; '.join(wrong[:8])}" if wrong else ""))

    # layer and rectangle
    wrong = []
    for name in common:
        lef_shapes = sorted((layer, grid_rect(rect, units)) for layer, rect in lef_signals[name].shapes)
        def_shapes = sorted(signal_ports[name].shapes)
        if lef_shapes != def_shapes:
            wrong.append(f"{name} LEF {shown(lef_shapes, units)}, DEF {shown(def_shapes, units)}")
    verdict("shapes", not wrong, f"{len(common) - len(wrong)} of {len(common)} with the DEF's layer and rectangle"
            + (f": {'; '.join(wrong[:8])}" if wrong else ""))

    # planned side and layer
    wrong = []
    tally = {}
    for name in sorted(lef_signals):
        plan = planned(name)
        shapes = lef_signals[name].shapes
        if plan is None:
            wrong.append(f"{name} belongs to no interface")
            continue
        if not shapes:
            wrong.append(f"{name} has no shape")
            continue
        for layer, rect in shapes:
            side = side_of(grid_rect(rect, units), width, height)
            if side != plan[0]:
                wrong.append(f"{name} on the {side} side, not {plan[0]}")
            elif layer != plan[1]:
                wrong.append(f"{name} on {layer}, not {plan[1]}")
            else:
                tally[(side, layer)] = tally.get((side, layer), 0) + 1
    order = ["west", "east", "north", "south"]
    summary = ", ".join(f"{count} {side} {layer}" for (side, layer), count
                        in sorted(tally.items(), key=lambda item: (order.index(item[0][0]), item[0][1])))
    verdict("sides", not wrong, f"{summary}" + (f"; off the plan: {'; '.join(wrong[:8])}" if wrong else ""))


def check_obstructions(macro, units, extents, stack, width, height):
    obstructions = {layer: [grid_rect(rect, units) for rect in rects] for layer, rects in macro.obstructions.items()}
    outside = [layer for layer, rects in obstructions.items()
               if not all(contains((0, 0, width, height), rect) for rect in rects)]
    verdict("obstruction", not outside, f"OBS on {len(obstructions)} layers ({' '.join(sorted(obstructions))}) "
            + (f"reach outside the outline on {' '.join(outside)}" if outside else "inside the outline"))

    types = dict(stack)
    order = [name for name, _ in stack]
    unknown = [layer for layer in extents if layer not in types]
    if unknown:
        raise CannotRun(f"layers {listed(unknown)} are not in the technology LEF")
    for layer in order:
        if layer not in extents:
            continue
        box = extents[layer]
        extent = " ".join(microns(value / units) for value in box)
        if types[layer] == "CUT":
            # A cut is blocked by the metals it joins, since a via needs both of them.
            position = order.index(layer)
            below = next((name for name in reversed(order[:position]) if types[name] == "ROUTING"), None)
            above = next((name for name in order[position + 1:] if types[name] == "ROUTING"), None)
            metals = [name for name in (below, above) if name]
            open_area = [uncovered(box, obstructions.get(metal, [])) for metal in metals]
            own = layer in obstructions and not uncovered(box, obstructions[layer])
            ok = (len(metals) == 2 and not any(open_area)) or own
            verdict("obstruction", ok, f"{layer} shapes within {extent} under the {' and '.join(metals)} obstructions"
                    + ("" if ok else f", {microns(max(open_area) / units / units)} um2 open"))
        else:
            open_area = uncovered(box, obstructions.get(layer, []))
            ok = layer in obstructions and not open_area
            verdict("obstruction", ok, f"{layer} shapes within {extent}"
                    + (" covered" if ok else f", {microns(open_area / units / units)} um2 outside the LEF OBS"
                       if layer in obstructions else ", no LEF OBS on this layer"))


def check_supplies(macro, units, def_pins, straps):
    lef_supplies = sorted(name for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND"))
    def_supplies = sorted(name for name, pin in def_pins.items() if pin.use in ("POWER", "GROUND"))
    verdict("supply", lef_supplies == def_supplies == sorted(SUPPLY_PINS),
            f"supply pins {' '.join(lef_supplies) or 'none'} in the LEF, {' '.join(def_supplies) or 'none'} in the DEF")
    for name, use in SUPPLY_PINS.items():
        pin = macro.pins.get(name)
        if pin is None:
            verdict("supply", False, f"no pin {name} in the LEF")
            continue
        rects = [grid_rect(rect, units) for layer, rect in pin.shapes]
        layers = sorted({layer for layer, _ in pin.shapes})
        def_pin = def_pins.get(name)
        def_rects = sorted(rect for layer, rect in def_pin.shapes) if def_pin else []
        def_layers = sorted({layer for layer, _ in def_pin.shapes}) if def_pin else []
        net_straps = straps.get(name, [])
        unsupported = [rect for rect in rects if not any(contains(strap, rect) for strap in net_straps)]
        bare = [strap for strap in net_straps if uncovered(strap, rects)]
        centres = sorted((strap[0] + strap[2]) / 2 / units for strap in net_straps)
        same_direction = def_pin is not None and pin.direction == def_pin.direction
        ok = (pin.use == use and same_direction and layers == [SUPPLY_LAYER] and def_layers == [SUPPLY_LAYER]
              and sorted(rects) == def_rects and bool(net_straps) and not unsupported and not bare)
        text = (f"{name} {pin.direction} {pin.use}{'' if same_direction else ', not the DEF direction'}, "
                f"{len(rects)} shapes on {' '.join(layers) or 'no layer'} "
                f"({len(def_rects)} in the DEF pin{'' if sorted(rects) == def_rects else ', not the same'}), "
                f"{len(net_straps)} DEF {SUPPLY_LAYER} straps at x = {', '.join(microns(x) for x in centres)} um")
        if unsupported:
            text += f", {len(unsupported)} shapes off the straps"
        if bare:
            text += f", {len(bare)} straps not covered by the pin"
        verdict("supply", ok, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="standard cells and memories")
    options = parser.parse_args()
    try:
        lef_units, macros = read_lef(options.lef)
        design, units, die, def_pins = read_def(options.def_file)
        macro = the_macro(macros, design)
        if lef_units is None:
            raise CannotRun(f"no UNITS in {options.lef}")
        width, height = check_outline(macro, units, die)
        check_pins(macro, units, def_pins, width, height)
        extents, straps = layout_shapes(options.def_file, [options.tech_lef] + options.cell_lefs, units)
        check_obstructions(macro, units, extents, layer_stack(options.tech_lef), width, height)
        check_supplies(macro, units, def_pins, straps)
    except (CannotRun, OSError, UnicodeDecodeError, ValueError, IndexError) as problem:
        verdict("abstract", False, f"cannot run: {problem}")
    print("ABSTRACT CHECK FAIL" if verdicts.failures else "ABSTRACT CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
