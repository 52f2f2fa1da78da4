import re
import sys

# The first spare NAND2 in the nets loses its B input from its group's high tie, so that input floats.
source, target = sys.argv[1:3]
with open(source) as layout:
    text = layout.read()
nets = re.search(r"^NETS \d+ ;\n", text, re.M)
pin = re.compile(r" \( (spare_[a-z]+[0-9]+_nand2_0) B \)").search(text, nets.end()) if nets else None
if not pin:
    sys.exit(f"no spare NAND2 input B on a net in {source}")
with open(target, "w") as out:
    out.write(text[:pin.start()] + text[pin.end():])
print(f"{pin.group(1)} B taken off its net")
