#!/usr/bin/env python3
# ==============================================================================
# splice.py
# Routed changed nets spliced into the patched DEF
# ==============================================================================

import argparse
import re
import sys


def net_entries(path):
    """Each net of the NETS section: name to (first line index, lines)."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if name is not None:
                raise SystemExit(f"FAIL {path}: net {name} has no closing ';'")
            inside = False
            continue
        if not inside:
            continue
        if name is None:
            match = re.match(r"^    - (\S+)", line)
            if not match:
                raise SystemExit(f"FAIL {path}:{index + 1}: unparsed line in NETS: {line.rstrip()}")
            name, start, body = match.group(1), index, []
        body.append(line)
        if line.rstrip().endswith(";"):
            entries[name] = (start, body)
            name = None
    return lines, entries


def connections(body):
    """The pins of a net entry, in the order written."""
    text = " ".join(line.strip() for line in body)
    head = text.split(" + ", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def main():
    parser = argparse.ArgumentParser(description="Replace the changed nets of a DEF with their routed entries.")
    parser.add_argument("patched", help="DEF with the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch session that routed them")
    parser.add_argument("nets", help="file with one changed net a line")
    parser.add_argument("-o", "--output", required=True, help="spliced DEF")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    patched_lines, patched = net_entries(args.patched)
    _, routed = net_entries(args.routed)

    replacements = {}
    for name in changed:
        if name not in patched or name not in routed:
            raise SystemExit(f"FAIL net {name} is missing from {'the patched' if name not in patched else 'the routed'} DEF")
        old_start, old_body = patched[name]
        new_start, new_body = routed[name]
        if "ROUTED" in "".join(old_body):
            raise SystemExit(f"FAIL net {name} is already routed in the patched DEF")
        if "ROUTED" not in "".join(new_body):
            raise SystemExit(f"FAIL net {name} has no wiring in the routed DEF")
        if sorted(connections(old_body)) != sorted(connections(new_body)):
            raise SystemExit(f"FAIL net {name} joins other pins in the routed DEF")
        replacements[old_start] = (len(old_body), new_body)

    output = []
    index = 0
    while index < len(patched_lines):
        if index in replacements:
            length, body = replacements[index]
            output.extend(body)
            index += length
        else:
            output.append(patched_lines[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replacements)} nets spliced into {args.output}")


if __name__ == "__main__":
    sys.exit(main())
