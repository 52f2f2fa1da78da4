import argparse
import re
import sys

# SELECT PORTS
PORTS = ["tw_ce", "tw_we", "tw_addr", "idx_open", "ta_ce", "ta_idx", "ta_addr", "tb_ce", "tb_idx", "tb_addr"]
OUTPUTS = [("thumb_ce", "ce"), ("thumb_we", "we"), ("thumb_addr", "addr")]

# WIRING
# File, signal, and the instances that it may connect to. Any other line that names the signal fails,
# so a reader outside the loader's proof cannot appear unnoticed.
READERS = [
    ("rtl/scd.sv", "ta_addr", ["u_search"]),
    ("rtl/search_engine.sv", "ta_addr", ["u_loader"]),
    ("rtl/search_engine.sv", "block_row", ["u_loader", "u_strips"]),
    ("rtl/search_engine.sv", "block_valid", ["u_loader", "u_strips"]),
]


def declaration(lines, name):
    pattern = re.compile(rf"^\s*(?:(?:input|output)\s+)?logic\s+((?:\[[^\]]*\]\s*)*){name}\s*[;,]")
    found = [match.group(1).replace(" ", "") for line in lines if (match := pattern.match(line))]
    if len(found) != 1:
        raise ValueError(f"{name} is declared {len(found)} times")
    return found[0]


def select_region(lines):
    starts = [i for i, line in enumerate(lines) if line.strip() == "// THUMBNAIL MACROS"]
    if len(starts) != 1:
        raise ValueError("no single THUMBNAIL MACROS section in rtl/scd.sv")
    first = starts[0] + 1
    opening = next(i for i in range(first, len(lines)) if lines[i].strip() == "always_comb begin")
    closing = next(i for i in range(opening, len(lines)) if lines[i].rstrip() == "  end")
    return first, closing + 1


def instance_of(lines, index):
    for i in range(index, -1, -1):
        match = re.match(r"^\s*(?:\)|\w+)\s+(u_\w+)\s*\($", lines[i])
        if match:
            return match.group(1)
        if lines[i].strip() == ");":
            return None
    return None


def check_readers(path, signal, instances, region):
    with open(path) as source:
        lines = source.read().splitlines()
    word = re.compile(rf"\b{signal}\b")
    connection = re.compile(rf"^\s*\.{signal}\s*\(\s*{signal}\s*\),?\s*$")
    taken = []
    for i, line in enumerate(lines):
        code = line.split("//")[0]
        if not word.search(code):
            continue
        if region and region[0] <= i < region[1]:
            taken.append("select")
        elif re.match(rf"^\s*(?:(?:input|output)\s+)?logic\s+(?:\[[^\]]*\]\s*)*{signal}\s*[;,]", code):
            continue
        elif connection.match(code):
            taken.append(instance_of(lines, i))
        else:
            raise ValueError(f"{path}:{i + 1} reads {signal} outside the proof: {line.strip()}")
    expected = sorted(instances + (["select"] if region else []))
    if sorted(taken) != expected:
        raise ValueError(f"{path}: {signal} goes to {sorted(taken)}, not {expected}")
    print(f"wiring {path} {signal}: {', '.join(sorted(taken))}")


# The macro select of the top level is taken out of rtl/scd.sv as written, so that the loader's proof
# carries ta_addr as far as the memory pins.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    options = parser.parse_args()

    with open("rtl/scd.sv") as source:
        lines = source.read().splitlines()
    try:
        first, last = select_region(lines)
        ports = [f"  input  logic {declaration(lines, name)} {name}".replace("logic  ", "logic ") for name in PORTS]
        ports += [f"  output logic {declaration(lines, name)} {port}" for name, port in OUTPUTS]
        for path, signal, instances in READERS:
            check_readers(path, signal, instances, (first, last) if path == "rtl/scd.sv" else None)
    except (ValueError, StopIteration) as problem:
        print(f"thumb select FAIL  {problem or 'the select block has no end'}")
        return 1

    body = lines[first:last]
    text = ["module thumb_select (", ",\n".join(ports), ");", ""] + body + [""]
    text += [f"  assign {port} = {name};" for name, port in OUTPUTS]
    text += ["", "endmodule", ""]
    with open(options.output, "w") as output:
        output.write("\n".join(text))
    print(f"thumb select rtl/scd.sv lines {first + 1} to {last} -> {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
