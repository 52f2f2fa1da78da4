import sys

# About 2.5% more standard-cell area than the synthesized netlist, as unconnected buffers ahead of its last line,
# is more than the frozen core holds at the target utilization.
source, target = sys.argv[1:3]
extra = 1500
with open(source) as netlist:
    lines = netlist.readlines()
end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
added = [f"  BUFx4_ASAP7_75t_R overfull_{index} (.A(1'b0), .Y());\n" for index in range(extra)]
with open(target, "w") as out:
    out.writelines(lines[:end] + added + lines[end:])
print(f"{extra} buffers added to {source}")
