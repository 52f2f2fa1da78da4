"""Wiring of the metal-only change in DEF: cuts the branches of moved pins off their old nets, and splices the
routed nets back into the start layout with every other net as it was."""

import argparse
import re
import sys
from collections import Counter, defaultdict

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


# LIBRARY
def read_tech(path):
    widths, vias = {}, {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                vias[via] = []
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT":
                vias[via].append((layer, *[round(float(value) * 1000) for value in words[1:5]]))
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = layer = None
            elif words[0] == "END" and len(words) == 2 and words[1] == layer and via is None:
                layer = None
    if "M1" not in widths or "VIA12" not in vias:
        sys.exit("meco_wires: no routing layers or vias in %s" % path)
    return widths, vias


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in wanted else None
                    if macro:
                        cells[macro] = {"size": None, "pins": defaultdict(list)}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    cells[macro]["pins"][pin].append((layer, *[round(float(value) * 1000) for value in words[1:5]]))
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = layer = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = pin = None
    missing = set(wanted) - set(cells)
    if missing:
        sys.exit("meco_wires: no LEF for %s" % ", ".join(sorted(missing)))
    return cells


def place(rect, origin, orient, size):
    layer, x1, y1, x2, y2 = rect
    x, y = origin
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        sys.exit("meco_wires: orientation %s is not in the rows" % orient)
    return (layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# DEF
def sections(text):
    """Start and end offsets of the COMPONENTS, VIAS and NETS sections."""
    spans = {}
    for name in ("VIAS", "COMPONENTS", "NETS"):
        match = re.search(r"^%s \d+ ;" % name, text, re.M)
        end = re.search(r"^END %s\s*$" % name, text, re.M)
        if not match or not end:
            sys.exit("meco_wires: no %s section" % name)
        spans[name] = (match.start(), end.end())
    return spans


def net_statements(text, span):
    """Each net's statement in the NETS section, by name, with its offsets."""
    body = text[span[0]:span[1]]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        nets[match.group(1)] = (span[0] + match.start(), span[0] + match.end(), match.group(0))
    return nets


def read_def(path, vias):
    """A DEF's text, its sections and its nets by name; its generated vias join the via table given."""
    text = open(path).read()
    spans = sections(text)
    vias.update(generated_vias(text, spans["VIAS"]))
    return text, spans, net_statements(text, spans["NETS"])


def generated_vias(text, span):
    vias = {}
    for line in text[span[0]:span[1]].splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name, rest = words[1], " ".join(words[2:])
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        if rects:
            vias[name] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects]
            continue
        rule = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS) ([^+;]+)", rest))
        if "LAYERS" not in rule:
            sys.exit("meco_wires: unparsed via %s" % name)
        bottom, cut, top = rule["LAYERS"].split()
        cut_x, cut_y = map(int, rule["CUTSIZE"].split())
        space_x, space_y = map(int, rule["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = map(int, rule["ENCLOSURE"].split())
        rows, columns = map(int, rule.get("ROWCOL", "1 1").split())
        span_x = columns * cut_x + (columns - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        half = lambda extent: (-(extent // 2), extent - extent // 2)
        x1, x2 = half(span_x)
        y1, y2 = half(span_y)
        vias[name] = [(bottom, x1 - bottom_x, y1 - bottom_y, x2 + bottom_x, y2 + bottom_y),
                      (cut, x1, y1, x2, y2),
                      (top, x1 - top_x, y1 - top_y, x2 + top_x, y2 + top_y)]
    return vias


def components(text, span, wanted):
    found = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(text, span[0], span[1]):
        if match.group(1) in wanted:
            found[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    missing = set(wanted) - set(found)
    if missing:
        sys.exit("meco_wires: no placed component %s" % ", ".join(sorted(missing)))
    return found


# WIRING
# A statement's wiring is a list of pieces, one for each NEW: segments between points on a layer, a via at the
# last point, or a patch. Each piece keeps its text, its boxes and its edges between nodes (layer, x, y).
TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def via_layers(boxes, widths):
    metals = [layer for layer, *_ in boxes if re.fullmatch(r"M\d+", layer)]
    return sorted(set(metals), key=lambda layer: int(layer[1:]))


def parse_wiring(statement, widths, vias):
    header, _, routing = statement.partition("+ ROUTED")
    if not routing:
        return header, []
    routing = routing.rstrip().rstrip(";")
    pieces = []
    for text in re.split(r"\bNEW\b", routing):
        text = text.strip()
        if not text:
            continue
        words = text.split(None, 1)
        layer, rest = words[0], words[1] if len(words) > 1 else ""
        if layer not in widths:
            sys.exit("meco_wires: unknown layer in wiring: %s" % text[:80])
        half = widths[layer] // 2
        piece = {"text": text, "boxes": [], "edges": [], "patch": None}
        points = []
        for token in TOKEN.finditer(rest):
            if token.group(1) is not None:
                x = points[-1][0] if token.group(1) == "*" else int(token.group(1))
                y = points[-1][1] if token.group(2) == "*" else int(token.group(2))
                if token.group(3) is not None:
                    sys.exit("meco_wires: extension values are not read: %s" % text[:80])
                points.append((x, y))
            elif token.group(4) is not None:
                dx1, dy1, dx2, dy2 = (int(token.group(index)) for index in range(4, 8))
                x, y = points[-1]
                piece["boxes"].append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                piece["patch"] = (layer, x, y)
            elif token.group(8) in vias:
                x, y = points[-1]
                boxes = [(via_layer, x + a, y + b, x + c, y + d) for via_layer, a, b, c, d in vias[token.group(8)]]
                bottom, top = via_layers(boxes, widths)[0], via_layers(boxes, widths)[-1]
                piece["boxes"].extend(boxes)
                piece["edges"].append(((bottom, x, y), (top, x, y)))
            else:
                sys.exit("meco_wires: unread wiring word %s: %s" % (token.group(8), text[:80]))
        for start, end in zip(points, points[1:]):
            x1, x2 = sorted((start[0], end[0]))
            y1, y2 = sorted((start[1], end[1]))
            if x1 != x2 and y1 != y2:
                sys.exit("meco_wires: a diagonal segment: %s" % text[:80])
            piece["boxes"].append((layer, x1 - half, y1 - half, x2 + half, y2 + half))
            piece["edges"].append(((layer, *start), (layer, *end)))
        pieces.append(piece)
    return header, pieces


def touch(first, second):
    for layer, ax1, ay1, ax2, ay2 in first:
        for other, bx1, by1, bx2, by2 in second:
            if layer == other and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                return True
    return False


def on_edge(node, edge):
    (layer, x1, y1), (_, x2, y2) = edge
    layer_, x, y = node
    if layer_ != layer or edge[0][0] != edge[1][0]:
        return False
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def prune(pieces, kept_pins, layers=None):
    """Cuts away every piece that ends in a node which joins nothing else and lies on no kept pin, until none is
    left. A node that lies inside a segment joins it there. With layers given, only pieces wholly on them go, so
    a branch may stay as a stub with one open end."""
    edges = [(index, edge) for index, piece in enumerate(pieces) for edge in piece["edges"]]
    nodes = {node for _, edge in edges for node in edge}
    anchored = {node for node in nodes
                if any(layer == node[0] and x1 <= node[1] <= x2 and y1 <= node[2] <= y2
                       for pin in kept_pins for layer, x1, y1, x2, y2 in pin)}
    # Pieces that meet at each node, a segment passing through it included
    meeting = defaultdict(set)
    for index, edge in edges:
        for node in edge:
            meeting[node].add(index)
    for node in nodes:
        for index, edge in edges:
            if node not in edge and on_edge(node, edge):
                meeting[node].add(index)
    alive = {index for index, piece in enumerate(pieces) if piece["edges"]}
    fixed = {index for index in alive if layers and any(box[0] not in layers for box in pieces[index]["boxes"])}
    changed = True
    while changed:
        changed = False
        for index in sorted(alive - fixed):
            # A piece that a held piece ends on stays, so that a stub never ends in a bare via enclosure.
            if any(meeting[node] & fixed for edge in pieces[index]["edges"] for node in edge):
                continue
            for edge in pieces[index]["edges"]:
                if any(node not in anchored and not (meeting[node] & alive) - {index} for node in edge):
                    alive.discard(index)
                    changed = True
                    break
    kept = [piece for index, piece in enumerate(pieces) if index in alive]
    for piece in pieces:
        if piece["patch"] and any(touch(piece["boxes"], other["boxes"]) for other in kept):
            kept.append(piece)
    removed = [piece for piece in pieces if not any(piece is other for other in kept)]
    return kept, removed


def lengths_of(pieces):
    """Wire length by layer in microns, from each segment's centre line."""
    lengths = Counter()
    for piece in pieces:
        for (layer, x1, y1), (other, x2, y2) in piece["edges"]:
            if layer == other:
                lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
    return lengths


def describe(lengths, counts):
    """Metal by length and cuts by count, in layer order."""
    order = lambda layer: (int(layer[1:]), layer[0] == "V")
    words = ["%s %.1f um" % (layer, lengths[layer]) for layer in sorted(lengths, key=order) if lengths[layer]]
    words += ["%s %d" % (layer, count) for layer, count in sorted(counts.items(), key=lambda item: order(item[0]))
              if layer.startswith("V")]
    return ", ".join(words) or "none"


def layers_of(elements):
    counts = Counter()
    for element in elements:
        for box in element["boxes"]:
            counts[box[0]] += 1
    return counts


def write_net(header, elements):
    header = header.rstrip().rstrip(";").rstrip()
    pieces = []
    seen = set()
    for element in elements:
        if element["text"] in seen:
            continue
        seen.add(element["text"])
        pieces.append(element["text"])
    if not pieces:
        return header + " ;"
    return header + "\n      + ROUTED " + "\n      NEW ".join(pieces) + " ;"


def net_pins(header):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)


def set_net_pins(header, pins):
    name = re.match(r"\s*- (\S+)", header).group(1)
    tail = header[header.index(" + ") :] if " + " in header else ""
    listed = " ".join("( %s %s )" % pin for pin in pins)
    return "    - %s %s%s" % (name, listed, tail)


def pin_places(text, spans, names, nets, lefs):
    """Boxes of every instance pin of the named nets, by (instance, pin)."""
    wanted = {pin for name in names if name in nets for pin in net_pins(nets[name][2].split(" + ")[0])}
    placed = components(text, spans["COMPONENTS"], {instance for instance, _ in wanted if instance != "PIN"})
    cells = read_cells(lefs, {master for master, _, _ in placed.values()})
    boxes = {}
    for instance, pin in wanted:
        if instance == "PIN":
            sys.exit("meco_wires: a changed net reaches the port %s, which the stage does not follow" % pin)
        master, origin, orient = placed[instance]
        if pin not in cells[master]["pins"]:
            sys.exit("meco_wires: %s (%s) has no pin %s" % (instance, master, pin))
        boxes[(instance, pin)] = [place(rect, origin, orient, cells[master]["size"]) for rect in cells[master]["pins"][pin]]
    return boxes


# COMMANDS
def read_changes(path):
    changes = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or "/" not in fields[0] or not fields[2]:
            sys.exit("meco_wires: %s:%d: unparsed change: %s" % (path, number, line.strip()))
        instance, pin = fields[0].rsplit("/", 1)
        changes.append(((instance, pin), fields[1], fields[2]))
    if not changes:
        sys.exit("meco_wires: no change in %s" % path)
    return changes


def cut(args):
    widths, vias = read_tech(args.tech)
    text, spans, nets = read_def(args.start, vias)
    changes = read_changes(args.changes)
    touched = sorted({net for _, old, new in changes for net in (old, new) if net})

    instances = set()
    for name in touched:
        if name in nets:
            instances.update(instance for instance, _ in net_pins(nets[name][2].partition("+ ")[0]) if instance != "PIN")
    instances.update(instance for (instance, _), _, _ in changes)
    placed = components(text, spans["COMPONENTS"], instances)
    cells = read_cells(args.lef, {master for master, _, _ in placed.values()})

    def pin_boxes(instance, pin):
        master, origin, orient = placed[instance]
        cell = cells[master]
        if pin not in cell["pins"]:
            sys.exit("meco_wires: %s (%s) has no pin %s" % (instance, master, pin))
        return [place(rect, origin, orient, cell["size"]) for rect in cell["pins"][pin]]

    # Pins of each touched net after the change
    pins = {}
    for name in touched:
        pins[name] = net_pins(nets[name][2].split(" + ")[0]) if name in nets else []
    for (instance, pin), old, new in changes:
        if old:
            if (instance, pin) not in pins[old]:
                sys.exit("meco_wires: %s/%s is not on %s" % (instance, pin, old))
            pins[old].remove((instance, pin))
        if (instance, pin) in pins[new]:
            sys.exit("meco_wires: %s/%s is already on %s" % (instance, pin, new))
        pins[new].append((instance, pin))

    report = []
    replaced = {}
    removed_lengths = Counter()
    removed_vias = Counter()
    for name in touched:
        if name not in nets:
            replaced[name] = set_net_pins("    - %s + USE SIGNAL" % name, pins[name]) + " ;"
            report.append("%s: new net, %d pins" % (name, len(pins[name])))
            continue
        header, elements = parse_wiring(nets[name][2], widths, vias)
        if any(instance == "PIN" for instance, _ in pins[name]):
            sys.exit("meco_wires: %s reaches a port, which the cut does not follow" % name)
        before_pins = [pin_boxes(*pin) for pin in net_pins(header.split(" + ")[0])]
        whole, lost = prune(elements, before_pins)
        if lost:
            sys.exit("meco_wires: the wiring of %s as it stands has %d loose pieces" % (name, len(lost)))
        kept, removed = prune(elements, [pin_boxes(*pin) for pin in pins[name]], args.layers.split(","))
        stubs = len(prune(kept, [pin_boxes(*pin) for pin in pins[name]])[1])
        for (instance, pin), old, _ in changes:
            if old == name and any(touch(element["boxes"], pin_boxes(instance, pin)) for element in kept):
                sys.exit("meco_wires: the wiring that %s keeps still reaches %s/%s" % (name, instance, pin))
        new_header = set_net_pins(header.split(" + ")[0] + (" + " + header.split(" + ", 1)[1] if " + " in header else ""), pins[name])
        replaced[name] = write_net(new_header, kept)
        removed_lengths.update(lengths_of(removed))
        removed_vias.update(Counter(layer for piece in removed for layer, *_ in piece["boxes"] if layer.startswith("V")))
        report.append("%s: %d pins, %d wiring pieces, %d cut away (%s), %d left as a stub" % (
            name, len(pins[name]), len(elements), len(removed),
            describe(lengths_of(removed), Counter(layer for piece in removed for layer, *_ in piece["boxes"])), stubs))

    # New nets go at the end of the section, whose count grows by as many.
    out = []
    position = spans["NETS"][0]
    header_line = re.match(r"NETS (\d+) ;", text[position:])
    count = int(header_line.group(1)) + sum(name not in nets for name in touched)
    out.append(text[:position])
    out.append("NETS %d ;" % count)
    cursor = position + header_line.end()
    for start, end, name in sorted((nets[name][0], nets[name][1], name) for name in touched if name in nets):
        out.append(text[cursor:start])
        out.append(replaced[name])
        cursor = end
    end_nets = text.index("END NETS", cursor)
    out.append(text[cursor:end_nets].rstrip("\n") + "\n")
    for name in touched:
        if name not in nets:
            out.append(replaced[name] + "\n")
    out.append(text[end_nets:])
    open(args.out, "w").write("".join(out))
    report.append("cut away by layer: %s" % describe(removed_lengths, removed_vias))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


def splice(args):
    """Each routed net takes the router's wiring, and keeps the stubs that the cut left, which the router drops as
    dead ends: a stub lies on layers that the change must not touch."""
    widths, vias = read_tech(args.tech)
    edited, edited_spans, edited_nets = read_def(args.edited, vias)
    _, _, routed_nets = read_def(args.routed, vias)
    names = open(args.nets).read().split()
    if not names:
        sys.exit("meco_wires: no net to splice in %s" % args.nets)
    pins = pin_places(edited, edited_spans, names, edited_nets, args.lef)
    out = []
    cursor = 0
    report = []
    added_lengths = Counter()
    added_vias = Counter()
    for start, end, name in sorted((edited_nets[name][0], edited_nets[name][1], name) for name in names):
        if name not in routed_nets:
            sys.exit("meco_wires: %s is not in the routed scratch layout" % name)
        header, before = parse_wiring(edited_nets[name][2], widths, vias)
        _, after = parse_wiring(routed_nets[name][2], widths, vias)
        if net_pins(header.split(" + ")[0]) != net_pins(routed_nets[name][2].split(" + ")[0]):
            sys.exit("meco_wires: the pins of %s differ between the cut and the routed layout" % name)
        _, stubs = prune(before, [pins[pin] for pin in net_pins(header.split(" + ")[0])])
        before_boxes = {box for piece in before for box in piece["boxes"]}
        after_boxes = {box for piece in after for box in piece["boxes"]}
        new = [piece for piece in after if not set(piece["boxes"]) <= before_boxes]
        stub_boxes = {box for piece in stubs for box in piece["boxes"]}
        moved = before_boxes - after_boxes - stub_boxes
        cuts = Counter(layer for piece in new for layer, *_ in piece["boxes"] if layer.startswith("V"))
        added_lengths.update(lengths_of(new))
        added_vias.update(cuts)
        report.append("%s: %d pieces added (%s), %d stub pieces kept, %d shapes redrawn" % (
            name, len(new), describe(lengths_of(new), cuts), len(stubs), len(moved)))
        out.append(edited[cursor:start])
        out.append(write_net(header, after + [piece for piece in stubs if not set(piece["boxes"]) <= after_boxes]))
        cursor = end
    out.append(edited[cursor:])
    open(args.out, "w").write("".join(out))
    report.append("added by layer: %s" % describe(added_lengths, added_vias))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


def pieces(args):
    """The changed nets' wiring as plain lines for the database: net NAME, then one line per piece with its layer,
    points, and a via or a patch at the last point."""
    _, _, nets = read_def(args.wires, {})
    lines = []
    for name in open(args.nets).read().split():
        if name not in nets:
            sys.exit("meco_wires: %s is not in %s" % (name, args.wires))
        lines.append("net %s" % name)
        routing = nets[name][2].partition("+ ROUTED")[2].rstrip().rstrip(";")
        for piece in re.split(r"\bNEW\b", routing):
            words = piece.split()
            if not words:
                continue
            line = [words[0]]
            last = None
            for token in TOKEN.finditer(piece[piece.index(words[0]) + len(words[0]):]):
                if token.group(1) is not None:
                    x = last[0] if token.group(1) == "*" else int(token.group(1))
                    y = last[1] if token.group(2) == "*" else int(token.group(2))
                    last = (x, y)
                    line += ["point", str(x), str(y)]
                elif token.group(4) is not None:
                    line += ["rect"] + [token.group(index) for index in range(4, 8)]
                else:
                    line += ["via", token.group(8)]
            lines.append(" ".join(line))
    open(args.out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cut")
    first.add_argument("start")
    first.add_argument("changes")
    first.add_argument("out")
    first.add_argument("--tech", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--layers", required=True, help="layers that the cut may change, by commas")
    second = commands.add_parser("splice")
    second.add_argument("edited")
    second.add_argument("routed")
    second.add_argument("nets")
    second.add_argument("out")
    second.add_argument("--tech", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--report", required=True)
    third = commands.add_parser("pieces")
    third.add_argument("wires")
    third.add_argument("nets")
    third.add_argument("out")
    args = parser.parse_args()
    {"cut": cut, "splice": splice, "pieces": pieces}[args.command](args)


if __name__ == "__main__":
    main()
