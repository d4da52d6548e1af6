# ==============================================================================
# kit_update.py
# Liberty, layer RC and extraction rules of the kit update
# ==============================================================================

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
MACRO_LIB = "fakeram7_64x256.lib"
RAISED_LAYERS = (2, 3, 4, 5)
CAP_SCALE = 1.10


class KitError(Exception):
    pass


# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------

METAL_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
DIST_HEADER = re.compile(r"^DIST count (\d+) width (\S+)$")


def scaled(text):
    return "0" if float(text) == 0 else f"{float(text) * CAP_SCALE:g}"


def update_rules(source):
    lines = source.read_text().splitlines()
    out = []
    layer = kind = None
    rows_left = 0
    changed = {number: 0 for number in RAISED_LAYERS}
    resistance = {number: 0 for number in RAISED_LAYERS}
    for number, line in enumerate(lines, 1):
        if rows_left:
            fields = line.split()
            try:
                [float(field) for field in fields]
            except ValueError:
                fields = []
            if len(fields) != 4:
                raise KitError(f"{source}:{number}: expected a row of four numbers, read '{line}'")
            rows_left -= 1
            if layer in RAISED_LAYERS and kind != "RESOVER":
                fields[1] = scaled(fields[1])
                fields[2] = scaled(fields[2])
                line = " ".join(fields)
                changed[layer] += 1
            out.append(line)
            continue
        header = METAL_HEADER.match(line)
        if header:
            layer, kind = int(header.group(1)), header.group(2)
            if layer in RAISED_LAYERS and kind == "RESOVER":
                resistance[layer] += 1
        else:
            dist = DIST_HEADER.match(line)
            if dist:
                if layer is None:
                    raise KitError(f"{source}:{number}: table outside a Metal section")
                rows_left = int(dist.group(1))
        out.append(line)
    if rows_left:
        raise KitError(f"{source}: the last table ends {rows_left} rows short")
    for number in RAISED_LAYERS:
        if not changed[number] or not resistance[number]:
            raise KitError(f"{source}: no capacitance or resistance tables for M{number}")
    return "\n".join(out) + "\n", changed


# Only the figures of M2 to M5 may differ, and only by the scale.
def verify_rules(old_text, new_text):
    old_lines, new_lines = old_text.splitlines(), new_text.splitlines()
    if len(old_lines) != len(new_lines):
        raise KitError("rules: line count changed")
    for old, new in zip(old_lines, new_lines):
        if old == new:
            continue
        old_fields, new_fields = old.split(), new.split()
        if old_fields[0] != new_fields[0] or old_fields[3] != new_fields[3]:
            raise KitError(f"rules: distance or resistance changed in '{old}'")
        for before, after in zip(old_fields[1:3], new_fields[1:3]):
            if abs(float(after) - CAP_SCALE * float(before)) > 1e-5 * abs(float(before)):
                raise KitError(f"rules: '{old}' became '{new}'")


# ------------------------------------------------------------------------------
# Layer RC
# ------------------------------------------------------------------------------

LAYER_RC = re.compile(r"^set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
VIA_RC = re.compile(r"^set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$")


def update_layer_rc(source):
    out, seen = [], set()
    for line in source.read_text().splitlines():
        line = line.strip()
        layer = LAYER_RC.match(line)
        if layer:
            number, resistance, capacitance = int(layer.group(1)), layer.group(2), layer.group(3)
            if number in RAISED_LAYERS:
                capacitance = f"{float(capacitance) * CAP_SCALE:.5E}"
                seen.add(number)
            out.append(f"set_layer_rc -layer M{number} -resistance {resistance} -capacitance {capacitance}")
        elif VIA_RC.match(line):
            out.append(line)
        elif line.startswith("set_layer_rc"):
            raise KitError(f"{source}: unparsed line '{line}'")
    missing = [f"M{number}" for number in RAISED_LAYERS if number not in seen]
    if missing:
        raise KitError(f"{source}: no set_layer_rc for {' '.join(missing)}")
    return out


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
GROUP_HEAD = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$')
PIN_HEAD = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_\w+$")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        return file.read()


# Compressed files carry no time stamp, so that a rerun writes the same bytes.
def write_text(path, text):
    if path.suffix != ".gz":
        path.write_text(text)
        return
    with gzip.GzipFile(path, "wb", mtime=0) as file:
        file.write(text.encode())


def cell_spans(text):
    """Name, start and end of each cell group of a library."""
    depth, spans, start, name, last = 0, [], 0, None, 0
    for token in TOKEN.finditer(text):
        mark = token.group()
        if mark == "{":
            if depth == 1:
                head = GROUP_HEAD.search(text, last, token.start())
                if head and head.group(1) == "cell":
                    name = head.group(2)
                    start = text.rfind("\n", 0, head.start()) + 1
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth == 1 and name:
                spans.append((name, start, token.end()))
                name = None
            if depth < 0:
                raise KitError("unbalanced braces")
        last = token.end()
    if depth != 0:
        raise KitError("unbalanced braces")
    return spans


def pins_of(body):
    pins = {}
    heads = list(PIN_HEAD.finditer(body))
    for head, following in zip(heads, heads[1:] + [None]):
        section = body[head.end():following.start() if following else len(body)]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', section)
        pins[head.group(1)] = (direction.group(1) if direction else "",
                               function.group(1) if function else "")
    return pins


def truth_table(function, inputs):
    if not function or "^" in function:
        return None
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    rows = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        try:
            rows.append(bool(eval(expression, {"__builtins__": {}}, dict(zip(inputs, values)))))
        except (NameError, SyntaxError):
            return None
    return tuple(rows)


def drive_of(name):
    match = DRIVE.search(name)
    if not match:
        return None
    return int(match.group(1) or 0) + float(f"0.{match.group(2)}" if match.group(2) else 0)


class Cell:
    def __init__(self, name, flavour, family, body):
        self.name = name
        self.flavour = flavour
        self.family = family
        self.stem = name.rsplit("_ASAP7_75t_", 1)[0]
        if "clock_gating_integrated_cell" in body:
            self.kind = "clock_gate"
        elif re.search(r"\bff\s*\(", body):
            self.kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            self.kind = "latch"
        else:
            self.kind = "logic"
        self.pins = pins_of(body)
        self.inputs = sorted(pin for pin, (direction, _) in self.pins.items() if direction == "input")
        self.outputs = sorted(pin for pin, (direction, _) in self.pins.items() if direction == "output")
        self.table = None
        if self.kind == "logic" and len(self.outputs) == 1:
            self.table = truth_table(self.pins[self.outputs[0]][1], self.inputs)
        self.drive = drive_of(name)


def library_files(lib_dir, corner):
    files = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            # The kit has a later FF build of the RVT gates beside the first;
            # the one dated like the other flavours is taken.
            if len(found) > 1:
                dated = [path for path in found if "_211120" in path.name or "_22012" in path.name]
                found = dated[:1]
            if len(found) != 1:
                raise KitError(f"{lib_dir}: no single Liberty file for {family} {flavour} {corner}")
            files.append((family, flavour, found[0]))
    return files


def read_cells(files):
    cells, texts = {}, {}
    for family, flavour, path in files:
        text = read_text(path)
        spans = cell_spans(text)
        if not spans:
            raise KitError(f"{path}: no cells")
        texts[path] = (text, spans)
        for name, start, end in spans:
            if not name.endswith("_ASAP7_75t_" + FLAVOURS[flavour]):
                raise KitError(f"{path}: cell {name} is not of the {flavour} flavour")
            cells[name] = Cell(name, flavour, family, text[start:end])
    return cells, texts


# ------------------------------------------------------------------------------
# Banned cells and their replacements
# ------------------------------------------------------------------------------

def banned_classes(cells):
    banned = {}
    for cell in cells.values():
        if cell.flavour == "SLVT" and cell.kind != "logic":
            banned[cell.name] = f"slvt_{cell.kind}"

    # Lowest drive of each AOI and OAI family, in every flavour.
    families = {}
    for cell in cells.values():
        match = re.match(r"^((AOI|OAI)\d+)x", cell.name)
        if not match or cell.kind != "logic":
            continue
        if cell.drive is None or cell.table is None:
            raise KitError(f"{cell.name}: drive or function not read")
        families.setdefault((match.group(1), cell.flavour), []).append(cell)
    for (family, _), members in families.items():
        if len({member.table for member in members}) != 1:
            raise KitError(f"family {family} mixes functions")
        weakest = min(members, key=lambda member: member.drive)
        banned[weakest.name] = "weakest_" + family[:3].lower()
    return banned, families


def lef_sizes(lef_files):
    sizes, macro = {}, None
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def evaluate(cell, values):
    """Output of a single-output cell for a dict of input values."""
    row = 0
    for pin in cell.inputs:
        row = row * 2 + int(values[pin])
    return cell.table[row]


def composite_table(cell, parts, cells):
    """Truth table of a replacement, in the input order of the banned cell."""
    rows = []
    for values in itertools.product((False, True), repeat=len(cell.inputs)):
        nets = dict(zip(cell.inputs, values))
        for master, pins in parts:
            part = cells[master]
            nets[pins[part.outputs[0]]] = evaluate(part, {pin: nets[pins[pin]] for pin in part.inputs})
        rows.append(nets[cell.outputs[0]])
    return tuple(rows)


def smallest(candidates, sizes):
    return min(candidates, key=lambda other: (sizes.get(other.name, (99, 0))[0], other.drive or 0, other.name))


def gate_with_inverter(cell, allowed, sizes):
    """The non-inverting twin, its pins matched by function, and an inverter."""
    inverters = [other for other in allowed if other.flavour == cell.flavour and other.stem == "INVx1"]
    inverse = tuple(not value for value in cell.table)
    for twin in sorted(allowed, key=lambda other: sizes.get(other.name, (99, 0))[0]):
        if (twin.flavour != cell.flavour or twin.table is None or len(twin.inputs) != len(cell.inputs)
                or len(twin.outputs) != 1 or not inverters):
            continue
        fixed = {pin: pin for pin in cell.inputs if pin in twin.inputs}
        loose = [pin for pin in cell.inputs if pin not in fixed]
        spare = [pin for pin in twin.inputs if pin not in fixed.values()]
        if len(loose) > 3:
            continue
        for order in itertools.permutations(spare):
            pins = {**{fixed[pin]: pin for pin in fixed}, **dict(zip(order, loose))}
            pins[twin.outputs[0]] = "n1"
            parts = [(twin.name, pins), (inverters[0].name, {"A": "n1", "Y": cell.outputs[0]})]
            if composite_table(cell, parts, {twin.name: twin, inverters[0].name: inverters[0]}) == cell.table:
                return parts
    return None


def de_morgan(cell, allowed, sizes):
    """An AOI as a NOR of ANDs, an OAI as a NAND of ORs, one gate per group."""
    match = re.match(r"^(AOI|OAI)(\d+)x", cell.name)
    if not match:
        return None
    inner, outer = ("AND", "NOR") if match.group(1) == "AOI" else ("OR", "NAND")
    letters = sorted({pin[0] for pin in cell.inputs})
    groups = [[pin for pin in cell.inputs if pin[0] == letter] for letter in letters]
    if [len(group) for group in groups] != [int(digit) for digit in match.group(2)]:
        return None

    def gate(kind, count):
        found = [other for other in allowed if other.flavour == cell.flavour and other.table is not None
                 and re.match(rf"^{kind}{count}x", other.name) and len(other.inputs) == count]
        return smallest(found, sizes) if found else None

    parts, inputs = [], []
    for number, group in enumerate(groups, 1):
        if len(group) == 1:
            inputs.append(group[0])
            continue
        part = gate(inner, len(group))
        if part is None:
            return None
        pins = dict(zip(part.inputs, group))
        pins[part.outputs[0]] = f"n{number}"
        parts.append((part.name, pins))
        inputs.append(f"n{number}")
    last = gate(outer, len(inputs))
    if last is None:
        return None
    pins = dict(zip(last.inputs, inputs))
    pins[last.outputs[0]] = cell.outputs[0]
    parts.append((last.name, pins))
    return parts


def replacement(cell, cells, banned, sizes):
    """Kind and description of what takes the place of one banned cell."""
    allowed = [other for other in cells.values() if other.name not in banned]
    if cell.kind != "logic":
        twins = [other for other in allowed
                 if other.stem == cell.stem and other.kind == cell.kind and other.pins.keys() == cell.pins.keys()]
        twins.sort(key=lambda other: ["LVT", "RVT", "SLVT"].index(other.flavour))
        return ("swap", twins[0].name) if twins else ("none", "")

    same = [other for other in allowed
            if other.flavour == cell.flavour and other.table == cell.table
            and other.inputs == cell.inputs and other.outputs == cell.outputs]
    footprint = [other for other in same if sizes.get(other.name) == sizes.get(cell.name)]
    if footprint:
        return "swap", min(footprint, key=lambda other: other.drive or 0).name
    stronger = [other for other in same if (other.drive or 0) > (cell.drive or 0)]
    if stronger:
        return "swap", min(stronger, key=lambda other: other.drive).name

    # No other drive in the family: a few allowed gates, proved equal here.
    parts = gate_with_inverter(cell, allowed, sizes) or de_morgan(cell, allowed, sizes)
    if not parts or composite_table(cell, parts, cells) != cell.table:
        return "none", ""
    return "rebuild", " ".join(
        master + ":" + ",".join(f"{pin}={net}" for pin, net in sorted(pins.items())) for master, pins in parts)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the kit update under an output folder.")
    parser.add_argument("--platform", required=True, type=Path, help="the kit's asap7 platform folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rules", type=Path, help="extraction rules; default the platform's")
    parser.add_argument("--layer-rc", type=Path, help="layer RC script; default the platform's")
    parser.add_argument("--rules-only", action="store_true", help="write the rules and layer RC alone")
    args = parser.parse_args()

    rules = args.rules or args.platform / "rcx_patterns.rules"
    layer_rc = args.layer_rc or args.platform / "setRC.tcl"
    lib_dir = args.platform / "lib" / "NLDM"
    lef_dir = args.platform / "lef"
    args.out.mkdir(parents=True, exist_ok=True)
    banner = "generated by scripts/kit_update.py"

    # Rules and RC
    new_rules, changed = update_rules(rules)
    verify_rules(rules.read_text(), new_rules)
    (args.out / "rcx_patterns.rules").write_text(new_rules)
    rc_lines = update_layer_rc(layer_rc)
    (args.out / "setRC.tcl").write_text(
        f"# Layer RC of the kit update, {banner} from {layer_rc}\n" + "\n".join(rc_lines) + "\n")
    print("rules: capacitance x%.2f on %s" % (
        CAP_SCALE, ", ".join(f"M{layer} ({rows} rows)" for layer, rows in changed.items())))
    if args.rules_only:
        return

    # Banned cells, from the slow corner's libraries
    cells, _ = read_cells(library_files(lib_dir, "SS"))
    banned, families = banned_classes(cells)
    sizes = lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")))
    single = sum(1 for members in families.values() if len(members) == 1) // len(FLAVOURS)
    print(f"libraries: {len(cells)} cells; {len(families) // len(FLAVOURS)} AOI and OAI families, "
          f"{single} with one drive")

    lines = [f"# Cells banned by the kit update, {banner}", "# class\tcell"]
    lines += [f"{banned[name]}\t{name}" for name in sorted(banned, key=lambda name: (banned[name], name))]
    (args.out / "banned.txt").write_text("\n".join(lines) + "\n")
    counts = {}
    for kind in banned.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("banned: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # A rebuild lists each new gate as MASTER:PIN=NET,..., where a net is a pin
    # of the banned cell or a new net n1, n2 and so on.
    lines = [f"# Replacement of each banned cell, {banner}", "# cell\tkind\tcells"]
    unplaced = []
    for name in sorted(banned):
        kind, description = replacement(cells[name], cells, banned, sizes)
        lines.append(f"{name}\t{kind}\t{description}")
        if kind == "none":
            unplaced.append(name)
    (args.out / "replacements.tsv").write_text("\n".join(lines) + "\n")
    if unplaced:
        print(f"replacements: {len(unplaced)} banned cells have no replacement, the ECO stops on them: "
              + " ".join(sorted({name.rsplit('_ASAP7', 1)[0] for name in unplaced})))

    # Liberty of each corner, each banned cell marked dont_use
    out_lib = args.out / "lib"
    out_lib.mkdir(exist_ok=True)
    for corner in CORNERS:
        files = library_files(lib_dir, corner)
        corner_cells, texts = read_cells(files)
        if set(corner_cells) != set(cells):
            raise KitError(f"corner {corner} has other cells than SS")
        written = []
        for path, (text, spans) in texts.items():
            parts, last, marked = [], 0, 0
            for name, start, end in spans:
                if name not in banned:
                    continue
                body = text[start:end]
                if "dont_use" in body:
                    raise KitError(f"{path}: {name} already has a dont_use attribute")
                opening = text.index("{", start) + 1
                parts += [text[last:opening], "\n    dont_use : true;"]
                last = opening
                marked += 1
            parts.append(text[last:])
            target = out_lib / path.name
            write_text(target, f"/* {banner} from {path.name}: {marked} banned cells marked dont_use */\n"
                       + "".join(parts))
            written.append(str(target))
        macro = lib_dir / MACRO_LIB
        (out_lib / MACRO_LIB).write_text(macro.read_text())
        written.append(str(out_lib / MACRO_LIB))
        (args.out / f"libs_{corner}.txt").write_text("\n".join(written) + "\n")
        print(f"liberty {corner}: {len(written)} files")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)
