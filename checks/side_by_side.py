import argparse
import fnmatch
import os
import re
import sys

import verdicts
from abstract_check import listed, read_lef
from gds_check import read_gds
from verdicts import CannotRun, verdict

MEMORY_PATTERNS = ("fakeram*", "fakeregfile*")


class Block:
    def __init__(self, words):
        if len(words) < 3:
            raise SystemExit(f"--block needs a LEF, a GDS and at least one Liberty file, not {' '.join(words)}")
        self.lef, self.gds, *self.liberty = words


def label(path):
    return os.path.basename(path)


# KIT
def kit_cells(lefs):
    names = set()
    for path in lefs:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF file {path}")
        with open(path) as lef:
            found = {words[1] for words in (line.split() for line in lef) if words[:1] == ["MACRO"] and len(words) > 1}
        if not found:
            raise CannotRun(f"{path} defines no macro")
        names |= found
    return names


def shared_by_design(names, kit):
    return {name for name in names if name not in kit and not any(fnmatch.fnmatchcase(name, pattern)
                                                                   for pattern in MEMORY_PATTERNS)}


# LIBERTY
# Comments and strings are taken out first. Every group head down to the cells must read as NAME (VALUE), and the
# braces must close; anything else stops the check.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{};]|[^{};"]+')


def read_liberty(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no Liberty file {path}")
    with open(path) as model:
        text = re.sub(r"/\*.*?\*/", " ", model.read(), flags=re.S)
    libraries = []
    cells = []
    depth = 0
    head = ""
    for token in TOKEN.findall(text):
        if token == "{":
            if depth <= 1:
                match = re.fullmatch(r'\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*', head)
                if not match:
                    raise CannotRun(f"{path}: cannot read the group head {' '.join(head.split())[:60]}")
                group, name = match.groups()
                if depth == 0:
                    if group != "library" or libraries:
                        raise CannotRun(f"{path}: {group} ({name}) at the top level, not one library")
                    libraries.append(name)
                elif group == "cell":
                    cells.append(name)
            depth += 1
            head = ""
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise CannotRun(f"{path}: a brace closes no group")
            head = ""
        elif token == ";":
            head = ""
        else:
            head += token
    if depth != 0 or head.strip():
        raise CannotRun(f"{path} ends inside a group")
    if not libraries or not cells:
        raise CannotRun(f"{path} holds no library or no cell")
    return libraries[0], cells


# GDS
def read_layout(path):
    layout = read_gds(path)
    if not layout.cells():
        raise CannotRun(f"{path} holds no cell")
    return layout


def drawn(layout, name):
    cell = layout.cell(name)
    return sorted((layout.get_info(index).to_s(), str(shape)) for index in layout.layer_indexes()
                  for shape in cell.shapes(index).each()) + sorted(str(instance) for instance in cell.each_inst())


# CHECKS
def check_abstracts(blocks, kit):
    macros = [set(read_lef(block.lef)[1]) for block in blocks]
    both = shared_by_design(macros[0] & macros[1], kit)
    text = ", ".join(f"{label(block.lef)} defines {listed(names)}" for block, names in zip(blocks, macros))
    verdict("lef", not both, text + (f", both define {listed(both)}" if both else ", no macro in both"))


def check_models(blocks, kit):
    libraries = []
    cells = []
    for block in blocks:
        names = set()
        for path in block.liberty:
            library, found = read_liberty(path)
            libraries.append(library)
            names.update(found)
        cells.append(names)
    twice = sorted({name for name in libraries if libraries.count(name) > 1})
    verdict("libraries", not twice, f"library names {', '.join(libraries)}"
            + (f", {listed(twice)} more than once" if twice else ", all distinct"))
    both = shared_by_design(cells[0] & cells[1], kit)
    text = ", ".join(f"{' and '.join(label(path) for path in block.liberty)} "
                     f"{'define' if len(block.liberty) > 1 else 'defines'} {listed(names)}"
                     for block, names in zip(blocks, cells))
    verdict("liberty", not both, text + (f", both define {listed(both)}" if both else ", no cell in both"))


def check_layouts(blocks, kit):
    layouts = [read_layout(block.gds) for block in blocks]
    tops = [{cell.name for cell in layout.top_cells()} for layout in layouts]
    same_top = tops[0] & tops[1]
    text = ", ".join(f"top cell {listed(names)} in {label(block.gds)}" for block, names in zip(blocks, tops))
    verdict("gds-top", not same_top, text + (f", {listed(same_top)} in both" if same_top else ""))

    # Top cells of the same name are left to the verdict above.
    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    common = (names[0] & names[1]) - same_top
    both = shared_by_design(common, kit)
    text = (f"{len(names[0])} cells in {label(blocks[0].gds)}, {len(names[1])} in {label(blocks[1].gds)}, "
            f"{len(common)} names in both")
    if both:
        alike = sum(drawn(layouts[0], name) == drawn(layouts[1], name) for name in both)
        text += (f", {len(both)} of them neither kit standard cells nor memories ({alike} drawn alike in both): "
                 f"{listed(both)}")
    else:
        text += ", all kit standard cells or memories"
    verdict("gds-cells", not both, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", action="append", nargs="+", required=True, metavar="FILE",
                        help="a block's LEF, GDS and Liberty files, given once for each of the two blocks")
    parser.add_argument("--kit-lefs", nargs="+", required=True, help="the kit's standard-cell LEF files")
    options = parser.parse_args()
    if len(options.block) != 2:
        parser.error(f"{len(options.block)} blocks given, not two")
    blocks = [Block(words) for words in options.block]
    try:
        kit = kit_cells(options.kit_lefs)
    except (CannotRun, OSError, UnicodeDecodeError) as problem:
        verdict("kit", False, f"cannot run: {problem}")
        kit = None
    if kit is not None:
        for item, check in (("lef", check_abstracts), ("liberty", check_models), ("gds", check_layouts)):
            try:
                check(blocks, kit)
            except (CannotRun, OSError, UnicodeDecodeError, ValueError, IndexError) as problem:
                verdict(item, False, f"cannot run: {problem}")
    print("SIDE BY SIDE CHECK FAIL" if verdicts.failures else "SIDE BY SIDE CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
