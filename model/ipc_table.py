#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ipc_table.py : tables of dispatch_ipc from sweep results
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    rates = collections.defaultdict(dict)
    overruns = collections.defaultdict(int)
    for path in args.results:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                key = (int(row["collectors"]), int(row["split"]), int(row["window"]), int(row["budget"]))
                rates[key][int(row["seed"])] = float(row["dispatch_ipc"])
                overruns[key] += int(row.get("overrun_cycles") or 0)

    collectors = sorted({k[0] for k in rates})
    windows = sorted({k[2] for k in rates})
    budgets = sorted({k[3] for k in rates})
    for count in collectors:
        for split in (1, 0):
            print("COLLECTORS = %d, split %s (mean of seeds; `-` not run)\n" % (count, "on" if split else "off"))
            print("| W \\ B | " + " | ".join("%d" % b for b in budgets) + " |")
            print("|---|" + "---|" * len(budgets))
            for window in windows:
                cells = []
                for budget in budgets:
                    seeds = rates.get((count, split, window, budget))
                    cells.append("%.3f" % (sum(seeds.values()) / len(seeds)) if seeds else "-")
                print("| %d | " % window + " | ".join(cells) + " |")
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
