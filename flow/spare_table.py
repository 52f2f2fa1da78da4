import argparse
import sys
import textwrap

KINDS = {"control": "control", "datapath": "data path"}


def read_groups(path):
    groups = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in KINDS:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            name, kind, x, y = words
            groups.append((name, KINDS[kind], float(x), float(y)))
    if not groups:
        sys.exit(f"{path} lists no group")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    groups = read_groups(options.groups)

    # Three groups to a row keeps the table on one page.
    columns = 3
    heads = ["group", "kind", "x (um)", "y (um)"]
    widths = [max(len(heads[0]), *(len(group[0]) for group in groups)), len("data path"), 8, 8]
    rule = "  ".join("  ".join("=" * width for width in widths) for _ in range(columns))

    def cells(row):
        return "  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths))

    lines = [f".. make {options.target} writes this file from the spare stage's group report.", ""]
    control = sum(1 for group in groups if group[1] == "control")
    lines += textwrap.wrap(f"The {len(groups)} spare groups of run {options.run} ({control} control, "
                           f"{len(groups) - control} data path), each at the point its cells were placed around, in "
                           "um from the lower-left corner:", 115)
    lines += ["", rule, "  ".join(cells(heads) for _ in range(columns)).rstrip(), rule]
    for start in range(0, len(groups), columns):
        row = [(name, kind, f"{x:.1f}", f"{y:.1f}") for name, kind, x, y in groups[start:start + columns]]
        lines.append("  ".join(cells(group) for group in row).rstrip())
    lines += [rule, ""]
    with open(options.output, "w") as out:
        out.write("\n".join(lines))
    print(f"wrote {options.output}")


if __name__ == "__main__":
    main()
