import collections
import re

from splice_picture import FLOP, MEMORY, OLD_CELL, REMOVED, TIE_CLASSES, is_memory, read_change

SPARE_LOGIC = 0x2166ac
SPARE_FLOP = 0xc51b7d
SPARE_TIE = 0x1b7837
OTHER_NEW = 0x000000
GROUP_FRAME = 0x000000
SPARE = re.compile(r"^spare_([^_]+)_")


def spare_kind(master, masters):
    if masters[master]["class"] in TIE_CLASSES:
        return "tie"
    return "flop" if FLOP.match(master) else "logic"


def main():
    args, masters, start, final, added, removed, memories, canvas = read_change(3.0)
    moved = [name for name, cell in final.items() if name in start and start[name] != cell]
    spares = {name: cell for name, cell in added.items() if SPARE.match(name)}
    others = {name: cell for name, cell in added.items() if name not in spares}

    # CELLS
    for name, cell in final.items():
        if name not in added:
            canvas.draw(cell, MEMORY if is_memory(cell[0], masters) else OLD_CELL)
    for cell in removed.values():
        canvas.draw(cell, REMOVED, fill=False)
    for cell in others.values():
        canvas.draw(cell, OTHER_NEW, grow=1)

    # SPARE GROUPS
    # A group of spare cells covers a few microns, only a few pixels at this scale, so every spare cell is grown
    # by a pixel and every group is framed.
    groups = collections.defaultdict(list)
    for name, cell in spares.items():
        groups[SPARE.match(name).group(1)].append(cell)
    for cells in groups.values():
        left = min(x for _, x, _ in cells)
        bottom = min(y for _, _, y in cells)
        right = max(x + masters[master]["size"][0] for master, x, _ in cells)
        top = max(y + masters[master]["size"][1] for master, _, y in cells)
        canvas.box(left, bottom, right, top, GROUP_FRAME, fill=False, grow=4)
    colours = {"logic": SPARE_LOGIC, "flop": SPARE_FLOP, "tie": SPARE_TIE}
    counts = dict.fromkeys(colours, 0)
    for kind in colours:
        for cell in spares.values():
            if spare_kind(cell[0], masters) == kind:
                counts[kind] += 1
                canvas.draw(cell, colours[kind], grow=1)

    # LEGEND
    entries = [(OLD_CELL, "release 1.1 cells", True), (MEMORY, "memories", True),
               (SPARE_LOGIC, "spare logic", True), (SPARE_FLOP, "spare flip-flops", True),
               (SPARE_TIE, "tie cells", True), (GROUP_FRAME, "spare group", False)]
    if removed:
        entries.append((REMOVED, "removed cells", False))
    if others:
        entries.append((OTHER_NEW, "other new cells", True))
    canvas.legend(entries)
    canvas.save(args.png_file)

    print("%d spare cells in %d groups: %d logic, %d flip-flops, %d ties"
          % (len(spares), len(groups), counts["logic"], counts["flop"], counts["tie"]))
    print("%d other cells added, %d removed, %d moved or resized; %d memories"
          % (len(others), len(removed), len(moved), len(memories)))


if __name__ == "__main__":
    main()
