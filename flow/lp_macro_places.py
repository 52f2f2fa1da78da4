import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--masters", nargs="+", required=True)
    args = parser.parse_args()

    # COMPONENTS
    units = None
    places = []
    in_components = False
    with open(args.def_file) as def_file:
        for line in def_file:
            if units is None:
                found = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = COMPONENT.match(line)
                if found and found.group(2) in args.masters:
                    name, master, status, x, y, orient = found.groups()
                    places.append((name, master, int(x), int(y), orient))
    if units is None:
        sys.exit(f"{args.def_file}: no UNITS line")
    if len(places) != 8:
        sys.exit(f"{args.def_file}: {len(places)} memories, not eight")

    # TABLE
    with open(args.output, "w") as table:
        table.write(f"# Written by make {args.target} from release 1.3's final DEF: each memory's instance, master,\n")
        table.write("# lower left corner in um and DEF orientation. The respin's macro stage places the memories here.\n")
        for name, master, x, y, orient in sorted(places):
            table.write(f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\n")


if __name__ == "__main__":
    main()
