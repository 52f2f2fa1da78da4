"""Bad case of the gate-level reset check: a spare flip-flop, never clocked, drives s_axil_rvalid in place of
its own driver, whose output goes to an unread net."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
driver = re.compile(r"\.(\w+)\(s_axil_rvalid\)\);")
if len(driver.findall(text)) != 1:
    sys.exit("expected one cell pin driving s_axil_rvalid")
text = driver.sub(r".\1(s_axil_rvalid_unread));", text)
flop = re.compile(r"(SDFHx1_ASAP7_75t_R (spare_\w+_sdf_0) \(.*?\.SI\((\w+)\))\);", re.S)
match = flop.search(text)
if not match:
    sys.exit("no spare flip-flop in the netlist")
text = text[:match.start()] + match.group(1) + ",\n    .QN(s_axil_rvalid));" + text[match.end():]
text = re.sub(r"(\n\s*wire )", r"\n wire s_axil_rvalid_unread;\1", text, count=1)
open(target, "w").write(text)
print("%s drives s_axil_rvalid" % match.group(2))
