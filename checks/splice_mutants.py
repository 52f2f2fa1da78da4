"""Mutants of a change's logic (release 1.1's splice point by default): each changes one line of the patched RTL,
and a case of the design description's runs must fail on it. A run may name several cases, which are then run one
at a time."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

from verdicts import CannotRun, verdict

BENCH = ["tb/scd_scene.sv", "tb/scd_model.sv", "tb/scd_suite.sv", "tb/scd_bus.sv", "tb/scd_tb.sv"]


def read_mutants(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise CannotRun("%s:%d: not three fields" % (path, number))
        name, original, mutated = (field.replace("\\n", "\n") for field in fields)
        mutants.append((name, original, mutated))
    return mutants


def last_line(text):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    return lines[-1] if lines else ""


def run_mutant(index, mutant, args, cases):
    name, original, mutated = mutant
    folder = os.path.join(args.build, "m%02d" % index)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.source, os.path.join(folder, "src"), ignore=shutil.ignore_patterns("*.stamp"))
    path = os.path.join(folder, "src", name)
    text = open(path).read()
    if text.count(original) != 1:
        raise CannotRun("mutant %d: '%s' is in %s %d times" % (index, original.splitlines()[0], name, text.count(original)))
    open(path, "w").write(text.replace(original, mutated))

    sources = [os.path.join(folder, "src", "models", model) for model in sorted(os.listdir(os.path.join(folder, "src", "models")))]
    sources += sorted(os.path.join(folder, "src", "rtl", unit) for unit in os.listdir(os.path.join(folder, "src", "rtl")))
    sources += [os.path.join(folder, "src", bench) for bench in BENCH]
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "--x-assign", "unique",
                            "--x-initial", "unique", "--top-module", "scd_tb", "-Mdir", os.path.join(folder, "obj")] + sources,
                           capture_output=True, text=True, timeout=args.timeout)
    if build.returncode:
        raise CannotRun("mutant %d does not build: %s" % (index, build.stderr.strip().splitlines()[-1:]))
    failed = []
    for case in cases:
        try:
            run = subprocess.run([os.path.join(folder, "obj", "Vscd_tb"), "+verilator+quiet", "+test=" + case],
                                 capture_output=True, text=True, timeout=args.timeout)
            if last_line(run.stdout) != "BENCH PASS":
                failed.append(case)
        except subprocess.TimeoutExpired:
            failed.append(case + " (hung)")
        if failed:
            break
    shutil.rmtree(folder, ignore_errors=True)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants")
    parser.add_argument("--source", required=True, help="the patched sources")
    parser.add_argument("--design", required=True, help="design description that lists the bench's runs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--logic", default="splice logic", help="what the mutants change, for the messages")
    parser.add_argument("--cases", default="splice case", help="what the cases are, for the messages")
    args = parser.parse_args()

    try:
        runs = json.load(open(args.design))["bench"]["plusargs"]
        cases = [case for run in runs if "+cases=" in run for case in run.split("+cases=")[1].split(",") if case]
        if not cases:
            raise CannotRun("the design description names no %s" % args.cases)
        mutants = read_mutants(args.mutants)
        if not mutants:
            raise CannotRun("no mutant in %s" % args.mutants)
        os.makedirs(args.build, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
            results = list(pool.map(lambda item: run_mutant(item[0], item[1], args, cases), enumerate(mutants, 1)))
    except (CannotRun, OSError, subprocess.SubprocessError, json.JSONDecodeError, KeyError) as error:
        verdict("mutants", False, "cannot run: %s" % error)
        return 1

    caught = 0
    for index, (mutant, failed) in enumerate(zip(mutants, results), 1):
        name, original, mutated = mutant
        label = "%02d %s: %s" % (index, name, mutated.strip().splitlines()[0])
        if failed:
            caught += 1
            verdict("mutants", True, "%s, caught by %s" % (label, failed[0]))
        else:
            verdict("mutants", False, "%s, survives every %s" % (label, args.cases))
    verdict("mutants", caught == len(mutants), "%d of %d mutants of the %s caught" % (caught, len(mutants), args.logic))
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
