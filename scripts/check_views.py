#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Completeness and corner order of the hand-off views
# ==============================================================================

import argparse
import hashlib
import mmap
import os
import re
import struct
import sys

from pin_order import SIDES, read_pin_order

CORNERS = ("SS", "TT", "FF")
VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
SOURCES = ("eco", "frozen", "938", "compact", "lp", "w32", "rev1")
MODES = ("func", "shift")
CLOCKS = ("clk_core", "clk_cfg")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
OBSTRUCTED = ["M%d" % index for index in range(1, 8)]
PROBE_OUTPUT = "dispatch_valid"
PROBE_CLOCK = "clk_core"


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def missing_and_extra(wanted, found):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    text = []
    if missing:
        text.append("missing %d (%s)" % (len(missing), ", ".join(missing[:5])))
    if extra:
        text.append("extra %d (%s)" % (len(extra), ", ".join(extra[:5])))
    return "; ".join(text)


# ------------------------------------------------------------------------------
# Netlist and RTL ports
# ------------------------------------------------------------------------------

def read_netlist_ports(path, design):
    """{bit: direction} of the design's module in a flat netlist."""
    with open(path) as file:
        text = file.read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(design), text, re.M)
    if not start:
        raise ValueError("%s: no module %s" % (path, design))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    pattern = r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;"
    for direction, msb, lsb, name in re.findall(pattern, body, re.M):
        msb = int(msb) if msb else None
        lsb = int(lsb) if lsb else None
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    if not ports:
        raise ValueError("%s: module %s has no ports" % (path, design))
    return ports


def read_rtl_ports(path, design):
    """{bit: direction} from the ANSI port list of the RTL top."""
    with open(path) as file:
        text = file.read()
    header = re.search(r"module\s+%s\b.*?\)\s*;" % re.escape(design), text, re.S)
    if not header:
        raise ValueError("%s: no module %s" % (path, design))
    ports = {}
    pattern = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header.group(0)):
        msb = int(msb) if msb else None
        lsb = int(lsb) if lsb else None
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    return ports


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_die(path):
    """Die width and height in um, from a DEF header."""
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError("%s: no UNITS and DIEAREA" % path)


def read_lef(path, design):
    """Size, pins {name: (direction, use, layers, shapes)} and obstructed layers of the macro."""
    macro = None
    size = None
    pins = {}
    obstructed = set()
    pin = None
    layer = None
    in_obs = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "SIGNAL", set(), set()]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
                pins[pin][2].add(layer)
            elif words[0] == "RECT" and pin:
                values = [word.rstrip(";") for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                pins[pin][3].add((layer, rounded(values[:4])))
            elif words[0] == "LAYER" and in_obs:
                obstructed.add(words[1])
    if macro is None or size is None:
        raise ValueError("%s: no macro %s with a size" % (path, design))
    return size, pins, obstructed


def rounded(values):
    return tuple(round(float(value), 4) for value in values)


def gds_has_structure(path, design):
    """A GDS header, and a STRNAME record of exactly the design's name."""
    with open(path, "rb") as file:
        if file.read(4) != b"\x00\x06\x00\x02":
            return False
        name = design.encode()
        if len(name) % 2:
            name += b"\x00"
        record = struct.pack(">HH", 4 + len(name), 0x0606) + name
        with mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
            return data.find(record) >= 0


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<head>\w+)\s*\((?P<args>[^)]*)\)\s*(?P<end>[{;])"
    r"|(?P<name>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;]*?)\s*;"
    r"|(?P<close>\}))",
    re.S)


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    root = Group("root", "")
    stack = [root]
    position = 0
    length = len(text.rstrip())
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError("%s: unparsed text near line %d" % (path, line))
        position = match.end()
        if match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError("%s: unbalanced braces" % path)
        elif match.group("head"):
            args = match.group("args").strip().strip('"')
            if match.group("end") == "{":
                group = Group(match.group("head"), args)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(match.group("head"), []).append(args)
        else:
            stack[-1].attributes[match.group("name")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise ValueError("%s: unbalanced braces" % path)
    return root


def liberty_cell(root, design):
    for library in root.find("library"):
        for cell in library.find("cell"):
            if cell.args == design:
                return library, cell
    return None, None


def liberty_pins(library, cell):
    """{bit: pin group} of the cell, bus bits included."""
    types = {group.args: group.attributes for group in library.find("type")}
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args] = pin
    for bus in cell.find("bus"):
        members = bus.find("pin")
        for pin in members:
            pins[pin.args] = pin
        if not members:
            kind = types.get(bus.attributes.get("bus_type"), {})
            msb, lsb = int(kind.get("bit_from", 0)), int(kind.get("bit_to", 0))
            for bit in bits(bus.args, msb, lsb):
                pins[bit] = bus
    return pins


def clock_to_output(pin, clock):
    """Least late rising delay of the pin's rising-edge arc from the clock."""
    arcs = [arc for arc in pin.find("timing")
            if arc.attributes.get("related_pin") == clock and arc.attributes.get("timing_type") == "rising_edge"]
    # The early arc carries an sdf_cond, the late one none.
    late = [arc for arc in arcs if "sdf_cond" not in arc.attributes] or arcs
    values = []
    for arc in late:
        for table in arc.find("cell_rise"):
            for row in table.attributes.get("values", []):
                values += [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", row)]
    return min(values) if values else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_files(views, design, failures):
    names = [design + ".gds", design + ".lef", design + ".v", design + "_pg.v"]
    names += ["%s_%s.spef" % (design, corner) for corner in CORNERS]
    names += ["%s_%s.lib" % (design, corner) for corner in CORNERS]
    names += ["%s_%s.sdc" % (design, mode) for mode in MODES]
    names += [design + "_pins.txt", design + "_source.txt"]
    present = True
    for name in names:
        path = os.path.join(views, name)
        present &= failures.check(os.path.isfile(path) and os.path.getsize(path) > 0, "%s: missing or empty" % name)
    return present


def check_text_views(views, design, failures):
    gds = os.path.join(views, design + ".gds")
    failures.check(gds_has_structure(gds, design), "%s.gds: no GDS header or no structure %s" % (design, design))
    for corner in CORNERS:
        with open(os.path.join(views, "%s_%s.spef" % (design, corner))) as file:
            head = file.read(4096)
        failures.check(head.startswith("*SPEF") and ('*DESIGN "%s"' % design) in head,
                       "%s_%s.spef: no SPEF header for %s" % (design, corner, design))
    for mode in MODES:
        with open(os.path.join(views, "%s_%s.sdc" % (design, mode))) as file:
            text = file.read()
        for clock in CLOCKS:
            failures.check(re.search(r"create_clock\s+-name\s+%s\b" % clock, text) is not None,
                           "%s_%s.sdc: no clock %s" % (design, mode, clock))


def check_lef(views, design, die, ports, failures):
    size, pins, obstructed = read_lef(os.path.join(views, design + ".lef"), design)
    name = design + ".lef"
    if die:
        failures.check(all(abs(a - b) < 0.0005 for a, b in zip(size, die)),
                       "%s: size %.3f x %.3f, die %.3f x %.3f" % (name, size[0], size[1], die[0], die[1]))
    signals = {pin: values for pin, values in pins.items() if values[1] not in ("POWER", "GROUND")}
    difference = missing_and_extra(ports, signals)
    failures.check(not difference, "%s: signal pins against the netlist ports: %s" % (name, difference))
    for pin, direction in ports.items():
        if pin in signals:
            failures.check(signals[pin][0].lower() == direction, "%s: pin %s is %s, the port %s"
                           % (name, pin, signals[pin][0], direction))
            failures.check(len(signals[pin][2]) > 0, "%s: pin %s has no shape" % (name, pin))
    for supply, use in SUPPLIES.items():
        if failures.check(supply in pins, "%s: no supply pin %s" % (name, supply)):
            failures.check(pins[supply][1] == use and pins[supply][2] == {SUPPLY_LAYER},
                           "%s: %s is USE %s on %s, not %s on %s" % (name, supply, pins[supply][1],
                           " ".join(sorted(pins[supply][2])), use, SUPPLY_LAYER))
    missing = [layer for layer in OBSTRUCTED if layer not in obstructed]
    failures.check(not missing, "%s: no obstruction on %s" % (name, " ".join(missing)))
    return pins


def check_liberty(views, design, ports, failures):
    delays = {}
    for corner in CORNERS:
        name = "%s_%s.lib" % (design, corner)
        library, cell = liberty_cell(read_liberty(os.path.join(views, name)), design)
        if not failures.check(cell is not None, "%s: no cell %s" % (name, design)):
            continue
        voltage = library.attributes.get("nom_voltage")
        failures.check(voltage is not None and abs(float(voltage) - VOLTAGES[corner]) < 0.005,
                       "%s: nominal voltage %s, not the %s corner's %.2f V" % (name, voltage, corner, VOLTAGES[corner]))
        pins = liberty_pins(library, cell)
        difference = missing_and_extra(ports, pins)
        failures.check(not difference, "%s: pins against the netlist ports: %s" % (name, difference))
        for clock in CLOCKS:
            failures.check(clock in pins and pins[clock].attributes.get("clock") == "true",
                           "%s: %s is no clock pin" % (name, clock))
        if failures.check(PROBE_OUTPUT in pins, "%s: no pin %s" % (name, PROBE_OUTPUT)):
            delays[corner] = clock_to_output(pins[PROBE_OUTPUT], PROBE_CLOCK)
            failures.check(delays[corner] is not None, "%s: no arc from %s to %s" % (name, PROBE_CLOCK, PROBE_OUTPUT))
    # A model written with several corners loaded carries the slow delays at
    # every corner, so the corners must come out strictly in order.
    if all(delays.get(corner) is not None for corner in CORNERS):
        print("clock to %s: %s" % (PROBE_OUTPUT, ", ".join("%s %.1f" % (c, delays[c]) for c in CORNERS)))
        failures.check(delays["FF"] < delays["TT"] < delays["SS"],
                       "clock to %s does not fall from SS to TT to FF: %s"
                       % (PROBE_OUTPUT, ", ".join("%s %.1f" % (c, delays[c]) for c in CORNERS)))


def place_text(row):
    side, order, _, layer, box = row
    return "%s %d %s at %s" % (side, order, layer, " ".join("%.3f" % value for value in box))


def check_pin_order(views, design, die, lef_pins, ports, failures):
    name = design + "_pins.txt"
    order_die, rows = read_pin_order(os.path.join(views, name))
    if die:
        size = (order_die[2] - order_die[0], order_die[3] - order_die[1])
        failures.check(all(abs(a - b) < 0.0005 for a, b in zip(size, die)),
                       "%s: die %.3f x %.3f, the layout's %.3f x %.3f" % (name, size[0], size[1], die[0], die[1]))
    shapes = {}
    off_edge = []
    for (pin, _), (side, _, _, layer, box) in rows.items():
        shapes.setdefault(pin, set()).add((layer, rounded(box)))
        if side not in SIDES and not (side == "supply" and pin in SUPPLIES):
            off_edge.append(pin)
    failures.check(not off_edge, "%s: %d pins on no side of the die (%s)" % (name, len(off_edge), ", ".join(off_edge[:5])))
    signals = [pin for pin in shapes if pin not in SUPPLIES]
    difference = missing_and_extra(ports, signals)
    failures.check(not difference, "%s: pins against the netlist ports: %s" % (name, difference))
    missing = [supply for supply in SUPPLIES if supply not in shapes]
    failures.check(not missing, "%s: no straps of %s" % (name, " ".join(missing)))

    # Every shape must be where the abstract has it.
    differing = sorted(pin for pin, values in lef_pins.items() if pin in shapes and shapes[pin] != values[3])
    failures.check(not differing, "%s: %d pins differ from the abstract (%s)"
                   % (name, len(differing), ", ".join(differing[:5])))
    return rows


def check_frozen_pins(name, rows, frozen_path, failures):
    _, frozen = read_pin_order(frozen_path)
    moved = [key for key in sorted(frozen) if key in rows and rows[key] != frozen[key]]
    missing = [key for key in sorted(frozen) if key not in rows]
    added = [key for key in sorted(rows) if key not in frozen]
    details = "; ".join("%s shape %d is %s, was %s" % (pin, shape + 1, place_text(rows[(pin, shape)]),
                                                        place_text(frozen[(pin, shape)]))
                        for pin, shape in moved[:3])
    failures.check(not moved, "%s: %d pin shapes moved from the frozen design: %s" % (name, len(moved), details))
    failures.check(not missing, "%s: %d pin shapes of the frozen design missing (%s)"
                   % (name, len(missing), ", ".join(pin for pin, _ in missing[:5])))
    failures.check(not added, "%s: %d pin shapes not in the frozen design (%s)"
                   % (name, len(added), ", ".join(pin for pin, _ in added[:5])))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_source(views, design, expected, failures):
    """The record names the source, and the files it was built from are unchanged."""
    name = design + "_source.txt"
    fields = {}
    sums = []
    with open(os.path.join(views, name)) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "sha256" and len(words) == 3:
                sums.append((words[1], words[2]))
            elif len(words) == 2 and words[0] not in fields:
                fields[words[0]] = words[1]
            else:
                raise ValueError("%s: line %d is not read" % (name, number))
    source = fields.get("source")
    failures.check(source in SOURCES, "%s: source %s, not one of %s" % (name, source, ", ".join(SOURCES)))
    if expected:
        failures.check(source == expected, "%s: source %s, where %s was asked for" % (name, source, expected))
    failures.check(len(sums) >= 2, "%s: no sums of the database and rules" % name)
    for digest, path in sums:
        if failures.check(os.path.isfile(path), "%s: %s is gone" % (name, path)):
            failures.check(sha256(path) == digest, "%s: %s has changed since the views were built" % (name, path))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--design", default="spree_oc")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die size")
    parser.add_argument("--rtl", help="RTL file of the top, whose ports the netlist must have")
    parser.add_argument("--frozen-pins", help="pin order of the frozen design, which every pin must keep")
    parser.add_argument("--source", choices=SOURCES, help="source that the views must have been built from")
    args = parser.parse_args()

    failures = Failures()
    try:
        if check_files(args.views, args.design, failures):
            ports = read_netlist_ports(os.path.join(args.views, args.design + ".v"), args.design)
            pg_ports = read_netlist_ports(os.path.join(args.views, args.design + "_pg.v"), args.design)
            pg_ports = {pin: direction for pin, direction in pg_ports.items() if pin not in SUPPLIES}
            difference = missing_and_extra(ports, pg_ports)
            failures.check(not difference, "%s_pg.v: ports against %s.v: %s" % (args.design, args.design, difference))
            if args.rtl:
                rtl_ports = read_rtl_ports(args.rtl, args.design)
                difference = missing_and_extra(rtl_ports, ports)
                failures.check(not difference, "%s.v: ports against the RTL: %s" % (args.design, difference))
                for pin in set(rtl_ports) & set(ports):
                    failures.check(rtl_ports[pin] == ports[pin], "%s.v: port %s is %s, in the RTL %s"
                                   % (args.design, pin, ports[pin], rtl_ports[pin]))
            check_text_views(args.views, args.design, failures)
            die = read_die(args.def_file)
            lef_pins = check_lef(args.views, args.design, die, ports, failures)
            check_liberty(args.views, args.design, ports, failures)
            rows = check_pin_order(args.views, args.design, die, lef_pins, ports, failures)
            if args.frozen_pins:
                check_frozen_pins(args.design + "_pins.txt", rows, args.frozen_pins, failures)
            check_source(args.views, args.design, args.source, failures)
            print("%d ports, %d pin shapes" % (len(ports), len(rows)))
    except (OSError, ValueError) as error:
        failures.check(False, str(error))

    for item in failures.items:
        print("FAIL " + item)
    if failures.items:
        print("views: %d failures" % len(failures.items))
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
