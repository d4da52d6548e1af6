#!/usr/bin/env python3
# ==============================================================================
# port_timing.py
# Worst setup and hold of each port group, from a whole sign-off run
# ==============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from margins_by_class import ReadError, read_table  # noqa: E402

GROUPS = (
    ("input", "issue_*", "func"),
    ("input", "alu_wb_*", "func"),
    ("input", "load_*", "func"),
    ("input", "dispatch_ready", "func"),
    ("input", "cfg_*", "func"),
    ("input", "scan_in*", "shift"),
    ("output", "issue_ready", "func"),
    ("output", "load_ready", "func"),
    ("output", "dispatch_*", "func"),
    ("output", "cfg_*", "func"),
    ("output", "scan_out*", "shift"),
)
SIDES = (("max", "SS"), ("min", "FF"))


# A row of the timing table names its endpoint and the start of the worst path
# into it: a row whose start is an input port counts for that port's group,
# and a row whose end is an output port for that port's group.
def port_of(row, direction):
    name = row["start"] if direction == "input" else row["end"]
    return None if "/" in name else name


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup at SS and hold at FF of each port group, in the func mode and for the scan "
                    "ports in the shift mode, read from sign-off's timing tables. It reads sign-off's figures "
                    "and judges none of them.",
        epilog="An endpoint whose worst path starts elsewhere is not counted for a port, so a group's figure "
               "is the worst among the endpoints that the port limits. A missing or unreadable table, or a "
               "group with no row, stops it.")
    parser.add_argument("out", type=Path, metavar="OUT",
                        help="folder of a whole sign-off run, whose OUT/timing/MODE/CORNER/sta.tsv are read")
    args = parser.parse_args()

    tables = {}
    try:
        for mode in ("func", "shift"):
            for _, corner in SIDES:
                tables[mode, corner] = read_table(args.out / "timing" / mode / corner / "sta.tsv")[0]
    except ReadError as error:
        print(f"port_timing: {error}", file=sys.stderr)
        return 1

    lines = ["%-8s %-16s %-6s %12s  %-28s %12s  %-28s" % ("ports", "group", "mode", "setup SS", "worst port",
                                                          "hold FF", "worst port")]
    for direction, pattern, mode in GROUPS:
        cells = []
        for side, corner in SIDES:
            found = [(row["slack"], port_of(row, direction)) for row in tables[mode, corner]
                     if row["side"] == side and port_of(row, direction)
                     and fnmatch.fnmatchcase(port_of(row, direction), pattern)]
            if not found:
                print(f"port_timing: no {side} row of {direction} {pattern} in {mode} {corner}", file=sys.stderr)
                return 1
            slack, port = min(found)
            cells += ["%+10.1f ps" % (slack * 1000.0), port]
        lines.append("%-8s %-16s %-6s %12s  %-28s %12s  %-28s" % (direction, pattern, mode, *cells))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
