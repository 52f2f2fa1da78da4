import argparse
import glob
import os
import re
import sys

import verdicts
from verdicts import CannotRun, verdict

# The specification's cap on SLVT cells, in percent of the standard cells.
SLVT_LIMIT_PCT = 28.0

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


# LIBRARY CLASSES
def read_classes(lef_dir):
    classes = {}
    lef_files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not lef_files:
        raise CannotRun(f"no LEF file in {lef_dir}")
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not classes:
        raise CannotRun(f"the LEF files in {lef_dir} define no cell")
    return classes


# NETLIST
# Statements of a structural netlist: declarations, assigns and instances. Escaped names may hold any
# character, a semicolon included, so the text is cut into tokens before statements.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "wand", "wor"}


def netlist_statements(text):
    statements = []
    current = []
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token in ("module", "endmodule") and not current:
            statements.append([token])
            continue
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    if current:
        raise CannotRun(f"text after the last statement: {' '.join(current[:8])}")
    return statements


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"(?m)^\s*`.*$", "", source.read())
    modules = {}
    name = None
    for statement in netlist_statements(text):
        head = statement[0]
        if head == "module":
            continue
        if head == "endmodule":
            name = None
            continue
        if name is None:
            if len(statement) < 2 or not re.match(r"\\?\w", statement[0]):
                raise CannotRun(f"unparsed statement outside a module: {' '.join(statement[:8])}")
            # The module header runs from its name to the first semicolon.
            name = statement[0]
            modules[name] = {}
            continue
        if head in DECLARATIONS or head in ("timescale", "`timescale"):
            continue
        words = statement
        index = 1
        if len(words) > 1 and words[1] == "#":
            depth = 0
            for index in range(2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                if depth == 0:
                    break
            index += 1
        if index + 1 >= len(words) or words[index + 1] != "(" or not re.match(r"\\?[A-Za-z_]", words[index]):
            raise CannotRun(f"unparsed statement in module {name}: {' '.join(statement[:8])}")
        modules[name][head] = modules[name].get(head, 0) + 1
    if not modules:
        raise CannotRun("no module in the netlist")
    used = {cell for counts in modules.values() for cell in counts}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise CannotRun(f"{len(tops)} top modules: {' '.join(tops[:4])}")
    return flatten(modules, tops[0], {})


def flatten(modules, name, done):
    if name in done:
        return done[name]
    counts = {}
    for cell, number in modules[name].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell, done).items():
                counts[leaf] = counts.get(leaf, 0) + number * inner
        else:
            counts[cell] = counts.get(cell, 0) + number
    done[name] = counts
    return counts


# DEF
def read_def(path):
    counts = {}
    declared = None
    found = 0
    inside = False
    pending = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise CannotRun(f"unparsed line: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            pending.extend(words)
            while ";" in pending:
                end = pending.index(";")
                statement = pending[:end]
                pending = pending[end + 1:]
                if len(statement) < 3 or statement[0] != "-":
                    raise CannotRun(f"unparsed component: {' '.join(statement[:8])}")
                counts[statement[2]] = counts.get(statement[2], 0) + 1
                found += 1
        else:
            if declared is None:
                raise CannotRun("no COMPONENTS section")
            raise CannotRun("COMPONENTS section not closed")
    if pending:
        raise CannotRun(f"unparsed component: {' '.join(pending[:8])}")
    if found != declared:
        raise CannotRun(f"{found} components read, {declared} declared")
    return counts


# SHARE
def share(label, path, classes):
    if not os.path.isfile(path):
        raise CannotRun(f"no {label} file {path}")
    counts = read_def(path) if path.endswith(".def") else read_netlist(path)
    cells = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    physical = 0
    macros = 0
    unknown = []
    for cell, number in counts.items():
        kind = classes.get(cell)
        flavour = FLAVOUR.search(cell)
        if kind is None:
            unknown.append(cell)
        elif kind.startswith("BLOCK"):
            macros += number
        elif kind in PHYSICAL_ONLY:
            physical += number
        elif kind.startswith("CORE") and flavour:
            cells[flavour.group(1)] += number
        else:
            unknown.append(cell)
    if unknown:
        raise CannotRun(f"{len(unknown)} cell types not in the libraries: {' '.join(sorted(unknown)[:6])}")
    total = sum(cells.values())
    if total == 0:
        raise CannotRun(f"no standard cell in {path}")
    percent = 100.0 * cells["SL"] / total
    print(f"FIGURE slvt_share_{label}_pct {percent:.2f}")
    verdict(f"slvt {label}", percent <= SLVT_LIMIT_PCT,
            f"{percent:.2f}% SLVT, limit {SLVT_LIMIT_PCT:.0f}%: {cells['SL']} SLVT, {cells['L']} LVT, "
            f"{cells['R']} RVT, {cells['SRAM']} SRAM-row cells of {total}; "
            f"{physical} taps and fill and {macros} macros left out ({path})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF files, cells and memories")
    parser.add_argument("--netlist")
    parser.add_argument("--layout", nargs="*", default=None, help="DEF files, latest stage first")
    options = parser.parse_args()
    try:
        classes = read_classes(options.lef_dir)
        if options.netlist is not None:
            share("netlist", options.netlist, classes)
        # A layout older than the netlist was not made from it, so the latest stage that is newer counts.
        if options.layout is not None:
            oldest = os.path.getmtime(options.netlist) if options.netlist else 0.0
            existing = [path for path in options.layout if os.path.isfile(path)]
            current = [path for path in existing if os.path.getmtime(path) >= oldest]
            for path in existing[:existing.index(current[0]) if current else len(existing)]:
                print(f"note: {path} is older than the netlist and left out")
            if not current:
                raise CannotRun(f"no layout DEF newer than the netlist among {' '.join(options.layout)}")
            share("layout", current[0], classes)
        if options.netlist is None and options.layout is None:
            raise CannotRun("neither a netlist nor a layout given")
    except (CannotRun, OSError, UnicodeDecodeError) as problem:
        verdict("slvt", False, f"cannot run: {problem}")
    print("SLVT CHECK FAIL" if verdicts.failures else "SLVT CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
