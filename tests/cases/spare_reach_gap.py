import re
import sys

# Every spare group with a cell within 30 um of the first register of frame control leaves the layout, so that no
# spare is left within 20 um of that register.
RADIUS_UM = 30
source, target = sys.argv[1:3]
with open(source) as layout:
    text = layout.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units and section):
    sys.exit(f"no units or COMPONENTS section in {source}")
radius = RADIUS_UM * int(units.group(1))
places = {}
for match in re.finditer(r"^\s+- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(2), re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
registers = sorted(name for name, (master, x, y) in places.items()
                   if re.match(r"(\w+\.)?u_ctrl\.", name) and master.startswith("SDF"))
if not registers:
    sys.exit(f"no frame control register in {source}")
_, rx, ry = places[registers[0]]
groups = sorted({re.match(r"(spare_[a-z]+\d+_)", name).group(1) for name, (master, x, y) in places.items()
                 if name.startswith("spare_") and abs(x - rx) + abs(y - ry) <= radius})
if not groups:
    sys.exit(f"no spare group within {RADIUS_UM} um of {registers[0]} in {source}")
kept = [line for line in section.group(2).splitlines(keepends=True)
        if not any(line.lstrip().startswith(f"- {group}") for group in groups)]
removed = len(section.group(2).splitlines()) - len(kept)
body = f"COMPONENTS {int(section.group(1)) - removed} ;\n" + "".join(kept)
with open(target, "w") as out:
    out.write(text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
print(f"removed {removed} cells of groups {', '.join(group[:-1] for group in groups)}, near {registers[0]}")
