import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

import verdicts
from verdicts import CannotRun, verdict

# Runs of release 1.3's bench on one build. Each run must pass, and with --same-as its log must equal the log of the
# same run in another folder line for line, the simulator's own closing lines (a dash first) aside. With --counts,
# each run also writes the memory clock gates' counts, which must show every gate open in exactly its memory's
# access cycles. With --fails-at, each run must instead stop at that gate assertion.

COUNT_LINE = re.compile(r"^GATE (\S+) cycles (\d+) access (\d+) open (\d+) failures (\d+)$")
MEMORIES = ["u_colsum", "u_hist_0", "u_hist_1", "u_hist_2", "u_thumb_0", "u_thumb_1", "u_thumb_2", "u_records"]


def log_name(run):
    return run.replace("+", "").replace(" ", "_").replace("=", "-").replace(",", "-") + ".log"


def read_runs(args):
    runs = ["+test=" + test for test in args.test]
    cases = []
    for path in args.design:
        design = json.load(open(path))["bench"]["plusargs"]
        runs += design
        cases += [case for run in design if "+cases=" in run for case in run.split("+cases=")[1].split(",") if case]
    runs += ["+test=" + case for case in cases]
    runs += args.run
    unique = list(dict.fromkeys(runs))
    if not unique:
        raise CannotRun("no run named")
    return unique


def own_lines(path):
    return [line for line in open(path, errors="replace").read().splitlines() if not line.startswith("- ")]


def read_counts(path):
    counts = {}
    for line in open(path).read().splitlines():
        match = COUNT_LINE.match(line)
        if not match:
            raise CannotRun("%s: line not understood: %s" % (path, line))
        if match.group(1) in counts:
            raise CannotRun("%s: %s counted twice" % (path, match.group(1)))
        counts[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    if sorted(counts) != sorted(MEMORIES):
        raise CannotRun("%s: not the counts of the eight memories" % path)
    return counts


def run_one(run, args):
    log = os.path.join(args.logs, log_name(run))
    command = [args.binary, "+verilator+quiet"] + run.split()
    counts = None
    if args.counts:
        counts = os.path.join(args.counts, log_name(run).replace(".log", ".gates"))
        if os.path.exists(counts):
            os.remove(counts)
        command.append("+gate_counts=" + counts)
    start = time.time()
    with open(log, "w") as output:
        try:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.seconds)
            stopped = False
        except subprocess.TimeoutExpired:
            stopped = True
    lines = own_lines(log)
    if stopped:
        result = "STOPPED AFTER %d S" % args.seconds
    else:
        result = lines[-1] if lines else "NO OUTPUT"
    return result, time.time() - start, log, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="the built bench")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--test", action="append", default=[], help="a test of the bench, run alone")
    parser.add_argument("--design", action="append", default=[], help="design description whose runs and cases run")
    parser.add_argument("--run", action="append", default=[], help="a run's plusargs")
    parser.add_argument("--same-as", help="folder of logs that each run's log must equal")
    parser.add_argument("--counts", help="folder for the gate counts of each run")
    parser.add_argument("--report", help="run whose gate counts are printed")
    parser.add_argument("--fails-at", help="gate assertion at which every run must stop")
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("--parallel", type=int, default=4)
    args = parser.parse_args()

    try:
        runs = read_runs(args)
        if not os.access(args.binary, os.X_OK):
            raise CannotRun("no bench at %s" % args.binary)
        os.makedirs(args.logs, exist_ok=True)
        if args.counts:
            os.makedirs(args.counts, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
            results = list(pool.map(lambda run: run_one(run, args), runs))
    except (CannotRun, OSError, subprocess.SubprocessError, json.JSONDecodeError, KeyError) as error:
        verdict("bench", False, "cannot run: %s" % error)
        return 1

    good = 0
    for run, (result, seconds, log, counts) in zip(runs, results):
        if args.fails_at:
            pattern = re.compile(r"%%Error: .*Assertion failed .*: GATE %s (\S+): (.*)$" % re.escape(args.fails_at))
            hits = [match for line in own_lines(log) if (match := pattern.search(line))]
            ok = bool(hits) and result != "BENCH PASS"
            text = "%s stops at GATE %s %s: %s" % (run, args.fails_at, hits[0].group(1), hits[0].group(2)) if ok \
                else "%s: %s, no stop at GATE %s" % (run, result, args.fails_at)
            verdict("bench", ok, text)
            good += ok
            continue
        ok = result == "BENCH PASS"
        verdict("bench", ok, "%s: %s in %.1f s" % (run, result, seconds))
        if args.same_as:
            other = os.path.join(args.same_as, log_name(run))
            if not os.path.exists(other):
                verdict("same", False, "%s: no log in %s" % (run, args.same_as))
                ok = False
            elif own_lines(other) != own_lines(log):
                verdict("same", False, "%s: the log differs from %s" % (run, other))
                ok = False
            else:
                verdict("same", True, "%s: the log equals %s" % (run, other))
        if counts:
            try:
                table = read_counts(counts)
            except (CannotRun, OSError) as error:
                verdict("gates", False, "%s: %s" % (run, error))
                ok = False
            else:
                exact = all(access == opened and failures == 0 for _, access, opened, failures in table.values())
                verdict("gates", exact, "%s: every gate open in exactly its memory's access cycles" % run if exact
                        else "%s: gate counts differ from the access counts in %s" % (run, counts))
                ok = ok and exact
                if run == args.report:
                    for memory in MEMORIES:
                        cycles, access, opened, _ = table[memory]
                        print("             GATE %-9s cycles %d access %d open %d duty %.4f"
                              % (memory, cycles, access, opened, access / cycles if cycles else 0.0))
        good += ok
    if args.report and args.report not in runs:
        verdict("gates", False, "%s: not among the runs" % args.report)
    verdict("bench", good == len(runs), "%d of %d runs as expected on %s" % (good, len(runs), args.binary))
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
