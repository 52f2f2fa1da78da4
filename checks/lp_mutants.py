import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

from splice_mutants import last_line, read_mutants
from verdicts import CannotRun, verdict

# Mutants of the memory gate enables: each changes one place of the respin's RTL, and a run of release 1.3's bench
# with the respin's assertion files must fail on it. The sources without a mutant must pass every run first.

BENCH = ["tb/scd_scene.sv", "tb/scd_model.sv", "tb/scd_suite.sv", "tb/scd_bus.sv", "tb/scd_tb.sv"]


def build(folder, args, top, benches):
    models = os.path.join(folder, "src", "models")
    sources = [os.path.join(models, model) for model in sorted(os.listdir(models))]
    rtl = os.path.join(folder, "src", "rtl")
    sources += sorted(os.path.join(rtl, unit) for unit in os.listdir(rtl))
    sources += [os.path.join(folder, "src", bench) for bench in benches + args.own]
    objects = os.path.join(folder, "obj-" + top)
    result = subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "--x-assign",
                             "unique", "--x-initial", "unique", "--top-module", top, "-Mdir", objects] + sources,
                            capture_output=True, text=True, timeout=args.timeout)
    if result.returncode:
        raise CannotRun("%s does not build: %s" % (folder, result.stderr.strip().splitlines()[-1:]))
    return os.path.join(objects, "V" + top)


# The bench's runs first, then the own case, which is only built when every run passed.
def build_and_run(folder, args, runs):
    binary = build(folder, args, "scd_tb", BENCH)
    plan = [(binary, run) for run in runs]
    if args.case_top:
        plan.append((None, "+case=" + args.case_top))
    failed = []
    for binary, run in plan:
        if binary is None:
            binary = build(folder, args, args.case_top, [args.case_file])
        try:
            result = subprocess.run([binary, "+verilator+quiet"] + run.split(),
                                    capture_output=True, text=True, timeout=args.timeout)
            if last_line(result.stdout) != "BENCH PASS":
                output = (result.stdout + result.stderr).splitlines()
                stops = [line for line in output if "Assertion failed" in line and "GATE " in line]
                failed.append(run + (" at GATE " + stops[0].split("GATE ", 1)[1].split(":")[0] if stops else ""))
        except subprocess.TimeoutExpired:
            failed.append(run + " (hung)")
        if failed:
            break
    return failed


def copy_sources(args, folder):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.source, os.path.join(folder, "src"), ignore=shutil.ignore_patterns("*.stamp"))


def run_mutant(index, mutant, args, runs):
    name, original, mutated = mutant
    folder = os.path.join(args.build, "m%02d" % index)
    copy_sources(args, folder)
    path = os.path.join(folder, "src", name)
    text = open(path).read()
    if text.count(original) != 1:
        raise CannotRun("mutant %d: '%s' is in %s %d times"
                        % (index, original.splitlines()[0], name, text.count(original)))
    open(path, "w").write(text.replace(original, mutated))
    failed = build_and_run(folder, args, runs)
    shutil.rmtree(folder, ignore_errors=True)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants")
    parser.add_argument("--source", required=True, help="the respin's sources")
    parser.add_argument("--own", action="append", default=[], help="an assertion file of the respin, under the sources")
    parser.add_argument("--run", action="append", required=True, help="a run's plusargs, in the order they are tried")
    parser.add_argument("--case-top", help="top of the respin's own case, run after the bench's runs")
    parser.add_argument("--case-file", help="its file, under the sources")
    parser.add_argument("--build", required=True)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        mutants = read_mutants(args.mutants)
        if not mutants:
            raise CannotRun("no mutant in %s" % args.mutants)
        if bool(args.case_top) != bool(args.case_file):
            raise CannotRun("--case-top and --case-file go together")
        for own in args.own + ([args.case_file] if args.case_file else []):
            if not os.path.exists(os.path.join(args.source, own)):
                raise CannotRun("no %s in %s" % (own, args.source))
        os.makedirs(args.build, exist_ok=True)
        baseline = os.path.join(args.build, "m00")
        copy_sources(args, baseline)
        failed = build_and_run(baseline, args, args.run)
        if failed:
            raise CannotRun("the sources without a mutant fail %s" % failed[0])
        shutil.rmtree(baseline, ignore_errors=True)
        with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
            results = list(pool.map(lambda item: run_mutant(item[0], item[1], args, args.run), enumerate(mutants, 1)))
    except (CannotRun, OSError, subprocess.SubprocessError) as error:
        verdict("mutants", False, "cannot run: %s" % error)
        return 1

    caught = 0
    for index, (mutant, failed) in enumerate(zip(mutants, results), 1):
        name, original, mutated = mutant
        label = "%02d %s: %s" % (index, name, " ".join(mutated.split()) or "(line removed)")
        if failed:
            caught += 1
            verdict("mutants", True, "%s, caught by %s" % (label, failed[0]))
        else:
            verdict("mutants", False, "%s, survives every run" % label)
    checks = " and ".join(args.own) if args.own else "no assertion file"
    verdict("mutants", caught == len(mutants),
            "%d of %d mutants of the gate enables caught, with %s" % (caught, len(mutants), checks))
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
