import re
import sys

import verdicts
from verdicts import CannotRun, verdict

# The specification's analysis budget at 4Kp120, and the blocks of a full 120 x 68 thumbnail.
BUDGET_CYCLES = 396_000
FULL_BLOCKS = 135

FIGURE = re.compile(r"^FIGURE (search_blocks|search_cycles|analysis_cycles) (\d+)$")


# BENCH FIGURES
# One search_blocks and one search_cycles line for each analysed frame, in that frame's order, and
# either one analysis_cycles line for each of those frames or a single one for the longest analysis.
def read_figures(path):
    figures = {"search_blocks": [], "search_cycles": [], "analysis_cycles": []}
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH FAIL"):
                raise CannotRun(f"the run failed (line {number}), so its figures do not count")
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)].append(int(match.group(2)))
            elif re.match(r"^FIGURE (search_blocks|search_cycles|analysis_cycles)\b", line):
                raise CannotRun(f"unparsed line {number}: {line}")
    blocks = figures["search_blocks"]
    searches = figures["search_cycles"]
    analyses = figures["analysis_cycles"]
    if not blocks:
        raise CannotRun(f"no FIGURE search_blocks line in {path}")
    if len(searches) != len(blocks):
        raise CannotRun(f"{len(blocks)} search_blocks lines but {len(searches)} search_cycles lines")
    if len(analyses) not in (1, len(blocks)):
        raise CannotRun(f"{len(analyses)} analysis_cycles lines for {len(blocks)} analysed frames")
    if 0 in blocks:
        raise CannotRun("an analysed frame with no block")
    return blocks, searches, analyses


# SCALING
# Each frame's search cycles a block, times 135, plus what the analysis spent outside the search. With
# one analysis figure (the longest), the overhead is taken against the shortest search, which can only
# overstate it.
def scale(blocks, searches, analyses):
    worst = None
    for frame, (count, search) in enumerate(zip(blocks, searches)):
        analysis = analyses[frame] if len(analyses) == len(blocks) else analyses[0]
        overhead = analysis - (search if len(analyses) == len(blocks) else min(searches))
        if overhead < 0:
            raise CannotRun(f"frame {frame}: {search} search cycles exceed {analysis} analysis cycles")
        per_block = search / count
        scaled = FULL_BLOCKS * per_block + overhead
        print(f"frame {frame}: {count} blocks, {search} search cycles, {per_block:.1f} a block, "
              f"{overhead} outside the search, {scaled:,.0f} scaled")
        if worst is None or scaled > worst[0]:
            worst = (scaled, per_block, overhead, count)
    return worst


def main():
    if len(sys.argv) != 2:
        verdict("search", False, "cannot run: one bench log expected")
    else:
        path = sys.argv[1]
        try:
            blocks, searches, analyses = read_figures(path)
            scaled, per_block, overhead, count = scale(blocks, searches, analyses)
            print(f"FIGURE search_cycles_per_block {per_block:.1f}")
            print(f"FIGURE analysis_overhead_cycles {overhead}")
            print(f"FIGURE search_cycles_scaled {scaled:.0f}")
            verdict("search", scaled <= BUDGET_CYCLES,
                    f"{scaled:,.0f} cycles scaled to {FULL_BLOCKS} blocks, "
                    f"{'within' if scaled <= BUDGET_CYCLES else 'over'} {BUDGET_CYCLES:,}: "
                    f"{per_block:.1f} a block measured on {count}, plus {overhead} outside the search ({path})")
        except (CannotRun, OSError) as problem:
            verdict("search", False, f"cannot run: {problem}")
    print("SEARCH CYCLES CHECK FAIL" if verdicts.failures else "SEARCH CYCLES CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
