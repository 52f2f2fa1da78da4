import re
import sys

# The pixel stream's TVALID pin leaves the west edge for the same height on the east edge.
source, target = sys.argv[1:3]
with open(source) as lef:
    text = lef.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
pin = re.search(r"^\s*PIN s_axis_pix_tvalid\n.*?^\s*END s_axis_pix_tvalid\n", text, re.M | re.S)
if not size or not pin:
    sys.exit(f"no SIZE or no pin s_axis_pix_tvalid in {source}")
width = float(size.group(1))


def mirrored(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return f"RECT  {width - x2:.3f} {y1:.3f} {width - x1:.3f} {y2:.3f} ;"


moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", mirrored, pin.group(0))
if moved == pin.group(0):
    sys.exit(f"pin s_axis_pix_tvalid in {source} has no rectangle")
with open(target, "w") as out:
    out.write(text[:pin.start()] + moved + text[pin.end():])
print(f"s_axis_pix_tvalid moved to the east edge in {target}")
