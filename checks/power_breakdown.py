import argparse
import collections
import json
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path

# UNITS AND CLASSES
UNITS = ["u_pix", "u_ds", "u_hist", "u_search", "u_class", "u_gop", "u_ctrl", "u_cfg"]
UNIT_NAMES = {
    "u_pix": "pixel port",
    "u_ds": "downscaler",
    "u_hist": "histogram engine",
    "u_search": "search engine",
    "u_class": "classifier",
    "u_gop": "GOP restructurer",
    "u_ctrl": "frame control",
    "u_cfg": "register file",
    "memories": "memories and their ties",
    "top": "the top level of scd",
}
CLASSES = [
    ("memory_liberty", "memories, Liberty"),
    ("memory_fixed", "memories, fixed figures"),
    ("clock_tree", "clock-tree buffers, register branches"),
    ("memory_branch", "clock-tree buffers, memory branches"),
    ("clock_gate", "clock gates"),
    ("register_clock", "register clock pins"),
    ("register_rest", "registers, data and outputs"),
    ("hold", "hold buffers"),
    ("scan_enable", "scan-enable tree"),
    ("repair", "repair buffers"),
    ("port", "port buffers"),
    ("spare", "spare cells"),
    ("logic", "other logic"),
    ("physical", "taps and fillers"),
]
CLASS_NAMES = dict(CLASSES)
# Cells without a unit prefix that the flow adds, by the names it gives them
NAMED_CLASSES = [
    (re.compile(r"^clkbuf_memory_"), "memory_branch"),
    (re.compile(r"^(clkbuf_|clkbal_)"), "clock_tree"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^scan_en_tree_"), "scan_enable"),
    (re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap)\d+$"), "repair"),
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^spare_"), "spare"),
    (re.compile(r"^(FILLER|TAP_|PHY_)"), "physical"),
]
FLOP_MASTER = re.compile(r"^(SDF|DFF)[HL]")
GATE_MASTER = re.compile(r"^ICG")
MEMORY_MASTER = re.compile(r"^fake(ram|regfile)")
UNIT_NAME = re.compile(r"^(u_[a-z]+)\.")
MEMORY_PINS = {
    "fakeram": [("clk", "ce_in")],
    "fakeregfile": [("rclk", "ren_in"), ("wclk", "wen_in")],
}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Nets wider than this (clocks, resets, scan enable, enables of whole register banks) carry no vote.
VOTE_FANOUT = 16
# The table and the figures agree within this share, else the table is not the run's.
TOTAL_TOLERANCE = 1e-4


def fail(message):
    print(f"power breakdown FAIL  {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "workload_ns", "macro_power_mw", "leakage_power_mw", "internal_power_mw",
                 "switching_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return report


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure does not parse")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: a power figure is negative or not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                fail(f"{path}:{number}: the parts do not add up to the total")
            rows.append({"name": fields[0], "cell": fields[1], "internal": internal, "switching": switching,
                         "leakage": leakage})
    if not rows:
        fail(f"{path} holds no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: activity line does not parse")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity figures do not parse")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_run_log(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if "BENCH PASS" not in text:
        fail(f"{path}: the workload run did not pass")
    match = re.search(r"^SIGNOFF clock clk_core (\S+) (\d+)$", text, re.MULTILINE)
    if not match:
        fail(f"{path} gives no clk_core cycle count")
    plusargs = re.search(r"^test (\S+)", text, re.MULTILINE)
    return {"period_ns": float(match.group(1)), "cycles": int(match.group(2)),
            "test": plusargs.group(1) if plusargs else "?"}


def read_limits(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not fixed:
        fail(f"{path} has no [power] macro_mw")
    return fixed


# Instances of the final netlist with their pins' nets, escaped names unescaped
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^endmodule", text, re.MULTILINE):
        fail(f"{path} ends before endmodule")
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: statement does not parse: {statement[:80]}")
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = {"cell": match.group(1), "pins": pins}
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# Cell areas from the kit's LEF files: standard cells and the memories the design uses
def read_areas(lef_dir):
    areas = {}
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef_dir.glob("fake*.lef"))
    if not lefs:
        fail(f"no LEF files in {lef_dir}")
    for lef in lefs:
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
    return areas


# CLASSES AND UNITS
def memory_of(name, memories):
    for memory in memories:
        if name == memory or name.startswith(memory + "_"):
            return memory
    return None


def classify(rows, memories):
    for row in rows:
        name, cell = row["name"], row["cell"]
        row["unit"] = None
        if MEMORY_MASTER.match(cell):
            row["class"], row["unit"] = "memory_liberty", "memories"
            continue
        if memory_of(name, memories):
            row["class"], row["unit"] = "logic", "memories"
            continue
        for pattern, kind in NAMED_CLASSES:
            if pattern.match(name):
                row["class"] = kind
                break
        else:
            row["class"] = "register" if FLOP_MASTER.match(cell) else "clock_gate" if GATE_MASTER.match(cell) else "logic"
            match = UNIT_NAME.match(name)
            if match and match.group(1) in UNITS:
                row["unit"] = match.group(1)
            elif row["class"] in ("register", "clock_gate"):
                row["unit"] = "top"


# Logic without a unit name takes the unit most of its neighbours belong to, one ring of cells a pass.
def vote_units(rows, netlist):
    by_name = {row["name"]: row for row in rows}
    members = collections.defaultdict(list)
    for name, instance in netlist.items():
        if name not in by_name:
            fail(f"netlist instance {name} is not in the instance table")
        for net in instance["pins"].values():
            members[net].append(name)
    neighbours = collections.defaultdict(list)
    for cells in members.values():
        if len(cells) > VOTE_FANOUT + 1:
            continue
        for name in cells:
            if by_name[name]["class"] == "logic" and by_name[name]["unit"] is None:
                neighbours[name].extend(other for other in cells if other != name)
    labels = {row["name"]: row["unit"] for row in rows if row["unit"] in UNITS}
    pending = sorted(row["name"] for row in rows if row["class"] == "logic" and row["unit"] is None)
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], UNITS.index(unit)))
        if not found:
            break
        labels.update(found)
        pending = [name for name in pending if name not in found]
    for row in rows:
        if row["class"] == "logic" and row["unit"] is None:
            row["unit"] = labels.get(row["name"], "top")


# REGISTER CLOCK PINS
# The clock pin's internal energy per toggle of each flop master, from its instances whose data, scan and output
# pins never toggle, so that all their internal power is the clock pin's. A master without such an instance takes
# the least energy per clock toggle among its own, which counts some data power as clock power.
def clock_energies(rows, activity):
    quiet = collections.defaultdict(list)
    least = {}
    for row in rows:
        if row["class"] != "register":
            continue
        clock = activity.get(row["name"] + ".CLK")
        if clock is None:
            fail(f"no activity for the clock pin of {row['name']}")
        if clock[0] <= 0:
            continue
        energy = row["internal"] / clock[0]
        least[row["cell"]] = min(least.get(row["cell"], energy), energy)
        others = [activity.get(row["name"] + "." + pin) for pin in ("D", "SI", "QN", "Q")]
        if all(other is None or other[0] == 0 for other in others):
            quiet[row["cell"]].append(energy)
    energies = {}
    for cell, energy in least.items():
        if quiet[cell]:
            energies[cell] = (statistics.median(quiet[cell]), f"{len(quiet[cell])} quiet instances")
        else:
            energies[cell] = (energy, "least of its instances")
    return energies


def split_registers(rows, activity, energies):
    for row in rows:
        if row["class"] != "register":
            continue
        rate = activity[row["name"] + ".CLK"][0]
        clock = min(row["internal"], energies[row["cell"]][0] * rate) if rate > 0 else 0.0
        row["parts"] = [("register_clock", clock, 0.0, 0.0),
                        ("register_rest", row["internal"] - clock, row["switching"], row["leakage"])]


# CLOCK GATES
# Registers behind each gate, through the clock-tree buffers of its branch
def gated_registers(netlist, rows):
    by_name = {row["name"]: row for row in rows}
    loads = collections.defaultdict(list)
    for name, instance in netlist.items():
        for pin, net in instance["pins"].items():
            loads[net].append((name, pin))
    behind = {}
    for row in rows:
        if row["class"] != "clock_gate":
            continue
        registers = []
        nets = [netlist[row["name"]]["pins"]["GCLK"]]
        while nets:
            for name, pin in loads[nets.pop()]:
                kind = by_name[name]["class"]
                if kind == "register" and pin == "CLK":
                    registers.append(name)
                elif kind in ("clock_tree", "memory_branch") and pin == "A":
                    nets.append(netlist[name]["pins"]["Y"])
        behind[row["name"]] = registers
    return behind


# TABLES
def rst_table(headers, lines, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def render(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return "\n".join([rule, render(headers), rule] + [render(line) for line in lines] + [rule])


def mw(value):
    return f"{1e3 * value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off run with the power check")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--instances", type=Path, help="instance table in place of the run's own")
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    report = read_report(args.run / "report.json")
    rows = read_instances(args.instances or args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    workload = read_run_log(args.run / "activity" / "run.log")
    fixed_mw = read_limits(args.limits)
    netlist = read_netlist(args.run / "layout" / "final.v")
    areas = read_areas(args.lef_dir)
    figures = report["figures"]
    unsized = sorted({row["cell"] for row in rows if row["cell"] not in areas})
    if unsized:
        fail(f"{len(unsized)} masters have no LEF size, {unsized[0]} first")

    # The instance table with the fixed figures must give the run's power, so a cut or foreign table fails.
    memories = sorted(row["name"] for row in rows if MEMORY_MASTER.match(row["cell"]))
    for memory in memories:
        master = next(row["cell"] for row in rows if row["name"] == memory)
        if master not in fixed_mw:
            fail(f"the limits give no fixed figure for {master}")
    fixed_w = {memory: 1e-3 * fixed_mw[next(row["cell"] for row in rows if row["name"] == memory)]
               for memory in memories}
    table_w = sum(row["internal"] + row["switching"] + row["leakage"] for row in rows)
    whole_w = table_w + sum(fixed_w.values())
    if abs(1e3 * whole_w - figures["power_mw"]) > TOTAL_TOLERANCE * figures["power_mw"]:
        fail(f"the instance table and the fixed figures give {1e3 * whole_w:.3f} mW, the run {figures['power_mw']:.3f} mW")
    leakage_w = sum(row["leakage"] for row in rows)
    if abs(1e3 * leakage_w - figures["leakage_power_mw"]) > TOTAL_TOLERANCE * figures["leakage_power_mw"]:
        fail(f"the instance table gives {1e3 * leakage_w:.4f} mW of leakage, the run {figures['leakage_power_mw']:.4f} mW")
    if not memories:
        fail("the instance table holds no memory")
    names = {row["name"] for row in rows}
    missing = [name for name in netlist if name not in names]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the instance table, {missing[0]} first")

    classify(rows, memories)
    vote_units(rows, netlist)
    energies = clock_energies(rows, activity)
    split_registers(rows, activity, energies)
    behind = gated_registers(netlist, rows)

    # SUMS
    class_area = collections.defaultdict(float)
    for row in rows:
        class_area["register_clock" if row["class"] == "register" else row["class"]] += areas[row["cell"]]
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    unit_class = collections.defaultdict(float)
    for row in rows:
        parts = row.get("parts", [(row["class"], row["internal"], row["switching"], row["leakage"])])
        for index, (kind, internal, switching, leakage) in enumerate(parts):
            target = by_class[kind]
            target[0] += internal
            target[1] += switching
            target[2] += leakage
            target[3] += 1
            unit = row["unit"] or kind
            target = by_unit[unit]
            target[0] += internal
            target[1] += switching
            target[2] += leakage
            target[3] += index == 0
            unit_class[(unit, kind)] += internal + switching + leakage
    for memory in memories:
        by_class["memory_fixed"][0] += fixed_w[memory]
        by_class["memory_fixed"][3] += 1
        by_unit["memories"][0] += fixed_w[memory]
        unit_class[("memories", "memory_fixed")] += fixed_w[memory]
    check_w = sum(sum(values[:3]) for values in by_class.values())
    if abs(check_w - whole_w) > 1e-9:
        fail("the classes do not add up to the whole")

    # MEMORY BRANCHES
    branch_w = collections.defaultdict(float)
    branch_cells = collections.defaultdict(int)
    for row in rows:
        if row["class"] == "memory_branch":
            owner = next((memory for memory in memories
                          if row["name"].startswith("clkbuf_memory_" + memory.replace(".", "_"))), None)
            if owner is None:
                fail(f"memory branch buffer {row['name']} names no memory")
            branch_w[owner] += row["internal"] + row["switching"] + row["leakage"]
            branch_cells[owner] += 1

    # THRESHOLD FLAVOURS
    flavours = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", row["cell"])
        if not match or row["class"] == "physical":
            continue
        flavours[match.group(1)][0] += 1
        flavours[match.group(1)][1] += row["leakage"]
        flavours[match.group(1)][2] += row["internal"] + row["switching"] + row["leakage"]

    # MEMORY ACCESS
    seconds = 1e-9 * figures["workload_ns"]
    memory_lines = []
    memory_figures = {}
    for memory in memories:
        row = next(row for row in rows if row["name"] == memory)
        pins = MEMORY_PINS["fakeregfile" if "regfile" in row["cell"] else "fakeram"]
        rates = []
        for clock_pin, enable_pin in pins:
            clock = activity.get(f"{memory}.{clock_pin}")
            enable = activity.get(f"{memory}.{enable_pin}")
            if clock is None or enable is None:
                fail(f"no activity for {memory}.{clock_pin} or {memory}.{enable_pin}")
            rates.append((clock_pin, enable_pin, clock[0], enable[1]))
        toggles = sum(rate for _, _, rate, _ in rates)
        if toggles <= 0:
            fail(f"{memory} is never clocked")
        energy = row["internal"] / toggles
        expected = row["leakage"]
        # A gated pin's clock runs slower than clk_core, so its duty and its figure clocked every cycle are counted
        # against clk_core's edges.
        core_rate = activity["clk_core"][0]
        for clock_pin, enable_pin, rate, duty in rates:
            cycles = rate / 2 * seconds
            full = energy * core_rate
            expected += duty * full
            memory_lines.append([memory, row["cell"], clock_pin, enable_pin, f"{cycles:,.0f}", f"{duty:.5f}",
                                 f"{duty * core_rate / 2 * seconds:,.0f}", f"{1e12 * energy:.3f}", mw(energy * rate),
                                 mw(duty * full)])
        # A gate at the head of the branch also stops the branch's buffers, at the busier pin's duty.
        busiest = max(duty for _, _, _, duty in rates)
        memory_figures[memory] = {"cell": row["cell"], "liberty_mw": 1e3 * (row["internal"] + row["switching"] + row["leakage"]),
                                  "leakage_mw": 1e3 * row["leakage"], "fixed_mw": 1e3 * fixed_w[memory],
                                  "gated_mw": 1e3 * expected, "branch_mw": 1e3 * branch_w[memory],
                                  "branch_cells": branch_cells[memory], "branch_gated_mw": 1e3 * busiest * branch_w[memory],
                                  "pins": {f"{clock}/{enable}": {"duty": duty, "full_mw": 1e3 * energy * core_rate}
                                           for clock, enable, rate, duty in rates}}

    # CLOCK GATES
    by_name = {row["name"]: row for row in rows}
    gate_lines = []
    gate_figures = {}
    for row in sorted((row for row in rows if row["class"] == "clock_gate"), key=lambda row: row["name"]):
        pins = {pin: activity.get(f"{row['name']}.{pin}") for pin in ("CLK", "ENA", "SE", "GCLK")}
        if any(value is None for value in pins.values()):
            fail(f"no activity for a pin of {row['name']}")
        if pins["CLK"][0] <= 0:
            fail(f"the clock of {row['name']} never toggles")
        share = pins["GCLK"][0] / pins["CLK"][0]
        registers = behind[row["name"]]
        clock_w = sum(by_name[name]["parts"][0][1] for name in registers)
        gate_lines.append([row["name"], row["cell"], f"{pins['ENA'][1]:.4f}", f"{pins['SE'][1]:.4f}", f"{share:.4f}",
                           f"{len(registers):,}", mw(clock_w)])
        gate_figures[row["name"]] = {"open_share": share, "enable_duty": pins["ENA"][1], "registers": len(registers),
                                     "register_clock_mw": 1e3 * clock_w}

    # REGISTERS BY CLOCK
    gated = {name: gate for gate, names in behind.items() for name in names}
    bank = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["class"] != "register":
            continue
        rate = activity[row["name"] + ".CLK"][0]
        source = gated.get(row["name"]) or ("clk_cfg" if rate < 0.75 * activity["clk_core"][0] and rate > 0 else
                                            "clk_core" if rate > 0 else "never clocked")
        key = (row["unit"] or CLASS_NAMES.get(row["class"], row["class"]), source)
        bank[key][0] += 1
        bank[key][1] += row["parts"][0][1]
    bank_lines = [[unit, source, f"{count:,}", mw(power)]
                  for (unit, source), (count, power) in sorted(bank.items(), key=lambda item: -item[1][1])]

    # REPORT
    whole_mw = 1e3 * whole_w
    class_lines = []
    for kind, label in CLASSES:
        internal, switching, leakage, count = by_class.get(kind, [0.0, 0.0, 0.0, 0])
        total = internal + switching + leakage
        area = f"{class_area[kind]:,.1f}" if kind not in ("memory_fixed", "register_rest") else ""
        class_lines.append([label, f"{count:,}", area, mw(internal), mw(switching), mw(leakage), mw(total),
                            f"{100 * 1e3 * total / whole_mw:.1f}"])
    class_lines.append(["whole block", f"{len(rows):,}", f"{sum(class_area.values()):,.1f}",
                        mw(sum(v[0] for v in by_class.values())), mw(sum(v[1] for v in by_class.values())),
                        mw(sum(v[2] for v in by_class.values())), mw(whole_w), "100.0"])

    unit_order = UNITS + ["memories", "top"] + [kind for kind, _ in CLASSES
                                                  if kind not in ("memory_liberty", "memory_fixed", "register_clock",
                                                                  "register_rest", "clock_gate", "logic")]
    unit_lines = []
    for unit in unit_order:
        if unit not in by_unit:
            continue
        internal, switching, leakage, count = by_unit[unit]
        total = internal + switching + leakage
        label = f"{unit} ({UNIT_NAMES[unit]})" if unit in UNIT_NAMES else f"no unit: {CLASS_NAMES[unit]}"
        if unit == "top":
            label = "top level: its registers and gates, and logic the vote does not reach"
        unit_lines.append([label, f"{count:,}", mw(unit_class[(unit, 'register_clock')]),
                           mw(unit_class[(unit, 'register_rest')]), mw(unit_class[(unit, 'clock_gate')]),
                           mw(unit_class[(unit, 'logic')] + unit_class[(unit, 'memory_liberty')]
                              + unit_class[(unit, 'memory_fixed')]),
                           mw(leakage), mw(total), f"{100 * 1e3 * total / whole_mw:.1f}"])
    if set(by_unit) - set(unit_order):
        fail(f"units left out of the table: {sorted(set(by_unit) - set(unit_order))}")

    energy_lines = [[cell, f"{1e15 * energy:.4f}", how] for cell, (energy, how) in sorted(energies.items())]
    window_cycles = activity["clk_core"][0] / 2 * seconds
    lines = [
        f".. Generated by checks/power_breakdown.py from {args.run}; do not edit.",
        "",
        f"Power of the final layout at SS on the workload run (+test={workload['test']}): "
        f"{figures['power_mw']:.3f} mW over {figures['workload_ns']:,.1f} ns ({window_cycles:,.0f} clk_core cycles; "
        f"the whole run has {workload['cycles']:,} at {workload['period_ns']} ns). "
        f"Memories' fixed figures from {args.limits}.",
        "",
        "By class (mW)",
        "",
        rst_table(["class", "cells", "area um2", "internal", "switching", "leakage", "total", "%"], class_lines,
                  "lrrrrrrr"),
        "",
        "Register clock pins are the flops' internal power at their clock pins, the energy per clock toggle of "
        "each master times the pin's toggle rate; the rest of the flops' internal power, their switching and "
        "their leakage are in the next row, for the same cells. The fixed figures are those of the same "
        "memories.",
        "",
        "By unit (mW). Registers and clock gates take their unit from their names, other logic from its "
        "neighbours in the netlist; cells the flow added without a unit name stand by class.",
        "",
        rst_table(["unit", "cells", "register clock", "register rest", "clock gates", "logic and memories",
                   "leakage", "total", "%"], unit_lines, "lrrrrrrrr"),
        "",
        "Memories: access duty per clock pin (mW)",
        "",
        rst_table(["memory", "master", "clock", "enable", "cycles clocked", "duty", "cycles accessed",
                   "pJ a toggle", "Liberty now", "gated to accesses"], memory_lines, "llllrrrrrr"),
        "",
        rst_table(["memory", "Liberty now", "fixed", "gated estimate with leakage", "gated with fixed",
                   "branch buffers", "branch now", "branch gated"],
                  [[memory, f"{f['liberty_mw']:.3f}", f"{f['fixed_mw']:.3f}", f"{f['gated_mw']:.3f}",
                    f"{f['gated_mw'] + f['fixed_mw']:.3f}", f"{f['branch_cells']}", f"{f['branch_mw']:.3f}",
                    f"{f['branch_gated_mw']:.3f}"] for memory, f in memory_figures.items()]
                  + [["all", f"{sum(f['liberty_mw'] for f in memory_figures.values()):.3f}",
                      f"{sum(f['fixed_mw'] for f in memory_figures.values()):.3f}",
                      f"{sum(f['gated_mw'] for f in memory_figures.values()):.3f}",
                      f"{sum(f['gated_mw'] + f['fixed_mw'] for f in memory_figures.values()):.3f}",
                      f"{sum(f['branch_cells'] for f in memory_figures.values())}",
                      f"{sum(f['branch_mw'] for f in memory_figures.values()):.3f}",
                      f"{sum(f['branch_gated_mw'] for f in memory_figures.values()):.3f}"]], "lrrrrrrr"),
        "",
        "A memory's gated estimate is each clock pin's duty times its Liberty power clocked every cycle, plus the "
        "memory's leakage; its branch buffers, gated at the branch's head, at the busier pin's duty.",
        "",
        "Clock gates: open share is GCLK's toggles over CLK's; registers are those behind the gate's branch.",
        "",
        rst_table(["gate", "cell", "ENA duty", "SE duty", "open share", "registers", "their clock pins"],
                  gate_lines, "llrrrrr"),
        "",
        "Standard cells by threshold flavour (mW)",
        "",
        rst_table(["flavour", "cells", "leakage", "total"],
                  [[flavour, f"{values[0]:,}", mw(values[1]), mw(values[2])] for flavour, values in sorted(flavours.items())],
                  "lrrr"),
        "",
        "Registers by unit and clock (mW at their clock pins)",
        "",
        rst_table(["unit", "clock", "registers", "clock pins"], bank_lines, "llrr"),
        "",
        "Clock-pin energy of each flop master (fJ a toggle)",
        "",
        rst_table(["master", "energy", "from"], energy_lines, "lrl"),
        "",
    ]
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    args.rst.write_text("\n".join(lines))
    if args.json:
        args.json.write_text(json.dumps({
            "run": str(args.run), "power_mw": figures["power_mw"], "workload_ns": figures["workload_ns"],
            "classes": {kind: 1e3 * sum(by_class[kind][:3]) for kind, _ in CLASSES if kind in by_class},
            "class_area": dict(class_area),
            "flavours": {flavour: {"cells": values[0], "leakage_mw": 1e3 * values[1], "total_mw": 1e3 * values[2]}
                         for flavour, values in flavours.items()},
            "class_leakage": {kind: 1e3 * by_class[kind][2] for kind, _ in CLASSES if kind in by_class},
            "units": {unit: 1e3 * sum(by_unit[unit][:3]) for unit in by_unit},
            "memories": memory_figures, "gates": gate_figures,
            "banks": [{"unit": unit, "clock": source, "registers": count, "clock_mw": 1e3 * power}
                      for (unit, source), (count, power) in bank.items()],
        }, indent=1))
    print(f"power breakdown pass  {len(rows):,} instances, {whole_mw:.3f} mW as the run's {figures['power_mw']:.3f} mW; "
          f"{args.rst}")


if __name__ == "__main__":
    main()
