import re
import sys

# A buffer between the net behind the root and one memory's clock gate, placed on the gate, moves that gate one cell
# further from the clock port.
source, target, gate = sys.argv[1:4]
BUFFER = "case_gate_buffer"
with open(source) as layout:
    text = layout.read()
components = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
place = re.search(r"^\s+- " + re.escape(gate) + r" \S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", text, re.M)
nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
pin = text.find(f"( {gate} CLK )", nets.end()) if nets else -1
if not (components and place and nets) or pin < 0:
    sys.exit(f"no COMPONENTS, NETS, placed {gate} or net on its CLK in {source}")
start = text.rfind("\n    - ", nets.end() - 1, pin) + 1
net_name = text[start:].split(None, 2)[1]
connection = f"( {gate} CLK )"
component = f"    - {BUFFER} BUFx4_ASAP7_75t_R + PLACED ( {place.group(1)} {place.group(2)} ) {place.group(3)} ;\n"
net = f"    - {BUFFER}_net ( {BUFFER} Y ) ( {gate} CLK ) + USE CLOCK ;\n"
text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) + 1} ;\n" + component
        + text[components.end():nets.start()] + f"NETS {int(nets.group(1)) + 1} ;\n" + net
        + text[nets.end():pin] + f"( {BUFFER} A )" + text[pin + len(connection):])
with open(target, "w") as out:
    out.write(text)
print(f"{BUFFER} put in front of {gate} CLK on net {net_name}")
