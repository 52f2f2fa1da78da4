"""Mutants of the derivative's search, its pair logic first: each changes one place of the patched RTL, and a run of
the bench built for that size must fail on it. The runs are the cases of the design description, each alone, then
any run named."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

from splice_mutants import last_line, read_mutants
from verdicts import CannotRun, verdict

BENCH = ["tb/scd_scene.sv", "tb/scd_model.sv", "tb/scd_suite.sv", "tb/scd_bus.sv", "tb/scd_tb.sv"]


def run_mutant(index, mutant, args, runs):
    name, original, mutated = mutant
    folder = os.path.join(args.build, "m%02d" % index)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.source, os.path.join(folder, "src"), ignore=shutil.ignore_patterns("*.stamp"))
    path = os.path.join(folder, "src", name)
    text = open(path).read()
    if text.count(original) != 1:
        raise CannotRun("mutant %d: '%s' is in %s %d times" % (index, original.splitlines()[0], name, text.count(original)))
    open(path, "w").write(text.replace(original, mutated))

    models = os.path.join(folder, "src", "models")
    sources = [os.path.join(models, model) for model in sorted(os.listdir(models))]
    sources += sorted(os.path.join(folder, "src", "rtl", unit) for unit in os.listdir(os.path.join(folder, "src", "rtl")))
    sources += [os.path.join(folder, "src", bench) for bench in BENCH]
    defines = ["+define+" + define for define in args.define]
    defines += [part for flag in args.make_flag for part in ("-MAKEFLAGS", flag)]
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "--x-assign", "unique",
                            "--x-initial", "unique", "--top-module", "scd_tb", "-Mdir", os.path.join(folder, "obj")]
                           + defines + sources, capture_output=True, text=True, timeout=args.timeout)
    if build.returncode:
        raise CannotRun("mutant %d does not build: %s" % (index, build.stderr.strip().splitlines()[-1:]))
    failed = []
    for run in runs:
        try:
            result = subprocess.run([os.path.join(folder, "obj", "Vscd_tb"), "+verilator+quiet"] + run.split(),
                                    capture_output=True, text=True, timeout=args.timeout)
            if last_line(result.stdout) != "BENCH PASS":
                failed.append(run)
        except subprocess.TimeoutExpired:
            failed.append(run + " (hung)")
        if failed and not args.every:
            break
    shutil.rmtree(folder, ignore_errors=True)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants")
    parser.add_argument("--source", required=True, help="the patched sources")
    parser.add_argument("--design", required=True, help="design description that lists the bench's runs")
    parser.add_argument("--case-prefix", default="lanes_")
    parser.add_argument("--run", action="append", default=[], help="a run's plusargs, after the cases")
    parser.add_argument("--define", action="append", default=[], help="a define of the bench's build")
    parser.add_argument("--make-flag", action="append", default=[], help="a setting of the simulator's C++ build")
    parser.add_argument("--build", required=True)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--every", action="store_true", help="run every run on each mutant and name all that fail")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))["bench"]["plusargs"]
        cases = [case for run in design if "+cases=" in run for case in run.split("+cases=")[1].split(",")]
        runs = ["+test=" + case for case in cases if case.startswith(args.case_prefix)] + args.run
        if not runs:
            raise CannotRun("the design description names no case of the derivative")
        mutants = read_mutants(args.mutants)
        if not mutants:
            raise CannotRun("no mutant in %s" % args.mutants)
        os.makedirs(args.build, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
            results = list(pool.map(lambda item: run_mutant(item[0], item[1], args, runs), enumerate(mutants, 1)))
    except (CannotRun, OSError, subprocess.SubprocessError, json.JSONDecodeError, KeyError) as error:
        verdict("mutants", False, "cannot run: %s" % error)
        return 1

    caught = 0
    for index, (mutant, failed) in enumerate(zip(mutants, results), 1):
        name, original, mutated = mutant
        label = "%02d %s: %s" % (index, name, mutated.strip().splitlines()[0])
        if failed:
            caught += 1
            verdict("mutants", True, "%s, caught by %s" % (label, ", ".join(failed)))
        else:
            verdict("mutants", False, "%s, survives every run" % label)
    verdict("mutants", caught == len(mutants), "%d of %d mutants of the derivative's search caught" % (caught, len(mutants)))
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
