import sys

# The parasitics stop at the start of the net in the middle of the file, as if their writing had stopped there.
source, target = sys.argv[1:3]
with open(source) as spef:
    nets = sum(line.startswith("*D_NET") for line in spef)
if nets < 2:
    sys.exit(f"no nets in {source}")
seen = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*D_NET"):
            seen += 1
            if seen > nets // 2:
                break
        out.write(line)
print(f"{source} cut before net {nets // 2 + 1} of {nets}")
