#!/usr/bin/env python3
# ==============================================================================
# pin_order.py
# Side, layer and position of every block pin
# ==============================================================================

import argparse
import re
import sys

SIDES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
COLUMNS = ("side", "order", "pin", "direction", "layer", "x0", "y0", "x1", "y1")

# Pin keywords that carry nothing about the pin's place
IGNORED = re.compile(r"ANTENNA\w*|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|SPECIAL")

# Orientation of the pin's shapes about its placement point
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_sections(path):
    """Units, die box and the statements of the PINS section, read up to its end."""
    units = None
    die = None
    statements = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError("%s: DIEAREA is not a rectangle" % path)
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[:1] == ["PINS"]:
                text = []
                for line in file:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(line)
                else:
                    raise ValueError("%s: PINS section has no end" % path)
                statements = [item.strip() for item in " ".join(text).split(";") if item.strip()]
                break
    if units is None or die is None:
        raise ValueError("%s: no UNITS or DIEAREA ahead of the pins" % path)
    if not statements:
        raise ValueError("%s: no PINS section" % path)
    return units, die, statements


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or len(tokens) < 2:
        raise ValueError("unparsed pin statement: %s" % statement[:80])
    pin = Pin(tokens[1])
    ports = [[]]
    index = 2

    def numbers(count):
        nonlocal index
        values = []
        while len(values) < count:
            if tokens[index] in ("(", ")"):
                index += 1
                continue
            values.append(int(tokens[index]))
            index += 1
        if tokens[index] == ")":
            index += 1
        return values

    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError("pin %s: unparsed word %s" % (pin.name, tokens[index]))
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "DIRECTION":
            pin.direction = tokens[index]
            index += 1
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            if ports[-1]:
                ports.append([])
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            ports[-1].append(("shape", layer, numbers(4)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y = numbers(2)
            orientation = tokens[index]
            index += 1
            if orientation not in ORIENTATIONS:
                raise ValueError("pin %s: orientation %s" % (pin.name, orientation))
            ports[-1].append(("place", x, y, orientation))
        elif IGNORED.fullmatch(keyword):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError("pin %s: keyword %s is not read" % (pin.name, keyword))

    for port in ports:
        places = [item for item in port if item[0] == "place"]
        shapes = [item for item in port if item[0] == "shape"]
        if len(places) != 1 or not shapes:
            raise ValueError("pin %s: a port without one placement and a shape" % pin.name)
        _, px, py, orientation = places[0]
        turn = ORIENTATIONS[orientation]
        for _, layer, (x0, y0, x1, y1) in shapes:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [px + x for x, _ in corners]
            ys = [py + y for _, y in corners]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def read_def_pins(path):
    units, die, statements = def_sections(path)
    try:
        pins = [parse_pin(statement) for statement in statements]
    except (IndexError, ValueError) as error:
        raise ValueError("%s: %s" % (path, error)) from None
    return units, die, pins


# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

def side_of(box, die):
    x0, y0, x1, y1 = box
    touches = {"north": y1 == die[3], "east": x1 == die[2], "south": y0 == die[1], "west": x0 == die[0]}
    for side in SIDES:
        if touches[side]:
            return side
    return "none"


def pin_rows(die, pins):
    """Rows of (side, order, pin, direction, layer, box), each side in its order."""
    placed = {}
    for pin in pins:
        supply = pin.use in SUPPLY_USES
        for layer, box in pin.shapes:
            side = "supply" if supply else side_of(box, die)
            placed.setdefault(side, []).append((pin, layer, box))

    # North and south run west to east, east and west north to south, and the
    # supply straps west to east.
    def position(side, item):
        pin, layer, (x0, y0, x1, y1) = item
        if side in ("east", "west"):
            return (-(y0 + y1), x0 + x1, layer, pin.name)
        return (x0 + x1, y0 + y1, layer, pin.name)

    rows = []
    for side in SIDES + ("supply", "none"):
        items = sorted(placed.get(side, []), key=lambda item: position(side, item))
        for order, (pin, layer, box) in enumerate(items, 1):
            rows.append((side, order, pin.name, pin.direction.lower(), layer, box))
    return rows


def microns(value, units):
    digits = max(3, len(str(units)) - 1)
    return "%.*f" % (digits, value / units)


def insert_pins(rows, inserts):
    """Each (new, after): a row for the new pin right after its neighbour's, on
    the neighbour's side, layer and box, with the orders of that side counted
    again."""
    rows = list(rows)
    for new, after in inserts:
        if any(row[2] == new for row in rows):
            raise ValueError("%s is in the DEF already" % new)
        places = [index for index, row in enumerate(rows) if row[2] == after]
        if len(places) != 1:
            raise ValueError("%s has %d shapes, wanted one to insert %s after" % (after, len(places), new))
        side, order, _, direction, layer, box = rows[places[0]]
        rows.insert(places[0] + 1, (side, order, new, direction, layer, box))
    counts = {}
    numbered = []
    for side, _, name, direction, layer, box in rows:
        counts[side] = counts.get(side, 0) + 1
        numbered.append((side, counts[side], name, direction, layer, box))
    return numbered


def write_pin_order(def_path, out_path, inserts=()):
    units, die, pins = read_def_pins(def_path)
    rows = insert_pins(pin_rows(die, pins), inserts)
    table = [list(COLUMNS)]
    for side, order, name, direction, layer, box in rows:
        table.append([side, str(order), name, direction, layer] + [microns(value, units) for value in box])
    widths = [max(len(row[column]) for row in table) for column in range(len(COLUMNS))]
    with open(out_path, "w") as file:
        file.write("# Written by scripts/pin_order.py from %s\n" % def_path)
        for new, after in inserts:
            file.write("# %s inserted after %s\n" % (new, after))
        file.write("# die %s\n" % " ".join(microns(value, units) for value in die))
        for number, row in enumerate(table):
            line = "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
            file.write(("# " if number == 0 else "  ") + line + "\n")
    return len(rows)


# ------------------------------------------------------------------------------
# Reading a pin order file
# ------------------------------------------------------------------------------

def read_pin_order(path):
    """Die box and {(pin, shape number): (side, order, direction, layer, box)}, boxes in um."""
    die = None
    rows = {}
    counts = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if words[1:2] == ["die"] and len(words) == 6:
                    die = tuple(float(value) for value in words[2:])
                continue
            if len(words) != len(COLUMNS) or not words[1].isdigit():
                raise ValueError("%s: line %d is not a pin row" % (path, number))
            side, order, name, direction, layer = words[:5]
            box = tuple(float(value) for value in words[5:])
            shape = counts.get(name, 0)
            counts[name] = shape + 1
            rows[(name, shape)] = (side, int(order), direction, layer, box)
    if die is None or not rows:
        raise ValueError("%s: no die line or no pins" % path)
    return die, rows


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a placed block from its DEF")
    parser.add_argument("def_file", help="DEF of the block")
    parser.add_argument("-o", "--output", required=True, help="pin order file to write")
    parser.add_argument("--insert", action="append", default=[], metavar="NEW:AFTER",
                        help="add pin NEW, which the DEF lacks, right after pin AFTER on its side, layer and "
                             "place; the side's orders are counted again (repeatable)")
    args = parser.parse_args()
    inserts = []
    for item in args.insert:
        new, _, after = item.partition(":")
        if not new or not after:
            parser.error("--insert wants NEW:AFTER, got %r" % item)
        inserts.append((new, after))
    try:
        count = write_pin_order(args.def_file, args.output, inserts)
    except (OSError, ValueError) as error:
        print("pin_order: %s" % error, file=sys.stderr)
        return 1
    print("pin_order: %d pin shapes written to %s" % (count, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
