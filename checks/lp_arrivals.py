import argparse
import os
import sys

import verdicts
from verdicts import CannotRun, verdict

CORNERS = {"slow": "SS", "fast": "FF"}
COLUMNS = ["clock", "corner", "sinks", "count", "min_ps", "mean_ps", "max_ps"]


# CLOCK REPORTS
# The clock report's table: the registers' row and one row for each memory clock pin, of each clock.
def read_report(path, corner, inputs):
    if not os.path.isfile(path):
        raise CannotRun(f"no clock report {path}")
    newer = [source for source in inputs if os.path.getmtime(source) > os.path.getmtime(path)]
    if newer:
        raise CannotRun(f"{path} is older than {newer[0]}: the clock report was not made from it")
    registers = None
    memories = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise CannotRun(f"{path} does not open with the clock report's heading")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 7 or words[1] != corner:
            raise CannotRun(f"{path} line {number}: unparsed row '{line}'")
        try:
            mean = float(words[5])
        except ValueError:
            raise CannotRun(f"{path} line {number}: {words[5]} is no number")
        if words[0] != "clk_core":
            continue
        if words[2] == "registers":
            registers = mean
        else:
            memories[words[2]] = mean
    if registers is None or not memories:
        raise CannotRun(f"{path} holds no clk_core register row or no memory clock pin")
    return registers, memories


# Every memory clock pin of the respin at or before its release 1.3 arrival, corner by corner
def compare(corner, respin, release, tolerance):
    respin_mean, respin_pins = respin
    release_mean, release_pins = release
    label = CORNERS[corner]
    missing = sorted(set(release_pins) - set(respin_pins))
    added = sorted(set(respin_pins) - set(release_pins))
    verdict("pins", not missing and not added,
            f"{len(respin_pins)} memory clock pins at {label}, {len(release_pins)} in release 1.3"
            + (f"; missing {', '.join(missing)}" if missing else "")
            + (f"; not in release 1.3 {', '.join(added)}" if added else ""))
    for pin in sorted(set(respin_pins) & set(release_pins)):
        ours = respin_pins[pin]
        theirs = release_pins[pin]
        verdict("arrival", ours <= theirs + tolerance,
                f"{pin} at {label}: {ours:.1f} ps, release 1.3 {theirs:.1f} ps ({ours - theirs:+.1f}); "
                f"from the register mean {ours - respin_mean:+.1f} ps, release 1.3 {theirs - release_mean:+.1f} ps")

    # Hold into a memory follows its clock pin against the registers, which the rule above does not judge.
    shifts = sorted(((respin_pins[pin] - respin_mean) - (release_pins[pin] - release_mean), pin)
                    for pin in set(respin_pins) & set(release_pins))
    later = [(shift, pin) for shift, pin in shifts if shift > 0]
    if later:
        print(f"note: at {label} {len(later)} memory clock pins arrive later against the register mean than in "
              f"release 1.3, {later[-1][1]} by {later[-1][0]:.1f} ps")
    print(f"FIGURE register_mean_{label}_ps {respin_mean:.1f}")
    print(f"FIGURE register_mean_release_1_3_{label}_ps {release_mean:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--respin", required=True, help="folder of the respin's clock report, slow.txt and fast.txt")
    parser.add_argument("--release", required=True, help="folder of release 1.3's clock report")
    parser.add_argument("--respin-inputs", nargs="*", default=[], help="files the respin's report must be newer than")
    parser.add_argument("--release-inputs", nargs="*", default=[], help="files release 1.3's report must be newer than")
    parser.add_argument("--tolerance", type=float, default=0.0, help="ps a pin may arrive after release 1.3's")
    options = parser.parse_args()
    try:
        for corner in CORNERS:
            respin = read_report(os.path.join(options.respin, f"{corner}.txt"), corner, options.respin_inputs)
            release = read_report(os.path.join(options.release, f"{corner}.txt"), corner, options.release_inputs)
            compare(corner, respin, release, options.tolerance)
    except (CannotRun, OSError, UnicodeDecodeError) as problem:
        verdict("arrival", False, f"cannot run: {problem}")
    print("MEMORY ARRIVAL CHECK FAIL" if verdicts.failures else "MEMORY ARRIVAL CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
