import argparse
import re
import sys
from collections import Counter

import verdicts
from verdicts import CannotRun, verdict

SPARE_NAME = re.compile(r"spare_([A-Za-z]+[0-9]+)_([A-Za-z0-9_]+)$")
TIE_MASTER = re.compile(r"TIE(LO|HI)x1_ASAP7_75t_(R|L|SL)$")
TIE_ROLES = {"tielo": "LO", "tiehi": "HI"}
RELEASE = re.compile(r"[0-9]+(\.[0-9]+)*")
LISTED_FAULTS = 20


# LIBRARY PINS
def read_lef(paths):
    macros = {}
    for path in paths:
        found = 0
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    macros[macro] = {}
                    found += 1
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) == 2 and pin is None:
                    pin = words[1]
                    macros[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    macros[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "USE" and len(words) >= 2:
                    macros[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
        if not found:
            raise CannotRun(f"no MACRO in {path}")
    return macros


def signal_inputs(macros, master):
    return {pin for pin, shape in macros[master].items()
            if shape["direction"] == "INPUT" and shape["use"] not in ("POWER", "GROUND")}


def release_key(text):
    return tuple(int(part) for part in text.split("."))


# GROUP TABLE
# Rows of role, master and the inputs held high, separated by tabs. Every input not listed is held low.
def read_table(path, macros):
    table = {}
    with open(path) as rows:
        for number, line in enumerate(rows, 1):
            line = line.rstrip("\r\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise CannotRun(f"{path} line {number}: unparsed group row: {line[:100]}")
            role, master, high = fields[0].strip(), fields[1].strip(), fields[2].split()
            if not re.fullmatch(r"[A-Za-z0-9_]+", role) or role in TIE_ROLES:
                raise CannotRun(f"{path} line {number}: {role} cannot be a role of the group")
            if role in table:
                raise CannotRun(f"{path} line {number}: role {role} given twice")
            if master not in macros:
                raise CannotRun(f"{path} line {number}: master {master} is not in the LEF files")
            if high == ["-"]:
                high = []
            inputs = signal_inputs(macros, master)
            for pin in high:
                if pin not in inputs:
                    raise CannotRun(f"{path} line {number}: {pin} is not an input of {master}")
            if len(set(high)) != len(high):
                raise CannotRun(f"{path} line {number}: an input of {role} is held high twice")
            table[role] = (master, frozenset(high))
    if not table:
        raise CannotRun(f"no roles in {path}")
    return table


# USED TABLE
# Rows of release, spare, the inputs that its group's ties still hold and the use, separated by tabs. Rows of
# releases after the one checked are left out, so their spares must still be tied.
def read_used(path, release, table, macros):
    used = {}
    names = set()
    with open(path) as rows:
        for number, line in enumerate(rows, 1):
            line = line.rstrip("\r\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t")]
            if len(fields) != 4 or not all(fields):
                raise CannotRun(f"{path} line {number}: unparsed used-spare row: {line[:100]}")
            row_release, name, held, use = fields
            if not RELEASE.fullmatch(row_release):
                raise CannotRun(f"{path} line {number}: {row_release} is not a release number")
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in table:
                raise CannotRun(f"{path} line {number}: {name} is not a spare of a role in the group table")
            if name in names:
                raise CannotRun(f"{path} line {number}: {name} given twice")
            names.add(name)
            master = table[match.group(2)][0]
            inputs = signal_inputs(macros, master)
            held = [] if held == "-" else held.split()
            for pin in held:
                if pin not in inputs:
                    raise CannotRun(f"{path} line {number}: {pin} is not an input of {master}")
            if len(set(held)) != len(held):
                raise CannotRun(f"{path} line {number}: an input of {name} is held twice")
            if set(held) == inputs:
                raise CannotRun(f"{path} line {number}: every input of {name} is held, so nothing of it is used")
            if release_key(row_release) <= release_key(release):
                used[name] = (row_release, frozenset(held))
    if not names:
        raise CannotRun(f"no rows in {path}")
    return used


# DEF SECTIONS
def section_count(words, number, section):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise CannotRun(f"line {number}: unparsed {section} header: {' '.join(words)}")
    return int(words[1])


def read_components(lines, section):
    spares = {}
    others = {}
    found = 0
    statement = None
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if statement is None:
            if words[:2] == ["END", section]:
                return spares, others, found
            if words[0] != "-":
                raise CannotRun(f"line {number}: unparsed component: {line.strip()[:100]}")
            statement = words
            start = number
        elif words[0] == "-":
            raise CannotRun(f"line {start}: component {' '.join(statement[1:2])} has no closing semicolon")
        else:
            statement.extend(words)
        if statement[-1] != ";":
            continue
        if len(statement) < 4 or statement[2] in ("+", ";"):
            raise CannotRun(f"line {start}: unparsed component: {' '.join(statement[:8])}")
        name, master = statement[1], statement[2]
        if name.startswith("spare_"):
            if name in spares:
                raise CannotRun(f"line {start}: component {name} given twice")
            spares[name] = master
        else:
            others[name] = master
        found += 1
        statement = None
    raise CannotRun(f"the file ends inside {section}")


# Only the connections ahead of the first top-level plus sign are read. The wiring that follows is skipped
# line by line up to the closing semicolon, which the writer puts at the end of a line.
def connections(tokens, name, start):
    pins = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens):
            raise CannotRun(f"line {start}: unparsed connection of net {name}: {' '.join(tokens[index:index + 6])}")
        close = index + 3
        if tokens[close] == "+" and tokens[close + 1:close + 2] == ["SYNTHESIZED"]:
            close += 2
        if close >= len(tokens) or tokens[close] != ")":
            raise CannotRun(f"line {start}: unparsed connection of net {name}: {' '.join(tokens[index:index + 6])}")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return pins


def read_nets(lines, section, on_net):
    found = 0
    name = None
    wiring = False
    for number, line in lines:
        if wiring:
            if ";" in line:
                if not line.rstrip().endswith(";"):
                    raise CannotRun(f"line {number}: text after the end of net {name}")
                on_net(name, connections(head, name, start))
                found += 1
                name = None
                wiring = False
            elif line.lstrip().startswith(("- ", "END ")):
                raise CannotRun(f"line {start}: net {name} has no closing semicolon")
            continue
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if name is None:
            if words[:2] == ["END", section]:
                return found
            if words[0] != "-" or len(words) < 2:
                raise CannotRun(f"line {number}: unparsed net: {line.strip()[:100]}")
            name, head, depth, start = words[1], [], 0, number
            words = words[2:]
        elif words[0] == "-":
            raise CannotRun(f"line {start}: net {name} has no closing semicolon")
        for index, word in enumerate(words):
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif depth == 0 and word in ("+", ";"):
                if ";" in words[index:-1]:
                    raise CannotRun(f"line {number}: text after the end of net {name}")
                if words[-1] == ";":
                    on_net(name, connections(head, name, start))
                    found += 1
                    name = None
                else:
                    wiring = True
                break
            head.append(word)
    raise CannotRun(f"the file ends inside {section}")


# SPARE GROUPS
class Spares:
    def __init__(self, components, macros, table, used=None, others=None):
        self.faults = []
        self.table = table
        self.macros = macros
        self.used = used
        self.others = others or {}
        self.used_faults = {}
        self.used_loaded = set()
        self.used_tied = Counter()
        self.unlisted = {}
        self.cells = {}
        self.roles = {}
        self.held_high = {}
        self.levels = {}
        self.level_checks = 0
        self.rejected = set()
        self.groups = Counter()
        self.masters = Counter()
        self.ties = Counter()
        self.placed = {}
        self.tie_nets = 0
        self.open_outputs = 0
        for name, master in sorted(components.items()):
            match = SPARE_NAME.match(name)
            if not match:
                self.faults.append(f"{name} ({master}) does not follow the name spare_<group>_<role>")
                self.rejected.add(name)
                continue
            group, role = match.groups()
            self.roles.setdefault(group, set()).add(role)
            tie_level = TIE_MASTER.match(master)
            if role in TIE_ROLES:
                if not tie_level or tie_level.group(1) != TIE_ROLES[role]:
                    self.faults.append(f"{name} is a {master}, role {role} takes a TIE{TIE_ROLES[role]} cell")
            elif role not in table:
                self.faults.append(f"{name} ({master}) is extra, the group table has no role {role}")
            elif master != table[role][0]:
                self.faults.append(f"{name} is a {master}, role {role} takes {table[role][0]}")
            else:
                self.held_high[name] = table[role][1]
            if master not in macros:
                self.faults.append(f"{name}: master {master} is not in the LEF files")
                self.rejected.add(name)
                continue
            tie = tie_level is not None
            if tie:
                self.levels[name] = "low" if tie_level.group(1) == "LO" else "high"
            pins = {}
            for pin, shape in macros[master].items():
                if shape["use"] in ("POWER", "GROUND"):
                    pins[pin] = "power"
                elif shape["direction"] == "INPUT" and not tie:
                    pins[pin] = "input"
                elif shape["direction"] == "OUTPUT":
                    pins[pin] = "tie" if tie else "output"
                else:
                    self.faults.append(f"{name}: pin {pin} of {master} is neither a spare input nor an output")
            if tie and list(pins.values()).count("tie") != 1:
                self.faults.append(f"{name}: tie master {master} has no single output pin")
            self.cells[name] = (group, master, pins)
            self.groups[group] += 1
            (self.ties if tie else self.masters)[master] += 1

    def pins_of(self, kind):
        return [(name, pin) for name, (group, master, pins) in sorted(self.cells.items())
                for pin, role in sorted(pins.items()) if role == kind]

    # Used spares
    def in_use(self, name, pin):
        return self.used is not None and name in self.used and pin not in self.used[name][1]

    def use_fault(self, name, text):
        self.used_faults.setdefault(name, []).append(text)

    def mark_unlisted(self, name, pin, net):
        if self.used is not None:
            self.unlisted.setdefault(name, []).append(f"{pin} on net {net}")

    # A port or a cell that the LEF files do not hold (a memory) may drive or load the net.
    def kind(self, entry):
        role, group, name, pin = entry
        if role == "input":
            return "load"
        if role in ("output", "tie"):
            return "driver"
        if role == "other" and name in self.others and self.others[name] in self.macros:
            shape = self.macros[self.others[name]].get(pin)
            if shape and shape["direction"] == "INPUT":
                return "load"
            if shape and shape["direction"] == "OUTPUT":
                return "driver"
        return "either"

    def used_output(self, entry, classes, net, named):
        role, group, name, pin = entry
        others = [other for other in classes if other is not entry]
        kinds = [self.kind(other) for other in others]
        if others:
            self.used_loaded.add(name)
        if not any(kind in ("load", "either") for kind in kinds):
            self.use_fault(name, f"{name} {pin} is used from release {self.used[name][0]} but drives no load")
        drivers = [other for other, kind in zip(others, kinds) if kind == "driver"]
        if drivers:
            self.use_fault(name, f"{name} {pin} drives net {net} together with {named(drivers)}")

    def place(self, name, pin, net):
        if (name, pin) in self.placed:
            self.faults.append(f"{name} {pin} is on both net {self.placed[name, pin]} and net {net}")
        self.placed[name, pin] = net

    def special_net(self, net, pins):
        for name, pin in pins:
            targets = self.cells if name == "*" else [name] if name in self.cells else []
            for cell in targets:
                role = self.cells[cell][2].get(pin)
                if role is not None and role != "power":
                    self.place(cell, pin, net)
                    self.faults.append(f"{cell} {pin} is on special net {net}")

    def net(self, net, pins):
        classes = []
        for name, pin in pins:
            if name in self.cells:
                group, master, roles = self.cells[name]
                role = roles.get(pin)
                if role is None:
                    self.faults.append(f"{name}: net {net} names pin {pin}, which {master} does not have")
                    role = "unknown"
                else:
                    self.place(name, pin, net)
                classes.append((role, group, name, pin))
            elif name in self.rejected:
                continue
            elif name.startswith("spare_"):
                self.faults.append(f"net {net} names {name}, which is not a spare component")
            elif name == "PIN":
                classes.append(("other", None, "port", pin))
            elif name == "*":
                raise CannotRun(f"net {net} joins pin {pin} of every component, which is not read")
            else:
                classes.append(("other", None, name, pin))
        if all(role == "other" for role, *_ in classes):
            return

        def named(kept):
            text = ", ".join(f"{name} {pin}" for role, group, name, pin in kept[:4])
            return text + (f" and {len(kept) - 4} more" if len(kept) > 4 else "")

        # Spare outputs
        for entry in classes:
            if entry[0] == "output":
                if self.used is not None and entry[2] in self.used:
                    self.used_output(entry, classes, net, named)
                elif len(classes) == 1:
                    self.open_outputs += 1
                else:
                    others = [other for other in classes if other is not entry]
                    self.faults.append(f"{entry[2]} {entry[3]} drives net {net}, which reaches {named(others)}")
                    self.mark_unlisted(entry[2], entry[3], net)

        # Tie nets
        ties = [entry for entry in classes if entry[0] == "tie"]
        if len(ties) > 1:
            self.faults.append(f"net {net} joins the tie outputs {named(ties)}")
        if ties:
            self.tie_nets += 1
            tie = ties[0]
            for role, group, name, pin in classes:
                if role == "input" and self.in_use(name, pin):
                    self.used_tied[name] += 1
                    self.use_fault(name, f"{name} {pin} is used from release {self.used[name][0]} "
                                         f"but is on tie net {net}")
                    continue
                if role == "input" and group != tie[1]:
                    self.faults.append(f"{name} {pin} of group {group} is tied by {tie[2]} of group {tie[1]} "
                                       f"on net {net}")
                elif role in ("other", "power"):
                    self.faults.append(f"tie net {net} of group {tie[1]} also reaches {name} {pin}")
                if role == "input" and name in self.held_high:
                    self.level_checks += 1
                    found = self.levels[tie[2]]
                    wanted = "high" if pin in self.held_high[name] else "low"
                    if found != wanted:
                        self.faults.append(f"{name} {pin} is held {found} by {tie[2]} on net {net} "
                                           f"but must be held {wanted}")
            return

        # Inputs without a tie
        for role, group, name, pin in classes:
            if role == "input":
                others = [entry for entry in classes if entry[2] != name or entry[3] != pin]
                if self.in_use(name, pin):
                    if not any(self.kind(entry) in ("driver", "either") for entry in others):
                        self.use_fault(name, f"{name} {pin} is used from release {self.used[name][0]} "
                                             f"but net {net} has no driver")
                    continue
                reach = f"which holds {named(others)}" if others else "which holds nothing else"
                self.faults.append(f"{name} {pin} is on net {net} without a tie of group {group}, {reach}")
                if name not in (self.used or {}):
                    self.mark_unlisted(name, pin, net)

    def finish(self):
        for name, pin in self.pins_of("input"):
            if (name, pin) not in self.placed:
                self.faults.append(f"{name} {pin} floats, on no net")
        for name, pin in self.pins_of("output"):
            if (name, pin) in self.placed:
                continue
            if self.used is not None and name in self.used:
                self.use_fault(name, f"{name} {pin} is used from release {self.used[name][0]} but drives no load")
            else:
                self.open_outputs += 1

        # Used spares
        # A listed spare whose used inputs all sit on tie nets and whose outputs reach nothing was never
        # connected, and fails on that alone.
        for name, (release, held) in sorted((self.used or {}).items()):
            if name not in self.cells:
                self.faults.append(f"{name} is listed as used in release {release} but is not in the layout")
                continue
            pins = self.cells[name][2]
            used_inputs = [pin for pin, role in pins.items() if role == "input" and self.in_use(name, pin)]
            if self.used_tied[name] == len(used_inputs) and name not in self.used_loaded:
                self.faults.append(f"{name} is listed as used in release {release} but is still fully tied")
            else:
                self.faults.extend(self.used_faults.get(name, []))
        for name, pins in sorted(self.unlisted.items()):
            shown = ", ".join(pins[:3]) + (" ..." if len(pins) > 3 else "")
            self.faults.append(f"{name} is used but not in the used table ({shown})")

        # Group members
        for group, roles in sorted(self.roles.items()):
            for role, (master, high) in self.table.items():
                if role not in roles:
                    self.faults.append(f"group {group} has no spare_{group}_{role} ({master})")
            for role, level in TIE_ROLES.items():
                if role not in roles:
                    self.faults.append(f"group {group} has no spare_{group}_{role} (TIE{level} cell)")


# READ
def check(def_path, macros, table, used=None):
    components = None
    component_count = None
    spares = None
    net_count = 0
    with open(def_path) as layout:
        lines = enumerate(layout, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            section = words[0]
            if section == "COMPONENTS":
                declared = section_count(words, number, section)
                components, others, component_count = read_components(lines, section)
                if component_count != declared:
                    raise CannotRun(f"{component_count} components read, {declared} declared")
                if not components:
                    raise CannotRun(f"no spare cells among the {component_count} components of {def_path}")
                spares = Spares(components, macros, table, used, others if used is not None else None)
            elif section in ("NETS", "SPECIALNETS"):
                declared = section_count(words, number, section)
                if spares is None:
                    raise CannotRun(f"line {number}: {section} ahead of COMPONENTS")
                on_net = spares.net if section == "NETS" else spares.special_net
                found = read_nets(lines, section, on_net)
                if found != declared:
                    raise CannotRun(f"{found} {section.lower()} read, {declared} declared")
                if section == "NETS":
                    net_count = found
    if components is None:
        raise CannotRun(f"no COMPONENTS section in {def_path}")
    if not net_count:
        raise CannotRun(f"no NETS section in {def_path}")
    spares.finish()
    return spares


# REPORT
def counted(counter):
    return ", ".join(f"{master} {number}" for master, number in sorted(counter.items())) or "none"


def report(spares, expect_groups, release):
    groups = sorted(spares.groups)
    shown = " ".join(groups[:16]) + (" ..." if len(groups) > 16 else "")
    print(f"groups       {len(groups)}: {shown}")
    print(f"spare cells  {sum(spares.masters.values())}: {counted(spares.masters)}")
    print(f"tie cells    {sum(spares.ties.values())}: {counted(spares.ties)}")
    print(f"tie nets     {spares.tie_nets}")
    print(f"group table  {len(spares.table)} roles, "
          f"{sum(len(high) for master, high in spares.table.values())} inputs held high")
    print(f"inputs       {len(spares.pins_of('input'))} checked, {spares.level_checks} of them for level")
    print(f"outputs      {spares.open_outputs} open of {len(spares.pins_of('output'))}")
    if spares.used is not None:
        listed = sorted(spares.used)
        shown = " ".join(listed[:6]) + (" ..." if len(listed) > 6 else "")
        print(f"used spares  {len(listed)} up to release {release}{': ' + shown if listed else ''}")
    if expect_groups is not None:
        verdict("spare groups", len(groups) == expect_groups, f"{len(groups)} groups, {expect_groups} expected")
    for fault in spares.faults[:LISTED_FAULTS]:
        verdict("spare ties", False, fault)
    total = len(spares.faults)
    more = f", {total - LISTED_FAULTS} not listed" if total > LISTED_FAULTS else ""
    verdict("spare ties", total == 0, f"{total} fault{'' if total == 1 else 's'}{more}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the routed layout")
    parser.add_argument("lef_files", nargs="+", help="the standard-cell LEF files")
    parser.add_argument("--expect-groups", type=int)
    parser.add_argument("--group", required=True, metavar="TSV", help="the spare group table")
    parser.add_argument("--used", metavar="TSV", help="the table of spares used by metal-only releases")
    parser.add_argument("--release", help="the release checked: rows of the used table up to it apply")
    options = parser.parse_args()
    if (options.used is None) != (options.release is None):
        parser.error("--used and --release go together")
    if options.release is not None and not RELEASE.fullmatch(options.release):
        parser.error(f"{options.release} is not a release number")
    try:
        macros = read_lef(options.lef_files)
        table = read_table(options.group, macros)
        used = None if options.used is None else read_used(options.used, options.release, table, macros)
        report(check(options.def_file, macros, table, used), options.expect_groups, options.release)
    except (CannotRun, OSError, UnicodeDecodeError) as problem:
        verdict("spare ties", False, f"cannot run: {problem}")
    print("spare ties: FAIL" if verdicts.failures else "spare ties: PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
