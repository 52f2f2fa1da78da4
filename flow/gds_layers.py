import argparse
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

TILE_UM = 20.0


class CannotRun(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name each pair as "19 / 0 M1 drawing"; the numbers are dropped. A pair that they
# leave unnamed (the die area) takes its name from the technology's layer map.
def read_names(properties, technology):
    names = {}
    try:
        root = xml.parse(properties).getroot()
        with open(technology) as source:
            mapped = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*([0-9]+)/([0-9]+)'", source.read())
    except (OSError, xml.ParseError) as problem:
        raise CannotRun(f"cannot read the layer names: {problem}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*([0-9]+)/([0-9]+)(@[0-9]+)?\s*", source)
        name = re.sub(r"^[0-9]+\s*/\s*[0-9]+\s+", "", (entry.findtext("name") or "").strip())
        if match and name:
            names[int(match.group(1)), int(match.group(2))] = " ".join(name.split())
    if not names or not mapped:
        raise CannotRun(f"no layer names in {properties} or no layer map in {technology}")
    for name, layer, datatype in mapped:
        names.setdefault((int(layer), int(datatype)), name)
    return names


def allowed_pairs(text, names):
    allowed = set()
    for word in (part.strip() for part in text.split(",")):
        match = re.fullmatch(r"([0-9]+)/([0-9]+)", word)
        if match:
            found = {(int(match.group(1)), int(match.group(2)))}
        else:
            wanted = word.lower().replace(".", " ")
            found = {pair for pair, name in names.items()
                     if name.lower() == wanted or name.lower().split()[:1] == [wanted]}
        if not found:
            raise CannotRun(f"the allowed layer {word!r} names no layer")
        allowed |= found
    return allowed


# LAYOUTS
def read_layout(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        raise CannotRun(f"cannot read {path}: {problem}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, one expected")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[info.layer, info.datatype] = index
    return layout, tops[0], layers


# Labels are no polygons, so they are compared as strings at places. Most layers hold none, which a look at
# each cell shows faster than a walk of the whole tree.
def texts(layout, top, index):
    if index is None:
        return set()
    if not any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in layout.each_cell()):
        return set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return {(text.string, text.trans.disp.x, text.trans.disp.y) for text in db.Texts(shapes).each()}


# COMPARISON
# The XOR of each layer's flattened shapes is taken as its two halves, added and removed, tile by tile on several
# threads. Pieces cut at the tile edges are merged again before they are counted.
def compare(first, second, pair, threads):
    layout_a, top_a, layers_a = first
    layout_b, top_b, layers_b = second
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    for name, (layout, top, layers) in (("before", first), ("after", second)):
        if pair in layers:
            processor.input(name, top.begin_shapes_rec(layers[pair]))
        else:
            processor.input(name, db.Region())
    added = db.Region()
    removed = db.Region()
    processor.output("added", added)
    processor.output("removed", removed)
    processor.queue("_output(added, after - before); _output(removed, before - after)")
    processor.execute(f"layer {pair[0]}/{pair[1]}")
    added.merge()
    removed.merge()
    labels_a = texts(layout_a, top_a, layers_a.get(pair))
    labels_b = texts(layout_b, top_b, layers_b.get(pair))
    area = layout_a.dbu * layout_a.dbu
    return {
        "added": (added.count(), added.area() * area),
        "removed": (removed.count(), removed.area() * area),
        "labels": (len(labels_b - labels_a), len(labels_a - labels_b)),
    }


def describe(change):
    parts = []
    for key in ("added", "removed"):
        count, area = change[key]
        if count:
            parts.append(f"{key} {count:,} polygons {area:,.3f} um2")
    added, removed = change["labels"]
    if added or removed:
        parts.append(f"labels {added:,} added {removed:,} removed")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    kit = os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout")
    parser.add_argument("--names", default=os.path.join(kit, "asap7.lyp"), help="the kit's layer properties")
    parser.add_argument("--technology", default=os.path.join(kit, "asap7.lyt"), help="the kit's layer map")
    parser.add_argument("--allow", metavar="LAYER[,LAYER...]",
                        help="layers allowed to change: M2 for all its datatypes, M2.pin, or 20/0")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    try:
        names = read_names(options.names, options.technology)
        first = read_layout(options.before)
        second = read_layout(options.after)
        if abs(first[0].dbu - second[0].dbu) > 1e-12:
            raise CannotRun(f"database units differ: {first[0].dbu} and {second[0].dbu} um")
        pairs = set(first[2]) | set(second[2])
        allowed = None if options.allow is None else allowed_pairs(options.allow, names)
        for path, (layout, top, layers) in zip((options.before, options.after), (first, second)):
            print(f"read         {path}: top {top.name}, {len(layers)} layers, {layout.dbu} um units")
        changed = []
        for pair in sorted(pairs):
            name = names.get(pair, "(not in the layer names)")
            change = describe(compare(first, second, pair, options.threads))
            print(f"{pair[0]:>3}/{pair[1]:<4} {name:<18} {'changed    ' + change if change else 'unchanged'}")
            if change:
                changed.append((pair, name))
    except (CannotRun, RuntimeError, MemoryError) as problem:
        print(f"gds layers   FAIL  cannot run: {problem}")
        return 2
    if allowed is None:
        print(f"gds layers   {len(changed)} of {len(pairs)} layers changed")
        return 0
    outside = [(pair, name) for pair, name in changed if pair not in allowed]
    for pair, name in outside:
        print(f"gds layers   FAIL  {pair[0]}/{pair[1]} {name} changed, outside the allowed layers {options.allow}")
    ok = not outside
    print(f"gds layers   {'pass' if ok else 'FAIL'}  {len(changed)} of {len(pairs)} layers changed, "
          f"{len(outside)} outside the allowed layers")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
