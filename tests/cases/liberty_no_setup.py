import re
import sys

# The setup group of one input is cut from a copy of the model, and its hold group is kept.
source, port, target = sys.argv[1:4]
with open(source) as model:
    text = model.read()


def group_end(start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"unbalanced braces after offset {start} in {source}")


pin = text.find(f'pin("{port}")')
if pin < 0:
    sys.exit(f"no pin {port} in {source}")
pin_end = group_end(pin)
setups = []
for match in re.finditer(r"\n\s*timing\s*\(\)\s*\{", text[pin:pin_end]):
    start = pin + match.start()
    end = group_end(start)
    if re.search(r"timing_type\s*:\s*setup_rising\s*;", text[start:end]):
        setups.append((start, end))
if len(setups) != 1:
    sys.exit(f"{len(setups)} setup groups on {port} in {source}, not one")
start, end = setups[0]
with open(target, "w") as out:
    out.write(text[:start] + text[end:])
print(f"setup arc of {port} removed, {end - start} characters")
