#!/usr/bin/env python3
# ==============================================================================
# measure_run.py
# Wall time, processor time and memory of one command
# ==============================================================================

import argparse
import ctypes
import os
import shlex
import signal
import sys
import time

USAGE         = "measure_run.py --out FILE [--interval SECONDS] -- COMMAND..."
PAGE_BYTES    = os.sysconf("SC_PAGE_SIZE")
TICKS         = os.sysconf("SC_CLK_TCK")
GIB           = 1 << 30
SET_SUBREAPER = 36


def parse_arguments():
    if "--" not in sys.argv[1:]:
        sys.exit(f"usage: {USAGE}")
    split = sys.argv.index("--", 1)
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    arguments = parser.parse_args(sys.argv[1:split])
    arguments.command = sys.argv[split + 1:]
    if not arguments.command:
        parser.error("no command after --")
    return arguments


# ------------------------------------------------------------------------------
# Process tree
# ------------------------------------------------------------------------------

def read_processes():
    processes = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as stream:
                text = stream.read()
        except OSError:
            continue
        # After the name come the state and the parent; fields 14 to 17 are
        # the own and the reaped children's ticks, 22 the start and 24 the
        # resident pages.
        fields = text[text.rindex(")") + 2:].split()
        parent, start = int(fields[1]), int(fields[19])
        own, reaped = int(fields[11]) + int(fields[12]), int(fields[13]) + int(fields[14])
        processes[int(name)] = (parent, start, own, reaped, int(fields[21]) * PAGE_BYTES)
    return processes


def sample_tree(root):
    processes = read_processes()
    children = {}
    for pid, (parent, *_) in processes.items():
        children.setdefault(parent, []).append(pid)
    tree = {}
    waiting = list(children.get(root, []))
    while waiting:
        pid = waiting.pop()
        _, start, own, reaped, resident = processes[pid]
        tree[pid, start] = (own, reaped, resident)
        waiting.extend(children.get(pid, []))
    return tree


def reaped_seconds():
    times = os.times()
    return times.children_user + times.children_system


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def write_usage(path, rows):
    width = max(len(key) for key, _ in rows)
    text = "# Written by scripts/measure_run.py\n" + "".join(f"{key:<{width}}  {value}\n" for key, value in rows)
    with open(path + ".new", "w") as stream:
        stream.write(text)
    os.replace(path + ".new", path)


def main():
    arguments = parse_arguments()
    command = shlex.join(arguments.command)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)

    # Orphaned descendants are handed to this process rather than to init, so
    # that their processor time is still counted when they are reaped here.
    ctypes.CDLL(None, use_errno=True).prctl(SET_SUBREAPER, 1, 0, 0, 0)

    reaped_before = reaped_seconds()
    start = time.monotonic()
    try:
        child = os.posix_spawnp(arguments.command[0], arguments.command, os.environ)
    except OSError as error:
        write_usage(arguments.out, [("command", command), ("status", f"did not start: {error}")])
        print(f"measure_run: {command} did not start: {error}", file=sys.stderr)
        return 127

    # The command shares this process group, so an interrupt from the terminal
    # reaches it directly; a terminate or hang-up sent here is passed on.
    signal.signal(signal.SIGINT, lambda number, frame: None)
    for number in (signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, lambda number, frame: os.kill(child, number))

    # Peak cores come from each process's own ticks between two samples, which
    # never count a process twice; the total comes from the reaped times at the
    # end, which also hold what ran and ended between samples.
    status = None
    samples = 0
    peak_resident = 0
    peak_cores = 0.0
    before, before_time = {}, start
    next_sample = start + arguments.interval
    while status is None:
        while True:
            try:
                pid, wait_status = os.waitpid(-1, os.WNOHANG)
            except ChildProcessError:
                pid = 0
            if pid == 0:
                break
            if pid == child:
                status = os.waitstatus_to_exitcode(wait_status)
        now = time.monotonic()
        if now >= next_sample or status is not None:
            tree = sample_tree(os.getpid())
            samples += 1
            peak_resident = max(peak_resident, sum(resident for _, _, resident in tree.values()))
            ticks = sum(own - before.get(key, (0,))[0] for key, (own, _, _) in tree.items())
            if now - before_time >= arguments.interval / 2:
                peak_cores = max(peak_cores, ticks / TICKS / (now - before_time))
            before, before_time = tree, now
            next_sample = now + arguments.interval
        if status is None:
            time.sleep(min(0.2, max(0.0, next_sample - time.monotonic())))

    wall = time.monotonic() - start
    cpu = reaped_seconds() - reaped_before + sum(own + reaped for own, reaped, _ in before.values()) / TICKS
    mean_cores = cpu / wall if wall > 0 else 0.0
    shown = f"signal {-status}" if status < 0 else str(status)
    write_usage(arguments.out, [
        ("command",      command),
        ("status",       shown),
        ("wall_s",       f"{wall:.1f}"),
        ("cpu_s",        f"{cpu:.1f}"),
        ("mean_cores",   f"{mean_cores:.2f}"),
        ("peak_cores",   f"{peak_cores:.2f}"),
        ("peak_rss_gib", f"{peak_resident / GIB:.2f}"),
        ("interval_s",   f"{arguments.interval:g}"),
        ("samples",      str(samples)),
    ])
    print(f"measure_run: {wall:.0f} s, {cpu:.0f} processor s, {mean_cores:.2f} cores on average and "
          f"{peak_cores:.1f} at most, {peak_resident / GIB:.2f} GiB at most, in {arguments.out}", file=sys.stderr)
    if status != 0:
        print(f"measure_run: {command} ended with status {shown}", file=sys.stderr)
        return 128 - status if status < 0 else status
    return 0


if __name__ == "__main__":
    sys.exit(main())
