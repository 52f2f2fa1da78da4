import argparse
import collections
import re
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# UNITS AND COLOURS
UNIT_NAMES = {
    "u_pix": "pixel input",
    "u_ds": "downscaler",
    "u_hist": "histogram engine",
    "u_search": "search engine",
    "u_class": "classifier",
    "u_gop": "GOP restructurer",
    "u_ctrl": "frame control",
    "u_cfg": "register file",
}
UNIT_COLOURS = {
    "u_pix": 0xb2182b,
    "u_ds": 0xe66101,
    "u_hist": 0xc7a000,
    "u_search": 0x2166ac,
    "u_class": 0x1b7837,
    "u_gop": 0x35978f,
    "u_ctrl": 0x762a83,
    "u_cfg": 0xc51b7d,
}
MEMORY_CONTENTS = {
    "u_thumb": "thumbnail",
    "u_hist": "histograms",
    "u_colsum": "box sums",
    "u_records": "record ring",
}
SIDE_GROUPS = [
    ("s_axis_pix_", "pixel stream in"),
    ("m_axis_rec_", "records out"),
    ("s_axil_", "AXI4-Lite"),
    ("clk_", "clocks"),
    ("rst_", "resets"),
    ("scan_", "scan"),
]
BUFFER_PATTERN = re.compile(r"^(hold|rebuffer|load_slew|input|output|clkbuf|clkbal|scan_en_tree)")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|TAP|PHY)")
UNIT_PATTERN = re.compile(r"^\\?(u_[a-z]+)[._]")

BACKGROUND = 0xffffff
PHYSICAL = 0xe4e4e4
BUFFER = 0x7f7f7f
MEMORY_FILL = 0xf3efe0
MEMORY_EDGE = 0x303030
STRAP = 0xb8b8b8
OUTLINE = 0x505050
PIN = 0x000000
TEXT = 0x000000

# Logic without a unit name fans out across a few cells only, so nets wider than this (clocks,
# resets, scan enable, enables of whole register banks) carry no vote.
VOTE_FANOUT = 16


def fail(message):
    print(f"layout picture: {message}", file=sys.stderr)
    sys.exit(1)


def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    return sum(round(value + (255 - value) * share) << shift for value, shift in zip(channels, (16, 8, 0)))


# SETTINGS
def read_regions(path):
    regions = {}
    supply_layer = None
    with open(path) as settings:
        for line in settings:
            match = re.match(r"set region_units\((\w+)\) \{([^}]*)\}", line)
            if match:
                regions[match.group(1)] = match.group(2).split()
            match = re.match(r"set supply_pin_layer (\S+)", line)
            if match:
                supply_layer = match.group(1)
    if not regions or supply_layer is None:
        fail(f"no region_units or supply_pin_layer in {path}")
    for units in regions.values():
        for unit in units:
            if unit not in UNIT_COLOURS:
                fail(f"unit {unit} of the settings has no colour")
    return regions, supply_layer


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


# DEF
def read_def(path):
    design = {"components": [], "pins": [], "straps": [], "nets": [], "die": None, "dbu": None, "end": False}
    section = None
    statement = ""
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                section = None
                design["end"] = words[1] == "DESIGN"
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                continue

            if section == "COMPONENTS":
                statement += line
                if ";" in line:
                    design["components"].append(parse_component(statement))
                    statement = ""
            elif section == "PINS":
                statement += line
                if line.rstrip().endswith(";"):
                    pin = parse_pin(statement)
                    if pin:
                        design["pins"].append(pin)
                    statement = ""
            elif section == "SPECIALNETS":
                design["straps"].extend(parse_straps(line))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    design["nets"].append(net)
                elif words[0] != "(" or net is None:
                    net = None
                    continue
                connections = line.split(" + ", 1)[0]
                net.extend(name for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
                if " + " in line or line.rstrip().endswith(";"):
                    net = None
    if not design["end"]:
        fail(f"{path} ends before END DESIGN")
    for part in ("die", "dbu", "components", "pins", "nets"):
        if not design[part]:
            fail(f"{path} has no {part}")
    return design


def parse_component(statement):
    words = statement.split()
    name, master = words[1], words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            return {"name": name, "master": master, "x": int(words[at + 2]), "y": int(words[at + 3]),
                    "orient": words[at + 5]}
    return {"name": name, "master": master, "x": None, "y": None, "orient": None}


def parse_pin(statement):
    words = statement.split()
    if "SPECIAL" in words or "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            return {"name": words[1], "x": int(words[at + 2]), "y": int(words[at + 3])}
    fail(f"pin {words[1]} is not placed")


def parse_straps(line):
    straps = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) [^()]*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return straps


# CELL UNITS
def classify(design, masters, units):
    kinds = {}
    for component in design["components"]:
        name, master = component["name"], component["master"]
        if master not in masters or masters[master]["size"] is None:
            fail(f"master {master} of {name} is in none of the LEF files")
        if component["x"] is None:
            fail(f"{name} is not placed")
        match = UNIT_PATTERN.match(name)
        if masters[master]["block"]:
            kinds[name] = ("memory", None)
        elif PHYSICAL_PATTERN.match(name):
            kinds[name] = ("physical", None)
        elif BUFFER_PATTERN.match(name):
            kinds[name] = ("buffer", None)
        elif match and match.group(1) in units:
            kinds[name] = ("register", match.group(1))
        else:
            kinds[name] = ("logic", None)
    return kinds


# Logic without a unit name takes the unit most of its neighbours belong to, one ring of cells a pass.
def infer_logic(design, kinds, units):
    neighbours = collections.defaultdict(list)
    for net in design["nets"]:
        cells = [name for name in net if name in kinds]
        if len(cells) > VOTE_FANOUT + 1:
            continue
        for name in cells:
            if kinds[name][0] == "logic":
                neighbours[name].extend(other for other in cells if other != name)

    order = {unit: index for index, unit in enumerate(units)}
    labels = {name: unit for name, (kind, unit) in kinds.items() if kind == "register"}
    pending = sorted(name for name, (kind, unit) in kinds.items() if kind == "logic")
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        if not found:
            break
        labels.update(found)
        pending = [name for name in pending if name not in found]
    for name, unit in labels.items():
        if kinds[name][0] == "logic":
            kinds[name] = ("logic", unit)


# TEXT
# Labels are rendered one by one in the viewer's bitmap font and pasted, because that font has no
# rotated form and the narrow memories need vertical labels.
class Lettering:
    def __init__(self):
        self.cache = {}
        rows = numpy.nonzero(self.render("Mgjy|(").any(axis=1))[0]
        self.line = slice(rows.min(), rows.max() + 1)

    def render(self, text):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("LABEL")
        cell.shapes(layout.layer(1, 0)).insert(db.Text(text, db.Trans(db.Vector(0, 0))))
        cell.shapes(layout.layer(2, 0)).insert(db.Box(-1000, -1000, 0, 0))
        view = lay.LayoutView()
        view.show_layout(layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                           ("default-font-size", "0"), ("text-color", "#000000")):
            view.set_config(key, value)
        for source, colour in (("1/0@1", 0), ("2/0@1", BACKGROUND)):
            properties = lay.LayerPropertiesNode()
            properties.source = source
            properties.fill_color = properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        # The viewer drops text below about 2 pixels a micron, so labels are drawn at 4.
        width = 12 * len(text) + 20
        pixels = view.get_pixels_with_options(width, 40, 1, 1, 1, db.DBox(-0.5, -5, (width - 2) / 4, 5))
        dark = pixels_array(pixels) != BACKGROUND
        dark[:, :2] = False
        return dark

    def mask(self, text):
        if text not in self.cache:
            dark = self.render(text)[self.line]
            columns = numpy.nonzero(dark.any(axis=0))[0]
            if len(columns) == 0:
                fail(f"label {text!r} rendered empty")
            self.cache[text] = dark[:, columns.min():columns.max() + 1]
        return self.cache[text]

    def size(self, text):
        height, width = self.mask(text).shape
        return width, height

    def paste(self, image, text, centre, rotated=False, halo=0):
        mask = self.mask(text)
        if rotated:
            mask = numpy.rot90(mask)
        height, width = mask.shape
        left = int(round(centre[0] - width / 2))
        top = int(round(centre[1] - height / 2))
        if left < 0 or top < 0 or left + width > image.shape[1] or top + height > image.shape[0]:
            fail(f"label {text!r} falls outside the picture")
        if halo:
            image[top - halo:top + height + halo, left - halo:left + width + halo] = BACKGROUND
        image[top:top + height, left:left + width][mask] = TEXT


def pixels_array(pixels):
    return numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[2:].reshape(pixels.height(),
                                                                              pixels.width()).copy() & 0xffffff


# PNG
def write_png(image, path):
    colours, indices = numpy.unique(image, return_inverse=True)
    if len(colours) > 256:
        fail(f"{len(colours)} colours do not fit a palette")
    height, width = image.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = indices.reshape(height, width)
    palette = b"".join(int(colour).to_bytes(3, "big") for colour in colours)

    def chunk(kind, data):
        return (len(data).to_bytes(4, "big") + kind + data
                + (zlib.crc32(kind + data) & 0xffffffff).to_bytes(4, "big"))

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 3, 0, 0, 0])
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                  + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


# PICTURE
class Picture:
    def __init__(self, die, width, margins):
        west, east, north, south = margins
        self.scale = (width - west - east) / (die[2] - die[0])
        self.width = width
        self.height = int(round(north + (die[3] - die[1]) * self.scale + south))
        self.left = die[0] - west / self.scale
        self.top = die[3] + north / self.scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.layers = []

    def layer(self, colour, frame=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((len(self.layers) + 1, colour, colour if frame is None else frame))
        return self.cell.shapes(index)

    def point(self, x, y):
        return ((x - self.left) * self.scale, (self.top - y) * self.scale)

    def micron(self, column, row):
        return (self.left + column / self.scale, self.top - row / self.scale)

    def box(self, shapes, left, bottom, right, top):
        shapes.insert(db.DBox(left, bottom, right, top))

    def outline(self, shapes, left, bottom, right, top):
        line = 1 / self.scale
        for box in ((left, bottom, left + line, top), (right - line, bottom, right, top),
                    (left, bottom, right, bottom + line), (left, top - line, right, top)):
            shapes.insert(db.DBox(*box))

    def pixel_box(self, shapes, left, top, right, bottom):
        x1, y1 = self.micron(left, top)
        x2, y2 = self.micron(right, bottom)
        shapes.insert(db.DBox(x1, y2, x2, y1))

    def render(self):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        for number, fill, frame in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        bottom = self.top - self.height / self.scale
        right = self.left + self.width / self.scale
        pixels = view.get_pixels_with_options(self.width, self.height, 1, 1, 1,
                                              db.DBox(self.left, bottom, right, self.top))
        return pixels_array(pixels)


def cell_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    left, bottom = component["x"] / dbu, component["y"] / dbu
    return left, bottom, left + width, bottom + height


def pin_side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def side_label(names):
    groups = []
    for name in names:
        group = next((text for prefix, text in SIDE_GROUPS if name.startswith(prefix)), None)
        if group is None:
            fail(f"pin {name} belongs to no pin group")
        if group not in groups:
            groups.append(group)
    return ", ".join(sorted(groups, key=[text for prefix, text in SIDE_GROUPS].index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--wrapper", default="", help="instance path that holds the units, such as u_scd.")
    args = parser.parse_args()

    try:
        regions, supply_layer = read_regions(args.settings)
        masters = read_masters(args.lef)
        design = read_def(args.def_file)
    except OSError as error:
        fail(error)
    if args.wrapper:
        inner = lambda name: name[len(args.wrapper):] if name.startswith(args.wrapper) else name
        for component in design["components"]:
            component["name"] = inner(component["name"])
        design["nets"] = [[inner(name) for name in net] for net in design["nets"]]
    units = [unit for region in regions.values() for unit in region]
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    kinds = classify(design, masters, units)
    infer_logic(design, kinds, units)

    # FRAME
    legend_height = 112
    margins = (30, 30, 26, 26 + legend_height)
    picture = Picture(die, args.width, margins)
    lettering = Lettering()
    pixel = 1 / picture.scale

    # CELLS
    physical = picture.layer(PHYSICAL)
    buffers = picture.layer(BUFFER)
    logic = {unit: picture.layer(tint(UNIT_COLOURS[unit], 0.55)) for unit in units}
    registers = {unit: picture.layer(UNIT_COLOURS[unit]) for unit in units}
    counts = collections.Counter()
    memories = []
    for component in design["components"]:
        kind, unit = kinds[component["name"]]
        counts[kind if unit or kind != "logic" else "unassigned"] += 1
        box = cell_box(component, masters, dbu)
        if kind == "memory":
            memories.append((component["name"], box))
        elif kind == "physical":
            picture.box(physical, *box)
        elif kind == "register":
            picture.box(registers[unit], *box)
        elif kind == "logic" and unit:
            picture.box(logic[unit], *box)
        else:
            picture.box(buffers, *box)

    # SUPPLY STRAPS
    straps = picture.layer(STRAP)
    for layer, width, x1, y1, x2, y2 in design["straps"]:
        if layer == supply_layer:
            half = width / 2 / dbu
            x1, y1, x2, y2 = (value / dbu for value in (x1, y1, x2, y2))
            if x1 == x2:
                picture.outline(straps, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                picture.outline(straps, min(x1, x2), y1 - half, max(x1, x2), y1 + half)

    # MEMORIES AND OUTLINE
    memory_shapes = picture.layer(MEMORY_FILL, MEMORY_EDGE)
    for name, box in memories:
        picture.box(memory_shapes, *box)
    outline = picture.layer(OUTLINE)
    picture.outline(outline, *die)

    # PINS
    pins = picture.layer(PIN)
    sides = collections.defaultdict(list)
    tick = 6 * pixel
    for pin in design["pins"]:
        x, y = pin["x"] / dbu, pin["y"] / dbu
        side = pin_side(x, y, die)
        sides[side].append((pin["name"], x, y))
        if side == "west":
            picture.box(pins, die[0] - tick, y - pixel / 2, die[0], y + pixel / 2)
        elif side == "east":
            picture.box(pins, die[2], y - pixel / 2, die[2] + tick, y + pixel / 2)
        elif side == "south":
            picture.box(pins, x - pixel / 2, die[1] - tick, x + pixel / 2, die[1])
        else:
            picture.box(pins, x - pixel / 2, die[3], x + pixel / 2, die[3] + tick)

    # SEARCH CHANNEL
    thumbnails = sorted(box for name, box in memories if name.startswith("u_thumb"))
    west_stack = [box for box in thumbnails if box[0] == thumbnails[0][0]]
    east_side = [box for box in thumbnails if box[0] > thumbnails[0][0]]
    if not west_stack or not east_side:
        fail("no search channel between thumbnail memories")
    channel = (max(box[2] for box in west_stack), min(box[0] for box in east_side))
    channel_y = (die[1] + die[3]) / 2
    arrows = picture.layer(TEXT)
    picture.box(arrows, channel[0], channel_y - pixel / 2, channel[1], channel_y + pixel / 2)
    for end, direction in ((channel[0], 1), (channel[1], -1)):
        head = [db.DPoint(end, channel_y), db.DPoint(end + direction * 6 * pixel, channel_y + 3 * pixel),
                db.DPoint(end + direction * 6 * pixel, channel_y - 3 * pixel)]
        arrows.insert(db.DPolygon(head))

    # LEGEND
    legend_top = margins[2] + (die[3] - die[1]) * picture.scale + 26 + 8
    columns = [(title, [(unit, UNIT_NAMES[unit]) for unit in regions[region]])
               for region, title in (("west", "west region"), ("channel", "search channel"),
                                     ("east", "east region"))]
    columns.append(("other", [("buffers", "buffers, ties, other"), ("physical", "taps and fill"),
                              ("memory", "memories"), ("strap", f"{supply_layer} straps")]))
    swatches = {"buffers": buffers, "physical": physical, "memory": memory_shapes}
    texts = []
    column_width = (args.width - margins[0] - margins[1]) / len(columns)
    for index, (title, entries) in enumerate(columns):
        left = margins[0] + index * column_width
        texts.append((title, left, legend_top))
        for row, (key, text) in enumerate(entries, start=1):
            top = legend_top + 16 * row
            if key in registers:
                picture.pixel_box(registers[key], left, top - 5, left + 10, top + 5)
                picture.pixel_box(logic[key], left + 12, top - 5, left + 22, top + 5)
            elif key == "strap":
                picture.outline(straps, *picture.micron(left + 6, top + 5), *picture.micron(left + 16, top - 5))
            else:
                picture.pixel_box(swatches[key], left + 6, top - 5, left + 16, top + 5)
            texts.append((text, left + 28, top))
    note = "dark: registers (by name)   light: logic (by its netlist neighbours)"
    texts.append((note, margins[0], legend_top + 16 * 5 + 8))
    size = f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"
    texts.append((size, args.width - margins[1] - lettering.size(size)[0], legend_top + 16 * 5 + 8))

    image = picture.render()

    # LABELS
    for text, left, row in texts:
        lettering.paste(image, text, (left + lettering.size(text)[0] / 2, row))

    for name, box in memories:
        short = name.split(".")[0]
        kind = re.match(r"u_[a-z]+", short).group(0)
        lines = [short, MEMORY_CONTENTS.get(kind, "")]
        left, top = picture.point(box[0], box[3])
        right, bottom = picture.point(box[2], box[1])
        widest = max(lettering.size(line)[0] for line in lines)
        line_height = lettering.size(short)[1]
        pitch = line_height + 3
        rotated = widest + 4 > right - left
        along, across = (bottom - top, right - left) if rotated else (right - left, bottom - top)
        if widest + 4 > along or pitch + line_height > across:
            fail(f"the label of {short} does not fit the memory")
        centre = ((left + right) / 2, (top + bottom) / 2)
        for offset, line in zip((-pitch / 2, pitch / 2), lines):
            if rotated:
                lettering.paste(image, line, (centre[0] + offset, centre[1]), rotated=True)
            else:
                lettering.paste(image, line, (centre[0], centre[1] + offset))

    for side, side_pins in sorted(sides.items()):
        text = side_label(sorted(name for name, x, y in side_pins))
        along = [y if side in ("west", "east") else x for name, x, y in side_pins]
        middle = (min(along) + max(along)) / 2
        if side == "west":
            column, row = picture.point(die[0], middle)
            lettering.paste(image, text, (column - 16, row), rotated=True)
        elif side == "east":
            column, row = picture.point(die[2], middle)
            lettering.paste(image, text, (column + 16, row), rotated=True)
        elif side == "north":
            column, row = picture.point(middle, die[3])
            lettering.paste(image, text, (column, row - 15))
        else:
            column, row = picture.point(middle, die[1])
            lettering.paste(image, text, (column, row + 15))

    column, row = picture.point((channel[0] + channel[1]) / 2, channel_y)
    lettering.paste(image, "search channel", (column, row), halo=3)

    write_png(image, args.png_file)
    print(f"cells: {counts['register']} named by unit, {counts['logic']} logic assigned by nets, "
          f"{counts['unassigned']} logic unassigned, {counts['buffer']} buffers, "
          f"{counts['physical']} taps and fill, {counts['memory']} memories")
    print("pins: " + ", ".join(f"{side} {len(sides[side])}" for side in ("west", "east", "north", "south")))
    print(f"picture {picture.width} x {picture.height} px, {picture.scale:.3f} px/um")


if __name__ == "__main__":
    main()
