import argparse
import difflib
import re
import sys

# SURVIVORS
# Each edit is an exact text replacement that must match once in the source. The weight unit's
# mutant splits trial_ub into a block of its own, because the mutation holds its condition low in
# that register's logic only; trial and raised_ub still load on sum_q.
TRIAL_UB_LOAD = "      trial_ub <= {9'd0, acc[42:0], 8'd0};\n"
TRIAL_UB_UPDATE = """\
      if (accept) begin
        trial_a <= trial[56:0];
        trial_ub <= raised_ub;
      end else begin
        trial_ub <= {1'b0, trial_ub[59:1]};
      end
"""
TRIAL_UB_BLOCK = """
  always_ff @(posedge gated_clk) begin
    if (search_q) begin
      trial_ub <= {9'd0, acc[42:0], 8'd0};
    end else if (1'b0) begin
    end else if (compare_q) begin
      if (accept) begin
        trial_ub <= raised_ub;
      end else begin
        trial_ub <= {1'b0, trial_ub[59:1]};
      end
    end
  end
"""
TRIAL_A_UPDATE = """\
      if (accept) begin
        trial_a <= trial[56:0];
      end
"""

MUTANTS = {
    "94": {
        "source": "rtl/window_loader.sv",
        "module": "window_loader",
        "edits": [
            ("      blk_row <= '0;\n      blk_y <= '0;\n",
             "      blk_row <= '0;\n      blk_y <= 7'b1000000;\n"),
        ],
    },
    "97": {
        "source": "rtl/weight_unit.sv",
        "module": "weight_unit",
        "edits": [
            (TRIAL_UB_LOAD, ""),
            (TRIAL_UB_UPDATE, TRIAL_A_UPDATE),
            ("  // RESULTS\n", TRIAL_UB_BLOCK.lstrip("\n") + "\n  // RESULTS\n"),
        ],
    },
}


def mutate(text, module, edits):
    header = re.compile(rf"^module {module}\b", re.MULTILINE)
    if len(header.findall(text)) != 1:
        raise ValueError(f"module {module} is not declared exactly once")
    mutated = header.sub(f"module {module}_mutant", text)
    for old, new in edits:
        count = mutated.count(old)
        if count != 1:
            raise ValueError(f"edit anchor found {count} times: {old.strip().splitlines()[0]!r}")
        mutated = mutated.replace(old, new)
    return mutated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    options = parser.parse_args()
    entry = MUTANTS[options.mutant]

    with open(entry["source"]) as source:
        text = source.read()
    try:
        mutated = mutate(text, entry["module"], entry["edits"])
    except ValueError as problem:
        print(f"mutant {options.mutant} FAIL  {problem}")
        return 1

    # The copy under the original name must differ from the source, or the edits did nothing.
    renamed = mutated.replace(f"module {entry['module']}_mutant", f"module {entry['module']}", 1)
    changed = [line for line in difflib.unified_diff(text.splitlines(), renamed.splitlines(), lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    if not changed:
        print(f"mutant {options.mutant} FAIL  the copy of {entry['source']} is unchanged")
        return 1

    with open(options.output, "w") as output:
        output.write(mutated)
    print(f"mutant {options.mutant} {entry['source']} -> {options.output}, {len(changed)} lines differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
