#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan, pin and scan targets of a placed DEF
# ==============================================================================

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
M4_PITCH = 0.048
WIDE_M4_SPACING = 0.072

# Pin spacing and the east pins' keep from the core corners, as flow/pins.tcl
# sets them (pin_min_tracks, edge_keep)
PIN_MIN_TRACKS = 2
EDGE_KEEP = 2.0

# DEF orientation names of the macro orientations
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# DEF pin orientations as a matrix (xx, xy, yx, yy) on the shape about the pin's origin
PIN_TURN = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
            "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}

# Column, orientation of the upper (hi) and lower (lo) macro. With one macro a
# bank, banks 0 and 2 take the upper one's orientation and 1 and 3 the lower's.
COLUMN = {0: "west", 1: "west", 2: "east", 3: "east"}
WANTED = {("west", "hi"): "MY", ("west", "lo"): "R180", ("east", "hi"): "R0", ("east", "lo"): "MX"}

SIDES = [
    ("clk_core", "north"), ("rst_core_n", "north"),
    ("issue_", "north"), ("dispatch_", "east"), ("alu_wb_", "east"), ("load_", "south"),
    ("cfg_", "west"), ("clk_cfg", "west"), ("rst_cfg_n", "west"), ("scan_", "west"),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

SETTINGS_NEEDED = [
    "grade", "outline", "macro_master", "target_util", "aspect_ratio", "frozen_core", "die_margin", "macro_halo",
    "pin_layer_ns", "pin_layer_ew", "centre_span", "pin_order_reference", "signal_layers", "clock_layers",
    "sync_first_stage", "bank_macros", "spare_islands", "spare_mix", "spare_reach",
]

# tclsh runs this in the repository root, because settings.tcl globs the RTL
# from there.
SETTINGS_SCRIPT = r"""
lassign $argv settings grade outline
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {$grade ne ""} { set ::env(FLOW_GRADE) $grade }
if {$outline ne ""} { set ::env(FLOW_OUTLINE) $outline }
if {[catch {source $settings} message]} {
    puts stderr $message
    exit 1
}
puts "settings-begin"
foreach name [lrange $argv 3 end] {
    if {![info exists $name]} {
        puts stderr "$settings sets no $name"
        exit 1
    }
    set value [set $name]
    if {[string first "\n" $value] >= 0} { set value [join $value " "] }
    puts "$name\t$value"
}
puts "settings-end"
"""


class SettingsError(Exception):
    pass


def read_settings(path, grade=None, outline=None):
    """The flow settings as tclsh evaluates them for one grade and outline."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(SETTINGS_SCRIPT)
        script.flush()
        try:
            result = subprocess.run(["tclsh", script.name, os.path.abspath(path), grade or "", outline or "",
                                     *SETTINGS_NEEDED], cwd=ROOT, capture_output=True, text=True)
        except OSError as error:
            raise SettingsError(f"cannot run tclsh: {error}")
    if result.returncode != 0:
        raise SettingsError(f"tclsh exits with {result.returncode}: {result.stderr.strip()}")

    lines = result.stdout.splitlines()
    if "settings-begin" not in lines or "settings-end" not in lines:
        raise SettingsError("tclsh printed no settings")
    body = lines[lines.index("settings-begin") + 1:lines.index("settings-end")]
    values = {}
    for line in body:
        match = re.fullmatch(r"(\w+)\t(.*)", line)
        if not match or match.group(1) in values:
            raise SettingsError(f"unparsed settings line: {line!r}")
        values[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS_NEEDED if name not in values]
    if missing:
        raise SettingsError(f"no value for {' '.join(missing)}")
    return values


def read_lef(paths, master):
    """Sizes of every macro, and the supply and signal pin shapes of the register file macro."""
    sizes, pins = {}, {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if name != master:
                continue
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                rects = []
                for layer_block in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_block.group(2)):
                        rects.append((layer_block.group(1), tuple(float(v) for v in rect.groups())))
                pins[pin.group(1)] = rects
    return sizes, pins


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    tracks = {}
    for match in re.finditer(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text):
        direction, start, count, step, layer = match.groups()
        tracks.setdefault((layer, direction), []).append(
            (float(start) / units, float(step) / units, int(count)))
    rows = [(float(x) / units, float(y) / units) for x, y in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    row_spans = [(float(x) / units, float(y) / units, int(count) * float(step) / units) for x, y, count, step in
                 re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                            text, re.M)]
    parts = sections(text)

    components = []
    status = {}
    for statement in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, placement, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
            status[name] = placement
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components.append((name, master, None, None, None))

    # signal pins at the centre of their first shape
    pins = {}
    for statement in parts.get("PINS", "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "SPECIAL" in statement:
            continue
        shape = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        placed = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if shape and placed and placed.group(4) in PIN_TURN:
            x1, y1, x2, y2 = (float(v) for v in shape.groups()[1:])
            turn = PIN_TURN[placed.group(4)]
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            offset_x = turn[0] * middle_x + turn[1] * middle_y
            offset_y = turn[2] * middle_x + turn[3] * middle_y
            pins[name.group(1)] = (shape.group(1), (float(placed.group(2)) + offset_x) / units,
                                   (float(placed.group(3)) + offset_y) / units)
        else:
            pins[name.group(1)] = (None, None, None)

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", parts.get("SPECIALNETS", "")))
    supply_pin_layers = set(re.findall(r"LAYER\s+(\S+)",
                                       "".join(s for s in parts.get("PINS", "").split(";") if "SPECIAL" in s)))
    vias = [(float(x) / units, float(y) / units, name) for x, y, name in
            re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(VIA45\S*|via4\S*)", parts.get("SPECIALNETS", ""))]
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", parts.get("NETS", "")))
    nets = {}
    for statement in parts.get("NETS", "").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", statement)
        if name:
            body = statement.split("+", 1)[0]
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return {"units": units, "die": die, "tracks": tracks, "rows": rows, "row_spans": row_spans,
            "components": components, "status": status, "pins": pins,
            "special_layers": special_layers, "supply_pin_layers": supply_pin_layers, "vias45": vias,
            "signal_layers": signal_layers, "nets": nets}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def place_rect(rect, x, y, width, height, orient):
    """A rectangle of the macro's own frame in the die, for the DEF orientations without rotation."""
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


def on_track(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(design, settings, sizes, macro_pins, failures, scan_design=None):
    die = design["die"]
    margin = float(settings["die_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    centre_x = (core[0] + core[2]) / 2
    target_util = float(settings["target_util"])
    target_aspect = float(settings["aspect_ratio"])
    frozen = [float(v) for v in settings["frozen_core"].split()]
    figures = {
        "grade": settings["grade"],
        "outline": settings["outline"],
        "target_util": settings["target_util"],
        "aspect_ratio": settings["aspect_ratio"],
        "frozen_core": settings["frozen_core"] or "none",
    }

    # outline
    aspect = core_h / core_w
    figures["core_um"] = f"{core_w:.3f} x {core_h:.3f}"
    figures["aspect"] = f"{aspect:.3f}"
    failures.check(1.3 <= aspect <= 1.6, f"outline: aspect {aspect:.3f} is outside 1.3 to 1.6")
    failures.check(abs(aspect - target_aspect) <= 0.01,
                   f"outline: aspect {aspect:.3f} is more than 0.01 from aspect_ratio {target_aspect}")
    failures.check(core_h > core_w, "outline: the long edges are not east and west")
    if frozen:
        if failures.check(len(frozen) == 2, f"settings: frozen_core is not a width and a height: {frozen}"):
            failures.check(abs(core_w - frozen[0]) <= 1e-3 and abs(core_h - frozen[1]) <= 1e-3,
                           f"outline: core is {core_w:.3f} x {core_h:.3f} um, not the frozen "
                           f"{frozen[0]:.3f} x {frozen[1]:.3f} um")

    # utilization of the scan netlist at the floorplan
    if scan_design is not None:
        area = 0.0
        for name, master, *_ in scan_design["components"]:
            if master is None or master.startswith("TAPCELL"):
                continue
            failures.check(master in sizes, f"utilization: no LEF size for {master}")
            if master in sizes:
                area += sizes[master][0] * sizes[master][1]
        utilization = area / (core_w * core_h)
        figures["floorplan_utilization_pct"] = f"{100 * utilization:.2f}"
        failures.check(abs(utilization - target_util) <= 0.01,
                       f"utilization: scan netlist and macros fill {100 * utilization:.2f}% of the core, not "
                       f"{100 * target_util:.0f}% within 1 point")

    # macros
    halo_x, halo_y = (float(v) for v in settings["macro_halo"].split())
    macro_master = settings["macro_master"]
    macro_w, macro_h = sizes[macro_master]
    macros = [c for c in design["components"] if c[1] == macro_master]
    per_bank = len(settings["bank_macros"].split())
    failures.check(len(macros) == 4 * per_bank, f"macros: {len(macros)} register file macros, not {4 * per_bank}")
    banks = {}
    m4_tracks = design["tracks"].get(("M4", "Y"))
    failures.check(m4_tracks is not None, "tracks: the DEF has no M4 Y tracks")
    m4_offset, m4_pitch, _ = m4_tracks[0] if m4_tracks else (0, M4_PITCH, 0)
    for name, master, x, y, orient in macros:
        match = re.search(r"u_bank([0-3])[./]u_sram(_lo|_hi)?[./]", name)
        if not failures.check(match is not None, f"macros: no bank in {name}"):
            continue
        if not failures.check(x is not None, f"macros: {name} is not placed"):
            continue
        bank, half = int(match.group(1)), (match.group(2) or "").lstrip("_")
        if not half:
            half = "hi" if bank % 2 == 0 else "lo"
        side = COLUMN[bank]
        banks.setdefault(bank, {})[half] = (x, y)
        got = ORIENT.get(orient, orient)
        failures.check(got == WANTED[(side, half)], f"macros: {name} is {got}, wanted {WANTED[(side, half)]}")
        if side == "west":
            failures.check(abs(x - core[0]) < 1e-3, f"macros: {name} is not against the west core edge")
        else:
            failures.check(abs(x + macro_w - core[2]) < 1e-3, f"macros: {name} is not against the east core edge")
        failures.check(core[1] - 1e-3 <= y and y + macro_h <= core[3] + 1e-3, f"macros: {name} leaves the core")

        # pin edge toward the channel, and every M4 pin on a track
        edges, off_track, reads = [], [], []
        for pin, rects in macro_pins.items():
            for layer, rect in rects:
                if layer != "M4" or pin in ("VDD", "VSS"):
                    continue
                placed = place_rect(rect, x, y, macro_w, macro_h, orient)
                edges.append((placed[0] + placed[2]) / 2)
                if not on_track((placed[1] + placed[3]) / 2, m4_offset, m4_pitch):
                    off_track.append(pin)
                if pin.startswith("rd_out"):
                    reads.append((placed[1] + placed[3]) / 2)
        failures.check(not off_track, f"macros: {len(off_track)} M4 pins of {name} are off the tracks, such as "
                                      f"{' '.join(off_track[:3])}")
        if edges:
            pin_x = sum(edges) / len(edges)
            facing = (pin_x > x + macro_w / 2) == (side == "west")
            failures.check(facing, f"macros: the pin edge of {name} does not face the channel")
        if per_bank == 1 and reads:
            read_y = sum(reads) / len(reads)
            facing = (read_y < y + macro_h / 2) == (half == "hi")
            failures.check(facing, f"macros: the read field of {name} does not face the gap of its column")

        # every M4 supply strap takes vias to the M5 straps over it
        bare = []
        for pin in ("VDD", "VSS"):
            for layer, rect in macro_pins.get(pin, []):
                if layer != "M4":
                    continue
                box = place_rect(rect, x, y, macro_w, macro_h, orient)
                hits = sum(1 for vx, vy, _ in design["vias45"]
                           if box[0] <= vx <= box[2] and box[1] <= vy <= box[3])
                if hits == 0:
                    bare.append(f"{pin}@{box[1]:.3f}")
        failures.check(not bare, f"grid: {len(bare)} M4 supply straps of {name} take no via to M5, such as "
                                 f"{' '.join(bare[:3])}")

    if per_bank == 1:
        check_columns(banks, core, macro_h, failures, figures)
    for bank, halves in sorted(banks.items()):
        if per_bank == 1:
            continue
        if "hi" not in halves or "lo" not in halves:
            failures.check(False, f"macros: bank {bank} lacks a macro")
            continue
        seam = halves["hi"][1] - (halves["lo"][1] + macro_h)
        steps = (seam - M4_PITCH / 2) / M4_PITCH
        failures.check(seam > 0 and abs(steps - round(steps)) < 1e-3 and steps > -1e-3,
                       f"macros: bank {bank} seam is {seam:.3f} um, not 0.024 um plus whole M4 pitches")
        # the supply straps on both sides of the seam are wide M4
        failures.check(seam >= WIDE_M4_SPACING - 1e-6,
                       f"macros: bank {bank} seam is {seam:.3f} um, under the {WIDE_M4_SPACING} um that wide M4 needs")
    for upper, lower in ((0, 1), (2, 3)):
        if upper in banks and lower in banks and "lo" in banks[upper] and "hi" in banks[lower]:
            failures.check(banks[upper]["lo"][1] > banks[lower]["hi"][1], f"macros: bank {upper} is not above bank {lower}")

    # keep-outs around macros
    keep_outs = [(x - halo_x, y - halo_y, x + macro_w + halo_x, y + macro_h + halo_y) for _, _, x, y, _ in macros
                 if x is not None]
    intruders = 0
    for name, master, x, y, _ in design["components"]:
        if master is None or master == macro_master or master not in sizes or x is None:
            continue
        width, height = sizes[master]
        for box in keep_outs:
            if x < box[2] - 1e-6 and x + width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + height > box[1] + 1e-6:
                intruders += 1
                break
    failures.check(intruders == 0, f"keep-outs: {intruders} cells lie in a macro's halo")
    unplaced = sum(1 for c in design["components"] if c[2] is None)
    failures.check(unplaced == 0, f"placement: {unplaced} components are not placed")

    # pins
    side_layer = {"north": settings["pin_layer_ns"], "south": settings["pin_layer_ns"],
                  "east": settings["pin_layer_ew"], "west": settings["pin_layer_ew"]}
    centre_span = float(settings["centre_span"])
    wrong_side, wrong_layer = [], []
    by_side = {side: [] for side in side_layer}
    for name, (layer, x, y) in design["pins"].items():
        if layer is None:
            failures.check(False, f"pins: {name} is not placed")
            continue
        distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]),
                     "north": abs(die[3] - y)}
        got = min(distances, key=distances.get)
        by_side[got].append((name, layer, x, y))
        want = next((side for prefix, side in SIDES if name == prefix or name.startswith(prefix)), None)
        if want is None:
            continue
        if got != want:
            wrong_side.append(f"{name} ({got})")
        if layer != side_layer[want]:
            wrong_layer.append(f"{name} ({layer})")
        if name in ("clk_core", "rst_core_n"):
            failures.check(abs(x - centre_x) <= centre_span, f"pins: {name} is not at the north centre")
    failures.check(not wrong_side, f"pins: on the wrong side: {' '.join(wrong_side[:8])}")
    failures.check(not wrong_layer, f"pins: not on their side's layer: {' '.join(wrong_layer[:8])}")
    check_pin_tracks(design, by_side, failures)
    check_east_spread(by_side["east"], core, settings["pin_order_reference"] != "", failures, figures)

    lane_y = {}
    for name, (layer, x, y) in design["pins"].items():
        match = re.match(r"(dispatch_src[0-2]_data|alu_wb_data)\[(\d+)\]$", name)
        if match and y is not None:
            lane_y.setdefault(int(match.group(2)) // 32, []).append(y)
    for lane in range(7):
        if lane in lane_y and lane + 1 in lane_y:
            failures.check(min(lane_y[lane]) > max(lane_y[lane + 1]), f"pins: lane {lane} is not north of lane {lane + 1}")

    # routing layers
    top_signal = settings["signal_layers"].split("-")[-1]
    top_clock = settings["clock_layers"].split("-")[-1]
    failures.check(layer_number(top_signal) <= 7, f"layers: signals reach {top_signal}")
    failures.check(layer_number(top_clock) <= 7, f"layers: clocks reach {top_clock}")
    high = sorted(l for l in design["special_layers"] | design["signal_layers"] if layer_number(l) > 7)
    failures.check(not high, f"layers: wires on {' '.join(high)}")
    pin_layers = {layer for layer, _, _ in design["pins"].values() if layer}
    failures.check(all(layer_number(l) <= 7 for l in pin_layers), "layers: a signal pin lies above M7")
    failures.check(design["supply_pin_layers"] == {"M7"},
                   f"grid: supply pins on {' '.join(sorted(design['supply_pin_layers'])) or 'no layer'}, not M7")

    # scan
    plain = sum(1 for c in design["components"] if c[1] and re.match(r"DFF|DHL|DLL", c[1]))
    scan = sum(1 for c in design["components"] if c[1] and c[1].startswith("SDF"))
    figures["scan_flops"] = str(scan)
    failures.check(plain == 0, f"scan: {plain} flops or latches have no scan twin")
    failures.check(scan > 0, "scan: no scan flops")
    return figures


def check_spares(design, settings, sizes, banned, failures, figures, revision=None):
    """Spare islands: the mix in each, fixed, none banned, every input on its
    island's tie, outputs open, and every point of the rows within reach.
    A revision names how many spares it uses: those are told apart from the
    rest, and the reach is reported over the islands that are still whole."""
    words = settings["spare_mix"].split()
    mix = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    islands = {}
    for name, master, x, y, _ in design["components"]:
        match = re.match(r"(spare_c\d+_r\d+[a-z]?)_", name.replace("\\", ""))
        if match:
            islands.setdefault(match.group(1), []).append((name, master, x, y))
    spares = [cell for cells in islands.values() for cell in cells]
    by_type = {}
    for _, master, _, _ in spares:
        by_type[master] = by_type.get(master, 0) + 1
    figures["spare_islands"] = str(len(islands))
    figures["spare_cells"] = " ".join(f"{master}={count}" for master, count in sorted(by_type.items())) or "none"
    if not failures.check(islands, "spares: no spare islands"):
        return

    # mix, fixed, banned
    for island, cells in sorted(islands.items()):
        held = {}
        for _, master, _, _ in cells:
            held[master] = held.get(master, 0) + 1
        failures.check(held == mix, f"spares: {island} holds {held}, not the mix")
    loose = [name for name, *_ in spares if design["status"].get(name) != "FIXED"]
    failures.check(not loose, f"spares: {len(loose)} spare cells are not fixed, such as {' '.join(loose[:3])}")
    bad = sorted({master for _, master, _, _ in spares if master in banned or not master.endswith("_ASAP7_75t_L")})
    failures.check(not bad, f"spares: banned or not LVT: {' '.join(bad)}")

    # ties and open outputs
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst.replace("\\", ""), pin)] = net
    used = {}
    if revision is not None:
        used = used_spares(design, islands, pin_net, revision, failures)
    untied, driven = [], []
    for island, cells in sorted(islands.items()):
        tie = next((name for name, master, *_ in cells if master.startswith("TIELO")), None)
        tie_net = pin_net.get((tie.replace("\\", ""), "L")) if tie else None
        if not failures.check(tie_net is not None, f"spares: {island} has no tie low net"):
            continue
        for name, master, *_ in cells:
            plain = name.replace("\\", "")
            if plain in used:
                continue
            pins = [pin for (inst, pin) in pin_net if inst == plain]
            if master.startswith("SDFH"):
                if pin_net.get((plain, "D")) != tie_net:
                    untied.append(f"{plain}/D")
                continue
            if master.startswith("TIE"):
                continue
            for pin in pins:
                if pin == "Y":
                    loads = [c for c in design["nets"][pin_net[(plain, pin)]] if c != (name, pin)]
                    if loads:
                        driven.append(plain)
                elif pin_net[(plain, pin)] != tie_net:
                    untied.append(f"{plain}/{pin}")
            if len([pin for pin in pins if pin != "Y"]) == 0:
                untied.append(f"{plain} (no inputs on a net)")
    failures.check(not untied, f"spares: {len(untied)} spare inputs are not on their island's tie low net, such as "
                               f"{' '.join(untied[:3])}")
    failures.check(not driven, f"spares: {len(driven)} spare outputs drive a load, such as {' '.join(driven[:3])}")

    # reach: every point of the rows within spare_reach of a whole island
    reach = float(settings["spare_reach"])
    broken = {island for island, cells in islands.items()
              if any(name.replace("\\", "") in used for name, *_ in cells)}
    boxes = []
    for island, cells in islands.items():
        if island in broken:
            continue
        x1 = min(x for _, _, x, _ in cells)
        y1 = min(y for _, _, _, y in cells)
        x2 = max(x + sizes[master][0] for _, master, x, _ in cells)
        y2 = max(y + sizes[master][1] for _, master, _, y in cells)
        boxes.append((x1, y1, x2, y2))
    if revision is not None:
        figures["spare_islands_whole"] = f"{len(boxes)} of {len(islands)}" + \
            (f", used spares in {' '.join(sorted(broken))}" if broken else "")
    ys = sorted({y for _, y, _ in design["row_spans"]})
    if not failures.check(len(ys) > 1, "spares: the layout has no rows"):
        return
    if not failures.check(boxes, "spares: no island is whole"):
        return
    row_h = min(b - a for a, b in zip(ys, ys[1:]) if b - a > 1e-6)
    step = 0.25
    worst = (0.0, None, None)
    for x0, y0, width in design["row_spans"]:
        y = y0 + row_h / 2
        near = []
        for x1, y1, x2, y2 in boxes:
            dy = max(0.0, y1 - y, y - y2)
            if dy <= reach + 1.0 or revision is not None:
                near.append((dy, x1, x2))
        count = max(1, int(math.ceil(width / step)))
        for index in range(count + 1):
            x = x0 + min(width, index * step)
            distance = min((dy + max(0.0, x1 - x, x - x2) for dy, x1, x2 in near), default=math.inf)
            if distance > worst[0]:
                worst = (distance, x, y)
    distance, x, y = worst
    figures["spare_farthest_um"] = f"{distance:.2f} at {x:.2f} {y:.2f}" if x is not None else "0"
    if revision is not None:
        # A revision spends spares, so the reach of the whole islands left is
        # reported and not held to the base layout's bound.
        figures["spare_farthest_um"] += f" from a whole island, not held to {reach:.1f} um"
        return
    failures.check(distance <= reach, f"spares: the point {x:.2f} {y:.2f} of the rows is {distance:.2f} um from the "
                                      f"nearest island, over {reach:.1f} um")


def used_spares(design, islands, pin_net, revision, failures):
    """Spares that a revision wired in: a gate with an input off its island's
    tie net or an output with a load, a register with D off the tie net (its
    QN always feeds the scan chain), a tie cell that ties cells outside its
    island. Each keeps its master, place and status from the reference, and
    every input of it is on a net."""
    pins_of, reference = revision["pins"], revision["reference"]
    used = {}
    for island, cells in sorted(islands.items()):
        members = {name.replace("\\", "") for name, *_ in cells}
        tie = next((name.replace("\\", "") for name, master, *_ in cells if master.startswith("TIELO")), None)
        tie_net = pin_net.get((tie, "L")) if tie else None
        for name, master, *_ in cells:
            plain = name.replace("\\", "")
            directions = pins_of.get(master)
            if not failures.check(directions, f"spares: no LEF pins of {master}"):
                continue
            reasons = []
            for pin, direction in sorted(directions.items()):
                net = pin_net.get((plain, pin))
                if direction == "OUTPUT":
                    if master.startswith("SDFH") or net is None:
                        continue
                    others = [(inst, other) for inst, other in design["nets"][net]
                              if (inst.replace("\\", ""), other) != (plain, pin)]
                    if master.startswith("TIELO"):
                        others = [(inst, other) for inst, other in others if inst.replace("\\", "") not in members]
                    if others:
                        reasons.append(f"{pin} drives {net}")
                elif direction == "INPUT" and not (master.startswith("SDFH") and pin != "D"):
                    if net != tie_net:
                        reasons.append(f"{pin} on {net or 'no net'}")
            if reasons:
                used[plain] = (master, reasons)

    loose = []
    for plain, (master, reasons) in used.items():
        kind = re.match(r"spare_c\d+_r\d+[a-z]?_([a-z0-9]+)_\d+$", plain)
        failures.check(kind is not None and master.lower().startswith(kind.group(1) + "_"),
                       f"spares: used spare {plain} is a {master}, not the type of its name")
        floating = [pin for pin, direction in pins_of.get(master, {}).items()
                    if direction == "INPUT" and (plain, pin) not in pin_net]
        if floating:
            loose.append(f"{plain}/{' '.join(floating)}")
    failures.check(not loose, f"spares: {len(loose)} used spares have inputs on no net, such as {' '.join(loose[:3])}")

    # place, master and status against the reference layout
    status = design["status"]
    current = {name.replace("\\", ""): (master, x, y, orient) for name, master, x, y, orient in design["components"]}
    moved = []
    for name, (master, x, y, orient, state) in sorted(reference.items()):
        here = current.get(name)
        if here is None or here[0] != master or here[3] != orient or abs(here[1] - x) > 1e-6 or \
                abs(here[2] - y) > 1e-6 or status.get(name) != state:
            moved.append(name)
    failures.check(reference, "spares: the reference layout has no spare cells")
    failures.check(not moved, f"spares: {len(moved)} spare cells differ from the reference in master, place, "
                              f"orientation or status, such as {' '.join(moved[:3])}")

    counts = {}
    for master, _ in used.values():
        counts[master] = counts.get(master, 0) + 1
    revision["figures"]["spare_used"] = f"{len(used)} of {sum(len(cells) for cells in islands.values())}"
    revision["figures"]["spare_used_types"] = " ".join(f"{m}={n}" for m, n in sorted(counts.items())) or "none"
    for plain, (master, reasons) in sorted(used.items()):
        revision["figures"][f"spare_used {plain}"] = f"{master}: {', '.join(reasons)}"
    failures.check(len(used) == revision["count"], f"spares: {len(used)} used spares, not {revision['count']}")
    return used


def read_spare_reference(path):
    """Master, place, orientation and status of every spare cell of a DEF, read line by line."""
    reference, units = {}, None
    pattern = re.compile(r"^\s*-\s+(spare_c\d+_r\d+[a-z]?_\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                name, master, state, x, y, orient = match.groups()
                reference[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient, state)
            elif line.startswith("END COMPONENTS"):
                break
    return reference


def read_pin_directions(paths, masters):
    """Direction of every pin of the given masters, from the LEF files."""
    pins = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if match.group(1) not in masters:
                continue
            pins[match.group(1)] = {pin.group(1): pin.group(2) for pin in re.finditer(
                r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", match.group(2), re.S | re.M)}
    return pins


def check_columns(banks, core, macro_h, failures, figures):
    """One macro a bank: the south macro of each column on the core's south
    edge, the north one within a pitch of the north edge, and the gap between
    them 0.024 um plus whole M4 pitches."""
    for north, south in ((0, 1), (2, 3)):
        if north not in banks or south not in banks:
            failures.check(False, f"macros: the column of banks {north} and {south} lacks a macro")
            continue
        north_y = banks[north]["hi"][1]
        south_y = banks[south]["lo"][1]
        gap = north_y - (south_y + macro_h)
        steps = (gap - M4_PITCH / 2) / M4_PITCH
        figures[f"gap_banks_{north}_{south}_um"] = f"{gap:.3f}"
        failures.check(gap > 0 and abs(steps - round(steps)) < 1e-3,
                       f"macros: the gap between banks {north} and {south} is {gap:.3f} um, not 0.024 um plus "
                       f"whole M4 pitches")
        failures.check(abs(south_y - core[1]) < 1e-3, f"macros: bank {south} is not on the core's south edge")
        stand_off = core[3] - (north_y + macro_h)
        failures.check(-1e-3 < stand_off < M4_PITCH - 1e-3,
                       f"macros: bank {north} stands {stand_off:.3f} um off the core's north edge, not under a pitch")


def check_pin_tracks(design, by_side, failures):
    """Every signal pin on a track of its layer, and neighbours on a side apart by PIN_MIN_TRACKS."""
    for side, pins in by_side.items():
        direction = "X" if side in ("north", "south") else "Y"
        off_track, crowded = [], []
        for layer in sorted({layer for _, layer, _, _ in pins}):
            tracks = design["tracks"].get((layer, direction))
            if not failures.check(tracks is not None, f"tracks: the DEF has no {layer} {direction} tracks "
                                                      f"for the {side} pins"):
                continue
            placed = sorted((x if direction == "X" else y, name) for name, pin_layer, x, y in pins
                            if pin_layer == layer)
            for position, name in placed:
                if not any(on_track(position, offset, pitch) and -1e-3 <= (position - offset) / pitch <= count - 1
                           for offset, pitch, count in tracks):
                    off_track.append(f"{name} ({position:.3f})")
            pitch = tracks[0][1]
            for (low, low_name), (high, high_name) in zip(placed, placed[1:]):
                if high - low < PIN_MIN_TRACKS * pitch - 1e-6:
                    crowded.append(f"{low_name} {high_name} ({(high - low) / pitch:.2f})")
        failures.check(not off_track, f"pins: {len(off_track)} {side} pins off the tracks of their layer, such as "
                                      f"{' '.join(off_track[:4])}")
        failures.check(not crowded, f"pins: {len(crowded)} {side} neighbours under {PIN_MIN_TRACKS} tracks apart, "
                                    f"such as {' '.join(crowded[:3])}")


def check_east_spread(pins, core, spread, failures, figures):
    """The east pins' span and gaps; with spread, they must take the whole east edge."""
    if not failures.check(len(pins) >= 2, f"pins: {len(pins)} east pins, too few to span the edge"):
        return
    along = sorted((y for _, _, _, y in pins), reverse=True)
    gaps = [upper - lower for upper, lower in zip(along, along[1:])]
    mean_gap = (along[0] - along[-1]) / len(gaps)
    north_keep, south_keep = core[3] - along[0], along[-1] - core[1]
    figures["east_pins"] = str(len(pins))
    figures["east_span_um"] = f"{along[0]:.3f} to {along[-1]:.3f}"
    figures["east_core_keep_um"] = f"north {north_keep:.3f} south {south_keep:.3f}"
    figures["east_gap_um"] = f"mean {mean_gap:.4f} min {min(gaps):.4f} max {max(gaps):.4f}"
    if not spread:
        return
    failures.check(north_keep <= EDGE_KEEP + 1, f"pins: the northmost east pin is {north_keep:.3f} um from the "
                                                f"core's north edge, over {EDGE_KEEP + 1:.1f} um")
    failures.check(south_keep <= EDGE_KEEP + 1, f"pins: the southmost east pin is {south_keep:.3f} um from the "
                                                f"core's south edge, over {EDGE_KEEP + 1:.1f} um")
    failures.check(max(gaps) <= 1.5 * mean_gap, f"pins: the widest east gap, {max(gaps):.3f} um, is over 1.5 times "
                                                f"the mean of {mean_gap:.3f} um")


def trace_chains(design, settings, failures, figures):
    """Follow each scan input through scan flops and buffers to a scan output."""
    masters = {name: master for name, master, *_ in design["components"]}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    scan_inputs = sorted((p for p in design["pins"] if re.match(r"scan_in\[\d+\]$", p)),
                         key=lambda p: int(re.search(r"\d+", p).group()))
    first_stage = settings["sync_first_stage"].replace("*", ".*")
    seen, lengths, ends, chain_members = set(), [], [], []
    for port in scan_inputs:
        net = pin_net.get(("PIN", port))
        length, last, out = 0, None, None
        chain_members.append([])
        while net is not None and out is None:
            # search through buffers and inverters for the next scan input or a scan output;
            # repair also takes clock inverters (CKINVDC) as rebuffers on a chain
            frontier, visited, next_flop = [net], {net}, None
            for _ in range(8):
                following = []
                for current in frontier:
                    for inst, pin in design["nets"].get(current, []):
                        master = masters.get(inst, "")
                        if inst == "PIN" and pin.startswith("scan_out"):
                            out = pin
                        elif pin == "SI" and master.startswith("SDF") and inst not in seen:
                            next_flop = inst
                        elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                            branch = pin_net.get((inst, "Y"))
                            if branch and branch not in visited:
                                visited.add(branch)
                                following.append(branch)
                if out or next_flop:
                    break
                frontier = following
            if out or next_flop is None:
                break
            seen.add(next_flop)
            chain_members[-1].append(next_flop)
            length += 1
            last = next_flop
            net = pin_net.get((next_flop, "QN"))
        failures.check(out is not None, f"scan: the chain from {port} reaches no scan output")
        lengths.append(length)
        ends.append(last)
    scan_flops = {name for name, master, *_ in design["components"] if master and master.startswith("SDF")}
    figures["scan_chains"] = " ".join(str(n) for n in lengths)

    # each chain on one clock: 0 to 7 on clk_core, 8 on clk_cfg
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" or (pin in ("Y", "GCLK") and re.match(r"(BUF|INV|HB|CKINV|ICG)", masters.get(inst, ""))):
                drivers.setdefault(net, (inst, pin))

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
            net = pin_net.get((inst, "CLK" if pin == "GCLK" else "A"))
        return None

    for index, members in enumerate(chain_members):
        want = "clk_core" if index < 8 else "clk_cfg"
        wrong = [flop for flop in members if clock_of(flop) != want]
        failures.check(not wrong, f"scan: chain {index} holds {len(wrong)} flops not on {want}, such as "
                                  f"{' '.join(wrong[:2])}")
    failures.check(len(lengths) == 9, f"scan: {len(lengths)} chains, not 9")
    failures.check(seen == scan_flops, f"scan: {len(scan_flops - seen)} scan flops are on no chain")
    core = lengths[:8]
    if core:
        failures.check(max(core) - min(core) <= max(2, 0.01 * max(core)),
                       f"scan: clk_core chains are not balanced ({min(core)} to {max(core)} flops)")
    for port, last in zip(scan_inputs, ends):
        failures.check(last is None or not re.fullmatch(first_stage, last.replace("\\", "")),
                       f"scan: the chain from {port} ends on the synchronizer stage {last}")
    enable_loads = len([c for c in design["nets"].get(pin_net.get(("PIN", "scan_en"), ""), []) if c[0] != "PIN"])
    failures.check(enable_loads <= 64, f"scan: scan_en drives {enable_loads} pins without a buffer tree")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--scan-def", help="DEF of the scan netlist at the floorplan, for the utilization target")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--grade", help="speed grade of the settings, in place of FLOW_GRADE")
    parser.add_argument("--outline", help="outline of the settings, in place of FLOW_OUTLINE")
    parser.add_argument("--chains", action="store_true", help="trace the stitched scan chains too")
    parser.add_argument("--banned", help="the kit update's list of banned cells, for the spare cells")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    parser.add_argument("--used-spares", type=int, help="spare cells that a revision wires in")
    parser.add_argument("--spare-reference", help="DEF of the base layout, whose spare cells a revision keeps")
    args = parser.parse_args()
    if args.used_spares is not None and not (args.spare_reference and os.path.isfile(args.spare_reference)):
        print(f"FAIL --used-spares needs the base layout's DEF as --spare-reference ({args.spare_reference})")
        return 1

    try:
        settings = read_settings(args.settings, args.grade, args.outline)
    except SettingsError as error:
        print(f"FAIL settings: {error}")
        return 1

    failures = Failures()
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        print(f"FAIL no LEF files in {args.lef_dir}")
        return 1
    master = settings["macro_master"]
    sizes, macro_pins = read_lef(lefs, master)
    if master not in sizes or not macro_pins:
        print(f"FAIL no LEF view of {master}")
        return 1
    design = read_def(args.def_file)
    scan_design = read_def(args.scan_def) if args.scan_def else None
    figures = check(design, settings, sizes, macro_pins, failures, scan_design)
    if args.chains:
        trace_chains(design, settings, failures, figures)
    if settings["spare_islands"] == "1":
        banned = set()
        if failures.check(args.banned is not None and os.path.isfile(args.banned),
                          f"spares: no list of banned cells ({args.banned})"):
            with open(args.banned) as file:
                banned = {line.split()[1] for line in file if line.strip() and not line.startswith("#")}
        revision = None
        if args.used_spares is not None:
            masters = {master for name, master, *_ in design["components"]
                       if re.match(r"spare_c\d+_r\d+[a-z]?_", name.replace("\\", ""))}
            revision = {"count": args.used_spares, "pins": read_pin_directions(lefs, masters),
                        "reference": read_spare_reference(args.spare_reference), "figures": figures}
        check_spares(design, settings, sizes, banned, failures, figures, revision)

    for key, value in figures.items():
        print(f"{key:28s} {value}")
    for item in failures.items:
        print(f"FAIL {item}")
    print("PASS" if not failures.items else f"FAIL {len(failures.items)} findings")
    return 0 if not failures.items else 1


if __name__ == "__main__":
    sys.exit(main())
