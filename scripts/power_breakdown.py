#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Sign-off power of a layout by class and unit
# ==============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
import time
from collections import defaultdict, deque

TSV_COLUMNS   = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CSV_COLUMNS   = ["class", "unit", "mW"]
CLOCK_PORTS   = ("clk_core", "clk_cfg")
SUM_TOLERANCE = 0.5
TOP_PAIRS     = 15
NAMES_SHOWN   = 5

# Figures read from report.json, in the order they are listed
FIGURES = (
    ("power_mw",               "power"),
    ("macro_power_mw",         "macros"),
    ("clock_power_mw",         "clock"),
    ("sequential_power_mw",    "sequential"),
    ("combinational_power_mw", "combinational"),
    ("internal_power_mw",      "internal"),
    ("switching_power_mw",     "switching"),
    ("leakage_power_mw",       "leakage"),
)

# ------------------------------------------------------------------------------
# Cells, pins and names
# ------------------------------------------------------------------------------

CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")

# Cell kinds, first match wins
CELL_KINDS = (
    ("macro",    re.compile(r"fakeram")),
    ("fill",     re.compile(r"(FILLER|DECAP|TAPCELL)")),
    ("icg",      re.compile(r"ICG")),
    ("flop",     re.compile(r"(DFF|SDF)")),
    ("delay",    re.compile(r"HB\d")),
    ("buffer",   re.compile(r"BUF")),
    ("inverter", re.compile(r"(CK)?INV")),
    ("tie",      re.compile(r"TIE(HI|LO)")),
    ("logic",    re.compile(r"((N?AND|N?OR|XN?OR)\d|(AO|OA)I?\d|A2O1A1|O2A1O1|MAJI?x|FAx|HAx)")),
)
SEQUENTIAL = {"flop", "icg", "macro"}
BUFFERING  = {"buffer", "inverter", "delay"}

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS  = re.compile(r"([A-E]\d?|CI|CLK|SE|SI|ENA|SETN|RESETN|clk|ce_in|we_in|addr_in|wd_in)$")
CLOCK_PINS  = {"CLK", "clk"}

SPARE_PREFIX = "spare_"
HOLD_PREFIX  = "hold"
REPAIR_NAME  = re.compile(r"(rebuffer|split|max_cap|max_slew|max_length|load_slew|wire)\d+$")
PORT_NAME    = re.compile(r"(input|output)\d+$")
SYNCHRONIZER = re.compile(r"first_stage|(^|\.)u_sync_|^u_reset_")

# Endpoints of the crossbar and collector selects
SELECT_REGISTER = re.compile(r"g_collector\[\d+\]\.u_collector\.g_slot\[\d+\]\.value\[|u_dispatch\.(out|skid)_entry")
SELECT_PORT     = re.compile(r"dispatch_")

# Top-level hierarchy of a named instance
UNITS = (
    (re.compile(r"g_collector\[\d+\]$"), "collectors"),
    (re.compile(r"u_bank\d+$"),          "bank arbiters"),
    (re.compile(r"u_dispatch$"),         "dispatch"),
    (re.compile(r"u_alu_wb$"),           "ALU bus"),
    (re.compile(r"u_load_buffer$"),      "load buffer"),
    (re.compile(r"u_issue_buffer$"),     "issue buffer"),
    (re.compile(r"u_scoreboard$"),       "scoreboard"),
    (re.compile(r"u_(cfg|reset)_\w+$"),  "register port and resets"),
)
UNIT_FILL     = "fill and taps"
UNIT_SPARES   = "spare cells"
UNIT_CLOCK    = "clock network"
UNIT_PORTS    = "ports"
UNIT_UNLOADED = "unloaded"

MACRO         = "macro"
FILL          = "fill and taps"
SPARES        = "spare cells"
CLOCK_GATES   = "clock gates"
CLOCK_TREE    = "clock tree buffers"
GATED         = "registers behind %s"
UNGATED       = "ungated registers"
SYNCHRONIZERS = "of which synchronizers"
MACRO_DELAY   = "delay cells on macro inputs"
HOLD          = "hold buffers"
REPAIR        = "repair buffers"
PORT_BUFFERS  = "port buffers"
SELECTS       = "crossbar and collector selects"
REST          = "rest"


class BreakdownError(Exception):
    pass


def cell_kind(cell):
    base = CELL_SUFFIX.sub("", cell)
    for kind, pattern in CELL_KINDS:
        if pattern.match(base):
            return kind
    return None


def gate_kind(name):
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"(^|\.)u_bank\d+(?=\.|$)", r"\1u_bank", name)
    return re.sub(r"\.u_cell$", "", name)


def named_unit(name):
    top = name.split(".", 1)[0]
    for pattern, unit in UNITS:
        if pattern.match(top):
            return unit
    if "." in name:
        raise BreakdownError("cannot classify the unit of %s: no unit for the hierarchy %s" % (name, top))
    return None


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def listed(names):
    names = sorted(names)
    more = " and %d more" % (len(names) - NAMES_SHOWN) if len(names) > NAMES_SHOWN else ""
    return ", ".join(names[:NAMES_SHOWN]) + more


# ------------------------------------------------------------------------------
# Power report and figures
# ------------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path, newline="") as file:
        header = file.readline().rstrip("\r\n").split("\t")
        if header != TSV_COLUMNS:
            raise BreakdownError("cannot read %s: header %s, not %s" % (path, " ".join(header), " ".join(TSV_COLUMNS)))
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(TSV_COLUMNS):
                raise BreakdownError("cannot read %s line %d: %d columns, not %d"
                                     % (path, number, len(fields), len(TSV_COLUMNS)))
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise BreakdownError("cannot read %s line %d: no instance or cell" % (path, number))
            values = []
            for column, field in zip(TSV_COLUMNS[2:], fields[2:]):
                try:
                    values.append(float(field))
                except ValueError:
                    values.append(math.nan)
                if not math.isfinite(values[-1]):
                    raise BreakdownError("cannot read %s line %d: %s of %s is '%s', not a number"
                                         % (path, number, column, name, field))
            if name in rows:
                raise BreakdownError("cannot read %s line %d: %s is listed twice" % (path, number, name))
            rows[name] = (cell, values)
    if not rows:
        raise BreakdownError("cannot read %s: no instance" % path)
    return rows


def read_figures(path):
    with open(path) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            raise BreakdownError("cannot read %s: %s" % (path, error))
    top = report.get("figures", {}) if isinstance(report, dict) else {}
    power = report.get("checks", {}).get("power", {}).get("figures", {}) if isinstance(report, dict) else {}

    # Figures sit at the top of the report and again under its power check.
    figures = {}
    for key, _ in FIGURES:
        value = top.get(key)
        if value is None and isinstance(power.get(key), dict):
            value = power[key].get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError("cannot read %s: no figure %s" % (path, key))
        figures[key] = float(value)
    return figures


def read_comparison(path):
    totals = {}
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != CSV_COLUMNS:
        raise BreakdownError("cannot read %s: header is not %s" % (path, ",".join(CSV_COLUMNS)))
    for number, row in enumerate(rows[1:], 2):
        try:
            value = float(row[2]) if len(row) == 3 else math.nan
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise BreakdownError("cannot read %s line %d: %s" % (path, number, ",".join(row)))
        totals[(row[0], row[1])] = totals.get((row[0], row[1]), 0.0) + value
    return totals


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.directions = {}
        self.widths = {}
        self.cells = {}
        self.connections = {}
        self.aliases = []


class Tokens:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        self.path = path
        self.items = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            near = " ".join(self.items[max(0, self.position - 6):self.position])
            raise BreakdownError("cannot read %s: %s where %s was expected, after '%s'"
                                 % (self.path, token or "end of file", expected or "a token", near))
        self.position += 1
        return token

    def name(self):
        token = self.peek()
        if token is None or not (token[0] == "\\" or re.match(r"[A-Za-z_]", token)):
            self.take("a name")
        self.position += 1
        return token[1:] if token[0] == "\\" else token


def read_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    first = int(tokens.take())
    last = first
    if tokens.peek() == ":":
        tokens.take(":")
        last = int(tokens.take())
    tokens.take("]")
    return first, last


def bits(first, last):
    step = 1 if last >= first else -1
    return range(first, last + step, step)


def read_nets(tokens, netlist):
    token = tokens.peek()
    if token == "{":
        tokens.take("{")
        nets = []
        while True:
            nets += read_nets(tokens, netlist)
            if tokens.peek() == "}":
                tokens.take("}")
                return nets
            tokens.take(",")
    if token is not None and re.match(r"\d", token):
        tokens.take()
        return []
    name = tokens.name()
    selected = read_range(tokens)
    if selected is None:
        width = netlist.widths.get(name)
        return ["%s[%d]" % (name, bit) for bit in bits(*width)] if width else [name]
    return ["%s[%d]" % (name, bit) for bit in bits(*selected)]


def read_instance(tokens, netlist, cell):
    name = tokens.name()
    if name in netlist.cells:
        raise BreakdownError("cannot read %s: instance %s appears twice" % (tokens.path, name))
    pins = []
    tokens.take("(")
    while tokens.peek() != ")":
        tokens.take(".")
        pin = tokens.name()
        tokens.take("(")
        nets = read_nets(tokens, netlist) if tokens.peek() != ")" else []
        tokens.take(")")
        pins.append((pin, nets))
        if tokens.peek() == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    netlist.cells[name] = cell
    netlist.connections[name] = pins


def read_netlist(path):
    tokens = Tokens(path)
    netlist = Netlist()
    modules = tokens.items.count("module")
    if modules != 1:
        raise BreakdownError("cannot read %s: %d modules, not one flat module" % (path, modules))
    tokens.take("module")
    tokens.name()
    while tokens.peek() not in (";", None):
        if tokens.take() in DECLARATIONS:
            raise BreakdownError("cannot read %s: ports declared in the module header" % path)
    tokens.take(";")

    while True:
        token = tokens.take()
        if token == "endmodule":
            break
        if token in DECLARATIONS:
            width = read_range(tokens)
            while True:
                name = tokens.name()
                if width:
                    netlist.widths[name] = width
                if token in ("input", "output", "inout"):
                    for bit in (["%s[%d]" % (name, b) for b in bits(*width)] if width else [name]):
                        netlist.directions[bit] = token
                if tokens.take() == ";":
                    break
        elif token == "assign":
            left = read_nets(tokens, netlist)
            tokens.take("=")
            right = read_nets(tokens, netlist)
            tokens.take(";")
            if len(left) != len(right) or not left:
                raise BreakdownError("cannot read %s: assign of %d bits to %d" % (path, len(right), len(left)))
            netlist.aliases += zip(left, right)
        else:
            tokens.position -= 1
            read_instance(tokens, netlist, tokens.name())
    if not netlist.cells:
        raise BreakdownError("cannot read %s: no instance" % path)
    return netlist


# ------------------------------------------------------------------------------
# Graph
# ------------------------------------------------------------------------------

class Graph:
    """Instances by number, the nets each drives, and the pins on each net."""

    def __init__(self, netlist, kinds):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[root(left)] = root(right)

        self.names = sorted(netlist.cells)
        self.kinds = [kinds[name] for name in self.names]
        self.outputs = [[] for _ in self.names]
        self.sinks = defaultdict(list)
        self.output_ports = {root(bit) for bit, way in netlist.directions.items() if way == "output"}
        self.input_ports = {root(bit) for bit, way in netlist.directions.items() if way == "input"}
        drivers = {}
        for number, name in enumerate(self.names):
            for pin, nets in netlist.connections[name]:
                if pin in OUTPUT_PINS:
                    for net in map(root, nets):
                        if net in drivers or net in self.input_ports:
                            raise BreakdownError("cannot read the netlist: net %s has two drivers, %s and %s"
                                                 % (net, drivers.get(net, "a port"), name))
                        drivers[net] = name
                        self.outputs[number].append(net)
                elif INPUT_PINS.match(pin):
                    for net in map(root, nets):
                        self.sinks[net].append((number, pin))
                else:
                    raise BreakdownError("cannot read the netlist: pin %s of %s (%s) has no known direction"
                                         % (pin, name, netlist.cells[name]))


def fold(graph, nodes, children, value):
    """Value of every node from its children's values, walked without recursion."""
    done = {}
    for start in nodes:
        if start in done:
            continue
        stack = [(start, iter(children[start]))]
        path = {start}
        while stack:
            node, pending = stack[-1]
            for child in pending:
                if child in done:
                    continue
                if child in path:
                    raise BreakdownError("cannot classify: combinational loop through %s" % graph.names[child])
                path.add(child)
                stack.append((child, iter(children[child])))
                break
            else:
                stack.pop()
                path.discard(node)
                done[node] = value(node, [done[child] for child in children[node]])
    return done


def trace_clocks(graph):
    """Cells on each clock port's network, and the nearest clock gate of every register."""
    on_clock = set()
    register_gate = {}
    stray = []
    queue = deque()
    for port in CLOCK_PORTS:
        if port not in graph.input_ports:
            raise BreakdownError("cannot read the netlist: no input port %s" % port)
        queue.append((port, None))
    while queue:
        net, gate = queue.popleft()
        for number, pin in graph.sinks.get(net, ()):
            kind = graph.kinds[number]
            if kind in BUFFERING or (kind == "icg" and pin in CLOCK_PINS):
                if number in on_clock:
                    continue
                on_clock.add(number)
                below = number if kind == "icg" else gate
                queue.extend((out, below) for out in graph.outputs[number])
            elif kind in ("flop", "macro") and pin in CLOCK_PINS:
                register_gate[number] = gate
            else:
                stray.append("%s/%s" % (graph.names[number], pin))
    return on_clock, register_gate, stray


# ------------------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------------------

def classify(graph):
    names, kinds = graph.names, graph.kinds
    count = len(names)
    on_clock, register_gate, stray = trace_clocks(graph)

    # Endpoints, numbered by unit. A cell's reach is a bitset of the endpoints
    # that its fanout meets first, so that a unit's share of it is one mask.
    endpoint_units = {}
    for number in range(count):
        if kinds[number] in SEQUENTIAL:
            unit = UNIT_SPARES if names[number].startswith(SPARE_PREFIX) else named_unit(names[number])
            if unit is None:
                raise BreakdownError("cannot classify the unit of register %s: it has no hierarchical name"
                                     % names[number])
            endpoint_units[("cell", number)] = unit
    for port in graph.output_ports:
        endpoint_units[("port", port)] = UNIT_PORTS
    order = sorted(endpoint_units, key=lambda key: (endpoint_units[key], str(key[1])))
    bit_of = {key: bit for bit, key in enumerate(order)}
    unit_masks = {}
    for bit, key in enumerate(order):
        first, last = unit_masks.get(endpoint_units[key], (bit, bit))
        unit_masks[endpoint_units[key]] = (first, bit)
    unit_masks = {unit: ((1 << (last - first + 1)) - 1) << first for unit, (first, last) in unit_masks.items()}
    select_mask = 0
    for key in order:
        kind, item = key
        if (kind == "cell" and SELECT_REGISTER.match(names[item])) or (kind == "port" and SELECT_PORT.match(item)):
            select_mask |= 1 << bit_of[key]

    # Fanout of every combinational cell
    combinational = [number for number in range(count) if kinds[number] not in SEQUENTIAL | {"fill"}]
    direct = {}
    children = {}
    feeds_macro = {}
    for number in combinational:
        reached = 0
        below = set()
        macro_pin = False
        for net in graph.outputs[number]:
            if net in graph.output_ports:
                reached |= 1 << bit_of[("port", net)]
            for sink, _ in graph.sinks.get(net, ()):
                if kinds[sink] in SEQUENTIAL:
                    reached |= 1 << bit_of[("cell", sink)]
                    macro_pin |= kinds[sink] == "macro"
                else:
                    below.add(sink)
        direct[number] = reached
        children[number] = sorted(below)
        feeds_macro[number] = macro_pin
    reach = fold(graph, combinational, children, lambda node, values: direct[node] | union(values))

    # Buffers and delay cells that meet a macro pin through buffering alone
    buffered = {number: [child for child in children[number] if kinds[child] in BUFFERING]
                for number in combinational if kinds[number] in BUFFERING}
    to_macro = fold(graph, list(buffered), buffered, lambda node, values: feeds_macro[node] or any(values))

    # Classes in the order that breaks ties
    classes = []
    units = []
    for number, name in enumerate(names):
        kind = kinds[number]
        if kind == "macro":
            group = MACRO
        elif kind == "fill":
            group = FILL
        elif name.startswith(SPARE_PREFIX):
            group = SPARES
        elif kind == "icg":
            group = CLOCK_GATES
        elif number in on_clock:
            group = CLOCK_TREE
        elif kind == "flop":
            if number not in register_gate:
                raise BreakdownError("cannot classify %s: its clock comes from neither %s"
                                     % (name, " nor ".join(CLOCK_PORTS)))
            gate = register_gate[number]
            group = UNGATED if gate is None else GATED % gate_kind(names[gate])
        elif (name.startswith(HOLD_PREFIX) or kind == "delay") and to_macro.get(number):
            group = MACRO_DELAY
        elif name.startswith(HOLD_PREFIX):
            group = HOLD
        elif REPAIR_NAME.match(name) and kind in BUFFERING:
            group = REPAIR
        elif PORT_NAME.match(name):
            group = PORT_BUFFERS
        else:
            reached = reach[number]
            group = SELECTS if reached and not reached & ~select_mask else REST
        classes.append(group)

        # Unit
        if group == FILL:
            unit = UNIT_FILL
        elif group == SPARES:
            unit = UNIT_SPARES
        elif group == CLOCK_TREE:
            unit = UNIT_CLOCK
        elif group == PORT_BUFFERS:
            unit = UNIT_PORTS
        else:
            unit = named_unit(name)
        if unit is None:
            if kind in SEQUENTIAL:
                raise BreakdownError("cannot classify the unit of %s: it has no hierarchical name" % name)
            unit = fanout_unit(reach[number], unit_masks)
        units.append(unit)
    return classes, units, stray


def union(values):
    total = 0
    for value in values:
        total |= value
    return total


def fanout_unit(reached, unit_masks):
    if not reached:
        return UNIT_UNLOADED
    counts = {unit: (reached & mask).bit_count() for unit, mask in unit_masks.items()}
    return min(counts, key=lambda unit: (-counts[unit], unit))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def simple_table(headers, rows, right):
    widths = [max(len(str(row[k])) for row in [headers] + rows) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if right[k] else str(cell).ljust(width)
                 for k, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def share(value, whole):
    return "%.1f%%" % (100.0 * value / whole) if whole else "-"


def ranked(totals):
    return sorted(totals, key=lambda key: (-totals[key][0], key))


def breakdown_tables(label, totals, figures, macro_count, synchronizers):
    by_class = defaultdict(lambda: [0.0, 0])
    by_unit = defaultdict(lambda: [0.0, 0])
    for (group, unit), (power, number) in totals.items():
        for table, key in ((by_class, group), (by_unit, unit)):
            table[key][0] += power
            table[key][1] += number
    cells = sum(power for power, _ in by_class.values())
    count = sum(number for _, number in by_class.values())
    lines = []

    # By class
    rows = []
    for group in ranked(by_class):
        power, number = by_class[group]
        rows.append([group, "%.3f" % power, share(power, cells), number])
        if group == UNGATED and synchronizers[1]:
            rows.append([SYNCHRONIZERS, "%.3f" % synchronizers[0], share(synchronizers[0], cells), synchronizers[1]])
    rows.append(["**standard cells**", "%.3f" % cells, share(cells, cells), count])
    rows.append(["macros (report)", "%.3f" % figures["macro_power_mw"], "-", macro_count])
    lines += ["Power by class, %s" % label, ""]
    lines += simple_table(["Class", "mW", "Share", "Instances"], rows, [False, True, True, True])

    # By unit
    rows = [[unit, "%.3f" % by_unit[unit][0], share(by_unit[unit][0], cells), by_unit[unit][1]]
            for unit in ranked(by_unit)]
    rows.append(["**standard cells**", "%.3f" % cells, share(cells, cells), count])
    lines += ["", "Power by unit, %s (standard cells)" % label, ""]
    lines += simple_table(["Unit", "mW", "Share", "Instances"], rows, [False, True, True, True])

    # Leading pairs
    rows = [[group, unit, "%.3f" % totals[(group, unit)][0], share(totals[(group, unit)][0], cells),
             totals[(group, unit)][1]] for group, unit in ranked(totals)[:TOP_PAIRS]]
    lines += ["", "Leading %d classes and units, %s" % (TOP_PAIRS, label), ""]
    lines += simple_table(["Class", "Unit", "mW", "Share", "Instances"], rows, [False, False, True, True, True])
    return lines, cells


def figure_table(figures, sums, macro_liberty):
    rows = []
    for key, title in FIGURES:
        mine = sums.get(key)
        rows.append([title, "%.3f" % figures[key], "-" if mine is None else "%.3f" % mine])
    lines = ["", "Report figures beside the instances' own sums (the macros' Liberty part only)", ""]
    lines += simple_table(["Figure", "Report mW", "Instances mW"], rows, [False, True, True])
    added = figures["macro_power_mw"] - macro_liberty
    lines += ["", "The report's macro power is the macros' Liberty part, %.3f mW, and an added %.3f mW."
              % (macro_liberty, added)]
    return lines


def comparison_tables(label, before_path, before, after):
    lines = []
    macros = [sum(value for key, value in side.items() if key[0] == MACRO) for side in (before, after)]
    for title, position in (("class", 0), ("unit", 1)):
        old = defaultdict(float)
        new = defaultdict(float)
        for side, table in ((before, old), (after, new)):
            for key, value in side.items():
                if key[0] != MACRO:
                    table[key[position]] += value
        rows = []
        for key in sorted(set(old) | set(new), key=lambda key: (-new[key], -old[key], key)):
            rows.append(change_row(key, old[key], new[key]))
        rows.append(change_row("**standard cells**", sum(old.values()), sum(new.values())))
        rows.append(change_row("macros (report)", *macros))
        lines += ["", "By %s, %s against %s" % (title, label, before_path), ""]
        lines += simple_table([title.capitalize(), "Before mW", "After mW", "Change mW", "Change"], rows,
                              [False, True, True, True, True])
    return lines


def change_row(key, old, new):
    relative = "%+.1f%%" % (100.0 * (new - old) / old) if old else "-"
    return [key, "%.3f" % old, "%.3f" % new, "%+.3f" % (new - old), relative]


def write_text(path, text):
    try:
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path + ".new", "w") as file:
            file.write(text)
        os.replace(path + ".new", path)
    except OSError as error:
        raise BreakdownError("cannot write %s: %s" % (path, error.strerror))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def breakdown(args):
    started = time.monotonic()
    rows = read_instances(args.instances)
    figures = read_figures(args.report)
    before = read_comparison(args.compare) if args.compare else None
    netlist = read_netlist(args.netlist)

    # Cell kinds and the two lists. A netlist written from the DEF leaves out
    # fill and taps, so those are classed from the power report alone.
    kinds = {}
    unknown = []
    for name, (cell, _) in rows.items():
        kinds[name] = cell_kind(cell)
        if kinds[name] is None:
            unknown.append("%s (%s)" % (name, cell))
    for name, cell in netlist.cells.items():
        if name not in rows:
            kinds[name] = cell_kind(cell)
            if kinds[name] is None:
                unknown.append("%s (%s)" % (name, cell))
    if unknown:
        raise BreakdownError("cannot classify %s of unknown cells: %s"
                             % (counted(len(unknown), "instance"), listed(unknown)))
    missing = [name for name in rows if name not in netlist.cells and kinds[name] != "fill"]
    if missing:
        raise BreakdownError("%s of the power report not in the netlist: %s"
                             % (counted(len(missing), "instance"), listed(missing)))
    unlisted = [name for name in netlist.cells if name not in rows]
    if unlisted:
        raise BreakdownError("%s of the netlist not in the power report: %s"
                             % (counted(len(unlisted), "instance"), listed(unlisted)))
    differing = ["%s (%s, %s)" % (name, rows[name][0], cell) for name, cell in netlist.cells.items()
                 if rows[name][0] != cell]
    if differing:
        raise BreakdownError("%s with another cell in the netlist than in the power report: %s"
                             % (counted(len(differing), "instance"), listed(differing)))

    graph = Graph(netlist, kinds)
    classes, units, stray = classify(graph)
    assigned = {name: (group, unit) for name, group, unit in zip(graph.names, classes, units)}
    for name, (cell, _) in rows.items():
        if name not in assigned:
            assigned[name] = (FILL, UNIT_FILL)

    # Roll-up
    totals = defaultdict(lambda: [0.0, 0])
    synchronizers = [0.0, 0]
    sums = {"internal_power_mw": 0.0, "switching_power_mw": 0.0, "leakage_power_mw": 0.0, "power_mw": 0.0}
    macro_rows = []
    for name, (cell, (internal, switching, leakage, total)) in rows.items():
        for key, value in (("internal_power_mw", internal), ("switching_power_mw", switching),
                           ("leakage_power_mw", leakage), ("power_mw", total)):
            sums[key] += value * 1e3
        group, unit = assigned[name]
        if group == MACRO:
            macro_rows.append((unit, total * 1e3))
            continue
        totals[(group, unit)][0] += total * 1e3
        totals[(group, unit)][1] += 1
        if group == UNGATED and SYNCHRONIZER.search(name):
            synchronizers[0] += total * 1e3
            synchronizers[1] += 1
    macro_liberty = sum(power for _, power in macro_rows)
    sums["macro_power_mw"] = macro_liberty

    lines, cells = breakdown_tables(args.label, totals, figures, len(macro_rows), synchronizers)
    lines += figure_table(figures, sums, macro_liberty)

    # Sum check
    expected = figures["power_mw"] - figures["macro_power_mw"]
    off = 100.0 * (cells - expected) / expected if expected > 0 else math.inf
    check = ("the classes sum to %.3f mW, power_mw less macro_power_mw is %.3f - %.3f = %.3f mW, off by %.3f%% "
             "(at most %g%%)" % (cells, figures["power_mw"], figures["macro_power_mw"], expected, abs(off),
                                 SUM_TOLERANCE))
    lines += ["", "Check: %s." % check]
    if stray:
        lines += ["", "The clocks also reach %s that take no clock: %s."
                  % (counted(len(stray), "pin"), listed(stray))]

    # Rows for a later comparison. The added macro figure is the same for each
    # macro, so each macro's row takes an even share of it.
    after = defaultdict(float)
    for (group, unit), (power, _) in totals.items():
        after[(group, unit)] += power
    added = (figures["macro_power_mw"] - macro_liberty) / len(macro_rows) if macro_rows else 0.0
    for unit, power in macro_rows:
        after[(MACRO, unit)] += power + added
    if before is not None:
        lines += comparison_tables(args.label, args.compare, before, after)

    print("\n".join(lines))
    print("\nread and classified %d instances in %.1f s" % (len(rows), time.monotonic() - started))
    if abs(off) > SUM_TOLERANCE:
        raise BreakdownError("standard cells sum to %.3f mW, not power_mw less macro_power_mw, %.3f mW "
                             "(off by %.3f%%)" % (cells, expected, abs(off)))

    if args.out:
        write_text(args.out, "\n".join(lines) + "\n")
    if args.csv:
        table = ["%s\n" % ",".join(CSV_COLUMNS)]
        table += ["%s,%s,%.6f\n" % (group, unit, power) for (group, unit), power in sorted(after.items())]
        write_text(args.csv, "".join(table))


def main():
    parser = argparse.ArgumentParser(
        description="Sign-off's power of each instance of a layout, summed by class and by unit, ranked, and "
                    "held to the report's power less its macro power.",
        epilog="Prints BREAKDOWN PASS, or BREAKDOWN FAIL with the reason, and exits 1 on a file that can't be "
               "read, an instance that can't be classified, or a sum off by more than %g%%." % SUM_TOLERANCE)
    parser.add_argument("--instances", required=True, metavar="TSV", help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, metavar="JSON", help="report.json of the same sign-off run")
    parser.add_argument("--netlist", required=True, metavar="VERILOG", help="flat netlist of the same layout")
    parser.add_argument("--label", required=True, help="layout and clock, for the tables' titles")
    parser.add_argument("--out", metavar="RST", help="file for the tables, written on a pass")
    parser.add_argument("--csv", metavar="CSV", help="file for class,unit,mW rows, written on a pass")
    parser.add_argument("--compare", metavar="CSV", help="rows of another run, listed before this one's")
    args = parser.parse_args()

    try:
        breakdown(args)
    except BreakdownError as error:
        print("BREAKDOWN FAIL: %s" % error)
        return 1
    except OSError as error:
        print("BREAKDOWN FAIL: cannot read %s: %s" % (error.filename, error.strerror))
        return 1
    print("BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
