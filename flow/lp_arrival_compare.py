import argparse
import sys


# TABLES
# {(pin, corner): (arrival, from the mean)} of a table or of measured files; comment lines are skipped.
def read(paths):
    arrivals = {}
    for path in paths:
        with open(path) as table:
            for line in table:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"FAIL {path}: cannot read the line '{line.rstrip()}'")
                pin, corner, arrival, offset = fields
                arrivals[(pin, corner)] = (float(arrival), float(offset))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--measured", nargs="+", required=True)
    args = parser.parse_args()
    reference = read([args.table])
    measured = read(args.measured)
    if set(reference) != set(measured):
        missing = sorted(set(reference) ^ set(measured))
        sys.exit(f"FAIL the table and the measured arrivals name different pins: {missing}")

    # COMPARISON
    late = 0
    print(f"{'pin':24s} {'corner':6s} {'respin':>8s} {'mean':>7s} {'1.3':>8s} {'mean':>7s} {'margin':>7s}")
    for pin, corner in sorted(reference, key=lambda key: (key[1] != "slow", key[0] != "registers", key[0])):
        arrival, offset = measured[(pin, corner)]
        old_arrival, old_offset = reference[(pin, corner)]
        margin = old_arrival - arrival
        print(f"{pin:24s} {corner:6s} {arrival:8.1f} {offset:+7.1f} {old_arrival:8.1f} {old_offset:+7.1f} {margin:+7.1f}")
        if pin != "registers" and margin < 0:
            late += 1
    for pin, corner in sorted(reference):
        arrival = measured[(pin, corner)][0]
        if pin != "registers" and arrival > reference[(pin, corner)][0]:
            print(f"late {pin} {corner} {arrival - reference[(pin, corner)][0]:.1f} ps after release 1.3")
    pins = sum(1 for pin, corner in reference if pin != "registers")
    if late:
        print(f"arrivals FAIL {late} of {pins} memory clock pins arrive after release 1.3")
        sys.exit(1)
    print(f"arrivals pass: {pins} of {pins} memory clock pins at or before release 1.3")


if __name__ == "__main__":
    main()
