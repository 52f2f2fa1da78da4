import os
import sys

# func FF loses the second half of its lines, end line included, as if its run had stopped.
source, target = sys.argv[1:3]
for mode in sorted(os.listdir(source)):
    for corner in sorted(os.listdir(os.path.join(source, mode))):
        original = os.path.join(source, mode, corner, "sta.tsv")
        if not os.path.isfile(original):
            continue
        copy = os.path.join(target, mode, corner, "sta.tsv")
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        if (mode, corner) != ("func", "FF"):
            os.symlink(os.path.abspath(original), copy)
            continue
        with open(original) as facts:
            lines = facts.readlines()
        with open(copy, "w") as out:
            out.writelines(lines[:len(lines) // 2])
        print(f"func FF cut to {len(lines) // 2} of {len(lines)} lines")
