import re
import sys

# Two neighbouring record pins on the east edge trade places, so each keeps its side and layer but the order breaks.
source, target = sys.argv[1:3]
first, second = "m_axis_rec_tdata[3]", "m_axis_rec_tdata[4]"
with open(source) as layout:
    text = layout.read()
places = {}
for name in (first, second):
    match = re.search(r"- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.S)
    if not match:
        sys.exit(f"no placed pin {name} in {source}")
    places[name] = match
if places[first].start() > places[second].start():
    sys.exit(f"{first} does not come before {second} in {source}")
one, other = places[first], places[second]
text = (text[:one.start(1)] + other.group(1) + text[one.end(1):other.start(1)] + one.group(1) + text[other.end(1):])
with open(target, "w") as out:
    out.write(text)
print(f"{first} at {other.group(1)}, {second} at {one.group(1)}")
