import os
import sys

# Every slack line of func SS that starts or ends in the unit goes; the other modes and corners are linked.
source, target, prefix = sys.argv[1:4]
removed = 0
for mode in sorted(os.listdir(source)):
    for corner in sorted(os.listdir(os.path.join(source, mode))):
        original = os.path.join(source, mode, corner, "sta.tsv")
        if not os.path.isfile(original):
            continue
        copy = os.path.join(target, mode, corner, "sta.tsv")
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        if (mode, corner) != ("func", "SS"):
            os.symlink(os.path.abspath(original), copy)
            continue
        with open(original) as facts, open(copy, "w") as out:
            for line in facts:
                fields = line.split("\t")
                if fields[0] == "slack" and len(fields) == 7 and (fields[5].startswith(prefix) or fields[6].startswith(prefix)):
                    removed += 1
                    continue
                out.write(line)
if removed == 0:
    sys.exit(f"no slack line of func SS starts or ends in {prefix}")
print(f"{removed} slack lines of func SS with {prefix} removed")
