# ==============================================================================
# check_grid.py
# Power grid of a layout against its frozen start
# ==============================================================================

import argparse
import sys
from collections import Counter

from def_sections import DefError, special_wiring


def main():
    parser = argparse.ArgumentParser(description="Compare the special nets of two DEFs.")
    parser.add_argument("start_def")
    parser.add_argument("def_file")
    args = parser.parse_args()

    start = special_wiring(args.start_def)
    final = special_wiring(args.def_file)
    if not start:
        raise DefError(f"{args.start_def}: no special nets")
    faults = 0
    for net in sorted(set(start) | set(final)):
        before, after = Counter(start.get(net, [])), Counter(final.get(net, []))
        missing, added = before - after, after - before
        for piece in list(missing.elements())[:10]:
            print(f"MISSING {net}: {piece}")
        for piece in list(added.elements())[:10]:
            print(f"ADDED   {net}: {piece}")
        print(f"check_grid: {net}: {sum(before.values())} wires and vias at the start, "
              f"{sum(missing.values())} missing, {sum(added.values())} added")
        faults += sum(missing.values()) + sum(added.values())
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError) as error:
        print(f"check_grid: {error}", file=sys.stderr)
        sys.exit(2)
