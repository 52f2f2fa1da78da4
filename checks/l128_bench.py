"""Runs of the derivative's bench on one build, against the verdicts and outcomes written for that build before the
runs. A run passes when its last verdict line and its OUTCOME lines are the table's; the figures it prints are
listed. With --same-as, each run's log must also equal the log of the same run in another folder, line for line,
the simulator's own closing lines aside; without a table, that log's verdict is the one expected. With neither,
every run must pass."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

import verdicts
from verdicts import CannotRun, verdict


def log_name(run):
    return run.replace("+", "").replace(" ", "_").replace("=", "-").replace(",", "-") + ".log"


def read_table(path, build):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise CannotRun("%s:%d: not five fields" % (path, number))
        run, row_build, expected, outcome, _ = fields
        if row_build != build:
            continue
        if run in rows:
            raise CannotRun("%s:%d: %s on %s listed twice" % (path, number, run, build))
        rows[run] = (expected, outcome)
    if not rows:
        raise CannotRun("%s lists no run on %s" % (path, build))
    return rows


def read_runs(args):
    runs = []
    if args.design:
        runs += json.load(open(args.design))["bench"]["plusargs"]
    if args.cases:
        design = json.load(open(args.cases))["bench"]["plusargs"]
        cases = [case for run in design if "+cases=" in run for case in run.split("+cases=")[1].split(",")]
        runs += ["+test=" + case for case in cases if case.startswith(args.case_prefix)]
    runs += args.run or []
    if not runs:
        raise CannotRun("no run named")
    return runs


def run_one(run, args):
    log = os.path.join(args.logs, log_name(run))
    start = time.time()
    with open(log, "w") as output:
        try:
            subprocess.run([args.binary, "+verilator+quiet"] + run.split(), stdout=output, stderr=subprocess.STDOUT,
                           timeout=args.seconds)
            stopped = False
        except subprocess.TimeoutExpired:
            stopped = True
    seconds = time.time() - start
    lines = open(log, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if stopped:
        result = "STOPPED AFTER %d S" % args.seconds
    else:
        result = verdicts[-1] if verdicts else "NO VERDICT"
    outcome = " | ".join(line[len("OUTCOME "):] for line in lines if line.startswith("OUTCOME ")) or "-"
    figures = [line[len("FIGURE "):] for line in lines if line.startswith("FIGURE ")]
    return result, outcome, figures, seconds, log


def reference_verdict(folder, run):
    if not folder:
        return "BENCH PASS"
    path = os.path.join(folder, log_name(run))
    if not os.path.exists(path):
        raise CannotRun("no log of %s in %s" % (run, folder))
    verdicts = [line for line in open(path, errors="replace").read().splitlines() if line in ("BENCH PASS", "BENCH FAIL")]
    return verdicts[-1] if verdicts else "NO VERDICT"


def own_lines(path):
    return [line for line in open(path, errors="replace").read().splitlines() if not line.startswith("- ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="the built bench")
    parser.add_argument("--build", required=True, help="the table's name of this build")
    parser.add_argument("--table", help="expected verdicts and outcomes")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--design", help="design description whose runs are run")
    parser.add_argument("--cases", help="design description whose cases are also run alone")
    parser.add_argument("--case-prefix", default="lanes_")
    parser.add_argument("--run", action="append", help="a run's plusargs")
    parser.add_argument("--same-as", help="folder of logs that each run's log must equal")
    parser.add_argument("--least", action="append", default=[], help="FIGURE=VALUE, the lowest value allowed")
    parser.add_argument("--most", action="append", default=[], help="FIGURE=VALUE, the highest value allowed")
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()

    try:
        runs = read_runs(args)
        if args.table:
            table = read_table(args.table, args.build)
        else:
            table = {run: (reference_verdict(args.same_as, run), "-") for run in runs}
        if not os.access(args.binary, os.X_OK):
            raise CannotRun("no bench at %s" % args.binary)
        os.makedirs(args.logs, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
            results = list(pool.map(lambda run: run_one(run, args), runs))
    except (CannotRun, OSError, subprocess.SubprocessError, json.JSONDecodeError, KeyError) as error:
        verdict("bench", False, "cannot run: %s" % error)
        return 1

    good = 0
    for run, (result, outcome, figures, seconds, log) in zip(runs, results):
        if run not in table:
            verdict("bench", False, "%s on %s: %s, not in the table" % (run, args.build, result))
            continue
        expected, expected_outcome = table[run]
        text = "%s on %s: %s in %.1f s" % (run, args.build, result, seconds)
        if result != expected:
            verdict("bench", False, "%s, expected %s" % (text, expected))
        elif outcome != expected_outcome:
            verdict("bench", False, "%s, outcome %s, expected %s" % (text, outcome, expected_outcome))
        else:
            verdict("bench", True, text)
            good += 1
        if outcome != "-":
            print("             outcome %s" % outcome)
        for figure in figures:
            print("             FIGURE %s" % figure)
        if args.same_as:
            other = os.path.join(args.same_as, log_name(run))
            if not os.path.exists(other):
                verdict("same", False, "%s: no log in %s" % (run, args.same_as))
            elif own_lines(other) != own_lines(log):
                verdict("same", False, "%s: the log differs from %s" % (run, other))
            else:
                verdict("same", True, "%s: the log equals %s" % (run, other))
    printed = {}
    for _, _, figures, _, _ in results:
        for figure in figures:
            name, _, value = figure.partition(" ")
            printed.setdefault(name, []).append(value)
    for bound, sign in [(bound, 1) for bound in args.least] + [(bound, -1) for bound in args.most]:
        name, _, limit = bound.partition("=")
        if name not in printed:
            verdict("figures", False, "%s: no run printed it" % name)
            continue
        for value in printed[name]:
            try:
                ok = sign * (float(value) - float(limit)) >= 0
            except ValueError:
                ok = False
            verdict("figures", ok, "%s %s, %s %s" % (name, value, "at least" if sign > 0 else "at most", limit))
    for run in sorted(set(table) - set(runs)):
        verdict("bench", False, "%s on %s: in the table, not run" % (run, args.build))
    if args.table:
        text = "%d of %d runs as the table expects on %s, %d rows in the table" % (good, len(runs), args.build, len(table))
    else:
        text = "%d of %d runs with the reference's verdicts on %s" % (good, len(runs), args.build)
    verdict("bench", good == len(runs) == len(table), text)
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
