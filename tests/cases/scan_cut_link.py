import re
import sys

# The scan input of the middle scan flop, in netlist order, leaves its chain and is tied low.
source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()
flops = [match for match in re.finditer(r"(?m)^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\(([^;]*?)\.SI\(([^()]*)\)", text)]
if not flops:
    sys.exit(f"no scan flop in {source}")
flop = flops[len(flops) // 2]
with open(target, "w") as out:
    out.write(text[:flop.start(3)] + "1'b0" + text[flop.end(3):])
print(f"scan input of {flop.group(1)} cut from net {flop.group(3)} and tied low")
