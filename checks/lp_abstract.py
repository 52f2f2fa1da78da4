import argparse
import sys

import verdicts
from abstract_check import grid_rect, microns, read_lef, the_macro
from verdicts import CannotRun, verdict

LISTED_SHAPES = 3


# DIFFERENCES
# Every way in which the abstract differs from the reference, as (key, text). The key names the item alone, so
# that a listed difference stays listed while its figures change.
def shapes_text(shapes, units):
    shown = [f"{layer} " + " ".join(microns(value / units) for value in rect) for layer, rect in shapes[:LISTED_SHAPES]]
    more = f" and {len(shapes) - LISTED_SHAPES} more" if len(shapes) > LISTED_SHAPES else ""
    return (", ".join(shown) + more) or "none"


def differences(macro, reference, units):
    found = []
    for label, ours, theirs in (("class", macro.block_class, reference.block_class),
                                ("foreign", macro.foreign, reference.foreign),
                                ("origin", macro.origin, reference.origin),
                                ("size", macro.size, reference.size)):
        if ours != theirs:
            found.append((label, f"{label} {ours}, release 1.3 {theirs}"))
    for name in sorted(set(macro.pins) | set(reference.pins)):
        pin = macro.pins.get(name)
        other = reference.pins.get(name)
        if pin is None:
            found.append((f"pin {name}", f"pin {name} missing, release 1.3 has it"))
            continue
        if other is None:
            found.append((f"pin {name}", f"pin {name} added, not in release 1.3"))
            continue
        for label in ("direction", "use"):
            if getattr(pin, label) != getattr(other, label):
                found.append((f"pin {name} {label}",
                              f"pin {name} {label} {getattr(pin, label)}, release 1.3 {getattr(other, label)}"))
        ours = sorted((layer, grid_rect(rect, units)) for layer, rect in pin.shapes)
        theirs = sorted((layer, grid_rect(rect, units)) for layer, rect in other.shapes)
        if ours != theirs:
            only_ours = [shape for shape in ours if shape not in theirs]
            only_theirs = [shape for shape in theirs if shape not in ours]
            found.append((f"pin {name} shapes", f"pin {name} shapes: {shapes_text(only_ours, units)}; "
                          f"release 1.3 {shapes_text(only_theirs, units)}"))
    for layer in sorted(set(macro.obstructions) | set(reference.obstructions)):
        ours = sorted(grid_rect(rect, units) for rect in macro.obstructions.get(layer, []))
        theirs = sorted(grid_rect(rect, units) for rect in reference.obstructions.get(layer, []))
        if ours != theirs:
            found.append((f"obstruction {layer}",
                          f"obstruction {layer}: {shapes_text([(layer, rect) for rect in ours if rect not in theirs], units)}; "
                          f"release 1.3 {shapes_text([(layer, rect) for rect in theirs if rect not in ours], units)}"))
    return found


# LIST OF KNOWN DIFFERENCES
# Rows of key and reason, separated by a tab. Lines starting with # are comments.
def read_allowed(path):
    allowed = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
                raise CannotRun(f"{path} line {number}: not a key and a reason separated by a tab")
            if fields[0] in allowed:
                raise CannotRun(f"{path} line {number}: {fields[0]} listed twice")
            allowed[fields[0]] = fields[1]
    return allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the respin's abstract")
    parser.add_argument("--reference", required=True, help="release 1.3's abstract")
    parser.add_argument("--allowed", help="the known differences, each with its reason; none without it")
    parser.add_argument("--top", default="scd")
    options = parser.parse_args()
    try:
        units, macros = read_lef(options.lef)
        reference_units, reference_macros = read_lef(options.reference)
        if units is None or units != reference_units:
            raise CannotRun(f"database units {units} in {options.lef}, {reference_units} in {options.reference}")
        macro = the_macro(macros, options.top)
        reference = the_macro(reference_macros, options.top)
        allowed = read_allowed(options.allowed) if options.allowed else {}
        found = differences(macro, reference, units)
        keys = {key for key, _ in found}
        for key, text in found:
            if key in allowed:
                verdict("abstract", True, f"{text} (listed: {allowed[key]})")
            else:
                verdict("abstract", False, text)
        for key in sorted(set(allowed) - keys):
            verdict("abstract", False, f"{key} is listed as a difference but the two abstracts agree on it")
        pins = len(macro.pins)
        verdict("abstract", True, f"{pins} pins and {len(macro.obstructions)} obstruction layers read, "
                f"{len(found)} differences from release 1.3, {len(keys & set(allowed))} of them listed")
    except (CannotRun, OSError, UnicodeDecodeError, ValueError, IndexError) as problem:
        verdict("abstract", False, f"cannot run: {problem}")
    print("ABSTRACT DIFFERENCE CHECK FAIL" if verdicts.failures else "ABSTRACT DIFFERENCE CHECK PASS")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
