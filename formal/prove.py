import argparse
import os
import re
import signal
import subprocess
import sys
import time

# A proof passes only on the engine's own PASS by k-induction: a bounded pass, an undecided induction,
# a time-out or an error all fail. A failing case passes only on a counterexample from reset (a
# basecase trace with its step) at the named assertion.

PASS_LINES = [
    r"summary: engine_0 \(smtbmc yices\) returned pass for basecase$",
    r"summary: engine_0 \(smtbmc yices\) returned pass for induction$",
    r"summary: successful proof by k-induction\.$",
    r"DONE \(PASS, rc=0\)$",
]


def descendants(root):
    children = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                with open(f"/proc/{entry}/stat") as handle:
                    parent = int(handle.read().rsplit(")", 1)[1].split()[1])
            except (OSError, IndexError, ValueError):
                continue
            children.setdefault(parent, []).append(int(entry))
    found, pending = [], [root]
    while pending:
        for child in children.get(pending.pop(), []):
            found.append(child)
            pending.append(child)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("job", help="name of formal/JOB.sby")
    parser.add_argument("task")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds")
    parser.add_argument("--fails-at", metavar="TOP.LABEL", help="the case must fail at this assertion")
    options = parser.parse_args()

    name = f"{options.job} {options.task}"
    # The file lists in formal/*.sby are relative to formal/, so sby runs there.
    workdir = os.path.abspath(os.path.join(options.build, f"{options.job}_{options.task}"))
    log_path = workdir + ".log"
    command = ["sby", "-f", f"{options.job}.sby", options.task, "-d", workdir]

    item = "proof" if options.fails_at is None else "case"

    def verdict(status, text):
        print(f"{item:<12} {status:<5} {name}: {text}")
        return 0 if status == "pass" else 1

    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd="formal", stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as problem:
            return verdict("FAIL", f"cannot start sby: {problem}")
        try:
            returncode = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            # sby starts its solvers in sessions of their own, so each process under it is stopped too.
            for pid in [process.pid] + descendants(process.pid):
                try:
                    os.killpg(os.getpgid(pid), signal.SIGKILL)
                except OSError:
                    pass
            process.wait()
            return verdict("FAIL", f"time-out after {options.timeout:.0f} s, log {log_path}")
    seconds = time.monotonic() - start

    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    done = [line for line in lines if " DONE (" in line]
    outcome = done[-1].split(" DONE ", 1)[1] if done else f"no DONE line, sby exited {returncode}"

    if options.fails_at is None:
        found = [next((line for line in lines if re.search(pattern, line)), None) for pattern in PASS_LINES]
        if returncode != 0 or None in found:
            failed = [line.split("summary:", 1)[1].strip() for line in lines if "failed assertion" in line]
            detail = f"; {failed[0]}" if failed else ""
            return verdict("FAIL", f"{outcome}{detail}, log {log_path}")
        for line in found:
            print(f"  {line.split('] ', 1)[1]}")
        return verdict("pass", f"proved by k-induction in {seconds:.0f} s")

    at_label = re.compile(rf"summary:\s+failed assertion {re.escape(options.fails_at)} at \S+ step (\d+)$")
    steps = [int(match.group(1)) for line in lines if (match := at_label.search(line))]
    if returncode != 2 or not outcome.startswith("(FAIL") or not steps:
        return verdict("FAIL", f"expected a counterexample at {options.fails_at}, got {outcome}, log {log_path}")
    for line in lines:
        if "summary:   failed assertion" in line or " DONE (" in line:
            print(f"  {line.split('] ', 1)[1]}")
    return verdict("pass", f"counterexample at {options.fails_at}, step {min(steps)}, in {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
