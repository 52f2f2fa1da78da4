import argparse
import os
import signal
import subprocess
import sys

# The check passes only on its log's own verdict line "NAME CHECK PASS" with no FAIL line, after a clean
# exit within the time limit.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="verdict prefix, such as RESET X")
    parser.add_argument("--item", required=True, help="label of this driver's own verdict lines")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, required=True, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no command")

    def fail(text):
        print(f"{options.item:<12} FAIL  {text}")
        print(f"{options.name} CHECK FAIL")
        return 1

    os.makedirs(os.path.dirname(options.log) or ".", exist_ok=True)
    # The run gets a process group of its own, so a time-out also stops what it started.
    with open(options.log, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as problem:
            return fail(f"cannot start {command[0]}: {problem}")
        try:
            returncode = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return fail(f"time-out after {options.timeout:.0f} s, log {options.log}")

    with open(options.log, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if line.startswith(f"{options.name} CHECK ")]
    for line in lines:
        words = line.split()
        if line.startswith(("FIGURE ", "note: ")) or (len(words) >= 2 and words[1] in ("pass", "FAIL")) or line in verdicts:
            print(line)

    failed = [line for line in verdicts if line != f"{options.name} CHECK PASS"]
    if failed:
        print(f"see {options.log}")
        return 1
    if returncode != 0:
        tail = "; ".join(lines[-3:])
        return fail(f"the run exited {returncode}, log {options.log}: {tail}")
    if not verdicts:
        return fail(f"no verdict line in {options.log}")
    if len(verdicts) > 1 or any(" FAIL " in f" {line} " for line in lines):
        return fail(f"a FAIL line or a second verdict beside the pass in {options.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
