import re
import sys

# Every second RVT instance of the netlist becomes its SLVT twin, which puts the share near half.
source, target = sys.argv[1:3]
instance = re.compile(r"^(\s*)(\w+)_ASAP7_75t_R(\s+\S+\s*\()")
seen = 0
changed = 0
with open(source) as netlist, open(target, "w") as out:
    for line in netlist:
        match = instance.match(line)
        if match:
            seen += 1
            if seen % 2 == 0:
                line = instance.sub(r"\1\2_ASAP7_75t_SL\3", line, count=1)
                changed += 1
        out.write(line)
if changed == 0:
    sys.exit(f"no RVT instance found in {source}")
print(f"{changed} of {seen} RVT instances made SLVT")
