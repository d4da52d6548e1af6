#!/usr/bin/env python3
# ==============================================================================
# run_lanes.py
# Runs make targets side by side in lanes
# ==============================================================================

# Every step runs even after another fails, so that one report shows all that
# is broken, and the last line gives the count. A step whose need failed
# fails without running, because make would otherwise build that need again
# beside the lanes that read it.

import argparse
import os
import queue
import shlex
import signal
import subprocess
import sys
import threading
import time

TAIL_LINES = 40


class Step:
    def __init__(self, token, lane):
        name, _, rest = token.partition(":")
        threads, _, needs = rest.partition(":")
        self.name    = name
        self.threads = int(threads) if threads else 1
        self.needs   = needs.split(",") if needs else []
        self.lane    = lane
        self.result  = None
        self.seconds = 0
        self.started = 0.0
        self.process = None


def parse_arguments():
    parser = argparse.ArgumentParser(description="Runs make targets side by side in lanes.")
    parser.add_argument("lanes", nargs="*", metavar="LANE",
                        help="the steps of one lane, each NAME[:THREADS[:NEED,...]], apart by spaces")
    parser.add_argument("--threads", type=int, default=len(os.sched_getaffinity(0)),
                        help="most threads that the running steps may pin at once")
    parser.add_argument("--log-dir", default="build/steps")
    parser.add_argument("--built", action="append", default=[], metavar="[STEP:]FILE",
                        help="FILE is built by STEP, or before the run; every other step takes it as built")
    parser.add_argument("--steps", help="the steps that the lanes must hold, each once")
    parser.add_argument("--report", action="store_true",
                        help="print the recorded results of the steps given as lanes, and run nothing")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

def read_lanes(arguments):
    lanes = [[Step(token, number) for token in lane.split()] for number, lane in enumerate(arguments.lanes)]
    steps = {}
    faults = []
    for step in (step for lane in lanes for step in lane):
        if step.name in steps:
            faults.append(f"{step.name} is in more than one place")
        steps[step.name] = step
        if step.threads > arguments.threads:
            faults.append(f"{step.name} pins {step.threads} threads, over the {arguments.threads} of the run")
    for step in steps.values():
        faults += [f"{step.name} waits for {need}, which is no step" for need in step.needs if need not in steps]
    for built in arguments.built:
        owner = built.rpartition(":")[0]
        if owner and owner not in steps:
            faults.append(f"{built} names {owner}, which is no step")
    if arguments.steps is not None:
        expected = arguments.steps.split()
        faults += [f"{name} is in no lane" for name in expected if name not in steps]
        faults += [f"{name} is not a step of this run" for name in steps if name not in expected]
    if not faults:
        faults += find_cycle(lanes, steps)
    if faults:
        for fault in faults:
            print(f"run_lanes: {fault}", file=sys.stderr)
        sys.exit(2)
    return lanes, steps


# Steps that wait for themselves through their lanes and needs
def find_cycle(lanes, steps):
    after = {name: [] for name in steps}
    waits = {name: 0 for name in steps}
    edges = [(earlier.name, later.name) for lane in lanes for earlier, later in zip(lane, lane[1:])]
    edges += [(need, step.name) for step in steps.values() for need in step.needs]
    for earlier, later in edges:
        after[earlier].append(later)
        waits[later] += 1
    ready = [name for name, count in waits.items() if count == 0]
    while ready:
        for name in after[ready.pop()]:
            waits[name] -= 1
            if waits[name] == 0:
                ready.append(name)
    stuck = sorted(name for name, count in waits.items() if count)
    return [f"these steps wait for each other: {' '.join(stuck)}"] if stuck else []


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# make, which passes no -o to an inner make, gets it there through MAKE.
def make_command(step, built):
    taken = []
    for entry in built:
        owner, _, path = entry.rpartition(":")
        if owner != step.name:
            taken += ["-o", path]
    command = ["make", "--no-print-directory", *taken]
    if taken:
        command.append("MAKE=" + shlex.join(["make", *taken]))
    return command + [step.name]


def record(log_dir, step, reason=""):
    with open(os.path.join(log_dir, f"{step.name}.result"), "w") as stream:
        stream.write(f"{step.result} {step.seconds} {reason}".rstrip() + "\n")


def show_end(log_dir, step):
    log = os.path.join(log_dir, f"{step.name}.log")
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    print(f"=== {step.name}")
    if step.result != "passed" and len(lines) > TAIL_LINES:
        print(f"(last {TAIL_LINES} of {len(lines)} lines of {log})")
        lines = lines[-TAIL_LINES:]
    print("\n".join(lines))
    print(f"=== {step.name} {step.result} in {step.seconds} s", flush=True)


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

class Run:
    def __init__(self, arguments, lanes, steps):
        self.arguments = arguments
        self.lanes     = lanes
        self.steps     = steps
        self.next      = [0] * len(lanes)
        self.running   = {}
        self.in_use    = 0
        self.ended     = queue.Queue()
        self.start     = time.monotonic()

    def fail_unrun(self, step, needs):
        step.result = "FAILED"
        record(self.arguments.log_dir, step, f"needs {', '.join(needs)}")
        print(f"=== {step.name} FAILED: needs {', '.join(needs)}, which failed", flush=True)

    def launch(self, step):
        command = make_command(step, self.arguments.built)
        with open(os.path.join(self.arguments.log_dir, f"{step.name}.log"), "w") as log:
            log.write(shlex.join(command) + "\n")
            log.flush()
            step.process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                            process_group=0)
        step.started = time.monotonic()
        self.running[step.lane] = step
        self.in_use += step.threads
        threads = f"{step.threads} thread" + ("s" if step.threads > 1 else "")
        print(f"--- {step.name} started at {step.started - self.start:.0f} s on {threads}, "
              f"{self.in_use} of {self.arguments.threads} in use", flush=True)
        threading.Thread(target=lambda: self.ended.put((step, step.process.wait())), daemon=True).start()

    # Earlier lanes go first; a later lane's step may start while an earlier
    # one waits for threads.
    def start_ready(self):
        progress = True
        while progress:
            progress = False
            for number, lane in enumerate(self.lanes):
                if self.next[number] == len(lane) or number in self.running:
                    continue
                step = lane[self.next[number]]
                needs = [self.steps[need] for need in step.needs]
                if any(need.result is None for need in needs):
                    continue
                failed = [need.name for need in needs if need.result != "passed"]
                if not failed and self.in_use + step.threads > self.arguments.threads:
                    continue
                if failed:
                    self.fail_unrun(step, failed)
                else:
                    self.launch(step)
                self.next[number] += 1
                progress = True

    def finish_next(self):
        step, code = self.ended.get()
        del self.running[step.lane]
        self.in_use -= step.threads
        step.seconds = round(time.monotonic() - step.started)
        step.result = "passed" if code == 0 else "FAILED"
        record(self.arguments.log_dir, step)
        show_end(self.arguments.log_dir, step)

    def stop(self):
        for number, grace in ((signal.SIGTERM, 5), (signal.SIGKILL, 0)):
            for step in self.running.values():
                try:
                    os.killpg(step.process.pid, number)
                except ProcessLookupError:
                    pass
            time.sleep(grace)


def run(arguments):
    lanes, steps = read_lanes(arguments)
    os.makedirs(arguments.log_dir, exist_ok=True)
    for name in steps:
        for suffix in (".log", ".result"):
            path = os.path.join(arguments.log_dir, name + suffix)
            if os.path.exists(path):
                os.remove(path)
    print(f"run_lanes: {len(steps)} steps in {len(lanes)} lanes on at most {arguments.threads} threads, "
          f"logs in {arguments.log_dir}")
    for number, lane in enumerate(lanes, 1):
        print(f"lane {number}: " + " ".join(step.name for step in lane))
    sys.stdout.flush()

    state = Run(arguments, lanes, steps)
    try:
        state.start_ready()
        while state.running:
            state.finish_next()
            state.start_ready()
    except KeyboardInterrupt:
        stopped = " ".join(step.name for step in state.running.values())
        state.stop()
        print(f"run_lanes: interrupted, {stopped} stopped", flush=True)
        return 130

    for step in steps.values():
        if step.result is None:
            step.result = "FAILED"
            record(arguments.log_dir, step, "never started")
            print(f"=== {step.name} FAILED: never started")
    return summarize(steps.values(), f"{len(steps)} steps in {time.monotonic() - state.start:.0f} s")


def summarize(steps, heading):
    failed = [step.name for step in steps if step.result != "passed"]
    print(heading)
    if failed:
        print("failed: " + " ".join(failed))
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# A step with no record did not run, and counts as failed.
def report(arguments):
    steps = []
    for name in (token.partition(":")[0] for lane in arguments.lanes for token in lane.split()):
        step = Step(name, 0)
        try:
            with open(os.path.join(arguments.log_dir, f"{name}.result")) as stream:
                result, seconds, *reason = stream.read().split(maxsplit=2)
            step.result, step.seconds = result, int(seconds)
        except (OSError, ValueError):
            step.result, reason = "FAILED", ["did not run"]
        print(f"{step.result:<6}  {name:<28}  {step.seconds:>5} s  {' '.join(reason)}".rstrip())
        steps.append(step)
    return summarize(steps, f"{len(steps)} steps, logs in {arguments.log_dir}")


def main():
    arguments = parse_arguments()
    signal.signal(signal.SIGTERM, signal.default_int_handler)
    return report(arguments) if arguments.report else run(arguments)


if __name__ == "__main__":
    sys.exit(main())
