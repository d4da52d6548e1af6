# ==============================================================================
# check_banned.py
# No cell of the kit update's banned classes in a layout
# ==============================================================================

import argparse
import sys

from def_sections import DefError, components


def read_banned(path):
    banned = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise DefError(f"{path}: unparsed line '{line.rstrip()}'")
        banned[fields[1]] = fields[0]
    if not banned:
        raise DefError(f"{path}: no banned cells listed")
    return banned


def main():
    parser = argparse.ArgumentParser(description="Count the banned cells of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--banned", required=True, help="class and cell of each banned cell")
    args = parser.parse_args()

    banned = read_banned(args.banned)
    cells = components(args.def_file)
    found = sorted((banned[master], master, name) for name, master in cells.items() if master in banned)
    by_class = {}
    for kind, _, _ in found:
        by_class[kind] = by_class.get(kind, 0) + 1
    for kind, master, name in found[:50]:
        print(f"BANNED {kind:16s} {master:28s} {name}")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(by_class.items())) or "none"
    print(f"check_banned: {len(cells)} components, {len(found)} banned ({summary})")
    return 1 if found else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError) as error:
        print(f"check_banned: {error}", file=sys.stderr)
        sys.exit(2)
