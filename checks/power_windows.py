import argparse
import re
import sys
import tomllib
from pathlib import Path

EVENT = re.compile(r"^PROBE (\w+) frame (\d+) edge (\d+) ns ([0-9.]+)$")
WINDOW = re.compile(r"^PROBE window (pixel|blank) frame (\d+) cycles (\d+) from_ns ([0-9.]+) to_ns ([0-9.]+)((?: \S+=\d+)*)$")
END = re.compile(r"^PROBE end edges (\d+) ns ([0-9.]+)$")
# The configurations' bounds may differ from the probe's by rounding alone.
TOLERANCE_NS = 0.001
failed = 0


def fail(message):
    print(f"power windows FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def item(name, good, text):
    global failed
    print(f"{name:<15} {'pass' if good else 'FAIL'}  {text}")
    failed += not good


def read_probe(path):
    if not path.is_file():
        fail(f"{path} is missing")
    events, windows, end = [], {}, None
    passed = False
    for line in path.read_text().splitlines():
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("PROBE"):
            continue
        if match := EVENT.match(line):
            events.append((match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4))))
        elif match := WINDOW.match(line):
            counts = dict((key, int(value)) for key, value in (pair.split("=") for pair in match.group(6).split()))
            windows[(match.group(1), int(match.group(2)))] = {
                "cycles": int(match.group(3)), "from_ns": float(match.group(4)), "to_ns": float(match.group(5)),
                "counts": counts}
        elif match := END.match(line):
            end = (int(match.group(1)), float(match.group(2)))
        else:
            fail(f"{path}: probe line does not parse: {line}")
    if not passed:
        fail(f"{path}: the workload run did not pass")
    if end is None:
        fail(f"{path} has no end line")
    return events, windows, end


def read_window(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        power = tomllib.loads(path.read_text()).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if not isinstance(power.get("from_ns"), (int, float)) or not isinstance(power.get("to_ns"), (int, float)):
        fail(f"{path} has no numeric power.from_ns and power.to_ns")
    return power["from_ns"], power["to_ns"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--frame", type=int, required=True)
    parser.add_argument("--pixel-cycles", type=int, required=True)
    parser.add_argument("--blank-cycles", type=int, required=True)
    parser.add_argument("--pixel-config", type=Path, required=True)
    parser.add_argument("--analysis-config", type=Path, required=True)
    parser.add_argument("--rst", type=Path)
    args = parser.parse_args()

    events, windows, end = read_probe(args.log)
    pixel = windows.get(("pixel", args.frame))
    blank = windows.get(("blank", args.frame))
    if pixel is None or blank is None:
        fail(f"the probe gives no pixel or blank window of frame {args.frame}")
    frame_events = {name: (edge, ns) for name, frame, edge, ns in events if frame == args.frame}
    line_ends = [edge for name, frame, edge, ns in events if name == "line_end" and frame == args.frame]
    if not line_ends:
        fail(f"frame {args.frame} has no line_end event")
    for name in ("first_pixel", "close", "search_start", "search_done", "difference_start", "difference_done"):
        if name not in frame_events:
            fail(f"frame {args.frame} has no {name} event")
    next_first = [edge for name, frame, edge, ns in events if name == "first_pixel" and frame == args.frame + 1]
    if not next_first:
        fail(f"no frame follows frame {args.frame}")

    # WINDOWS
    item("pixel cycles", pixel["cycles"] == args.pixel_cycles, f"{pixel['cycles']:,} from edge {frame_events['first_pixel'][0]:,}")
    item("blank cycles", blank["cycles"] == args.blank_cycles, f"{blank['cycles']:,}")
    start = frame_events["first_pixel"][0]
    item("frame order", start + args.pixel_cycles + args.blank_cycles <= next_first[0],
         f"next frame's first pixel at edge {next_first[0]:,}, {next_first[0] - start - args.pixel_cycles - args.blank_cycles} "
         "cycles after the blanking window")
    done = max(frame_events["search_done"][0], frame_events["difference_done"][0])
    item("analysis", max(line_ends) < start + args.pixel_cycles and done < start + args.pixel_cycles + args.blank_cycles,
         f"last pixel at edge {max(line_ends):,}, analysis from {frame_events['search_start'][0]:,} to {done:,}, "
         f"{done - frame_events['search_start'][0] + 1:,} cycles, within the blanking window's end at "
         f"{start + args.pixel_cycles + args.blank_cycles:,}")
    for label, config, window in (("pixel window", args.pixel_config, pixel), ("analysis window", args.analysis_config, blank)):
        low, high = read_window(config)
        good_low = abs(low - window["from_ns"]) <= TOLERANCE_NS
        good_high = abs(high - window["to_ns"]) <= TOLERANCE_NS
        if good_low and good_high:
            item(label, True, f"{config} from_ns {low} to_ns {high}, as the probe")
        elif not good_low:
            item(label, False, f"{config} from_ns {low}, the probe {window['from_ns']}")
        else:
            item(label, False, f"{config} to_ns {high}, the probe {window['to_ns']}")

    if args.rst:
        names = [name for name in pixel["counts"]]
        rows = [[name, f"{pixel['counts'][name]:,}", f"{pixel['counts'][name] / pixel['cycles']:.5f}",
                 f"{blank['counts'][name]:,}", f"{blank['counts'][name] / blank['cycles']:.5f}"] for name in names]
        headers = ["pin or gate", "pixel cycles", "pixel duty", "blanking cycles", "blanking duty"]
        widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
        rule = "  ".join("=" * width for width in widths)
        render = lambda cells: "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                         for index, (cell, width) in enumerate(zip(cells, widths)))
        lines = [".. Generated by checks/power_windows.py from the probe's run; do not edit.", "",
                 f"Frame {args.frame} of the workload: first pixel at edge {start:,} "
                 f"({frame_events['first_pixel'][1]:.4f} ns), last pixel at edge {max(line_ends):,}, "
                 f"search from edge {frame_events['search_start'][0]:,} to {frame_events['search_done'][0]:,}, "
                 f"histogram difference from {frame_events['difference_start'][0]:,} to {frame_events['difference_done'][0]:,}. "
                 f"Pixel window {pixel['from_ns']:.4f} to {pixel['to_ns']:.4f} ns ({pixel['cycles']:,} cycles), blanking "
                 f"window {blank['from_ns']:.4f} to {blank['to_ns']:.4f} ns ({blank['cycles']:,} cycles); the run ends at "
                 f"{end[1]:.4f} ns after {end[0]:,} edges.", "",
                 "Cycles with an access of each memory pin, and with each clock gate open, in the RTL run:", "",
                 rule, render(headers), rule, *[render(row) for row in rows], rule, ""]
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text("\n".join(lines))

    print(f"POWER WINDOWS {'PASS' if failed == 0 else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
