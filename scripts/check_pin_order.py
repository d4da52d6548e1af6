#!/usr/bin/env python3
# ==============================================================================
# check_pin_order.py
# Side, order and layer of every signal pin against a reference
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import SIDES, pin_rows, read_def_pins, read_pin_order  # noqa: E402

# Words that open a DEF statement ahead of its PINS section
DEF_WORDS = ("VERSION", "DESIGN", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "UNITS", "DIEAREA")
HEAD_LINES = 50

# Swapped neighbours named in one ORDER line, and findings printed of one kind
NAMED_SWAPS = 5
PRINTED = 20


class Layout:
    """Die box in um, and each signal pin shape by (pin, shape number): (side, order, layer, box in um)."""

    def __init__(self, die, shapes):
        self.die = die
        self.shapes = shapes

    def sequence(self, side, keys=None):
        """Pin shapes of one side in their order, kept to keys when given."""
        found = [(order, key) for key, (where, order, _, _) in self.shapes.items()
                 if where == side and (keys is None or key in keys)]
        return [key for _, key in sorted(found)]


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def shape_name(key, counts):
    name, shape = key
    return name if counts.get(name, 1) == 1 else "%s#%d" % (name, shape + 1)


def is_def(path):
    if path.suffix.lower() == ".def":
        return True
    with open(path) as file:
        for _, line in zip(range(HEAD_LINES), file):
            words = line.split()
            if words and words[0] in DEF_WORDS:
                return True
    return False


def declared_pins(path):
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["PINS"]:
                if len(words) < 2 or not words[1].isdigit():
                    raise ValueError("%s: PINS line without a count: %s" % (path, line.strip()))
                return int(words[1])
    raise ValueError("%s: no PINS section" % path)


def from_def(path):
    units, die, pins = read_def_pins(path)
    declared = declared_pins(path)
    if declared != len(pins):
        raise ValueError("%s: PINS declares %d pins, %d read" % (path, declared, len(pins)))
    shapes = {}
    counts = {}
    for side, order, name, _, layer, box in pin_rows(die, pins):
        shape = counts.get(name, 0)
        counts[name] = shape + 1
        if side != "supply":
            shapes[(name, shape)] = (side, order, layer, tuple(value / units for value in box))
    return Layout(tuple(value / units for value in die), shapes)


def from_pin_order(path):
    die, rows = read_pin_order(path)
    shapes = {}
    orders = {}
    for key, (side, order, _, layer, box) in rows.items():
        if side not in SIDES + ("supply", "none"):
            raise ValueError("%s: pin %s on side %s" % (path, key[0], side))
        orders.setdefault(side, []).append(order)
        if side != "supply":
            shapes[key] = (side, order, layer, box)
    for side, numbers in orders.items():
        if sorted(numbers) != list(range(1, len(numbers) + 1)):
            raise ValueError("%s: the %s side's order numbers are not 1 to %d" % (path, side, len(numbers)))
    return Layout(die, shapes)


def read_layout(path):
    path = Path(path)
    layout = from_def(path) if is_def(path) else from_pin_order(path)
    if not layout.shapes:
        raise ValueError("%s: no signal pin" % path)
    return layout


def netlist_ports(path, top):
    """Every port bit of module top in a Verilog netlist, by name."""
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+%s\s*\((.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        raise ValueError("%s: no module %s" % (path, top))
    bits = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ValueError("%s: unparsed port declaration %s" % (path, name))
            if msb == "":
                bits.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
    if not bits:
        raise ValueError("%s: module %s declares no ports" % (path, top))
    return bits


# ------------------------------------------------------------------------------
# Summary of one side
# ------------------------------------------------------------------------------

def along(side, box):
    """Low and high end of a box along its side, in um."""
    x0, y0, x1, y1 = box
    return (x0, x1) if side in ("north", "south") else (y0, y1)


def side_summary(layout, side, reference_count):
    keys = layout.sequence(side)
    text = "%-6s %5d pins (%d in the reference)" % (side, len(keys), reference_count)
    if not keys:
        return text, None
    ends = [along(side, layout.shapes[key][3]) for key in keys]
    span = max(high for _, high in ends) - min(low for low, _ in ends)
    text += "  span %.3f um" % span
    if side == "east" and len(keys) > 1:
        centres = [(low + high) / 2 for low, high in ends]
        gaps = [abs(first - second) for first, second in zip(centres, centres[1:])]
        text += "  neighbours' centres %.3f to %.3f um apart" % (min(gaps), max(gaps))
    if side == "east":
        # East runs north to south: the first pin is nearest the north-east corner.
        top = layout.die[3] - ends[0][1]
        bottom = ends[-1][0] - layout.die[1]
        text += "  first pin %.3f um from the north-east corner, last %.3f um from the south-east" % (top, bottom)
    return text, span


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def inversions(ranks):
    """Pairs out of order in a list of numbers, counted by merge sort."""
    if len(ranks) < 2:
        return 0, ranks
    middle = len(ranks) // 2
    left_count, left = inversions(ranks[:middle])
    right_count, right = inversions(ranks[middle:])
    merged = []
    count = left_count + right_count
    i = j = 0
    while i < len(left) and j < len(right):
        if left[i] <= right[j]:
            merged.append(left[i])
            i += 1
        else:
            merged.append(right[j])
            count += len(left) - i
            j += 1
    return count, merged + left[i:] + right[j:]


def compare(reference, candidate):
    """Findings as (keyword, text), in the order they print."""
    findings = []
    # A pin of one shape is named alone, one of several with its shape number.
    counts = {}
    for name, shape in list(reference.shapes) + list(candidate.shapes):
        counts[name] = max(counts.get(name, 0), shape + 1)

    def label(key):
        return shape_name(key, counts)

    common = set(reference.shapes) & set(candidate.shapes)
    for key in sorted(set(reference.shapes) - common):
        findings.append(("MISSING", "%s: on the %s side in the reference, not here"
                         % (label(key), reference.shapes[key][0])))
    for key in sorted(set(candidate.shapes) - common):
        findings.append(("EXTRA", "%s: on the %s side here, not in the reference"
                         % (label(key), candidate.shapes[key][0])))
    for key in sorted(common):
        ref_side, _, ref_layer, _ = reference.shapes[key]
        new_side, _, new_layer, _ = candidate.shapes[key]
        if ref_side != new_side:
            findings.append(("SIDE", "%s: %s in the reference, %s here" % (label(key), ref_side, new_side)))
        if ref_layer != new_layer:
            findings.append(("LAYER", "%s: %s in the reference, %s here" % (label(key), ref_layer, new_layer)))

    for side in SIDES:
        both = {key for key in common
                if reference.shapes[key][0] == side and candidate.shapes[key][0] == side}
        rank = {key: number for number, key in enumerate(reference.sequence(side, both))}
        sequence = candidate.sequence(side, both)
        swaps = [(first, second) for first, second in zip(sequence, sequence[1:]) if rank[first] > rank[second]]
        if not swaps:
            continue
        count, _ = inversions([rank[key] for key in sequence])
        named = ", ".join("%s before %s" % (label(first), label(second)) for first, second in swaps[:NAMED_SWAPS])
        more = " and %d more" % (len(swaps) - NAMED_SWAPS) if len(swaps) > NAMED_SWAPS else ""
        findings.append(("ORDER", "%s: %s%s; %s, %s out of the reference's order among %d pins"
                         % (side, named, more, counted(len(swaps), "swapped neighbour pair"),
                            counted(count, "pair"), len(sequence))))
    return findings


def main():
    parser = argparse.ArgumentParser(
        description="Fail unless every signal pin of CANDIDATE keeps the side, the order along its side and the "
                    "layer that REFERENCE gives it, and the two hold the same signal pins. Positions may differ. "
                    "North and south run west to east, east and west north to south; supply pins are left out.",
        epilog="Each finding prints a line that starts with SIDE, ORDER, LAYER, MISSING, EXTRA, SPREAD or PORTS. "
               "Exit 0 on a pass, 1 on a finding, 2 when an input can't be read.")
    parser.add_argument("reference", metavar="REFERENCE",
                        help="DEF, or pin order file written by scripts/pin_order.py, whose order must be kept; "
                             "a DEF is told by its .def name or its DEF statements")
    parser.add_argument("candidate", metavar="CANDIDATE", help="DEF or pin order file to check")
    parser.add_argument("--east-spread", type=float, metavar="FRACTION",
                        help="also fail unless the candidate's east pins span at least this fraction of its "
                             "die's height")
    parser.add_argument("--netlist", metavar="VERILOG",
                        help="also fail unless the candidate's signal pins are exactly the port bits that this "
                             "netlist declares for its top (--top), counted from its port list")
    parser.add_argument("--top", help="the top module of --netlist")
    args = parser.parse_args()
    if args.east_spread is not None and not 0.0 < args.east_spread <= 1.0:
        parser.error("--east-spread takes a fraction above 0 and at most 1")
    if bool(args.netlist) != bool(args.top):
        parser.error("--netlist and --top go together")

    try:
        reference = read_layout(args.reference)
        candidate = read_layout(args.candidate)
        ports = netlist_ports(args.netlist, args.top) if args.netlist else None
    except (OSError, ValueError) as error:
        print("check_pin_order: %s" % error, file=sys.stderr)
        return 2

    print("check_pin_order: %s against %s" % (args.candidate, args.reference))
    spans = {}
    sides = SIDES + (("none",) if reference.sequence("none") or candidate.sequence("none") else ())
    for side in sides:
        text, spans[side] = side_summary(candidate, side, len(reference.sequence(side)))
        print(text)

    findings = compare(reference, candidate)
    if ports is not None:
        pins = {name for name, _ in candidate.shapes}
        print("ports  %5d signal pins in the port list of %s in %s" % (len(ports), args.top, args.netlist))
        for name in sorted(ports - pins):
            findings.append(("PORTS", "%s: in the port list, no pin here" % name))
        for name in sorted(pins - ports):
            findings.append(("PORTS", "%s: a pin here, not in the port list" % name))
    if args.east_spread is not None:
        height = candidate.die[3] - candidate.die[1]
        if height <= 0:
            print("check_pin_order: %s: the die has no height" % args.candidate, file=sys.stderr)
            return 2
        share = (spans["east"] or 0.0) / height
        if share < args.east_spread:
            findings.append(("SPREAD", "east: the pins span %.3f um of the die's %.3f um height, %.3f of it, "
                             "wanted at least %.3f" % (spans["east"] or 0.0, height, share, args.east_spread)))

    printed = {}
    for keyword, text in findings:
        printed[keyword] = printed.get(keyword, 0) + 1
        if printed[keyword] <= PRINTED:
            print("%s %s" % (keyword, text))
    for keyword, number in printed.items():
        if number > PRINTED:
            print("%s and %d more" % (keyword, number - PRINTED))
    if findings:
        print("FAIL %s" % counted(len(findings), "finding"))
        return 1
    print("PASS %d signal pin shapes keep their sides, order and layers" % len(candidate.shapes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
