import re
import sys

# The pixel window's end moved one clk_core period earlier, printed as a configuration of its own.
source, period = sys.argv[1], float(sys.argv[2])
text = open(source).read()
match = re.search(r"^to_ns = ([0-9.]+)$", text, re.MULTILINE)
if not match:
    sys.exit(f"no to_ns in {source}")
print(text[:match.start()] + f"to_ns = {float(match.group(1)) - period:.4f}" + text[match.end():], end="")
