#!/usr/bin/env python3
# ==============================================================================
# scan_chain_args.py
# Scan chain list to scan-shift testbench plusargs
# ==============================================================================

"""Reads the chain list that scan stitching writes (one line a chain: index,
clock, length, first flop, last flop) and prints the plusargs of the
scan-shift testbench, +length<c> and +invert<c> for each chain.

Every stitched flop takes SI from the QN of the one before it, and an SDFH
flop in shift mode stores SI and drives its complement on QN. Each flop of a
chain therefore inverts once, and a chain of odd length delivers scan_in
inverted at scan_out."""

import argparse
import re
import sys

CORE_CHAINS = 8
CHAINS      = 9
LINE        = re.compile(r"^(\d+)\s+(clk_core|clk_cfg)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list of the stitched netlist")
    args = parser.parse_args()

    try:
        lines = [line for line in open(args.chains).read().splitlines() if line.strip()]
    except OSError as error:
        sys.exit(f"scan_chain_args: {error}")

    chains = []
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"scan_chain_args: {args.chains}:{number}: unparsed line: {line}")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index != len(chains):
            sys.exit(f"scan_chain_args: {args.chains}:{number}: chain {index} out of order")
        expected_clock = "clk_core" if index < CORE_CHAINS else "clk_cfg"
        if clock != expected_clock:
            sys.exit(f"scan_chain_args: chain {index} is on {clock}, expected {expected_clock}")
        if length < 1:
            sys.exit(f"scan_chain_args: chain {index} is empty")
        chains.append(length)

    if len(chains) != CHAINS:
        sys.exit(f"scan_chain_args: {len(chains)} chains listed, expected {CHAINS}")

    words = []
    for index, length in enumerate(chains):
        words.append(f"+length{index}={length}")
        words.append(f"+invert{index}={length % 2}")
    print(" ".join(words))


if __name__ == "__main__":
    main()
