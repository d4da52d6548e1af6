#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# Share of SLVT cells in a placed or routed layout
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_sections import DefError, components  # noqa: E402

SLVT_SUFFIX = "_ASAP7_75t_SL"

# LEF classes that are not core cells, left out as in the flow's own report
LEFT_OUT = ("BLOCK", "CORE WELLTAP", "ENDCAP", "CORE SPACER", "PAD", "COVER")


def lef_classes(paths):
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            found = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            if not found:
                raise DefError(f"{path}: macro {match.group(1)} has no CLASS")
            classes[match.group(1)] = " ".join(found.group(1).split())
    if not classes:
        raise DefError("no MACRO in the LEF files")
    return classes


def main():
    parser = argparse.ArgumentParser(
        description="Count the SLVT cells of a layout and fail above the specification's share.",
        epilog="The cells are the components whose master is a core cell of the LEF files: macros (CLASS "
               "BLOCK), pads, covers, taps and end caps (CLASS CORE WELLTAP, ENDCAP) and fill and decap "
               "(CLASS CORE SPACER) are left out, as in the flow's own report. A cell is SLVT when its "
               "master's name ends in %s. The count prints the most used SLVT masters with their numbers. "
               "A component whose master is in no LEF fails the check, as does a DEF or LEF that can't "
               "be read." % SLVT_SUFFIX)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the masters' classes; give it once for each LEF")
    parser.add_argument("--max", type=float, default=35.0,
                        help="largest share of SLVT cells, in percent (default: %(default)g)")
    args = parser.parse_args()

    try:
        classes = lef_classes(args.lef)
        placed = components(args.def_file)
    except (OSError, DefError) as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        return 2

    cells = 0
    slvt = {}
    unknown = sorted({master for master in placed.values() if master not in classes})
    if unknown:
        print(f"slvt_share: {len(unknown)} masters are in no LEF, such as {', '.join(unknown[:5])}", file=sys.stderr)
        return 2
    for master in placed.values():
        if classes[master].startswith(LEFT_OUT):
            continue
        cells += 1
        if master.endswith(SLVT_SUFFIX):
            slvt[master] = slvt.get(master, 0) + 1
    if cells == 0:
        print(f"slvt_share: {args.def_file} has no core cell", file=sys.stderr)
        return 2

    count = sum(slvt.values())
    share = 100.0 * count / cells
    for master, number in sorted(slvt.items(), key=lambda item: (-item[1], item[0]))[:12]:
        print(f"  {number:6d}  {master}")
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} slvt_share: {count} of {cells} cells are SLVT, {share:.2f}% (at most {args.max:g}%) "
          f"in {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
