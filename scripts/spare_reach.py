#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py
# Delay of the spare gates against wire length
# ==============================================================================

import argparse
import gzip
import os
import re
import sys

# Spare gates by their Liberty group, and the wire lengths of the table, in um
GATES = [
    ("INVx2", "INVBUF"), ("BUFx2", "INVBUF"), ("NAND2x1", "SIMPLE"), ("NOR2x1", "SIMPLE"),
    ("XOR2x1", "SIMPLE"), ("AOI22x1", "AO"), ("OAI22x1", "OA"), ("AO22x1", "AO"),
]
LENGTHS = [0, 10, 20, 30, 40]
SIGNAL_LAYERS = ("M2", "M3")


def read_tables(path, cell):
    """The first cell_rise and cell_fall tables of a cell, as (slews, loads, values)."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"spare_reach: no {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    tables = {}
    for match in re.finditer(r"(cell_rise|cell_fall)\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                             r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", body, re.S):
        kind = match.group(1)
        if kind in tables:
            continue
        slews = [float(v) for v in match.group(2).split(",")]
        loads = [float(v) for v in match.group(3).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(4))]
        tables[kind] = (slews, loads, rows)
    if set(tables) != {"cell_rise", "cell_fall"}:
        sys.exit(f"spare_reach: {cell} lacks a delay table in {path}")
    return tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1] or index == len(axis) - 2:
                return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, fi = bracket(slews, slew)
    j, fj = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * fj
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * fj
    return low + (high - low) * fi


def layer_rc(path):
    """Resistance (kohm/um) and capacitance (fF/um) of the signal layers, averaged."""
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not all(layer in values for layer in SIGNAL_LAYERS):
        sys.exit(f"spare_reach: {path} lacks {' or '.join(SIGNAL_LAYERS)}")
    resistance = sum(values[layer][0] for layer in SIGNAL_LAYERS) / len(SIGNAL_LAYERS)
    capacitance = sum(values[layer][1] for layer in SIGNAL_LAYERS) / len(SIGNAL_LAYERS)
    return resistance, capacitance


def main():
    parser = argparse.ArgumentParser(description="Tabulate the spare gates' delay at SS against wire length.")
    parser.add_argument("--kit", default="build/kit", help="the kit update's folder (lib/ and setRC.tcl)")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=0.6, help="pin load at the wire's end, fF")
    args = parser.parse_args()

    resistance, capacitance = layer_rc(os.path.join(args.kit, "setRC.tcl"))
    print(f"# M2/M3 wire: {resistance * 1000:.1f} ohm/um, {capacitance:.4f} fF/um; input slew {args.slew:g} ps, "
          f"load {args.load:g} fF")
    print(f"{'gate':10s}" + "".join(f"{length:>8d}um" for length in LENGTHS) + "   ps/um")
    for gate, group in GATES:
        names = [n for n in os.listdir(os.path.join(args.kit, "lib")) if n.startswith(f"asap7sc7p5t_{group}_LVT_SS")]
        if len(names) != 1:
            sys.exit(f"spare_reach: no single {group} LVT SS library in {args.kit}/lib")
        tables = read_tables(os.path.join(args.kit, "lib", names[0]), f"{gate}_ASAP7_75t_L")
        delays = []
        for length in LENGTHS:
            wire_c = capacitance * length
            wire = 0.5 * resistance * wire_c * length + resistance * length * args.load
            delays.append(max(lookup(t, args.slew, args.load + wire_c) for t in tables.values()) + wire)
        slope = (delays[2] - delays[0]) / (LENGTHS[2] - LENGTHS[0])
        print(f"{gate:10s}" + "".join(f"{delay:10.1f}" for delay in delays) + f"{slope:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
