import re
import sys

# The first plain M7 segment of a signal net in a routed DEF moves up to M8, a supply-only layer.
source, target = sys.argv[1:3]
segment = re.compile(r"^(\s*NEW )M7( \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)\s*)$")
in_nets = False
moved = None
with open(source) as layout, open(target, "w") as out:
    for line in layout:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and moved is None and segment.match(line):
            line = segment.sub(r"\1M8\2", line)
            moved = line.strip()
        out.write(line)
if moved is None:
    sys.exit(f"no plain M7 segment in the nets of {source}")
print(f"moved to M8: {moved}")
