"""What an ECO changed between two final layouts (release 1.0 to 1.1, or 1.1 to 1.2): cells added, removed, resized and
moved (fillers and taps aside), and nets whose wiring is new, gone or different."""

import argparse
import re

SPACER = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def section(text, name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


def read_layout(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    wiring = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name, body = match.groups()
        routed = body.find("+ ROUTED")
        wiring[name] = " ".join(body[routed:].split()) if routed >= 0 else ""
    return cells, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    args = parser.parse_args()

    start_cells, start_wiring = read_layout(args.start_def)
    final_cells, final_wiring = read_layout(args.final_def)
    logic = lambda cells: {name: cell for name, cell in cells.items() if not SPACER.match(cell[0])}
    start_logic = logic(start_cells)
    final_logic = logic(final_cells)

    added = [name for name in final_logic if name not in start_logic]
    removed = [name for name in start_logic if name not in final_logic]
    kept = [name for name in start_logic if name in final_logic]
    resized = [name for name in kept if start_logic[name][0] != final_logic[name][0]]
    moved = [name for name in kept if start_logic[name][1] != final_logic[name][1]]
    new_nets = [name for name in final_wiring if name not in start_wiring]
    gone_nets = [name for name in start_wiring if name not in final_wiring]
    rewired = [name for name in final_wiring if name in start_wiring and final_wiring[name] != start_wiring[name]]

    print("cells: %d added, %d removed, %d resized, %d moved, of %d in the start layout"
          % (len(added), len(removed), len(resized), len(moved), len(start_logic)))
    print("nets: %d rerouted (%d new, %d with other wiring), %d gone, of %d in the start layout"
          % (len(new_nets) + len(rewired), len(new_nets), len(rewired), len(gone_nets), len(start_wiring)))


if __name__ == "__main__":
    main()
