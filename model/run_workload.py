#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_workload.py : mixed and uncontended runs of the pipeline model
# ----------------------------------------------------------------------------

import argparse
import sys
import time

from spree_oc_model import Config, Pipeline, MixedWorkload, SparseWorkload
from spree_oc_model.pipeline import W_RESET, B_RESET


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--collectors", type=int, default=5)
    parser.add_argument("--window", type=int, default=W_RESET)
    parser.add_argument("--budget", type=int, default=B_RESET)
    parser.add_argument("--split", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--warps", type=int, default=16, choices=(16, 32))
    args = parser.parse_args()

    config = Config(args.collectors, args.window, args.budget, bool(args.split), warps=args.warps)

    start = time.time()
    pipeline = Pipeline(config, MixedWorkload(args.seed, args.warps), seed=args.seed)
    stats = pipeline.run(args.cycles, args.warmup)
    print("FIGURE dispatch_ipc %.4f" % stats.dispatch_ipc)
    print("mean latency %.2f, bc stall cycles %d, split grants %d, bypasses %d, max window count %s, %.1f s"
          % (stats.latency_sum / max(1, stats.latency_count), stats.bc_stall_cycles,
             stats.split_grants, stats.bypasses, stats.max_window_count, time.time() - start))

    pipeline = Pipeline(config, SparseWorkload(args.seed, warps=args.warps), seed=args.seed)
    stats = pipeline.run(4000)
    print("FIGURE uncontended_latency_cycles %d" % stats.max_latency)
    return 0


if __name__ == "__main__":
    sys.exit(main())
