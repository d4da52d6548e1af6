#!/usr/bin/env python3
# ==============================================================================
# margins_by_class.py
# Worst setup and hold endpoint of each path class
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIDES = (("max", "setup"), ("min", "hold"))
# Register file macros of every level (64x256 pairs, or one 256x256 a bank)
MACRO_PREFIX = "fakeram7_"

# Two timer sessions of one thread each.
SESSIONS = 2

# An own re-timing that misses sign-off's slack by more than this, in ns, is
# taken to show another path.
RETIMED_TOLERANCE = 0.0005

CLASSES = (
    ("internal", "register to register"),
    ("input", "input port to register"),
    ("output", "register to output port"),
    ("macro_read", "macro read"),
    ("macro_write", "macro write"),
    ("gate_enable", "clock-gate enable"),
    ("crossing", "register port crossing"),
    ("other", "other"),
)

ROLES = {
    "max": ("setup", "output setup", "recovery", "clock gating setup"),
    "min": ("hold", "output hold", "removal", "clock gating hold"),
}

# Record kinds of the timing table that are passed over.
OTHER_RECORDS = {
    "call", "cell", "cell_arc", "loaded", "unannotated", "worst", "clock", "sink", "register", "nearest",
    "reference", "width", "port", "macro_pin", "pad", "diode", "derived", "origin", "no_view", "warning",
    "included", "pin_latency",
}

# Warnings that a path report may hold between paths. At 1.066 ns the core
# clock and the 10 ns register-port clock have no common period; every path
# between them is bounded by its max_delay exception, so the warning leaves no
# path untimed. Any other line between paths stops the script.
KNOWN_WARNINGS = (
    "[WARNING STA-1010] No common period was found between clocks clk_core and clk_cfg.",
    "[WARNING STA-1010] No common period was found between clocks clk_cfg and clk_core.",
)

CHECK_LINES = ("library setup time", "library hold time", "output external delay", "max_delay", "min_delay")


class ReadError(Exception):
    pass


def fail(message):
    print("margins_by_class: %s" % message, file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file():
        raise ReadError("missing %s" % path)
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.masters = {}
        self.ports = {}
        self.net_of = {}
        self.nets = {}
        self.clock_of = {}
        self.read(path)

    def read(self, path):
        section = None
        net = None
        connecting = False
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        with open(need(path)) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue

                if section == "COMPONENTS":
                    if words[0] == "-":
                        self.masters[unescape(words[1])] = words[2]
                    elif words[0] != "+":
                        raise ReadError("%s:%d: unread component line" % (path, number))

                elif section == "PINS":
                    if words[0] == "-":
                        if "DIRECTION" not in words:
                            raise ReadError("%s:%d: pin without direction" % (path, number))
                        self.ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]

                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                        self.nets[net] = []
                        connecting = True
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                    if connecting:
                        head = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                        for instance, pin in connection.findall(head[0]):
                            key = (unescape(instance), unescape(pin))
                            self.nets[net].append(key)
                            self.net_of[key] = net
                        if len(head) > 1:
                            connecting = False
        if not self.masters or not self.nets:
            raise ReadError("%s: no components or nets read" % path)

    def kind(self, name):
        """register, gate, macro, port or cell, for a pin or port name."""
        instance = instance_of(name)
        if instance is None:
            if name not in self.ports:
                raise ReadError("%s is neither a pin nor a port of the layout" % name)
            return "port"
        if instance not in self.masters:
            raise ReadError("no instance %s in the layout" % instance)
        master = self.masters[instance]
        if master.startswith(MACRO_PREFIX):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            return "register"
        return "cell"

    def clock(self, instance):
        """Clock port that reaches an instance's clock pin through the tree."""
        if instance in self.clock_of:
            return self.clock_of[instance]
        pin = "clk" if self.masters[instance].startswith(MACRO_PREFIX) else "CLK"
        at = (instance, pin)
        for _ in range(100):
            net = self.net_of.get(at)
            if net is None:
                raise ReadError("clock pin %s/%s is not connected" % at)
            drivers = [(cell, name) for cell, name in self.nets[net]
                       if (cell == "PIN" and self.ports.get(name) == "INPUT")
                       or (name == "Y" and re.match(r"(BUF|INV|HB)", self.masters.get(cell, "")))
                       or (name == "GCLK" and self.masters.get(cell, "").startswith("ICG"))]
            if len(drivers) != 1:
                raise ReadError("cannot trace the clock of %s through net %s" % (instance, net))
            cell, name = drivers[0]
            if cell == "PIN":
                self.clock_of[instance] = name
                return name
            at = (cell, "A" if name == "Y" else "CLK")
        raise ReadError("clock of %s does not end at a port" % instance)


# ------------------------------------------------------------------------------
# Sign-off timing table
# ------------------------------------------------------------------------------

def read_table(path):
    """Slack rows and port clocks from one mode and corner."""
    rows = []
    port_clocks = {}
    ended = False
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, number)
            if ended:
                raise ReadError("%s: line after the end record" % where)
            kind = fields[0]

            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ROLES or fields[2] not in ROLES[fields[1]] \
                        or fields[3] not in ("0", "1") or not fields[5] or not fields[6]:
                    raise ReadError("%s: unparsed slack row" % where)
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReadError("%s: slack is not a number" % where)
                rows.append({"side": fields[1], "slack": slack, "end": fields[5], "start": fields[6]})

            elif kind == "sdc":
                if len(fields) < 3:
                    raise ReadError("%s: unparsed constraint row" % where)
                if fields[1] in ("set_input_delay", "set_output_delay"):
                    if "-clock" not in fields or not fields[-1].startswith("ports:"):
                        raise ReadError("%s: unparsed port delay" % where)
                    clock = fields[fields.index("-clock") + 1]
                    if not clock.startswith("clocks:"):
                        raise ReadError("%s: unparsed port delay clock" % where)
                    port_clocks[fields[-1][len("ports:"):]] = clock[len("clocks:"):]

            elif kind == "end":
                ended = True
            elif kind not in OTHER_RECORDS:
                raise ReadError("%s: unknown record %r" % (where, kind))
    if not ended:
        raise ReadError("%s: no end record, the table is cut short" % path)
    if not rows:
        raise ReadError("%s: no slack rows" % path)
    return rows, port_clocks


# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

HEADER = "Fanout       Cap      Slew     Delay      Time   Description"
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
PIN_TEXT = re.compile(r"(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")
STEP_LINES = CHECK_LINES + (
    "clock source latency", "clock uncertainty", "clock reconvergence pessimism", "input external delay",
    "library recovery time", "library removal time", "clock gating setup time", "clock gating hold time",
)


def parse_line(text, where):
    words = text.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    numbers = [float(word) for word in words[:count]]
    edge = words[count] if count < len(words) and words[count] in ("^", "v") else None
    description = " ".join(words[count + (edge is not None):])
    match = PIN_TEXT.match(description)
    if count in (3, 5) and edge and match:
        pin = match.group(1)
    elif count == 2 and (description in STEP_LINES or CLOCK_EDGE.match(description)):
        pin = None
    else:
        raise ReadError("%s: unparsed path line" % where)
    return {"text": text.rstrip(), "time": numbers[-1], "delay": numbers[-2], "description": description, "pin": pin}


def read_paths(path):
    """Every path of a full_clock_expanded report."""
    paths = []
    current = None
    state = "between"
    with open(need(path)) as file:
        lines = file.read().split("\n")
    for number, text in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        stripped = text.strip()

        if text.startswith("Startpoint: "):
            if state != "between":
                raise ReadError("%s: path begins inside another" % where)
            current = {"start": text.split()[1], "start_note": "", "end": None, "end_note": "",
                       "group": None, "type": None, "arrival": [], "required": [], "slack": None}
            state = "start"
        elif state == "between":
            if stripped == "No paths found.":
                raise ReadError("%s: no path found" % where)
            if stripped in KNOWN_WARNINGS:
                continue
            if stripped:
                raise ReadError("%s: unparsed line between paths" % where)
        elif state in ("start", "end") and stripped.startswith("("):
            current[state + "_note"] = stripped
        elif text.startswith("Endpoint: "):
            current["end"] = text.split()[1]
            current["end_note"] = " ".join(text.split()[2:])
            state = "end"
        elif text.startswith("Path Group: "):
            current["group"] = text[len("Path Group: "):]
        elif text.startswith("Path Type: "):
            current["type"] = text[len("Path Type: "):]
            if current["type"] not in ("max", "min"):
                raise ReadError("%s: unknown path type" % where)
            state = "head"
        elif state == "head":
            if stripped and stripped != HEADER and set(stripped) != {"-"}:
                raise ReadError("%s: unparsed path header" % where)
            if set(stripped) == {"-"}:
                state = "arrival"
        elif state in ("arrival", "required"):
            if not stripped:
                continue
            if stripped.endswith("data arrival time") and state == "arrival":
                state = "required"
            elif stripped.endswith("data required time") and state == "required":
                state = "summary"
            else:
                current[state].append(parse_line(text, where))
        elif state == "summary":
            match = re.match(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", stripped)
            if match:
                current["slack"] = float(match.group(1))
                paths.append(current)
                current = None
                state = "between"
            elif stripped and set(stripped) != {"-"} and not re.match(r"-?\d+\.\d+\s+data (required|arrival) time$",
                                                                      stripped):
                raise ReadError("%s: unparsed path summary" % where)
        else:
            raise ReadError("%s: unparsed line" % where)
    if state != "between":
        raise ReadError("%s: last path is cut short" % path)
    if not paths:
        raise ReadError("%s: no paths" % path)
    for found in paths:
        if not any(line["pin"] for line in found["arrival"]):
            raise ReadError("%s: a path to %s has no pins" % (path, found["end"]))
        found["end_pin"] = [line["pin"] for line in found["arrival"] if line["pin"]][-1]
    return paths


def few_lines(found, row):
    """Launch, the two largest steps, the endpoint, the capture clock and the check."""
    arrival = found["arrival"]
    start = row["start"]
    start_instance = instance_of(start)
    first = None
    for index, line in enumerate(arrival):
        if line["description"] == "input external delay" or line["pin"] == start \
                or (start_instance and line["pin"] and instance_of(line["pin"]) == start_instance):
            first = index
            break
    if first is None:
        raise ReadError("the path to %s does not show its startpoint %s" % (row["end"], start))
    last = max(index for index, line in enumerate(arrival) if line["pin"])
    steps = sorted(range(first + 1, last), key=lambda index: -arrival[index]["delay"])[:2]
    picked = [arrival[index]["text"] for index in sorted({first, last, *steps})]

    end_instance = instance_of(row["end"])
    for line in found["required"]:
        if end_instance and line["pin"] and instance_of(line["pin"]) == end_instance:
            picked.append(line["text"])
        elif line["description"] in CHECK_LINES:
            picked.append(line["text"])
    return picked


def same_start(found, row):
    start_instance = instance_of(row["start"])
    return found["start"] in (row["start"], start_instance)


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def classify(row, layout, port_clocks):
    start, end = row["start"], row["end"]
    start_kind, end_kind = layout.kind(start), layout.kind(end)

    def clock(name, kind):
        if kind == "port":
            return port_clocks.get(name)
        if kind in ("register", "macro", "gate"):
            return layout.clock(instance_of(name))
        return None

    # A path between the two clocks is a crossing whatever it ends at, and a
    # macro at either end outranks a clock gate or a port.
    start_clock, end_clock = clock(start, start_kind), clock(end, end_kind)
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    if start_kind == "macro":
        return "macro_read"
    if end_kind == "macro":
        return "macro_write"
    if end_kind == "gate":
        return "gate_enable"
    if start_kind == "port" and end_kind == "register":
        return "input"
    if start_kind == "register" and end_kind == "port":
        return "output"
    if start_kind == "register" and end_kind == "register":
        return "internal"
    return "other"


def worst_by_class(rows, layout, port_clocks):
    worst = {}
    counts = {}
    for row in rows:
        key = (row["side"], classify(row, layout, port_clocks))
        counts[key] = counts.get(key, 0) + 1
        if key not in worst or row["slack"] < worst[key]["slack"]:
            worst[key] = row
    return worst, counts


# ------------------------------------------------------------------------------
# Re-timing
# ------------------------------------------------------------------------------

def retime_script(out, mode, corner, wanted, folder):
    """Tcl for the timer that reports one worst path for each wanted selection."""
    timing = out / "timing" / mode / corner
    lines = [
        "source flow/settings.tcl",
        "suppress_message STA 1212",
        "read_lef $tech_lef",
        "foreach lef $cell_lefs { read_lef $lef }",
        "read_lef $macro_lef",
        "",
        "# The libraries that sign-off read for this mode and corner, its own",
        "# copies among them, as its timing script lists them",
    ] + ["read_liberty {%s}" % lib for lib in signoff_libraries(timing / "sta.tcl")] + [
        "",
        "read_def {%s}" % need(out / "layout" / "final.def"),
        "",
        "# The written constraints hold times in ns.",
        "set_cmd_units -time ns -capacitance fF",
        "read_sdc {%s}" % need(timing / "effective.sdc"),
        "set_operating_conditions -analysis_type on_chip_variation",
        "set sta_recovery_removal_checks_enabled 1",
        "set sta_gated_clock_checks_enabled 1",
        "read_spef {%s}" % need(out / "parasitics" / ("%s.spef" % corner)),
        "",
    ]
    for index, (side, selection) in enumerate(wanted):
        lines.append("report_checks -path_delay %s %s -format full_clock_expanded -fields {slew cap fanout} "
                     "-digits 4 > {%s}" % (side, selection, folder / ("path%d.rpt" % index)))
    lines.append("puts retimed")
    return "\n".join(lines) + "\n"


def signoff_libraries(script):
    """Liberty files of sign-off's timing script, in its order."""
    text = need(script).read_text()
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]$", text, re.M)
    if not match:
        raise ReadError("%s: no library list" % script)
    libs = re.findall(r'"([^"]+)"', match.group(1))
    for lib in libs:
        need(Path(lib))
    return libs


def to_endpoint(end):
    kind = "get_ports" if instance_of(end) is None else "get_pins"
    return "-to [%s {%s}]" % (kind, end)


def retime(timer, out, mode, corner, wanted, build):
    folder = (build / ("%s_%s" % (mode, corner))).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("path*.rpt"):
        old.unlink()
    script = folder / "retime.tcl"
    script.write_text(retime_script(out.resolve(), mode, corner, wanted, folder))
    log = folder / "retime.log"
    with open(log, "w") as file:
        result = subprocess.run(timer + [str(script)], stdout=file, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or not re.search(r"^retimed$", text, re.M) or re.search(r"^\[ERROR", text, re.M):
        raise ReadError("re-timing of %s %s failed, see %s" % (mode, corner, log))
    paths = []
    for index, (side, selection) in enumerate(wanted):
        found = read_paths(folder / ("path%d.rpt" % index))
        if len(found) != 1 or found[0]["type"] != side:
            raise ReadError("re-timing of %s %s gave no single %s path for %s" % (mode, corner, side, selection))
        paths.append(found[0])
    return paths


def start_pin(found):
    """Last pin of the startpoint's instance, as sign-off names startpoints."""
    pins = [line["pin"] for line in found["arrival"]
            if line["pin"] and (line["pin"] == found["start"] or instance_of(line["pin"]) == found["start"])]
    if not pins:
        raise ReadError("the path to %s does not show its startpoint" % found["end_pin"])
    return pins[-1]


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def ps(value):
    return "%+.1f" % (value * 1000.0)


def figure(entry):
    if not entry:
        return "-"
    text = ps(entry["row"]["slack"])
    return "(%s)" % text if entry["whole_class"] else text


def write_results(out, results, build):
    lines = ["Margins by class, from the sign-off run in %s" % out,
             "Slack in ps of the worst endpoint whose worst path falls in each class. A figure in",
             "parentheses is an own re-timing of the whole class, which no sign-off row falls in,",
             "and a dash marks a class without endpoints (the crossing's hold is not checked).",
             ""]
    for mode in MODES:
        lines.append("%-24s %-33s %s" % (mode, "setup SS / TT / FF", "hold SS / TT / FF"))
        for key, label in CLASSES:
            cells = [" / ".join("%9s" % figure(results[mode, corner].get((side, key))) for corner in CORNERS)
                     for side, _ in SIDES]
            if key == "other" and not any(results[mode, corner].get((side, key))
                                          for corner in CORNERS for side, _ in SIDES):
                continue
            lines.append("%-24s %-33s %s" % (label, cells[0], cells[1]))
        lines.append("")

    table = ["mode\tcorner\tcheck\tclass\tendpoints\tslack_ps\tendpoint\tstartpoint\tlines\tretimed_slack_ps"]
    for mode in MODES:
        for corner in CORNERS:
            for side, check in SIDES:
                for key, label in CLASSES:
                    entry = results[mode, corner].get((side, key))
                    if not entry:
                        continue
                    row = entry["row"]
                    retimed = "" if entry["retimed"] is None else ps(entry["retimed"])
                    if entry["whole_class"]:
                        source = "class re-timed"
                        note = "no endpoint's worst path is of this class; the class re-timed"
                    elif entry["retimed"] is None:
                        source = "sign-off report"
                        note = "%d endpoints; lines from the sign-off report" % entry["count"]
                    else:
                        source = "endpoint re-timed"
                        note = "%d endpoints; lines re-timed at %s ps" % (entry["count"], retimed)
                    lines.append("%s %s %s, %s: %s ps at %s from %s (%s)" % (
                        mode, corner, check, label, ps(row["slack"]), row["end"], row["start"], note))
                    lines.extend("    " + text for text in entry["lines"])
                    lines.append("")
                    table.append("\t".join([mode, corner, check, label, str(entry["count"]), ps(row["slack"]),
                                            row["end"], row["start"], source, retimed]))
    (build / "margins.txt").write_text("\n".join(lines))
    (build / "margins.tsv").write_text("\n".join(table) + "\n")
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="out folder of a whole sign-off run")
    parser.add_argument("--build", type=Path, default=Path("build/margins"))
    parser.add_argument("--timer", required=True,
                        help="command line of the timer, which takes a Tcl script as its last word "
                             "(tools/checks.mk gives it)")
    args = parser.parse_args()
    timer = shlex.split(args.timer)
    if not timer:
        fail("--timer is empty")
    if not (Path("flow") / "settings.tcl").is_file():
        fail("run from the repository root")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    args.build.mkdir(parents=True, exist_ok=True)

    try:
        for mode in MODES:
            for corner in CORNERS:
                timing = args.out / "timing" / mode / corner
                for name in ("sta.tsv", "setup.rpt", "hold.rpt", "effective.sdc"):
                    need(timing / name)
                need(args.out / "parasitics" / ("%s.spef" % corner))
        layout = Layout(args.out / "layout" / "final.def")
        macros = sorted(name for name, master in layout.masters.items() if master.startswith(MACRO_PREFIX))

        # sign-off rows and reported paths
        results = {}
        wanted = {}
        port_clocks_of = {}
        for mode in MODES:
            for corner in CORNERS:
                timing = args.out / "timing" / mode / corner
                rows, port_clocks = read_table(timing / "sta.tsv")
                port_clocks_of[mode, corner] = port_clocks
                reported = read_paths(timing / "setup.rpt") + read_paths(timing / "hold.rpt")
                worst, counts = worst_by_class(rows, layout, port_clocks)
                entries = {}
                for key, row in worst.items():
                    entry = {"row": row, "count": counts[key], "retimed": None, "lines": None, "whole_class": False}
                    for found in reported:
                        if found["type"] == row["side"] and found["end_pin"] == row["end"] \
                                and same_start(found, row) and abs(found["slack"] - row["slack"]) < 6e-5:
                            entry["lines"] = few_lines(found, row)
                            break
                    else:
                        wanted.setdefault((mode, corner), []).append((key, to_endpoint(row["end"])))
                    entries[key] = entry

                # A read path that is no endpoint's worst is timed from the macros.
                for side, _ in SIDES:
                    if (side, "macro_read") not in entries:
                        selection = "-from [get_cells {%s}]" % " ".join(macros)
                        wanted.setdefault((mode, corner), []).append(((side, "macro_read"), selection))
                results[mode, corner] = entries

        # own re-timing
        def run(job):
            mode, corner = job
            keys = [key for key, _ in wanted[job]]
            selections = [(key[0], selection) for key, selection in wanted[job]]
            paths = retime(timer, args.out, mode, corner, selections, args.build)
            for key, found in zip(keys, paths):
                entry = results[job].get(key)
                if entry is None:
                    row = {"side": key[0], "slack": found["slack"], "end": found["end_pin"], "start": start_pin(found)}
                    if classify(row, layout, port_clocks_of[job]) != key[1]:
                        raise ReadError("re-timed %s path of %s %s is of another class" % (key[1], mode, corner))
                    entry = results[job][key] = {"row": row, "count": 0, "whole_class": True}
                row = entry["row"]
                if found["end_pin"] != row["end"] or not same_start(found, row):
                    raise ReadError("re-timing of %s %s gives the path to %s from %s, sign-off from %s"
                                    % (mode, corner, row["end"], found["start"], row["start"]))
                if abs(found["slack"] - row["slack"]) > RETIMED_TOLERANCE:
                    raise ReadError("re-timing of %s %s gives %s ps at %s, sign-off %s ps"
                                    % (mode, corner, ps(found["slack"]), row["end"], ps(row["slack"])))
                entry["retimed"] = found["slack"]
                entry["lines"] = few_lines(found, row)

        with ThreadPoolExecutor(SESSIONS) as pool:
            for _ in pool.map(run, sorted(wanted)):
                pass

        print("\n".join(write_results(args.out, results, args.build)))
    except ReadError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
