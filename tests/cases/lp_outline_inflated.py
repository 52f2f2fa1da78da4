import argparse
import re
import sys

# Unconnected buffers ahead of the netlist's last line, enough cell area to move the floorplan's fit figure from
# what it printed for the netlist itself to the figure asked for. The spare reserve on that area comes on top, so the
# stage's own figure ends a little past the one asked for.
BUFFER = "BUFx4_ASAP7_75t_R"
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--log", required=True, help="the floorplan stage's log on the netlist itself")
parser.add_argument("--percent", type=float, required=True, help="the fit figure to reach, in percent of the core")
parser.add_argument("--lef", required=True, help="the kit's LEF with the buffer")
parser.add_argument("--settings", required=True, help="the flow's settings with the frozen core")
options = parser.parse_args()
with open(options.log) as log:
    found = re.findall(r"^fit rule: ([0-9.]+)% of the frozen core", log.read(), re.M)
with open(options.lef) as lef:
    size = re.search(r"^MACRO " + BUFFER + r"\n(?:.*\n)*?\s*SIZE (\S+) BY (\S+) ;", lef.read(), re.M)
with open(options.settings) as settings:
    core = re.search(r"^set frozen_core \{(\S+) (\S+) (\S+) (\S+)\}", settings.read(), re.M)
if len(found) != 1 or not size or not core:
    sys.exit(f"no single fit figure in {options.log}, no size of {BUFFER} or no frozen core")
left, bottom, right, top = (float(value) for value in core.groups())
area = float(size.group(1)) * float(size.group(2))
extra = round((options.percent - float(found[0])) / 100 * (right - left) * (top - bottom) / area)
if extra <= 0:
    sys.exit(f"the netlist stands at {found[0]}%, already past {options.percent}%")
with open(options.source) as netlist:
    lines = netlist.readlines()
end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
added = [f"  {BUFFER} outline_extra_{index} (.A(1'b0), .Y());\n" for index in range(extra)]
with open(options.target, "w") as out:
    out.writelines(lines[:end] + added + lines[end:])
print(f"{extra} buffers added to {options.source}, from {found[0]}% towards {options.percent}%")
