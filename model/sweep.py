#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sweep.py : dispatch_ipc over collectors, window and budget
# ----------------------------------------------------------------------------

import argparse
import csv
import itertools
import multiprocessing
import sys

from spree_oc_model import Config, Pipeline, MixedWorkload


def measure(point):
    collectors, window, budget, split, seed, cycles, warmup, warps = point
    config = Config(collectors, window, budget, split, warps=warps)
    pipeline = Pipeline(config, MixedWorkload(seed, warps), seed=seed)
    stats = pipeline.run(cycles, warmup)
    mean_latency = stats.latency_sum / max(1, stats.latency_count)
    return (collectors, window, budget, int(split), seed, stats.dispatch_ipc, mean_latency,
            max(stats.max_window_count), stats.grant_violations, stats.overrun_cycles)


def parse_list(text):
    values = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            values.extend(range(int(low), int(high) + 1))
        else:
            values.append(int(part))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--collectors", default="3,4,5")
    parser.add_argument("--windows", default="4,6,8,12,16")
    parser.add_argument("--budgets", default="4-16")
    parser.add_argument("--splits", default="0,1")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--warps", type=int, default=16, choices=(16, 32))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    points = [p + (args.cycles, args.warmup, args.warps) for p in itertools.product(
        parse_list(args.collectors), parse_list(args.windows), parse_list(args.budgets),
        [bool(s) for s in parse_list(args.splits)], parse_list(args.seeds))]

    with multiprocessing.Pool(min(args.jobs, 6)) as pool:
        rows = pool.map(measure, points, chunksize=4)

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["collectors", "window", "budget", "split", "seed", "dispatch_ipc",
                         "mean_latency", "max_window_count", "grant_violations",
                         "overrun_cycles"])
        for row in rows:
            writer.writerow(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
