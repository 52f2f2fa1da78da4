import os
import sys

# Release 1.3's clock report with the record store's clock pin 200 ps earlier at SS, later than any respin can beat.
source, target = sys.argv[1:3]
PIN = "u_records/clk"
SHIFT_PS = 200.0
os.makedirs(target, exist_ok=True)
moved = 0
for corner in ("slow", "fast"):
    with open(os.path.join(source, f"{corner}.txt")) as report:
        lines = report.read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if corner == "slow" and len(words) == 7 and words[0] == "clk_core" and words[2] == PIN:
            earlier = [f"{float(value) - SHIFT_PS:.1f}" for value in words[4:]]
            lines[index] = f"{words[0]:<8} {words[1]:<4} {words[2]:<22} {int(words[3]):6d} " + " ".join(
                f"{value:>8}" for value in earlier)
            moved += 1
    with open(os.path.join(target, f"{corner}.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
if moved != 1:
    sys.exit(f"{moved} rows of {PIN} at slow in {source}, not one")
print(f"{PIN} {SHIFT_PS:.0f} ps earlier at SS in {target}")
