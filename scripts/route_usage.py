#!/usr/bin/env python3
# ==============================================================================
# route_usage.py
# Global routing usage by layer and region
# ==============================================================================

import argparse
import glob
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_sections import DefError, section  # noqa: E402

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
SIGNAL_LAYERS = "M2,M3,M4,M5,M6,M7"
SEAM_DEPTH = 10.0
SEAM_HEIGHT = 26.0
PANEL_WIDTH = 190

# Orientations as (x, y) turned about the origin
TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class RegionError(Exception):
    pass


class Rule:
    def __init__(self, name, direction, width, spacing):
        self.name = name
        self.horizontal = direction == "HORIZONTAL"
        self.width = width
        self.spacing = spacing


def turn_rect(orient, rect):
    corners = [TURNS[orient](x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: {getattr(error, 'strerror', None) or error}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_body(path):
    lines = [line.split("#", 1)[0] for line in read_text(path).splitlines()]
    return re.sub(r'"[^"]*"', '""', "\n".join(lines))


def statements(text):
    return [part.split() for part in text.split(";") if part.split()]


def microns(path, value, dbu):
    try:
        return round(float(value) * dbu)
    except ValueError:
        raise DefError(f"{path}: '{value}' is not a number")


def read_tech_lef(path, dbu, rules, vias):
    text = lef_body(path)
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name = match.group(1)
        fields = {}
        for statement in statements(match.group(2)):
            if statement[0] in ("TYPE", "DIRECTION", "WIDTH", "SPACING") and len(statement) == 2:
                fields.setdefault(statement[0], statement[1])
        if fields.get("TYPE") != "ROUTING":
            continue
        if fields.get("DIRECTION") not in ("HORIZONTAL", "VERTICAL"):
            raise DefError(f"{path}: routing layer {name} has no DIRECTION of HORIZONTAL or VERTICAL")
        width = microns(path, fields["WIDTH"], dbu) if "WIDTH" in fields else None
        spacing = microns(path, fields["SPACING"], dbu) if "SPACING" in fields else None
        rules[name] = Rule(name, fields["DIRECTION"], width, spacing)
    if not rules:
        raise DefError(f"{path}: no routing layer")

    # Fixed vias, None where they hold more than rectangles
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?i:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        shapes = []
        layer = None
        for statement in statements(match.group(2)):
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT" and len(statement) == 5 and layer:
                shapes.append((layer, tuple(microns(path, value, dbu) for value in statement[1:])))
            elif statement[0] != "RESISTANCE":
                shapes = None
                break
        vias[match.group(1)] = shapes


def read_macro_lef(path, dbu, macros):
    text = lef_body(path)
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not kind or not size:
            raise DefError(f"{path}: macro {name} has no CLASS or SIZE")
        obstructions = []
        obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
        layer = None
        for statement in statements(obs.group(1)) if obs else []:
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT":
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                if len(values) != 4 or not layer:
                    raise DefError(f"{path}: unparsed OBS statement '{' '.join(statement)}' in {name}")
                obstructions.append((layer, tuple(microns(path, value, dbu) for value in values)))
            else:
                raise DefError(f"{path}: unparsed OBS statement '{' '.join(statement)}' in {name}")
        macros[name] = {
            "class": " ".join(kind.group(1).split()),
            "size": (microns(path, size.group(1), dbu), microns(path, size.group(2), dbu)),
            "obs": obstructions,
        }


# ------------------------------------------------------------------------------
# DEF header, components and special nets
# ------------------------------------------------------------------------------

TRACKS = re.compile(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                    r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+?)\s*;")
GCELLGRID = re.compile(r"GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s*;")


def read_header(path, text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) != 2:
        raise DefError(f"{path}: DIEAREA is not a rectangle")
    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]

    tracks = {}
    grid = {"X": set(), "Y": set()}
    for line in re.findall(r"^\s*(TRACKS\b.*|GCELLGRID\b.*)$", text, re.M):
        line = line.strip()
        found = TRACKS.fullmatch(line) or GCELLGRID.fullmatch(line)
        if not found:
            raise DefError(f"{path}: unparsed '{line}'")
        axis, start, count, step = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))
        values = start + step * np.arange(count, dtype=np.int64)
        if line.startswith("TRACKS"):
            for layer in found.group(5).split():
                tracks.setdefault((layer, axis), set()).update(values.tolist())
        else:
            grid[axis].update(values.tolist())
    header = {
        "dbu": int(units.group(1)),
        "die": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
        "tracks": {key: np.array(sorted(values), dtype=np.int64) for key, values in tracks.items()},
        "grid": grid,
    }
    return header


def read_macros(path, placed, macro_views):
    macros = []
    for statement in placed:
        fields = statement.split()
        if len(fields) < 3:
            raise DefError(f"{path}: unparsed component '{statement}'")
        view = macro_views.get(fields[2])
        if not view or view["class"] != "BLOCK":
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed or placed.group(3) not in TURNS:
            raise DefError(f"{path}: macro {fields[1]} is not placed")
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        width, height = view["size"]
        frame = turn_rect(orient, (0, 0, width, height))

        def place(rect):
            turned = turn_rect(orient, rect)
            return (turned[0] - frame[0] + x, turned[1] - frame[1] + y,
                    turned[2] - frame[0] + x, turned[3] - frame[1] + y)

        macros.append({
            "name": fields[1],
            "box": place((0, 0, width, height)),
            "obs": [(layer, place(rect)) for layer, rect in view["obs"]],
        })
    return macros


def read_def_vias(path, text, rules):
    vias = {}
    if not re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M):
        return vias
    for statement in section(path, "VIAS"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        shapes = []
        options = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{path}: unparsed via {name} at '{' '.join(tokens[index:index + 4])}'")
            keyword = tokens[index + 1]
            if keyword == "RECT":
                layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                values = [tokens[index + 1], tokens[index + 2], tokens[index + 5], tokens[index + 6]]
                x1, y1, x2, y2 = [int(value) for value in values]
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 8
            elif keyword in ("VIARULE", "PATTERN"):
                options[keyword] = tokens[index + 2]
                index += 3
            elif keyword == "LAYERS":
                options[keyword] = tokens[index + 2:index + 5]
                index += 5
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                options[keyword] = [int(value) for value in tokens[index + 2:index + 4]]
                index += 4
            elif keyword in ("ENCLOSURE", "OFFSET"):
                options[keyword] = [int(value) for value in tokens[index + 2:index + 6]]
                index += 6
            else:
                raise DefError(f"{path}: unparsed via {name} at '+ {keyword}'")
        if "VIARULE" in options:
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                if key not in options:
                    raise DefError(f"{path}: via {name} has no {key}")
            rows, columns = options.get("ROWCOL", [1, 1])
            cut_width, cut_height = options["CUTSIZE"]
            space_x, space_y = options["CUTSPACING"]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            origin_x, origin_y = options.get("ORIGIN", [0, 0])
            offset = options.get("OFFSET", [0, 0, 0, 0])
            enclosure = options["ENCLOSURE"]
            for layer, grow, shift in ((options["LAYERS"][0], enclosure[0:2], offset[0:2]),
                                       (options["LAYERS"][2], enclosure[2:4], offset[2:4])):
                center_x = origin_x + shift[0]
                center_y = origin_y + shift[1]
                shapes.append((layer, (center_x - width / 2 - grow[0], center_y - height / 2 - grow[1],
                                       center_x + width / 2 + grow[0], center_y + height / 2 + grow[1])))
        vias[name] = shapes
    return vias


def point_values(tokens, index, last, path, net):
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"{path}: unparsed point '( {' '.join(values)} )' in special net {net}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    if x is None or y is None:
        raise DefError(f"{path}: '*' with no point before it in special net {net}")
    return (x, y, extension), close + 1


def segment_rect(start, end, width, path, net):
    half = width / 2
    if start[1] == end[1]:
        low, high = sorted((start, end), key=lambda point: point[0])
        return (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        return (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    raise DefError(f"{path}: diagonal wire in special net {net}")


def via_shapes(name, orient, x, y, vias, path, net):
    shapes = vias.get(name)
    if shapes is None:
        raise DefError(f"{path}: via {name} of special net {net} is not defined or not read")
    placed = []
    for layer, rect in shapes:
        turned = turn_rect(orient, rect)
        placed.append((layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)))
    return placed


def wire_shapes(tokens, index, vias, rules, path, net, shapes):
    """Shapes of one wire of a special net, up to its NEW or the next net attribute."""
    layer = tokens[index]
    width = int(tokens[index + 1])
    index += 2
    while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
        index += 3
    last = (None, None, 0)
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            point, index = point_values(tokens, index, last, path, net)
            if last[0] is not None and width > 0:
                shapes.append((layer, segment_rect(last, point, width, path, net)))
            last = point
            continue
        if token == "MASK":
            index += 2
            continue
        if last[0] is None:
            raise DefError(f"{path}: via {token} with no point in special net {net}")
        orient = "N"
        index += 1
        if index < len(tokens) and tokens[index] in TURNS:
            orient = tokens[index]
            index += 1
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if index < len(tokens) and tokens[index] == "DO":
            columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
            index += 7
        placed = []
        for column in range(columns):
            for row in range(rows):
                placed += via_shapes(token, orient, last[0] + column * step_x, last[1] + row * step_y,
                                     vias, path, net)
        shapes += placed

        # A via in a path moves the path on to its other metal
        metals = {shape_layer for shape_layer, _ in placed if shape_layer in rules}
        if layer in metals and len(metals) == 2:
            layer = (metals - {layer}).pop()
    return index


def read_special_shapes(path, text, vias, rules):
    shapes = []
    if not re.search(r"^\s*SPECIALNETS\s+\d+\s*;", text, re.M):
        return shapes
    for statement in section(path, "SPECIALNETS"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise DefError(f"{path}: unparsed special net {net} at '{' '.join(tokens[index:index + 4])}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                index = wire_shapes(tokens, index, vias, rules, path, net, shapes)
                while index < len(tokens) and tokens[index] == "NEW":
                    index = wire_shapes(tokens, index + 1, vias, rules, path, net, shapes)
            elif keyword == "RECT":
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                first, index = point_values(tokens, index, (None, None, 0), path, net)
                second, index = point_values(tokens, index, first, path, net)
                shapes.append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                       max(first[0], second[0]), max(first[1], second[1]))))
            elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 1
            elif keyword == "FIXEDBUMP":
                continue
            else:
                raise DefError(f"{path}: special net {net} has '+ {keyword}', which is not read")
    return shapes


# ------------------------------------------------------------------------------
# Gcell grid
# ------------------------------------------------------------------------------

class Grid:
    def __init__(self, xs, ys):
        self.xs = np.array(xs, dtype=np.int64)
        self.ys = np.array(ys, dtype=np.int64)
        self.columns = len(xs) - 1
        self.rows = len(ys) - 1
        self.x_index = {int(x): index for index, x in enumerate(xs)}
        self.y_index = {int(y): index for index, y in enumerate(ys)}

    def edge_shape(self, rule):
        return (self.rows, self.columns - 1) if rule.horizontal else (self.rows - 1, self.columns)

    def columns_within(self, low, high):
        centers = (self.xs[:-1] + self.xs[1:]) / 2
        return np.nonzero((centers >= low) & (centers <= high))[0]

    def rows_within(self, low, high):
        centers = (self.ys[:-1] + self.ys[1:]) / 2
        return np.nonzero((centers >= low) & (centers <= high))[0]


def grid_lines(lines, low, high):
    # The die edges close the grid, so the last gcell takes the remainder as the router's does
    return sorted({low, high} | {value for value in lines if low < value < high})


def guide_grid_lines(path, die):
    """Gcell lines from the guide boxes, for a DEF with no GCELLGRID."""
    steps = {"X": 0, "Y": 0}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].lstrip("-").isdigit():
            for axis, values, origin, end in (("X", (fields[0], fields[2]), die[0], die[2]),
                                              ("Y", (fields[1], fields[3]), die[1], die[3])):
                for value in values:
                    if int(value) != end:
                        steps[axis] = math.gcd(steps[axis], int(value) - origin)
    if not steps["X"] or not steps["Y"]:
        raise DefError(f"{path}: no gcell size can be taken from the guides")
    return ({"X": set(range(die[0], die[2], steps["X"])), "Y": set(range(die[1], die[3], steps["Y"]))},
            steps)


# ------------------------------------------------------------------------------
# Capacity and demand
# ------------------------------------------------------------------------------

def capacity(rule, tracks, grid, blockages):
    """Free tracks across each gcell edge of a layer, in its preferred direction."""
    along, across = (grid.xs, grid.ys) if rule.horizontal else (grid.ys, grid.xs)
    cuts = along[1:-1]
    blocked = np.zeros((len(tracks), len(cuts)), dtype=bool)

    # A shape blocks a track where a minimum-width wire on it would come closer than the
    # minimum spacing. A wire at exactly the spacing stays free.
    margin = rule.spacing + rule.width / 2
    for x1, y1, x2, y2 in blockages:
        low_along, high_along, low_across, high_across = (x1, x2, y1, y2) if rule.horizontal else (y1, y2, x1, x2)
        first_track = np.searchsorted(tracks, low_across - margin, "right")
        last_track = np.searchsorted(tracks, high_across + margin, "left")
        first_cut = np.searchsorted(cuts, low_along - margin, "right")
        last_cut = np.searchsorted(cuts, high_along + margin, "left")
        blocked[first_track:last_track, first_cut:last_cut] = True

    cells = np.searchsorted(across, tracks, "right") - 1
    inside = (cells >= 0) & (cells < len(across) - 1)
    free = np.zeros((len(across) - 1, len(cuts)), dtype=np.int64)
    np.add.at(free, cells[inside], (~blocked[inside]).astype(np.int64))
    return free if rule.horizontal else free.T


def read_guides(path, grid, rules, layers):
    """Nets crossing each gcell edge, counted once a net, and the wrong-way crossings."""
    demand = {layer: [] for layer in layers}
    wrong_way = {layer: 0 for layer in layers}
    nets = set()
    boxes = 0
    net = None
    inside = False
    crossings = set()
    wrong = set()
    try:
        file = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if net is None:
                if len(fields) != 1 or fields[0] in ("(", ")"):
                    raise DefError(f"{path}:{number}: expected a net name, found '{line.strip()}'")
                net = fields[0]
                if net in nets:
                    raise DefError(f"{path}:{number}: net {net} is guided twice")
                nets.add(net)
                continue
            if not inside:
                if fields != ["("]:
                    raise DefError(f"{path}:{number}: expected '(' after net {net}")
                inside = True
                continue
            if fields == [")"]:
                for layer, edge in crossings:
                    demand[layer].append(edge)
                for layer, edge in wrong:
                    wrong_way[layer] += 1
                crossings.clear()
                wrong.clear()
                net = None
                inside = False
                continue

            if len(fields) != 5 or not all(value.lstrip("-").isdigit() for value in fields[:4]):
                raise DefError(f"{path}:{number}: unparsed guide '{line.strip()}' of net {net}")
            layer = fields[4]
            if layer not in rules:
                raise DefError(f"{path}:{number}: net {net} has a guide on {layer}, which is no routing layer")
            x1, y1, x2, y2 = [int(value) for value in fields[:4]]
            try:
                first_column, last_column = grid.x_index[x1], grid.x_index[x2]
                first_row, last_row = grid.y_index[y1], grid.y_index[y2]
            except KeyError:
                raise DefError(f"{path}:{number}: guide of net {net} is off the gcell grid")
            if last_column <= first_column or last_row <= first_row:
                raise DefError(f"{path}:{number}: guide of net {net} is empty")
            boxes += 1
            if layer not in demand:
                continue

            horizontal = rules[layer].horizontal
            width = grid.columns - 1 if horizontal else grid.columns
            for row in range(first_row, last_row - (0 if horizontal else 1)):
                for column in range(first_column, last_column - (1 if horizontal else 0)):
                    crossings.add((layer, row * width + column))
            other = grid.columns if horizontal else grid.columns - 1
            for row in range(first_row, last_row - (1 if horizontal else 0)):
                for column in range(first_column, last_column - (0 if horizontal else 1)):
                    wrong.add((layer, row * other + column))
    if net is not None:
        raise DefError(f"{path}: net {net} is cut short at the end of the file")
    if not nets:
        raise DefError(f"{path}: no net")

    counts = {}
    for layer in layers:
        shape = grid.edge_shape(rules[layer])
        counts[layer] = np.bincount(np.array(demand[layer], dtype=np.int64),
                                    minlength=shape[0] * shape[1]).reshape(shape)
    return counts, wrong_way, len(nets), boxes


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def columns_of(macros, die):
    middle = (die[0] + die[2]) / 2
    west = [macro for macro in macros if (macro["box"][0] + macro["box"][2]) / 2 < middle]
    east = [macro for macro in macros if (macro["box"][0] + macro["box"][2]) / 2 >= middle]
    if not west or not east:
        raise RegionError("the macros do not stand in a west and an east column")
    return west, east


def nearest_cut(lines, value):
    interior = lines[1:-1]
    if not len(interior):
        raise RegionError("the gcell grid has no interior line")
    index = int(np.argmin(np.abs(interior - value)))
    return index, int(interior[index])


def seams_of(column, side, gap_limit):
    seams = []
    ordered = sorted(column, key=lambda macro: macro["box"][1])
    for lower, upper in zip(ordered, ordered[1:]):
        gap = upper["box"][1] - lower["box"][3]
        overlap = min(lower["box"][2], upper["box"][2]) - max(lower["box"][0], upper["box"][0])
        if 0 <= gap < gap_limit and overlap > 0:
            parts = []
            for left, right in zip(lower["name"].split("."), upper["name"].split(".")):
                if left != right:
                    break
                parts.append(left)
            name = ".".join(parts) or f"{side}@{lower['box'][3]}"
            edge = max(lower["box"][2], upper["box"][2]) if side == "west" else min(lower["box"][0], upper["box"][0])
            seams.append({"name": name, "side": side, "y": (lower["box"][3] + upper["box"][1]) / 2, "edge": edge})
    return seams


def edge_sum(values, rule, rows, columns):
    """Sum over the gcell edges between the given gcells, in the layer's direction."""
    if rule.horizontal:
        cuts = columns[:-1][np.diff(columns) == 1]
        return values[np.ix_(rows, cuts)]
    cuts = rows[:-1][np.diff(rows) == 1]
    return values[np.ix_(cuts, columns)]


def usage_text(demand, capacity_value):
    if capacity_value == 0:
        return "over" if demand else "-"
    return f"{100.0 * demand / capacity_value:.1f}%"


def print_table(title, header, rows, align):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print()
    print(title)
    for row in [header] + rows:
        cells = []
        for index, value in enumerate(row):
            cells.append(str(value).ljust(widths[index]) if align[index] == "l" else str(value).rjust(widths[index]))
        print("  ".join(cells).rstrip())


# ------------------------------------------------------------------------------
# Router log
# ------------------------------------------------------------------------------

def read_router_log(path):
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise DefError(f"{path}: no final congestion report")
    totals = {}
    index = starts[-1] + 1
    if index >= len(lines) or lines[index].split()[:3] != ["Layer", "Resource", "Demand"]:
        raise DefError(f"{path}:{index + 1}: unparsed congestion report header")
    index += 1
    while index < len(lines) and set(lines[index].strip()) == {"-"}:
        index += 1
    while index < len(lines) and set(lines[index].strip()) != {"-"}:
        found = re.match(r"^\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", lines[index])
        if not found:
            raise DefError(f"{path}:{index + 1}: unparsed congestion report line '{lines[index].strip()}'")
        totals[found.group(1)] = {"resource": int(found.group(2)), "demand": int(found.group(3))}
        index += 1
    if index >= len(lines):
        raise DefError(f"{path}: congestion report is cut short")

    # Resources before the layer adjustments, when the log has them
    original = {}
    analysis = [index for index, line in enumerate(lines) if "Routing resources analysis" in line]
    if analysis:
        for line in lines[analysis[-1] + 1:]:
            found = re.match(r"^\s*(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)%", line)
            if found:
                original[found.group(1)] = int(found.group(3))
            elif original and not set(line.strip()) <= {"-"}:
                break
    return totals, original, len(starts)


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# 3 x 5 glyphs, one row of three bits a line
GLYPHS = {
    "0": (7, 5, 5, 5, 7), "1": (2, 6, 2, 2, 7), "5": (7, 4, 7, 1, 7), "%": (5, 1, 2, 4, 5),
    "H": (5, 5, 7, 5, 5), "V": (5, 5, 5, 5, 2), ">": (4, 2, 1, 2, 4),
}
GREY = (90, 90, 90)
OVER = (255, 0, 255)
STOPS = [(0.0, (20, 30, 110)), (0.5, (30, 160, 90)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def colours(values):
    """Colour of each usage: blue at rest to red at full use, magenta above."""
    image = np.empty(values.shape + (3,), dtype=np.uint8)
    image[:] = GREY
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        part = (values >= low) & (values <= high)
        fraction = ((values[part] - low) / (high - low))[:, None]
        image[part] = (np.array(low_colour) + fraction * (np.array(high_colour) - np.array(low_colour))).astype(np.uint8)
    image[values > 1.0] = OVER
    return image


def gcell_usage(demand, free, rule):
    """Usage of each gcell on a layer from the two edges on either side of it."""
    pad = ((0, 0), (1, 1)) if rule.horizontal else ((1, 1), (0, 0))
    used = np.pad(demand, pad).astype(float)
    room = np.pad(free, pad).astype(float)
    if rule.horizontal:
        used, room = used[:, :-1] + used[:, 1:], room[:, :-1] + room[:, 1:]
    else:
        used, room = used[:-1, :] + used[1:, :], room[:-1, :] + room[1:, :]
    usage = np.full(used.shape, -1.0)
    np.divide(used, room, out=usage, where=room > 0)
    usage[(room == 0) & (used > 0)] = 2.0
    return usage


def pool(values, width, height):
    rows = (np.arange(height) * values.shape[0]) // height
    columns = (np.arange(width) * values.shape[1]) // width
    return np.maximum.reduceat(np.maximum.reduceat(values, rows, axis=0), columns, axis=1)


def draw_text(image, text, x, y, scale=2):
    for character in text:
        for line, bits in enumerate(GLYPHS[character]):
            for bit in range(3):
                if bits & (4 >> bit):
                    image[y + line * scale:y + (line + 1) * scale, x + bit * scale:x + (bit + 1) * scale] = 255
        x += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def picture(path, panels, die, macros, seam_boxes):
    height = max(8, round(PANEL_WIDTH * (die[3] - die[1]) / (die[2] - die[0])))
    margin = 10
    top = 22
    bar = 34
    image = np.zeros((top + height + bar, 2 * PANEL_WIDTH + 3 * margin, 3), dtype=np.uint8)
    image[:] = 40

    def to_pixels(x, y, left):
        column = left + int((x - die[0]) * (PANEL_WIDTH - 1) / (die[2] - die[0]))
        row = top + height - 1 - int((y - die[1]) * (height - 1) / (die[3] - die[1]))
        return column, row

    def outline(box, left, colour):
        x1, y2 = to_pixels(box[0], box[1], left)
        x2, y1 = to_pixels(box[2], box[3], left)
        image[y1:y2 + 1, [x1, x2]] = colour
        image[[y1, y2], x1:x2 + 1] = colour

    for number, (label, usage) in enumerate(panels):
        left = margin + number * (PANEL_WIDTH + margin)
        shown = colours(pool(usage[::-1], PANEL_WIDTH, height))
        image[top:top + height, left:left + PANEL_WIDTH] = shown
        draw_text(image, label, left + PANEL_WIDTH // 2 - 3, 6)
        for macro in macros:
            outline(macro["box"], left, (255, 255, 255))
        for box in seam_boxes:
            outline(box, left, (0, 0, 0))

    # Colour scale
    left = margin
    scale_width = 2 * PANEL_WIDTH + margin - 50
    ramp = colours(np.linspace(0.0, 1.0, scale_width)[None, :].repeat(8, axis=0))
    row = top + height + 6
    image[row:row + 8, left:left + scale_width] = ramp
    image[row:row + 8, left + scale_width + 30:left + scale_width + 50] = OVER
    for fraction, text in ((0.0, "0"), (0.5, "50"), (1.0, "100%")):
        x = left + int(fraction * (scale_width - 1))
        image[row + 8:row + 11, x] = 255
        width = len(text) * 8 - 2
        draw_text(image, text, x - width // 2 if fraction < 1 else x - width + 12, row + 13)
    draw_text(image, ">", left + scale_width + 37, row + 13)
    write_png(path, image)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Global routing usage (demand over capacity) by layer, in the whole die and in the regions "
                    "that set the outline, from a DEF and the router's guides after global routing.",
        epilog="Capacity is the count of the DEF's preferred-direction tracks that cross a gcell edge and "
               "stay clear of macro obstructions and special-net shapes by the layer's minimum spacing. "
               "Demand is the count of nets whose guides cross the edge, each net once. The regions follow "
               "from the macros (LEF CLASS BLOCK): a west and an east column, the channel between them, and "
               "the seams, where two macros of a column stand less than a gcell (or --gap-limit) apart. The east column is cut "
               "at its middle on the horizontal layers, the channel at its mid-height on the vertical ones, "
               "each at the nearest gcell line. A seam's box counts the gcell edges between its own gcells, "
               "and Peak is its busiest edge. Usage reads 'over' where demand meets no free track. The exit "
               "status is 1 for an input that can't be read or parsed and 2 for a region that can't be found.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after global routing")
    parser.add_argument("--guide", required=True, help="route guides written by the router")
    parser.add_argument("--png", help="congestion picture to write: the busiest layer of each gcell, horizontal "
                                      "layers left and vertical right, blue (idle) to red (full), magenta above "
                                      "full, grey with no track. Macros are outlined in white and seam boxes in black.")
    parser.add_argument("--log", help="router log, whose final congestion report is set beside the die totals")
    parser.add_argument("--lef-dir", default=LEF_DIR,
                        help="folder with the technology LEF (*tech*.lef) and a LEF named after each macro "
                             "master (default: %(default)s)")
    parser.add_argument("--layers", default=SIGNAL_LAYERS, help="signal layers (default: %(default)s)")
    parser.add_argument("--seam-depth", type=float, default=SEAM_DEPTH,
                        help="depth of the box in front of a seam, in um (default: %(default)g)")
    parser.add_argument("--seam-height", type=float, default=SEAM_HEIGHT,
                        help="height of the box in front of a seam, in um (default: %(default)g)")
    parser.add_argument("--gap-limit", type=float,
                        help="count two macros of a column as a seam when they stand less than this apart, in um "
                             "(default: one gcell); a layout with one macro a bank gives the gap between them")
    args = parser.parse_args()

    try:
        result = report(args)
    except DefError as error:
        print(f"route_usage: {error}", file=sys.stderr)
        return 1
    except RegionError as error:
        print(f"route_usage: {args.def_file}: {error}", file=sys.stderr)
        return 2
    return result


def report(args):
    text = read_text(args.def_file)
    header = read_header(args.def_file, text)
    dbu = header["dbu"]
    die = header["die"]

    # LEF views
    technology = sorted(glob.glob(os.path.join(args.lef_dir, "*tech*.lef")))
    if len(technology) != 1:
        raise DefError(f"{args.lef_dir}: {len(technology)} technology LEFs (*tech*.lef), expected one")
    rules = {}
    lef_vias = {}
    read_tech_lef(technology[0], dbu, rules, lef_vias)
    layers = args.layers.split(",")
    for layer in layers:
        if layer not in rules:
            raise DefError(f"{technology[0]}: {layer} is no routing layer")
        if rules[layer].width is None or rules[layer].spacing is None:
            raise DefError(f"{technology[0]}: layer {layer} has no plain WIDTH or SPACING")
    placed = section(args.def_file, "COMPONENTS")
    macro_views = {}
    for master in sorted({statement.split()[2] for statement in placed if len(statement.split()) > 2}):
        lef = os.path.join(args.lef_dir, master + ".lef")
        if os.path.exists(lef):
            read_macro_lef(lef, dbu, macro_views)

    macros = read_macros(args.def_file, placed, macro_views)
    if not macros:
        raise RegionError("no macro (LEF CLASS BLOCK) is placed")
    vias = dict(lef_vias)
    vias.update(read_def_vias(args.def_file, text, rules))
    special = read_special_shapes(args.def_file, text, vias, rules)

    # Gcell grid
    grid_note = "GCELLGRID"
    lines = header["grid"]
    if not lines["X"] or not lines["Y"]:
        lines, steps = guide_grid_lines(args.guide, die)
        grid_note = f"no GCELLGRID, taken from the guides as {steps['X']} x {steps['Y']} DBU"
    grid = Grid(grid_lines(lines["X"], die[0], die[2]), grid_lines(lines["Y"], die[1], die[3]))

    # Capacity and demand by layer
    blockages = {layer: [] for layer in layers}
    for macro in macros:
        for layer, rect in macro["obs"]:
            if layer in blockages:
                blockages[layer].append(rect)
    for layer, rect in special:
        if layer in blockages:
            blockages[layer].append(rect)
    free = {}
    for layer in layers:
        rule = rules[layer]
        tracks = header["tracks"].get((layer, "Y" if rule.horizontal else "X"))
        if tracks is None:
            raise DefError(f"{args.def_file}: no preferred-direction TRACKS on {layer}")
        free[layer] = capacity(rule, tracks, grid, blockages[layer])
    demand, wrong_way, net_count, box_count = read_guides(args.guide, grid, rules, layers)

    def um(value):
        return f"{value / dbu:.3f}"

    # Regions
    west, east = columns_of(macros, die)
    channel_low = max(macro["box"][2] for macro in west)
    channel_high = min(macro["box"][0] for macro in east)
    if channel_high <= channel_low:
        raise RegionError("the macro columns leave no channel")
    bottom = min(macro["box"][1] for macro in macros)
    top = max(macro["box"][3] for macro in macros)
    gap_limit = int(np.min(np.diff(grid.ys))) if args.gap_limit is None else args.gap_limit * dbu
    seams = seams_of(west, "west", gap_limit) + seams_of(east, "east", gap_limit)
    if not seams:
        raise RegionError(f"no two macros of a column stand less than {um(gap_limit)} um apart")
    seams.sort(key=lambda seam: (seam["side"] != "west", -seam["y"]))

    totals, original, report_count = read_router_log(args.log) if args.log else ({}, {}, 0)

    print(f"Layout      {args.def_file}")
    print(f"Guides      {args.guide}  ({net_count} nets, {box_count} boxes)")
    print(f"Die         {um(die[2] - die[0])} x {um(die[3] - die[1])} um")
    print(f"Gcell grid  {grid.columns} x {grid.rows} ({grid_note})")
    print(f"Macros      {len(west)} west, {len(east)} east, channel x {um(channel_low)} to {um(channel_high)} um")

    # Whole die
    rows = []
    busiest = None
    for layer in layers:
        room = int(free[layer].sum())
        used = int(demand[layer].sum())
        row = [layer, "H" if rules[layer].horizontal else "V", room, used, usage_text(used, room)]
        if totals:
            router = totals.get(layer)
            if router is None:
                raise DefError(f"{args.log}: no {layer} in the congestion report")
            row += [original.get(layer, "-"), router["resource"], router["demand"],
                    usage_text(router["demand"], router["resource"]),
                    f"{room / original[layer]:.3f}" if original.get(layer) else "-",
                    f"{used / router['demand']:.3f}" if router["demand"] else "-"]
        rows.append(row)
        if room and (busiest is None or used / room > busiest[1]):
            busiest = (layer, used / room)
    header_row = ["Layer", "Dir", "Capacity", "Demand", "Usage"]
    if totals:
        header_row += ["Router original", "Router resource", "Router demand", "Router usage",
                       "Capacity/original", "Demand/router"]
    print_table("die  whole die by layer", header_row, rows, "llrrr" + "rrrrrr")
    if totals:
        which = "the only" if report_count == 1 else f"the last of {report_count}"
        print(f"Router figures from {which} final congestion report in {args.log}")
    print("Wrong-way crossings  " + ", ".join(f"{layer} {wrong_way[layer]}" for layer in layers))
    if not busiest:
        raise RegionError("no signal layer has a free track")
    line = f"Busiest layer  {busiest[0]}  {100 * busiest[1]:.1f}%"
    if totals:
        name = max(layers, key=lambda layer: totals[layer]["demand"] / max(totals[layer]["resource"], 1))
        line += f"  (router {name} {usage_text(totals[name]['demand'], totals[name]['resource'])})"
    print(line)

    # East column cut
    east_low = min(macro["box"][0] for macro in east)
    east_high = max(macro["box"][2] for macro in east)
    cut, cut_x = nearest_cut(grid.xs, (east_low + east_high) / 2)
    column_bottom = min(macro["box"][1] for macro in east)
    column_top = max(macro["box"][3] for macro in east)
    centers = (grid.ys[:-1] + grid.ys[1:]) / 2
    in_column = (centers >= column_bottom) & (centers <= column_top)
    over_macro = np.zeros(grid.rows, dtype=bool)
    for macro in east:
        over_macro |= (centers >= macro["box"][1]) & (centers <= macro["box"][3])
    spans = [("macros", in_column & over_macro), ("gaps", in_column & ~over_macro), ("column", in_column)]
    rows = []
    for layer in layers:
        if not rules[layer].horizontal:
            continue
        for label, chosen in spans:
            room = int(free[layer][chosen, cut].sum())
            used = int(demand[layer][chosen, cut].sum())
            rows.append([layer, label, int(chosen.sum()), room, used, usage_text(used, room)])
    print_table(f"east_column_M6  cut at x {um(cut_x)} um over y {um(column_bottom)} to {um(column_top)} um",
                ["Layer", "Span", "Gcells", "Capacity", "Demand", "Usage"], rows, "llrrrr")

    # Channel middle cut
    cut, cut_y = nearest_cut(grid.ys, (bottom + top) / 2)
    channel_columns = grid.columns_within(channel_low, channel_high)
    if not len(channel_columns):
        raise RegionError("the channel holds no gcell column")
    rows = []
    room_sum = used_sum = 0
    for layer in layers:
        if rules[layer].horizontal:
            continue
        room = int(free[layer][cut, channel_columns].sum())
        used = int(demand[layer][cut, channel_columns].sum())
        room_sum += room
        used_sum += used
        rows.append([layer, room, used, usage_text(used, room)])
    rows.append(["sum", room_sum, used_sum, usage_text(used_sum, room_sum)])
    print_table(f"channel_middle  cut at y {um(cut_y)} um over x {um(grid.xs[channel_columns[0]])} to "
                f"{um(grid.xs[channel_columns[-1] + 1])} um",
                ["Layer", "Capacity", "Demand", "Usage"], rows, "lrrr")

    # Seam boxes
    depth = args.seam_depth * dbu
    half = args.seam_height * dbu / 2
    rows = []
    seam_boxes = []
    for seam in seams:
        low, high = (seam["edge"], seam["edge"] + depth) if seam["side"] == "west" else (seam["edge"] - depth,
                                                                                           seam["edge"])
        box_columns = grid.columns_within(low, high)
        box_rows = grid.rows_within(seam["y"] - half, seam["y"] + half)
        if not len(box_columns) or not len(box_rows):
            raise RegionError(f"the box in front of seam {seam['name']} holds no gcell")
        seam_boxes.append((grid.xs[box_columns[0]], grid.ys[box_rows[0]],
                           grid.xs[box_columns[-1] + 1], grid.ys[box_rows[-1] + 1]))
        for layer in layers:
            room = edge_sum(free[layer], rules[layer], box_rows, box_columns)
            used = edge_sum(demand[layer], rules[layer], box_rows, box_columns)
            peak = np.divide(used, room, out=np.zeros(room.shape), where=room > 0)
            rows.append([seam["name"], seam["side"], um(seam["y"]), f"{len(box_columns)}x{len(box_rows)}", layer,
                         int(room.sum()), int(used.sum()), usage_text(int(used.sum()), int(room.sum())),
                         f"{100 * peak.max():.0f}%" if room.any() else "-"])
    print_table(f"seams  boxes {args.seam_depth:g} um deep and {args.seam_height:g} um tall on the channel side",
                ["Seam", "Side", "y um", "Gcells", "Layer", "Capacity", "Demand", "Usage", "Peak"],
                rows, "lllllrrrr")

    if args.png:
        panels = []
        for label, horizontal in (("H", True), ("V", False)):
            usages = [gcell_usage(demand[layer], free[layer], rules[layer])
                      for layer in layers if rules[layer].horizontal == horizontal]
            if usages:
                panels.append((label, np.maximum.reduce(usages)))
        picture(args.png, panels, die, macros, seam_boxes)
        print(f"\nPicture     {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
