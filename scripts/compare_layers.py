#!/usr/bin/env python3
# ==============================================================================
# compare_layers.py
# Masks and clock wiring of a metal revision against its base
# ==============================================================================

import argparse
import collections
import glob
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
METAL = re.compile(r"(M|V)(\d+)$")

# Sections whose statements a metal revision keeps exactly. VIAS may gain
# definitions and NETS carries the revision itself.
KEPT_SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                 "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "SLOTS", "STYLES",
                 "COMPONENTMASKSHIFT")
SECTIONS = KEPT_SECTIONS + ("VIAS", "NETS")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE")


class CheckError(Exception):
    pass


class Findings:
    def __init__(self):
        self.failures = []
        self.rows = []

    def fail(self, message):
        self.failures.append(message)

    def row(self, name, value):
        self.rows.append((name, value))


# ------------------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------------------

def read_layer_names(properties, technology):
    """GDS layer and datatype to the kit's name, from its layer properties,
    with the technology's LEF/DEF map for layers the properties leave unnamed."""
    names = {}
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CheckError(f"no layer map at {path}")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    text = open(technology).read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckError(f"no layer names in {properties}")
    return names


def layer_class(name):
    """Metal and via drawings are masks. Pins, labels, nets and blockages of
    the metal stack are annotations, and every other layer, unnamed ones too,
    is a base layer."""
    if name is None:
        return "base"
    words = name.replace(".", " ").split()
    if not METAL.match(words[0]):
        return "base"
    return "mask" if len(words) == 1 or words[1].lower() == "drawing" else "annotation"


def below_routing(name):
    """M1 and V0 lie under the cell pins, so a change there reaches into the cells' own wiring."""
    return name is not None and name.split()[0].split(".")[0] in ("M1", "V0")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def shape_key(shape):
    """Geometry of a shape without its properties."""
    if shape.is_box():
        return "b" + shape.box.to_s()
    if shape.is_path():
        return "p" + shape.path.to_s()
    if shape.is_text():
        return "t" + shape.text.to_s()
    if shape.is_polygon() or shape.is_simple_polygon():
        return "g" + shape.polygon.to_s()
    if shape.is_edge():
        return "e" + shape.edge.to_s()
    raise CheckError(f"unparsed shape {shape.to_s()}")


def cell_content(layout, cell):
    """Per layer, the sorted shapes of one cell, and its child references."""
    content = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            content[(info.layer, info.datatype)] = sorted(shape_key(shape) for shape in shapes.each())
    children = sorted(f"{instance.cell.name} {placement}" for instance in cell.each_inst()
                      for placement in placements(instance, False))
    return content, children


def placements(instance, expand):
    """An instance's transformation as text, or each array member's when expand is set."""
    array = instance.cell_inst
    if array.is_regular_array() and expand:
        return [trans.to_s() for trans in array.each_cplx_trans()]
    text = array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()
    if array.is_regular_array():
        text += f" array {array.a} {array.na} {array.b} {array.nb}"
    return [text]


class Gds:
    def __init__(self, path):
        import klayout.db as db
        if not os.path.isfile(path):
            raise CheckError(f"no GDS at {path}")
        self.db = db
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]

        # Leaf cells with shapes on metal and via drawings alone are the
        # router's vias: they belong to the masks, whatever their names.
        self.contents, self.via_cells = {}, {}
        for cell in self.layout.each_cell():
            if cell.cell_index() == self.top.cell_index():
                continue
            content, children = cell_content(self.layout, cell)
            self.contents[cell.name] = (content, children)
            if not children and is_via(content):
                signature = hashlib.sha1(repr(sorted(content.items())).encode()).hexdigest()[:12]
                self.via_cells[cell.cell_index()] = (cell.name, signature, content)

        # references of the top cell, the vias keyed by their content
        self.references = collections.Counter()
        self.vias = collections.Counter()
        for instance in self.top.each_inst():
            via = self.via_cells.get(instance.cell_index)
            if via:
                for placement in placements(instance, True):
                    self.vias[(via[1], placement)] += 1
            else:
                for placement in placements(instance, False):
                    self.references[(instance.cell.name, placement)] += 1
        self.via_content = {signature: (name, content) for name, signature, content in self.via_cells.values()}

        self.shapes = {}
        for index in self.layout.layer_indexes():
            shapes = self.top.shapes(index)
            if not shapes.is_empty():
                info = self.layout.get_info(index)
                self.shapes[(info.layer, info.datatype)] = collections.Counter(shape_key(s) for s in shapes.each())

    def region_near(self, layer, windows):
        """Every shape of a layer, cells included, that touches the windows."""
        db = self.db
        index = self.layout.find_layer(layer[0], layer[1])
        region = db.Region()
        if index is None or windows.is_empty():
            return region
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index, windows, True)
        region.insert(iterator)
        return region


# ASAP7's metal stack: M1 to M9 on 19, 20, 30 ... 90, and the cuts V0 on 18,
# V1 on 21 and V2 to V9 on 25 ... 95
METALS = {19, 20} | {10 * n for n in range(3, 10)}
CUTS = {18, 21} | {10 * n + 5 for n in range(2, 10)}


def is_via(content):
    """One cut layer and at most two metals, all drawn, and nothing else."""
    layers = set(content)
    cuts = [layer for layer, datatype in layers if layer in CUTS and datatype == 0]
    metals = [layer for layer, datatype in layers if layer in METALS and datatype == 0]
    return len(cuts) == 1 and len(metals) <= 2 and len(cuts) + len(metals) == len(layers)


def counter_difference(base, revision):
    return revision - base, base - revision


def compare_gds(base, revision, names, findings, out):
    db = base.db
    dbu = base.layout.dbu
    if abs(revision.layout.dbu - dbu) > 1e-12:
        findings.fail(f"database units: base {dbu}, revision {revision.layout.dbu}")
        return
    if base.top.name != revision.top.name:
        findings.fail(f"top cell: base {base.top.name}, revision {revision.top.name}")

    # cell references
    added, removed = counter_difference(base.references, revision.references)
    findings.row("cell references", f"{sum(base.references.values())} base, {sum(revision.references.values())} "
                                    f"revision, {sum(added.values())} added, {sum(removed.values())} removed")
    if added or removed:
        examples = [f"+{name} {place}" for name, place in list(added)[:2]] + \
                   [f"-{name} {place}" for name, place in list(removed)[:2]]
        findings.fail(f"cell references differ: {sum(added.values())} added, {sum(removed.values())} removed, "
                      f"such as {'; '.join(examples)}")

    # cell layouts other than vias
    via_names = {name for name, _, _ in base.via_cells.values()} | {name for name, _, _ in revision.via_cells.values()}
    cells = sorted((set(base.contents) | set(revision.contents)) - via_names)
    changed = [name for name in cells if base.contents.get(name) != revision.contents.get(name)]
    findings.row("cell layouts", f"{len(cells)} compared, {len(cells) - len(changed)} equal")
    if changed:
        findings.fail(f"cell layouts differ: {' '.join(changed[:5])}")

    # per layer: top-level shapes, and the shapes of the vias placed or taken out
    via_added, via_removed = counter_difference(base.vias, revision.vias)
    contents = dict(base.via_content)
    contents.update(revision.via_content)
    layers = sorted(set(base.shapes) | set(revision.shapes) | set(names) |
                    {layer for name, content in contents.values() for layer in content})
    table = []
    windows = {}
    for layer in layers:
        shapes_added, shapes_removed = counter_difference(base.shapes.get(layer, collections.Counter()),
                                                          revision.shapes.get(layer, collections.Counter()))
        count_added = sum(shapes_added.values())
        count_removed = sum(shapes_removed.values())
        boxes = list(shapes_added) + list(shapes_removed)
        for (signature, placement), count in list(via_added.items()) + list(via_removed.items()):
            shapes = contents[signature][1].get(layer, [])
            if not shapes:
                continue
            if (signature, placement) in via_added:
                count_added += count * len(shapes)
            else:
                count_removed += count * len(shapes)
            boxes.append(("via", signature, placement))
        if count_added or count_removed:
            table.append([layer, count_added, count_removed])
            windows[layer] = boxes

    # mask area added and removed, from the flat layers near the changes
    for entry in table:
        layer = entry[0]
        region = change_windows(db, layer, windows[layer], contents)
        before = base.region_near(layer, region)
        after = revision.region_near(layer, region)
        entry.append((after - before).area())
        entry.append((before - after).area())

    out.append("Layers that differ")
    out.append(f"  {'layer':22s} {'gds':>7s}  {'class':10s} {'shapes added':>12s} {'removed':>8s} "
               f"{'area added um2':>15s} {'removed um2':>12s}")
    for layer, count_added, count_removed, area_added, area_removed in table:
        name = names.get(layer)
        kind = layer_class(name)
        label = name or "(not in the kit's map)"
        note = "under the cell pins" if below_routing(name) and kind == "mask" else ""
        if kind == "mask" and not area_added and not area_removed:
            note = ", ".join(part for part in (note, "mask equal") if part)
        out.append(f"  {label:22s} {layer[0]:>4d}/{layer[1]:<3d} {kind:10s} {count_added:12d} {count_removed:8d} "
                   f"{area_added * dbu * dbu:15.4f} {area_removed * dbu * dbu:12.4f}  {note}".rstrip())
    if not table:
        out.append("  none")

    masks = [entry for entry in table if layer_class(names.get(entry[0])) == "mask" and (entry[3] or entry[4])]
    equal = [entry for entry in table if layer_class(names.get(entry[0])) == "mask" and not (entry[3] or entry[4])]
    low = [entry for entry in masks if below_routing(names.get(entry[0]))]
    notes = [entry for entry in table if layer_class(names.get(entry[0])) == "annotation"]
    bases = [entry for entry in table if layer_class(names.get(entry[0])) == "base"]
    findings.row("masks changed", " ".join(names[entry[0]].split()[0] for entry in masks) or "none")
    findings.row("masks changed under M2", " ".join(names[entry[0]].split()[0] for entry in low) or "none")
    findings.row("shapes changed, mask equal", " ".join(names[entry[0]].split()[0] for entry in equal) or "none")
    base_layers = [layer for layer in layers if layer_class(names.get(layer)) == "base" and
                   (layer in base.shapes or layer in revision.shapes)]
    findings.row("pin and label layers", "equal" if not notes else
                 "differ: " + " ".join(names[entry[0]] for entry in notes))
    findings.row("base layers at the top", f"{len(base_layers)} with shapes, "
                 + ("equal" if not bases else f"{len(bases)} differ"))
    for entry in notes:
        findings.fail(f"pin or label layer {names[entry[0]]} ({entry[0][0]}/{entry[0][1]}): "
                      f"{entry[1]} shapes added, {entry[2]} removed")
    for entry in bases:
        label = names.get(entry[0]) or "not in the kit's map"
        findings.fail(f"base layer {label} ({entry[0][0]}/{entry[0][1]}): {entry[1]} shapes added, "
                      f"{entry[2]} removed")


def change_windows(db, layer, keys, contents):
    """Boxes around every changed shape of a layer, a little enlarged."""
    region = db.Region()
    for key in keys:
        if isinstance(key, tuple):
            _, signature, placement = key
            box = via_box(db, contents[signature][1], layer, placement)
        else:
            box = key_box(db, key)
        if box is not None:
            region.insert(box.enlarged(4, 4))
    return region


def key_box(db, key):
    kind, text = key[0], key[1:]
    if kind == "b":
        return db.Box.from_s(text)
    if kind == "p":
        return db.Path.from_s(text).bbox()
    if kind == "g":
        return db.Polygon.from_s(text).bbox()
    if kind == "t":
        return db.Text.from_s(text).bbox().enlarged(1, 1)
    if kind == "e":
        return db.Edge.from_s(text).bbox()
    return None


def via_box(db, content, layer, placement):
    """A via reference's footprint on one layer, from its placement string."""
    transform = db.ICplxTrans.from_s(placement)
    box = db.Box()
    for key in content.get(layer, []):
        piece = key_box(db, key)
        if piece is not None:
            box += piece
    return transform * box


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    """Header statements, the kept sections' statements, via definitions, and
    each net's connections and the rest of its statement, whitespace normalised."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    header, sections, vias, nets = [], {}, {}, {}
    declared, counted = {}, collections.Counter()
    section, pending = None, []
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise CheckError(f"{path}:{number}: text after END DESIGN")
            if section is None and not pending:
                words = text.split()
                if words[0] in SECTIONS:
                    section = words[0]
                    if section in sections or section in declared:
                        raise CheckError(f"{path}:{number}: a second {section} section")
                    declared[section] = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                    sections[section] = []
                    continue
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    continue
                if words[0] not in HEADER:
                    raise CheckError(f"{path}:{number}: unparsed line '{text[:60]}'")
            elif section is not None and not pending:
                if text == f"END {section}":
                    section = None
                    continue
                if section != "PROPERTYDEFINITIONS" and not text.startswith("-"):
                    raise CheckError(f"{path}:{number}: unparsed {section} line '{text[:60]}'")
            pending.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(" ".join(pending).split())
            pending = []
            if section is None:
                header.append(statement)
            elif section == "NETS":
                name, connections, rest = split_net(statement, path)
                if name in nets:
                    raise CheckError(f"{path}: net {name} twice")
                nets[name] = (connections, rest)
                counted[section] += 1
            elif section == "VIAS":
                vias[statement.split()[1]] = statement
                counted[section] += 1
            else:
                sections[section].append(group_members_sorted(statement) if section == "GROUPS" else statement)
                counted[section] += 1
    if pending or section is not None:
        raise CheckError(f"{path}: ends inside {section or 'a statement'}")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN")
    for name, count in declared.items():
        if count is not None and count != counted[name]:
            raise CheckError(f"{path}: {name} declares {count} entries and holds {counted[name]}")
    if "NETS" not in declared:
        raise CheckError(f"{path}: no NETS section")
    return {"header": header, "sections": sections, "vias": vias, "nets": nets}


def group_members_sorted(statement):
    """A group with its members in name order, because the writer's order carries no meaning."""
    tokens = statement.split(" ")
    end = tokens.index("+") if "+" in tokens else len(tokens) - 1
    return " ".join(tokens[:2] + sorted(tokens[2:end]) + tokens[end:])


def split_net(statement, path):
    tokens = statement.split(" ")
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise CheckError(f"{path}: unparsed net '{statement[:60]}'")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            raise CheckError(f"{path}: unparsed connection in net {name}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    rest = " ".join(tokens[index:-1])
    if rest and not rest.startswith("+"):
        raise CheckError(f"{path}: unparsed net {name} after its connections: '{rest[:40]}'")
    return name, connections, rest


def read_lef_pins(paths):
    """Per macro: its class, and each pin's direction and use."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = (kind.group(1) if kind else "CORE", pins)
    return macros


def masters_of(design):
    masters = {}
    for statement in design["sections"].get("COMPONENTS", []):
        words = statement.split()
        if len(words) < 3:
            raise CheckError(f"unparsed component '{statement[:60]}'")
        masters[words[1]] = words[2]
    return masters


def clock_nets(design, macros):
    """Nets marked USE CLOCK, nets on a clock pin, and every net that feeds a
    buffer or inverter driving one of those, back to the clock ports."""
    masters = masters_of(design)
    nets = design["nets"]
    marked = {name for name, (_, rest) in nets.items() if re.search(r"\+ USE CLOCK\b", rest)}
    on_pin, unknown = set(), set()
    pin_net = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = name
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master not in macros:
                unknown.add(master or inst)
                continue
            kind, pins = macros[master]
            direction, use = pins.get(pin, ("INPUT", "SIGNAL"))
            # The register file's LEF declares its clock pin a signal.
            if use == "CLOCK" or (kind == "BLOCK" and pin.lower() in ("clk", "clock")):
                on_pin.add(name)
    if unknown:
        raise CheckError(f"no LEF view of {len(unknown)} masters, such as {' '.join(sorted(unknown)[:3])}")

    found = marked | on_pin
    upstream = set()
    frontier = list(found)
    while frontier:
        net = frontier.pop()
        for inst, pin in nets[net][0]:
            if inst == "PIN":
                continue
            kind, pins = macros[masters[inst]]
            if pins.get(pin, ("INPUT",))[0] != "OUTPUT":
                continue
            inputs = [name for name, (direction, use) in pins.items()
                      if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]
            outputs = [name for name, (direction, _) in pins.items() if direction == "OUTPUT"]
            if len(inputs) == 1 and len(outputs) == 1:
                source = pin_net.get((inst, inputs[0]))
                if source and source not in found:
                    found.add(source)
                    upstream.add(source)
                    frontier.append(source)
    return found, marked, on_pin, upstream


def compare_def(base, revision, macros, findings, out):
    # kept sections and the header
    differ = []
    if base["header"] != revision["header"]:
        differ.append("header")
    for name in KEPT_SECTIONS:
        before = collections.Counter(base["sections"].get(name, []))
        if before != collections.Counter(revision["sections"].get(name, [])):
            differ.append(name)
    kept = [name for name in KEPT_SECTIONS if name in base["sections"] or name in revision["sections"]]
    findings.row("DEF header and sections", ("equal: " if not differ else "differ: ") +
                 " ".join(differ or ["header"] + kept))
    if differ:
        findings.fail(f"DEF sections differ: {' '.join(differ)}")

    # via definitions: kept, new ones allowed
    changed_vias = [name for name, text in base["vias"].items() if revision["vias"].get(name) != text]
    new_vias = sorted(set(revision["vias"]) - set(base["vias"]))
    findings.row("DEF via definitions", f"{len(base['vias'])} base, {len(changed_vias)} changed or gone, "
                                        f"{len(new_vias)} new")
    if changed_vias:
        findings.fail(f"via definitions changed or gone: {' '.join(changed_vias[:5])}")

    # clock nets
    base_clocks, marked, on_pin, upstream = clock_nets(base, macros)
    revision_clocks, *_ = clock_nets(revision, macros)
    clocks = sorted(base_clocks | revision_clocks)
    unequal = []
    for net in clocks:
        before, after = base["nets"].get(net), revision["nets"].get(net)
        if before is None or after is None:
            unequal.append((net, "only in the " + ("revision" if before is None else "base")))
        elif collections.Counter(before[0]) != collections.Counter(after[0]):
            unequal.append((net, "connections differ"))
        elif before[1] != after[1]:
            unequal.append((net, "wiring differs at " + first_difference(before[1], after[1])))
    findings.row("clock nets", f"{len(clocks)} compared ({len(marked)} USE CLOCK, {len(on_pin)} on clock pins, "
                               f"{len(upstream)} more upstream of clock buffers), {len(clocks) - len(unequal)} equal")
    for net, reason in unequal:
        findings.fail(f"clock net {net}: {reason}")

    # the revision's own nets
    names = set(base["nets"]) | set(revision["nets"])
    rewired = sorted(name for name in names - set(clocks) if base["nets"].get(name) != revision["nets"].get(name))
    added = [name for name in rewired if name not in base["nets"]]
    removed = [name for name in rewired if name not in revision["nets"]]
    findings.row("signal nets changed",
                 f"{len(rewired)} ({len(added)} new, {len(removed)} gone) of {len(base['nets'])}")
    if rewired:
        out.append("Signal nets changed")
        for name in rewired[:40]:
            out.append(f"  {name}")
        if len(rewired) > 40:
            out.append(f"  and {len(rewired) - 40} more")


def first_difference(before, after):
    """The first wire segment in which two routing statements part."""
    left = before.split(" NEW ")
    right = after.split(" NEW ")
    for index, (one, other) in enumerate(zip(left, right)):
        if one != other:
            return f"segment {index + 1}: base '{one[-60:]}', revision '{other[-60:]}'"
    return f"segment {min(len(left), len(right)) + 1}: base has {len(left)} segments, revision {len(right)}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a metal revision's GDS and DEF with its base.")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--revision-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--revision-def", required=True)
    parser.add_argument("--layer-properties", default=os.path.join(KIT, "KLayout/asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(KIT, "KLayout/asap7.lyt"))
    parser.add_argument("--lef-dir", default=os.path.join(KIT, "lef"))
    args = parser.parse_args()

    findings = Findings()
    out = []
    start = time.time()
    try:
        names = read_layer_names(args.layer_properties, args.technology)
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        if not lefs:
            raise CheckError(f"no LEF files in {args.lef_dir}")
        base_gds, revision_gds = Gds(args.base_gds), Gds(args.revision_gds)
        compare_gds(base_gds, revision_gds, names, findings, out)
        del base_gds, revision_gds
        macros = read_lef_pins(lefs)
        compare_def(read_def(args.base_def), read_def(args.revision_def), macros, findings, out)
    except CheckError as error:
        findings.fail(str(error))
    except Exception as error:
        findings.fail(f"{type(error).__name__}: {error}")

    print(f"base      {args.base_gds}  {args.base_def}")
    print(f"revision  {args.revision_gds}  {args.revision_def}")
    print()
    for line in out:
        print(line)
    print()
    print("Summary")
    width = max((len(name) for name, _ in findings.rows), default=10)
    for name, value in findings.rows:
        print(f"  {name:{width}s}  {value}")
    print(f"  {'time':{width}s}  {time.time() - start:.1f} s")
    print()
    for message in findings.failures:
        print(f"FAIL {message}")
    print("PASS" if not findings.failures else f"FAIL {len(findings.failures)} findings")
    return 0 if not findings.failures else 1


if __name__ == "__main__":
    sys.exit(main())
