#!/usr/bin/env python3
# ==============================================================================
# check_outline.py
# Die, core rows, macro places and pin order of a layout against a reference
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_sections import DefError, section  # noqa: E402
from pin_order import pin_rows, read_def_pins  # noqa: E402

DEFAULT_MACROS = ["fakeram7_64x256"]


def die_and_rows(path):
    die = None
    rows = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                die = " ".join(words)
            elif words[:1] == ["ROW"]:
                rows.append(" ".join(words))
            elif words[:1] == ["COMPONENTS"]:
                break
    if die is None:
        raise DefError(f"{path}: no DIEAREA ahead of the components")
    if not rows:
        raise DefError(f"{path}: no ROW ahead of the components")
    return die, rows


def macros(path, masters):
    """{name: 'master status (x y) orientation'} of every macro component."""
    placed = {}
    for statement in section(path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or fields[2] not in masters:
            continue
        match = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not match:
            raise DefError(f"{path}: macro {fields[1]} has no place")
        placed[fields[1]] = "%s (%s %s) %s" % (fields[2], match.group(2), match.group(3), match.group(4))
    return placed


def pins(path):
    units, die, found = read_def_pins(path)
    return {(name, side, order): (direction, layer, box)
            for side, order, name, direction, layer, box in pin_rows(die, found)}


def compare(what, reference, layout, differences):
    if reference == layout:
        return
    if isinstance(reference, dict):
        for key in sorted(set(reference) | set(layout), key=str):
            if reference.get(key) != layout.get(key):
                differences.append(f"{what} {key}: {reference.get(key)} in the reference, {layout.get(key)} here")
    elif isinstance(reference, list):
        for index in range(max(len(reference), len(layout))):
            left = reference[index] if index < len(reference) else None
            right = layout[index] if index < len(layout) else None
            if left != right:
                differences.append(f"{what} {index + 1}: {left} in the reference, {right} here")
    else:
        differences.append(f"{what}: {reference} in the reference, {layout} here")


def main():
    parser = argparse.ArgumentParser(
        description="Show that a layout keeps the outline of a reference layout. Compared, each in full: the die "
                    "box; every ROW statement, which gives the core and its sites; the name, master, place and "
                    "orientation of every macro component; and every pin shape's side, order, layer and box "
                    "(scripts/pin_order.py). scripts/check_grid.py compares the power grid.",
        epilog="Each difference prints a line that starts with DIFFERENT, and the check then exits 1. "
               "A DEF that can't be read exits 2.")
    parser.add_argument("reference", help="DEF whose outline must be kept")
    parser.add_argument("layout", help="DEF to check")
    parser.add_argument("--macro", action="append", metavar="MASTER",
                        help="master whose components are the macros; give it once for each master "
                             "(default: %s)" % DEFAULT_MACROS[0])
    args = parser.parse_args()
    masters = args.macro or DEFAULT_MACROS

    try:
        ref_die, ref_rows = die_and_rows(args.reference)
        new_die, new_rows = die_and_rows(args.layout)
        ref_macros, new_macros = macros(args.reference, masters), macros(args.layout, masters)
        ref_pins, new_pins = pins(args.reference), pins(args.layout)
    except (OSError, ValueError, DefError) as error:
        print(f"check_outline: {error}", file=sys.stderr)
        return 2
    if not ref_macros:
        print(f"check_outline: {args.reference} holds no macro of {', '.join(masters)}", file=sys.stderr)
        return 2

    differences = []
    compare("die", ref_die, new_die, differences)
    compare("row", ref_rows, new_rows, differences)
    compare("macro", ref_macros, new_macros, differences)
    compare("pin", ref_pins, new_pins, differences)
    for line in differences[:40]:
        print("DIFFERENT " + line)
    if len(differences) > 40:
        print(f"DIFFERENT and {len(differences) - 40} more")
    print(f"check_outline: die, {len(ref_rows)} rows, {len(ref_macros)} macros and {len(ref_pins)} pin shapes "
          f"of {args.reference} against {args.layout}: {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
