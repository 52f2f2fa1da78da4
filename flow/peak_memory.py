#!/usr/bin/env python3
"""Sample the resident memory of a process tree until its root ends, and write the peak in GB."""
import os
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except OSError:
            continue
    return parents


def tree_rss_kb(root):
    parents = children_map()
    total, pending = 0, [root]
    while pending:
        pid = pending.pop()
        pending.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except OSError:
            continue
    return total


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: peak_memory.py PID OUTPUT")
    root, output = int(sys.argv[1]), sys.argv[2]
    peak = 0
    while os.path.exists(f"/proc/{root}"):
        peak = max(peak, tree_rss_kb(root))
        time.sleep(10)
    with open(output, "w") as handle:
        handle.write(f"{peak / 1048576:.1f}\n")


main()
