#!/usr/bin/env python3
# ==============================================================================
# compare_views.py
# Hand-off views of a revision against its base
# ==============================================================================

import argparse
import collections
import difflib
import gzip
import os
import re
import sys
import time


class CheckError(Exception):
    pass


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def open_text(path):
    """Plain or gzip text, told apart by the magic bytes."""
    with open(path, "rb") as file:
        magic = file.read(2)
    if magic == b"\x1f\x8b":
        return gzip.open(path, "rt")
    return open(path)


def view_path(folder, name, endings):
    for ending in endings:
        path = os.path.join(folder, name + ending)
        if os.path.isfile(path):
            return path
    raise CheckError(f"no {name}{endings[0]} in {folder}")


def listed(lines, limit):
    """At most limit lines, and a count of the rest."""
    shown = list(lines[:limit])
    if len(lines) > limit:
        shown.append(f"... and {len(lines) - limit} more")
    return shown


def number_text(word):
    """A number in a canonical form, so that 1.50 and 1.5 compare equal."""
    try:
        value = float(word)
    except ValueError:
        return word
    return repr(round(value, 6) + 0.0)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

LEF_BLOCKS = ("PIN", "OBS", "PORT", "SITE", "LAYER", "VIA", "VIARULE", "PROPERTYDEFINITIONS", "UNITS")


def read_lef(path):
    """Statements of a LEF, whitespace and numbers normalised and comments
    dropped, grouped by the macro, pin or obstruction holding them."""
    sections = collections.OrderedDict()
    context = []
    statement = []
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            text = re.sub(r"(^|\s)#.*", "", line).strip()
            if not text:
                continue
            words = text.split()

            # block openers and ends carry no semicolon
            if not statement:
                if words[0] == "END" and len(words) <= 2:
                    if words[1:] == ["LIBRARY"]:
                        context = []
                        sections.setdefault("library", []).append("END LIBRARY")
                        continue
                    if not context:
                        raise CheckError(f"{path}:{number}: END outside a block")
                    kind, name, closer = context.pop()
                    if words[1:] != ([closer] if closer else []):
                        raise CheckError(f"{path}:{number}: '{text}' closes {kind} {name}")
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    context = [("MACRO", words[1], words[1])]
                    sections.setdefault(section_name(context), [])
                    continue
                if words[0] in LEF_BLOCKS and not text.endswith(";"):
                    if words[0] in ("PORT", "OBS"):
                        context.append((words[0], "", ""))
                    elif words[0] in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                        context.append((words[0], "", words[0]))
                    elif len(words) == 2:
                        context.append((words[0], words[1], words[1]))
                    else:
                        raise CheckError(f"{path}:{number}: unparsed line '{text[:60]}'")
                    if words[0] != "PORT":
                        sections.setdefault(section_name(context), [])
                    else:
                        sections.setdefault(section_name(context), []).append("PORT")
                    continue
            statement.extend(words)
            if not text.endswith(";"):
                continue
            sections.setdefault(section_name(context), []).append(" ".join(number_text(w) for w in statement))
            statement = []
    if statement:
        raise CheckError(f"{path}: unterminated statement '{' '.join(statement)[:60]}'")
    if context:
        raise CheckError(f"{path}: {context[-1][0]} {context[-1][1]} never ends")
    return sections


def section_name(context):
    """Pins and obstructions by name, ports folded into their pin."""
    parts = [f"{kind} {name}".strip() for kind, name, _ in context if kind != "PORT"]
    return " / ".join(parts) if parts else "library"


def compare_lef(base_path, revision_path, design, limit, findings, out):
    base, revision = read_lef(base_path), read_lef(revision_path)
    macro = f"MACRO {design}"
    for label, sections in (("base", base), ("revision", revision)):
        if macro not in sections:
            findings.fail(f"LEF: no macro {design} in the {label}")
    statements = [sum(len(lines) for lines in sections.values()) for sections in (base, revision)]
    pins = [sum(1 for name in sections if " / PIN " in name) for sections in (base, revision)]

    differences = []
    for name in base:
        if name not in revision:
            differences.append(f"{name}: only in the base")
    for name in revision:
        if name not in base:
            differences.append(f"{name}: only in the revision")
    changed = []
    for name in base:
        if name not in revision or base[name] == revision[name]:
            continue
        changed.append(name)
        matcher = difflib.SequenceMatcher(None, base[name], revision[name], autojunk=False)
        for tag, low, high, new_low, new_high in matcher.get_opcodes():
            if tag == "equal":
                continue
            differences.extend(f"{name}: base      {line}" for line in base[name][low:high])
            differences.extend(f"{name}: revision  {line}" for line in revision[name][new_low:new_high])

    out.append(f"LEF {os.path.basename(base_path)}")
    out.append(f"  statements        {statements[0]} base, {statements[1]} revision (comment lines dropped)")
    out.append(f"  pins              {pins[0]} base, {pins[1]} revision")
    out.append(f"  result            {'equal' if not differences else f'{len(differences)} lines differ'}")
    out.extend("    " + line for line in listed(differences, limit))
    if differences:
        blocks = sorted({line.split(":")[0] for line in differences})
        more = f" and {len(blocks) - 5} more blocks" if len(blocks) > 5 else ""
        findings.fail(f"LEF differs from the base's in {', '.join(blocks[:5])}{more}")
    out.append("")


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
                           r"|\d+|[()\[\]{}.,;:=#]|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign", "reg", "signed", "parameter", "localparam", "defparam",
                           "specify", "generate", "always", "initial", "function", "task"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.nets = {}
        self.assigns = set()
        self.instances = {}


class VerilogReader:
    """Structural Verilog: ports, nets, assigns and instances. Any other
    statement stops the read, so nothing in the netlist goes unchecked."""

    def __init__(self, path):
        self.path = path
        with open_text(path) as file:
            text = file.read()
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            word = match.group()
            first = word[0]
            if first.isspace() or word.startswith("//") or word.startswith("/*") or word.startswith("(*"):
                continue
            tokens.append(word)
        self.tokens = tokens
        self.position = 0
        self.statement = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise CheckError(f"{self.path}: ended inside a statement")
        if expected is not None and word != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{word}' in {self.context()}")
        self.position += 1
        return word

    def context(self):
        start = self.statement
        return "'" + " ".join(self.tokens[start:min(start + 12, len(self.tokens))])[:100] + "'"

    def identifier(self):
        word = self.take()
        if word.startswith("\\"):
            return word[1:]
        if not re.match(r"[A-Za-z_]", word) or word in KEYWORDS:
            raise CheckError(f"{self.path}: unparsed statement {self.context()}")
        return word

    def integer(self):
        word = self.take()
        if not word.isdigit():
            raise CheckError(f"{self.path}: expected a number, found '{word}' in {self.context()}")
        return int(word)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def read(self):
        modules = {}
        while self.peek() is not None:
            self.statement = self.position
            self.take("module")
            module = Module(self.identifier())
            if module.name in modules:
                raise CheckError(f"{self.path}: module {module.name} twice")
            modules[module.name] = module
            self.header(module)
            while True:
                self.statement = self.position
                word = self.peek()
                if word is None:
                    raise CheckError(f"{self.path}: module {module.name} never ends")
                if word == "endmodule":
                    self.take()
                    break
                if word in DECLARATIONS:
                    self.declaration(module)
                elif word == "assign":
                    self.assign(module)
                elif word in KEYWORDS:
                    raise CheckError(f"{self.path}: unparsed statement {self.context()}")
                else:
                    self.instance(module)
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return modules

    def header(self, module):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    while self.peek() in ("wire", "reg", "signed"):
                        self.take()
                    width = self.range()
                    name = self.identifier()
                    module.directions[name] = direction
                    module.nets[name] = width
                else:
                    name = self.identifier()
                module.ports.append(name)
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    raise CheckError(f"{self.path}: unparsed port list {self.context()}")
            self.take(")")
        self.take(";")

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if name in module.nets and module.nets[name] != width:
                raise CheckError(f"{self.path}: {name} declared with two widths")
            module.nets[name] = width
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {self.context()}")
            module.assigns.update(zip(left, right))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            # parameter values belong to the master
            self.take("#")
            start = self.position
            self.skip_parentheses()
            master += " #" + "".join(self.tokens[start:self.position])
        while True:
            name = self.identifier()
            if self.range() is not None:
                raise CheckError(f"{self.path}: instance array {name} is not supported")
            if name in module.instances:
                raise CheckError(f"{self.path}: instance {name} twice")
            module.instances[name] = (master, self.connections(module))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def connections(self, module):
        pins = {}
        self.take("(")
        index = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = () if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                pin = f"#{index}"
                bits = self.expression(module)
            if pin in pins:
                raise CheckError(f"{self.path}: pin {pin} connected twice in {self.context()}")
            pins[pin] = bits
            index += 1
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                raise CheckError(f"{self.path}: unparsed connection {self.context()}")
        self.take(")")
        return pins

    def expression(self, module):
        """The bits of a net expression, most significant first."""
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return tuple(inner) * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return tuple(bits)
        if "'" in word:
            return constant_bits(self.take(), self.path)
        if word.isdigit():
            raise CheckError(f"{self.path}: unsized constant in {self.context()}")
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return tuple(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        width = module.nets.get(name)
        if width is None:
            return (name,)
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return tuple(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))


def constant_bits(word, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", word)
    if not match or not match.group(1):
        raise CheckError(f"{path}: unparsed constant '{word}'")
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "d":
        text = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        text = "".join(digit * per_digit if digit in "xXzZ?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    text = text.rjust(width, "0")[-width:]
    return tuple(f"1'b{bit.lower()}" for bit in text)


def pin_bits(instance, pin, base_bits, revision_bits):
    """Connection changes of one pin, bit by bit when the widths agree. Bits
    are numbered from the right-hand end of the connected expression."""
    if len(base_bits) != len(revision_bits):
        return [(f"{instance} {pin}", " ".join(base_bits) or "(open)", " ".join(revision_bits) or "(open)")]
    rows = []
    for position, (before, after) in enumerate(zip(base_bits, revision_bits)):
        if before != after:
            label = pin if len(base_bits) == 1 else f"{pin}[{len(base_bits) - 1 - position}]"
            rows.append((f"{instance} {label}", before, after))
    return rows


def compare_netlist(base_path, revision_path, design, limit, findings, out):
    label = os.path.basename(base_path)
    modules = []
    for path in (base_path, revision_path):
        read = VerilogReader(path).read()
        if design not in read:
            raise CheckError(f"{path}: no module {design}")
        modules.append(read)
    base, revision = modules[0][design], modules[1][design]

    # other modules by name alone
    others = sorted((set(modules[0]) | set(modules[1])) - {design})
    for name in others:
        if name not in modules[0] or name not in modules[1]:
            findings.fail(f"{label}: module {name} only in the {'base' if name in modules[0] else 'revision'}")

    added = sorted(set(revision.instances) - set(base.instances))
    removed = sorted(set(base.instances) - set(revision.instances))
    masters, connections = [], []
    for name, (master, pins) in base.instances.items():
        if name not in revision.instances:
            continue
        new_master, new_pins = revision.instances[name]
        if master != new_master:
            masters.append(f"{name}: {master} -> {new_master}")
        if pins != new_pins:
            for pin in sorted(set(pins) | set(new_pins)):
                before, after = pins.get(pin), new_pins.get(pin)
                if before is None or after is None:
                    connections.append((f"{name} {pin}", "(no pin)" if before is None else " ".join(before) or "(open)",
                                        "(no pin)" if after is None else " ".join(after) or "(open)"))
                elif before != after:
                    connections.extend(pin_bits(name, pin, before, after))

    def declared(module):
        return {name if width is None else f"{name}[{width[0]}:{width[1]}]" for name, width in module.nets.items()}

    nets_added = sorted(declared(revision) - declared(base))
    nets_removed = sorted(declared(base) - declared(revision))
    ports_base = [(name, base.directions.get(name), base.nets.get(name)) for name in base.ports]
    ports_revision = [(name, revision.directions.get(name), revision.nets.get(name)) for name in revision.ports]
    assigns_added = sorted(revision.assigns - base.assigns)
    assigns_removed = sorted(base.assigns - revision.assigns)

    out.append(f"Netlist {label}")
    out.append(f"  instances         {len(base.instances)} base, {len(revision.instances)} revision, "
               f"{len(added)} added, {len(removed)} removed")
    out.extend(f"    added    {name} ({revision.instances[name][0]})" for name in listed(added, limit))
    out.extend(f"    removed  {name} ({base.instances[name][0]})" for name in listed(removed, limit))
    out.append(f"  masters changed   {len(masters)}")
    out.extend("    " + line for line in listed(masters, limit))
    pins = sum(len(pins) for _, pins in base.instances.values())
    out.append(f"  connections       {pins} instance pins in the base, {len(connections)} pin bits on another net")
    width = max((len(row[0]) for row in connections[:limit]), default=0)
    for row in listed(connections, limit):
        out.append(f"    {row[0]:{width}s}  {row[1]} -> {row[2]}" if isinstance(row, tuple) else f"    {row}")
    out.append(f"  nets              {len(base.nets)} base, {len(revision.nets)} revision, "
               f"{len(nets_added)} added, {len(nets_removed)} removed")
    out.extend(f"    added    {name}" for name in listed(nets_added, limit))
    out.extend(f"    removed  {name}" for name in listed(nets_removed, limit))
    out.append(f"  assigns           {len(base.assigns)} base bits, {len(assigns_added)} added, "
               f"{len(assigns_removed)} removed")
    out.extend(f"    added    {left} = {right}" for left, right in listed(assigns_added, limit))
    out.extend(f"    removed  {left} = {right}" for left, right in listed(assigns_removed, limit))
    # Ports are connected by name, so only their names, directions and widths
    # must agree. An order that differs is reported.
    same_ports = sorted(ports_base, key=str) == sorted(ports_revision, key=str)
    if not same_ports:
        state = "differ"
    elif ports_base != ports_revision:
        moved = [name for (name, _, _), (other, _, _) in zip(ports_base, ports_revision) if name != other]
        state = f"equal, in another order ({len(moved)} places differ)"
    else:
        state = "equal"
    out.append(f"  ports             {len(base.ports)} base, {state}")
    out.append("")

    # A metal revision keeps every cell and the interface.
    if masters:
        findings.fail(f"{label}: {len(masters)} instances changed master, such as {masters[0]}")
    if added or removed:
        findings.fail(f"{label}: {len(added)} instances added, {len(removed)} removed")
    if not same_ports:
        findings.fail(f"{label}: ports differ from the base's")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|.', re.S)
TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TIMING_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                 "fall_constraint", "rise_propagation", "fall_propagation"}
PIN_TIMES = ("max_transition", "min_transition")
PIN_CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance")


class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def read_liberty(path):
    with open_text(path) as file:
        text = file.read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        word = match.group()
        if word in ('"', "\\") or (word.startswith("/*") and not word.endswith("*/")):
            raise CheckError(f"{path}: unparsed text at line {text.count(chr(10), 0, match.start()) + 1}")
        if word[0].isspace() or word[0] == "\\" or word.startswith("/*") or word.startswith("//"):
            continue
        tokens.append(word)
    position = 0

    def fail(message):
        context = " ".join(tokens[max(0, position - 4):position + 4])[:100]
        raise CheckError(f"{path}: {message} near '{context}'")

    def body(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return
            if word in "{();:,":
                fail("unparsed statement")
            position += 1
            following = tokens[position] if position < len(tokens) else None
            if following == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    if tokens[position] in "{(":
                        fail("unparsed attribute")
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[word] = unquote(" ".join(value))
            elif following == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(word, args)
                    group.children.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex[word].append(args)
            else:
                fail(f"unparsed statement '{word}'")
        fail("file ends inside a group")

    root = Group("", [])
    while position < len(tokens):
        if position + 1 >= len(tokens) or tokens[position + 1] != "(":
            fail("unparsed statement at the top")
        kind = tokens[position]
        position += 2
        args = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        if position + 1 >= len(tokens) or tokens[position + 1] != "{":
            fail(f"{kind} is not a group")
        position += 2
        child = Group(kind, args)
        root.children.append(child)
        body(child)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def unit_factor(text, units, path, what):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise CheckError(f"{path}: unknown {what} '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(word) for word in re.split(r"[\s,]+", arg) if word)
    return values


class Liberty:
    """One cell of a Liberty file: its pins, with times in ps and
    capacitances in fF, and its timing arcs."""

    def __init__(self, path, design):
        self.path = path
        library = read_liberty(path)
        self.time = unit_factor(library.attributes.get("time_unit"), TIME_UNITS, path, "time_unit")
        load = library.complex.get("capacitive_load_unit")
        if not load:
            raise CheckError(f"{path}: no capacitive_load_unit")
        self.capacitance = float(load[0][0]) * unit_factor("1" + load[0][1], CAPACITANCE_UNITS, path,
                                                           "capacitive_load_unit")
        self.library = library.attributes

        # breakpoints in ps and fF, so that tables in other units compare
        templates = {}
        for template in library.find("lu_table_template"):
            templates[template.args[0]] = {
                index: self.unit_of(template.attributes.get(f"variable_{index[-1]}"))
                for index in ("index_1", "index_2", "index_3")}
            for key, value in template.complex.items():
                if key.startswith("index_"):
                    templates[template.args[0]][key + "_values"] = [number * templates[template.args[0]][key]
                                                                    for number in numbers(value[0])]
        self.templates = templates

        cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == design]
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells named {design}")
        cell = cells[0]
        self.area = cell.attributes.get("area")
        self.pg_pins = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
        self.buses = {}
        self.pins = {}
        self.arcs = {}
        self.collect(cell)

    def unit_of(self, variable):
        if variable is None:
            return 1.0
        if "capacitance" in variable:
            return self.capacitance
        if "transition" in variable or "time" in variable:
            return self.time
        return 1.0

    def collect(self, group):
        for child in group.children:
            if child.kind in ("bus", "bundle"):
                self.buses[child.args[0]] = (child.attributes.get("direction"), child.attributes.get("bus_type"))
                self.collect(child)
            elif child.kind == "pin":
                for name in child.args:
                    if name in self.pins:
                        raise CheckError(f"{self.path}: pin {name} twice")
                    self.pins[name] = self.pin_attributes(child)
                    self.collect_arcs(name, child)

    def pin_attributes(self, group):
        attributes = {"direction": group.attributes.get("direction"),
                      "clock": group.attributes.get("clock", "false")}
        for key in PIN_CAPACITANCES:
            if key in group.attributes:
                attributes[key] = float(group.attributes[key]) * self.capacitance
        for key in PIN_TIMES:
            if key in group.attributes:
                attributes[key] = float(group.attributes[key]) * self.time
        for key in ("rise_capacitance_range", "fall_capacitance_range"):
            if key in group.complex:
                for index, value in enumerate(numbers(group.complex[key][0])):
                    attributes[f"{key}[{index}]"] = value * self.capacitance
        return attributes

    def collect_arcs(self, pin, group):
        for timing in group.find("timing"):
            related = timing.attributes.get("related_pin", "")
            key = " ".join(part for part in (
                f"{related} -> {pin}" if related else pin,
                timing.attributes.get("timing_type", "combinational"),
                timing.attributes.get("timing_sense", ""),
                f"when {timing.attributes['when']}" if "when" in timing.attributes else "",
                f"sdf_cond {timing.attributes['sdf_cond']}" if "sdf_cond" in timing.attributes else "") if part)
            repeat = 2
            unique = key
            while unique in self.arcs:
                unique = f"{key} #{repeat}"
                repeat += 1
            tables = {}
            for table in timing.children:
                if table.kind not in TIMING_TABLES:
                    raise CheckError(f"{self.path}: timing group of {key} holds an unknown group {table.kind}")
                if "values" not in table.complex:
                    raise CheckError(f"{self.path}: {key} {table.kind} has no values")
                template = self.templates.get(table.args[0], {}) if table.args else {}
                if table.args and table.args[0] != "scalar" and table.args[0] not in self.templates:
                    raise CheckError(f"{self.path}: {key} {table.kind} uses an unknown template {table.args[0]}")
                indices = []
                for index in ("index_1", "index_2", "index_3"):
                    if index in table.complex:
                        values = [number * template.get(index, 1.0) for number in numbers(table.complex[index][0])]
                    else:
                        values = template.get(index + "_values")
                    if values is not None:
                        indices.append(tuple(values))
                values = [value * self.time for value in numbers(table.complex["values"][0])]
                size = 1
                for index in indices:
                    size *= len(index)
                if len(values) != size:
                    raise CheckError(f"{self.path}: {key} {table.kind} has {len(values)} values for a "
                                     f"{'x'.join(str(len(index)) for index in indices)} table")
                tables[table.kind] = (tuple(indices), values)
            self.arcs[unique] = tables


def common_points(old_indices, new_indices):
    """Positions in two row-major tables of the breakpoints that both hold,
    as (old, new) pairs, or none when a dimension shares no breakpoint."""
    if len(old_indices) != len(new_indices):
        return []
    axes = []
    for old_axis, new_axis in zip(old_indices, new_indices):
        matches = [(i, j) for i, x in enumerate(old_axis) for j, y in enumerate(new_axis)
                   if abs(x - y) <= 1e-6 * max(1.0, abs(x))]
        if not matches:
            return []
        axes.append((matches, len(old_axis), len(new_axis)))
    pairs = [(0, 0)]
    for matches, old_size, new_size in axes:
        pairs = [(old * old_size + i, new * new_size + j) for old, new in pairs for i, j in matches]
    return pairs


def compare_liberty(corner, base_path, revision_path, design, options, findings, out):
    label = f"Liberty {corner}"
    base, revision = Liberty(base_path, design), Liberty(revision_path, design)

    # pins
    pin_notes, pin_failures = [], []
    for name in sorted(set(base.pins) - set(revision.pins)):
        pin_failures.append(f"pin {name} only in the base")
    for name in sorted(set(revision.pins) - set(base.pins)):
        pin_failures.append(f"pin {name} only in the revision")
    for name in sorted(set(base.pins) & set(revision.pins)):
        before, after = base.pins[name], revision.pins[name]
        for key in sorted(set(before) | set(after)):
            old, new = before.get(key), after.get(key)
            if isinstance(old, float) and isinstance(new, float):
                tolerance = options.cap_tolerance if "capacitance" in key else options.time_tolerance
                if abs(new - old) <= tolerance:
                    continue
                unit = "fF" if "capacitance" in key else "ps"
                line = f"{name} {key}: {old:.4f} -> {new:.4f} {unit}"
                if key.startswith(("max_", "min_")):
                    pin_notes.append(line)
                else:
                    pin_failures.append(line)
            elif old != new:
                pin_failures.append(f"{name} {key}: {old} -> {new}")
    for name in sorted(set(base.buses) | set(revision.buses)):
        if base.buses.get(name) != revision.buses.get(name):
            pin_failures.append(f"bus {name}: {base.buses.get(name)} -> {revision.buses.get(name)}")
    if base.pg_pins != revision.pg_pins:
        pin_failures.append(f"supply pins {base.pg_pins} -> {revision.pg_pins}")

    # arcs
    arc_failures = []
    for key in sorted(set(base.arcs) - set(revision.arcs)):
        arc_failures.append(f"arc {key} only in the base")
    for key in sorted(set(revision.arcs) - set(base.arcs)):
        arc_failures.append(f"arc {key} only in the revision")
    rows, indices_changed = [], []
    largest = 0.0
    for key in sorted(set(base.arcs) & set(revision.arcs)):
        before, after = base.arcs[key], revision.arcs[key]
        if set(before) != set(after):
            arc_failures.append(f"arc {key}: tables {' '.join(sorted(before))} -> {' '.join(sorted(after))}")
            continue
        worst = None
        for table in sorted(before):
            old_indices, old_values = before[table]
            new_indices, new_values = after[table]
            if len(old_values) != len(new_values):
                pairs = common_points(old_indices, new_indices)
                if not pairs:
                    arc_failures.append(f"arc {key} {table}: {len(old_values)} values -> {len(new_values)}, "
                                        f"no breakpoint in common")
                    continue
                indices_changed.append(f"{key} {table}: {len(old_values)} values -> {len(new_values)}, "
                                       f"compared at the {len(pairs)} common breakpoints")
                old_values = [old_values[old] for old, new in pairs]
                new_values = [new_values[new] for old, new in pairs]
            elif any(len(a) != len(b) or any(abs(x - y) > 1e-6 * max(1.0, abs(x)) for x, y in zip(a, b))
                     for a, b in zip(old_indices, new_indices)):
                indices_changed.append(f"{key} {table}")
            for old, new in zip(old_values, new_values):
                change = abs(new - old)
                if worst is None or change > worst[0]:
                    worst = (change, table, old, new)
        if worst is None:
            continue
        largest = max(largest, worst[0])
        relative = options.relative_tolerance / 100.0 * abs(worst[2])
        if worst[0] > options.time_tolerance and worst[0] > relative:
            rows.append((key,) + worst)

    rows.sort(key=lambda row: -row[1])
    out.append(f"{label} {os.path.basename(base_path)}")
    out.append(f"  units             time {base.time:g} ps / {revision.time:g} ps, "
               f"capacitance {base.capacitance:g} fF / {revision.capacitance:g} fF (base / revision)")
    out.append(f"  pins              {len(base.pins)} base, {len(revision.pins)} revision, "
               f"{'equal' if not pin_failures else f'{len(pin_failures)} differences'}")
    out.extend("    " + line for line in listed(pin_failures, options.list))
    if pin_notes:
        out.append(f"  pin limits        {len(pin_notes)} max_transition or max_capacitance differences")
        out.extend("    " + line for line in listed(pin_notes, options.list))
    out.append(f"  area              {base.area} base, {revision.area} revision")
    out.append(f"  arcs              {len(base.arcs)} base, {len(revision.arcs)} revision, "
               f"{len(set(revision.arcs) - set(base.arcs))} added, {len(set(base.arcs) - set(revision.arcs))} removed")
    out.extend("    " + line for line in listed(arc_failures, options.list))
    threshold = f"more than {options.time_tolerance:g} ps"
    if options.relative_tolerance:
        threshold += f" and more than {options.relative_tolerance:g} % of the base value"
    out.append(f"  arcs that differ  {len(rows)} with a table value apart by {threshold}, "
               f"largest difference {largest:.2f} ps")
    if rows:
        width = max(len(row[0]) for row in rows[:options.top])
        out.append(f"    {'arc':{width}s}  {'table':16s} {'base ps':>9s} {'revision ps':>11s} {'diff ps':>8s}")
        for key, change, table, old, new in rows[:options.top]:
            out.append(f"    {key:{width}s}  {table:16s} {old:9.2f} {new:11.2f} {new - old:+8.2f}")
        if len(rows) > options.top:
            out.append(f"    ... and {len(rows) - options.top} more")
    if indices_changed:
        out.append(f"  table indices     {len(indices_changed)} tables with other breakpoints, values compared "
                   f"position by position, or at the common breakpoints where the sizes differ")
        out.extend("    " + line for line in listed(indices_changed, min(options.list, 5)))
    out.append("")

    if pin_failures:
        findings.fail(f"{label}: pins differ from the base's: {pin_failures[0]}"
                      + (f" and {len(pin_failures) - 1} more" if len(pin_failures) > 1 else ""))
    if arc_failures:
        findings.fail(f"{label}: arcs differ from the base's: {arc_failures[0]}"
                      + (f" and {len(arc_failures) - 1} more" if len(arc_failures) > 1 else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Compare a revision's hand-off views (LEF, netlists and Liberty per corner) with its base's. "
                    "Exits 1, with lines starting FAIL, when the abstract, a cell or an arc changed or a view "
                    "cannot be read.")
    parser.add_argument("--base", required=True, help="folder of the base views")
    parser.add_argument("--revision", required=True, help="folder of the revision's views")
    parser.add_argument("--design", required=True, help="design name, the stem of every view file")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"],
                        help="Liberty corners, read from <design>_<corner>.lib or .lib.gz (default: SS TT FF)")
    parser.add_argument("--time-tolerance", type=float, default=0.5,
                        help="ps; table values and pin times closer than this are equal (default: 0.5)")
    parser.add_argument("--relative-tolerance", type=float, default=0.0,
                        help="percent of the base value an arc must also exceed to be listed (default: 0, off)")
    parser.add_argument("--cap-tolerance", type=float, default=0.001,
                        help="fF; pin capacitances closer than this are equal (default: 0.001)")
    parser.add_argument("--top", type=int, default=20, help="arcs listed per corner (default: 20)")
    parser.add_argument("--list", type=int, default=200,
                        help="lines listed per kind of difference, the rest counted (default: 200)")
    args = parser.parse_args()

    findings = Findings()
    out = []
    start = time.time()
    steps = [("LEF", lambda: compare_lef(view_path(args.base, args.design, [".lef"]),
                                         view_path(args.revision, args.design, [".lef"]),
                                         args.design, args.list, findings, out))]
    for ending in (".v", "_pg.v"):
        steps.append((f"Netlist {args.design}{ending}",
                      lambda ending=ending: compare_netlist(view_path(args.base, args.design, [ending]),
                                                            view_path(args.revision, args.design, [ending]),
                                                            args.design, args.list, findings, out)))
    for corner in args.corners:
        endings = [f"_{corner}.lib", f"_{corner}.lib.gz"]
        steps.append((f"Liberty {corner}",
                      lambda corner=corner, endings=endings: compare_liberty(
                          corner, view_path(args.base, args.design, endings),
                          view_path(args.revision, args.design, endings), args.design, args, findings, out)))

    # every view is compared, even after another has failed
    for name, step in steps:
        try:
            step()
        except CheckError as error:
            findings.fail(f"{name}: {error}")
            out.extend([f"{name}", "  not compared", ""])
        except Exception as error:
            findings.fail(f"{name}: {type(error).__name__}: {error}")
            out.extend([f"{name}", "  not compared", ""])

    print(f"design    {args.design}")
    print(f"base      {args.base}")
    print(f"revision  {args.revision}")
    print()
    for line in out:
        print(line)
    print(f"time      {time.time() - start:.1f} s")
    print()
    for message in findings.failures:
        print(f"FAIL {message}")
    print("PASS" if not findings.failures else f"FAIL {len(findings.failures)} findings")
    return 0 if not findings.failures else 1


if __name__ == "__main__":
    sys.exit(main())
