import sys

# Unconnected buffers ahead of the netlist's last line, for the fit rule's failing case
source, target, extra = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as netlist:
    lines = netlist.readlines()
end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
added = [f"  BUFx4_ASAP7_75t_R overfull_{index} (.A(1'b0), .Y());\n" for index in range(extra)]
with open(target, "w") as out:
    out.writelines(lines[:end] + added + lines[end:])
print(f"{extra} buffers added to {source}")
