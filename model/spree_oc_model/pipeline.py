# ----------------------------------------------------------------------------
# pipeline.py : cycle-level model of the Spree-OC pipeline
# ----------------------------------------------------------------------------

import heapq
import random
from collections import deque

from .workload import FULL_MASK, WARPS, register_bank

RING = 32

# Reset values of the WINDOW and BUDGET registers
W_RESET = 13
B_RESET = 7

# Offsets of the ALU write reservations, counted from the BC cycle
ALU_WRITE_OFFSET = 11
MERGE_WRITE_OFFSET = 13
ALU_RETURN_DELAY = 4

LANE_BITS = []
for _mask in range(256):
    _bits = 0
    for _lane in range(8):
        if _mask >> _lane & 1:
            _bits |= 0xFFFFFFFF << (32 * _lane)
    LANE_BITS.append(_bits)
ALL_BITS = LANE_BITS[FULL_MASK]


def merge(old, new, mask):
    bits = LANE_BITS[mask]
    return (old & ~bits & ALL_BITS) | (new & bits)


class ModelError(Exception):
    pass


# ============================================================================
# Configuration and state records
# ============================================================================

class Config:

    def __init__(self, collectors=5, window=W_RESET, budget=B_RESET, split=True, credits=4, warps=WARPS):
        if not 3 <= collectors <= 5:
            raise ValueError("collectors must be 3..5")
        if warps not in (16, 32):
            raise ValueError("warps must be 16 or 32")
        if not 1 <= window <= 16:
            raise ValueError("window must be 1..16")
        budgets = [budget] * 4 if isinstance(budget, int) else list(budget)
        if len(budgets) != 4 or not all(1 <= b <= 31 for b in budgets):
            raise ValueError("budgets must be four values in 1..31")
        self.collectors = collectors
        self.window = window
        self.budgets = budgets
        self.split = split
        self.credits = credits
        self.warps = warps

    def __repr__(self):
        return "Config(collectors=%d, window=%d, budgets=%s, split=%s, warps=%d)" % (
            self.collectors, self.window, self.budgets, self.split, self.warps)


class Write:
    __slots__ = ("reg", "mask", "data", "older", "since", "busy", "old_data", "origin")

    def __init__(self, reg, mask, data, older, origin):
        self.reg = reg
        self.mask = mask
        self.data = data
        self.older = older
        self.since = 0
        self.busy = False
        self.old_data = 0
        self.origin = origin


class Collector:
    __slots__ = ("index", "inst", "age", "waiting", "values")

    def __init__(self, index, inst, age):
        self.index = index
        self.inst = inst
        self.age = age
        self.waiting = {}
        self.values = [0, 0, 0]


class IssueEntry:
    __slots__ = ("inst", "collector", "remainder")

    def __init__(self, inst):
        self.inst = inst
        self.collector = None
        self.remainder = None


class Stats:

    def __init__(self):
        self.cycles = 0
        self.dispatches = 0
        self.max_latency = 0
        self.latency_sum = 0
        self.latency_count = 0
        self.bc_stall_cycles = 0
        self.split_grants = 0
        self.bypasses = 0
        self.max_window_count = [0, 0, 0, 0]
        self.max_queue = [0, 0, 0, 0]
        self.grant_violations = 0
        self.overrun_cycles = 0

    @property
    def dispatch_ipc(self):
        return self.dispatches / self.cycles if self.cycles else 0.0


# ============================================================================
# Pipeline
# ============================================================================

class Pipeline:

    def __init__(self, config, scheduler, seed=1, trace=False):
        if scheduler.warps > config.warps:
            raise ValueError("the scheduler draws %d warps, the block holds %d" % (scheduler.warps, config.warps))
        self.config = config
        self.scheduler = scheduler
        self.data_rng = random.Random(seed * 7919 + 17)
        self.cycle = 0
        self.stats = Stats()
        self.measuring = True
        self.trace = [] if trace else None

        # scoreboard
        self.reads_pending = [0, 0, 0, 0]
        self.timeline = [[0] * RING for _ in range(4)]
        self.credits = [config.credits] * 4

        # buffers
        self.issue_buffer = deque()
        self.issue_ready = True
        self.load_buffer = deque()
        self.load_ready = True
        self.alu_bus = None

        # collectors and dispatch
        self.collectors = [None] * config.collectors
        self.next_age = 0
        self.skid = deque()

        # banks
        self.storage = {}
        self.write_queue = [deque() for _ in range(4)]
        self.bank_reads = [[] for _ in range(4)]
        self.rmw = [None, None, None, None]
        self.pending_writes = {}
        self.fills = {}

        # lane side
        self.alu_returns = {}
        self.load_returns = []
        self.load_sequence = 0

    # ------------------------------------------------------------------------
    # Scoreboard counts
    # ------------------------------------------------------------------------

    def window_reservations(self, bank, now):
        line = self.timeline[bank]
        return sum(line[(now + k) % RING] for k in range(1, self.config.window + 1))

    def window_count(self, bank, now):
        return min(self.reads_pending[bank], self.config.window) + self.window_reservations(bank, now)

    def passes(self, bank, demand, counts):
        count = counts[bank]
        return count == 0 or count + demand <= self.config.budgets[bank]

    # ------------------------------------------------------------------------
    # Bank arbiter decision, from registered state
    # ------------------------------------------------------------------------

    def arbitrate(self, bank, now):
        rmw = self.rmw[bank]
        if rmw is not None and rmw[0] == now:
            return ("merge", rmw[1])
        in_flight = rmw is not None

        load = self.load_buffer[0] if self.load_buffer else None
        load_ok = (load is not None and register_bank(load.reg) == bank and load.older == 0
                   and not load.busy and (load.mask == FULL_MASK or not in_flight))

        queue = self.write_queue[bank]
        head = queue[0] if queue else None
        retire = None
        if head is not None and head.busy:
            head = None
        if head is not None and head.mask == 0 and head.older == 0:
            retire = head
            head = None

        if head is not None:
            if head.older > 0:
                if load_ok:
                    return ("load", load, retire)
            elif head.mask == FULL_MASK:
                return ("write", head, retire)
            elif not in_flight:
                return ("rmw", head, retire)

        window = self.config.window
        if load_ok and now - load.since >= window:
            return ("load", load, retire)

        best = None
        pending = self.pending_writes
        for request in self.bank_reads[bank]:
            if request[3] in pending:
                continue
            if best is None or request[0] < best[0] or (request[0] == best[0] and request[1] < best[1]):
                best = request
        if best is not None:
            return ("read", best, retire)

        if load_ok:
            return ("load", load, retire)
        if retire is not None:
            return ("idle", None, retire)
        return None

    # ------------------------------------------------------------------------
    # Write completion and ordering counters
    # ------------------------------------------------------------------------

    def drop_pending(self, reg):
        count = self.pending_writes[reg] - 1
        if count:
            self.pending_writes[reg] = count
        else:
            del self.pending_writes[reg]

    def finish_alu_write(self, bank, entry):
        if self.write_queue[bank][0] is not entry:
            raise ModelError("write queue retired out of order")
        self.write_queue[bank].popleft()
        self.credits[bank] += 1
        if self.credits[bank] > self.config.credits:
            raise ModelError("credit overflow on bank %d" % bank)
        self.drop_pending(entry.reg)
        for load in self.load_buffer:
            if load.reg == entry.reg and load.older > 0:
                load.older -= 1

    def finish_load(self, entry, now):
        if self.load_buffer[0] is not entry:
            raise ModelError("load buffer retired out of order")
        self.load_buffer.popleft()
        if self.load_buffer:
            self.load_buffer[0].since = now + 1
        self.drop_pending(entry.reg)
        for queue in self.write_queue:
            for write in queue:
                if write.reg == entry.reg and write.older > 0:
                    write.older -= 1

    # ------------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------------

    def step(self):
        now = self.cycle
        config = self.config
        scheduler = self.scheduler
        stats = self.stats
        measuring = self.measuring
        trace = self.trace

        # lane side inputs
        alu = self.alu_returns.pop(now, None)
        if alu is not None:
            scheduler.write_handshake(alu[0])
            if trace is not None:
                trace.append((now, "alu_wb", alu[0], alu[1], alu[2]))

        load_in = None
        if self.load_returns and self.load_returns[0][0] <= now and self.load_ready:
            _, _, reg, mask, data = heapq.heappop(self.load_returns)
            load_in = (reg, mask, data)
            scheduler.write_handshake(reg)
            if trace is not None:
                trace.append((now, "load", reg, mask, data))

        dispatch_ready = scheduler.dispatch_ready(now)

        issued = None
        offer = scheduler.offer(now)
        if offer is not None and self.issue_ready:
            issued = scheduler.accepted(now)
            if not 0 <= issued.warp < config.warps:
                raise ModelError("warp %d issued to a block of %d warps" % (issued.warp, config.warps))
            if trace is not None:
                trace.append((now, "issue", issued))

        # DS picks from registered state
        ds_pick = None
        if len(self.skid) < 2:
            older_warps = set()
            for collector in sorted((c for c in self.collectors if c is not None), key=lambda c: c.age):
                warp = collector.inst.warp
                if warp in older_warps:
                    continue
                if not collector.waiting:
                    ds_pick = collector
                    break
                older_warps.add(warp)
        dispatched = self.skid[0] if self.skid and dispatch_ready else None

        # bank arbiters
        actions = [self.arbitrate(bank, now) for bank in range(4)]

        # budget check
        grant = self.budget_check(now, ds_pick)

        # end of cycle: bank accesses
        storage = self.storage
        for bank, action in enumerate(actions):
            if action is None:
                continue
            kind, item = action[0], action[1]
            if kind == "merge":
                rmw_origin = item
                self.rmw[bank] = None
                entry = self.write_queue[bank][0] if rmw_origin == "alu" else self.load_buffer[0]
                storage[entry.reg] = merge(entry.old_data, entry.data, entry.mask)
                if rmw_origin == "alu":
                    self.finish_alu_write(bank, entry)
                else:
                    self.finish_load(entry, now)
                continue

            retire = action[2]
            if retire is not None:
                self.finish_alu_write(bank, retire)

            if kind == "write":
                storage[item.reg] = item.data
                self.finish_alu_write(bank, item)
            elif kind == "rmw":
                item.busy = True
                item.old_data = storage.get(item.reg, 0)
                self.rmw[bank] = (now + 2, "alu")
            elif kind == "load":
                if item.mask == FULL_MASK:
                    storage[item.reg] = item.data
                    self.finish_load(item, now)
                else:
                    item.busy = True
                    item.old_data = storage.get(item.reg, 0)
                    self.rmw[bank] = (now + 2, "load")
            elif kind == "read":
                self.bank_reads[bank].remove(item)
                self.reads_pending[bank] -= 1
                self.fills.setdefault(now + 2, []).append((item[2], item[3], storage.get(item[3], 0)))

        # end of cycle: crossbar into slots
        for collector, reg, value in self.fills.pop(now, ()):
            for slot in collector.waiting.pop(reg):
                collector.values[slot] = value

        # end of cycle: dispatch stage
        if dispatched is not None:
            self.skid.popleft()
            self.dispatch(dispatched, now)
        if ds_pick is not None:
            self.collectors[ds_pick.index] = None
            inst = ds_pick.inst
            values = [0, 0, 0]
            for slot in range(len(inst.sources)):
                values[slot] = ds_pick.values[slot]
            self.skid.append((inst, values))

        # end of cycle: grant
        if grant is not None:
            self.apply_grant(grant, now)
        elif self.issue_buffer:
            if measuring:
                stats.bc_stall_cycles += 1

        # end of cycle: ALU bus register into its write queue
        if self.alu_bus is not None:
            write = self.alu_bus
            bank = register_bank(write.reg)
            write.older = sum(1 for load in self.load_buffer if load.reg == write.reg)
            self.write_queue[bank].append(write)
            if len(self.write_queue[bank]) > config.credits:
                raise ModelError("write queue overflow on bank %d" % bank)
            if measuring and len(self.write_queue[bank]) > stats.max_queue[bank]:
                stats.max_queue[bank] = len(self.write_queue[bank])
            self.alu_bus = None
        if alu is not None:
            self.alu_bus = Write(alu[0], alu[1], alu[2], 0, "alu")
            self.pending_writes[alu[0]] = self.pending_writes.get(alu[0], 0) + 1

        # end of cycle: load buffer
        if load_in is not None:
            reg, mask, data = load_in
            older = sum(1 for queue in self.write_queue for write in queue if write.reg == reg)
            entry = Write(reg, mask, data, older, "load")
            entry.since = now + 1
            self.load_buffer.append(entry)
            if len(self.load_buffer) > 2:
                raise ModelError("load buffer overflow")
            self.pending_writes[reg] = self.pending_writes.get(reg, 0) + 1
        self.load_ready = len(self.load_buffer) < 2

        # end of cycle: issue buffer
        if issued is not None:
            self.issue_buffer.append(IssueEntry(issued))
            if len(self.issue_buffer) > 2:
                raise ModelError("issue buffer overflow")
        self.issue_ready = len(self.issue_buffer) < 2

        for bank in range(4):
            self.timeline[bank][now % RING] = 0
        if measuring:
            stats.cycles += 1
        self.cycle = now + 1

    # ------------------------------------------------------------------------
    # Budget check on the issue buffer head
    # ------------------------------------------------------------------------

    def budget_check(self, now, ds_pick):
        if not self.issue_buffer:
            return None
        entry = self.issue_buffer[0]
        config = self.config
        window = config.window
        counts = [self.window_count(bank, now) for bank in range(4)]
        if self.measuring:
            for bank in range(4):
                if counts[bank] > self.stats.max_window_count[bank]:
                    self.stats.max_window_count[bank] = counts[bank]
                if counts[bank] > config.budgets[bank]:
                    self.stats.overrun_cycles += 1

        # remainder of a split instruction goes first
        if entry.collector is not None:
            granted = {}
            for bank, regs in entry.remainder.items():
                if self.passes(bank, len(regs), counts):
                    granted[bank] = regs
            if not granted:
                return None
            return ("remainder", entry, granted, counts)

        inst = entry.inst

        # same-cycle bypass
        bypassed = {}
        bus = self.alu_bus
        load = self.load_buffer[0] if self.load_buffer else None
        for reg in inst.sources:
            if reg in bypassed:
                continue
            if bus is not None and bus.reg == reg:
                if bus.mask == FULL_MASK:
                    bypassed[reg] = bus.data
            elif (load is not None and load.reg == reg and load.mask == FULL_MASK
                  and self.pending_writes.get(reg, 0) == 1):
                bypassed[reg] = load.data

        # demand per bank
        reads = {}
        for reg in inst.sources:
            if reg in bypassed:
                continue
            regs = reads.setdefault(register_bank(reg), [])
            if reg not in regs:
                regs.append(reg)
        reservations = []
        if inst.alu_write:
            dst_bank = register_bank(inst.dst)
            reservations.append((dst_bank, ALU_WRITE_OFFSET))
            if inst.mask != FULL_MASK:
                reservations.append((dst_bank, MERGE_WRITE_OFFSET))
        demand = [0, 0, 0, 0]
        for bank, regs in reads.items():
            demand[bank] += len(regs)
        for bank, offset in reservations:
            if offset <= window:
                demand[bank] += 1
        passing = [demand[bank] == 0 or self.passes(bank, demand[bank], counts) for bank in range(4)]

        # credit and collector
        if inst.alu_write and self.credits[register_bank(inst.dst)] == 0:
            return None
        free = [c for c in range(config.collectors) if self.collectors[c] is None]
        if ds_pick is not None:
            free.append(ds_pick.index)
        if not free:
            return None

        if not config.split and not all(passing):
            return None

        # A split grant still needs room for the destination's own
        # reservations, so that only reads are left behind.
        if config.split and inst.alu_write:
            dst_bank = register_bank(inst.dst)
            own = sum(1 for bank, offset in reservations if offset <= window)
            if own and not self.passes(dst_bank, own, counts):
                return None
        granted = {bank: regs for bank, regs in reads.items() if passing[bank]}
        remainder = {bank: regs for bank, regs in reads.items() if not passing[bank]}
        return ("allocate", entry, min(free), bypassed, granted, remainder, reservations, demand, counts)

    def apply_grant(self, grant, now):
        stats = self.stats
        if grant[0] == "remainder":
            _, entry, granted, counts = grant
            collector = entry.collector
            for bank, regs in granted.items():
                self.check_grant(bank, len(regs), counts)
                self.request_reads(collector, bank, regs)
                del entry.remainder[bank]
            if not entry.remainder:
                self.issue_buffer.popleft()
            return

        _, entry, index, bypassed, granted, remainder, reservations, demand, counts = grant
        inst = entry.inst
        collector = Collector(index, inst, self.next_age)
        self.next_age += 1
        self.collectors[index] = collector

        for slot, reg in enumerate(inst.sources):
            if reg in bypassed:
                collector.values[slot] = bypassed[reg]
            else:
                collector.waiting.setdefault(reg, []).append(slot)
        if self.measuring:
            stats.bypasses += len(bypassed)

        for bank, regs in granted.items():
            self.check_grant(bank, demand[bank], counts)
            self.request_reads(collector, bank, regs)

        for bank, offset in reservations:
            self.timeline[bank][(now + offset) % RING] += 1
        if inst.alu_write:
            self.credits[register_bank(inst.dst)] -= 1

        if remainder:
            entry.collector = collector
            entry.remainder = remainder
            if self.measuring:
                stats.split_grants += 1
        else:
            self.issue_buffer.popleft()

    def check_grant(self, bank, demand, counts):
        if counts[bank] != 0 and counts[bank] + demand > self.config.budgets[bank]:
            self.stats.grant_violations += 1

    def request_reads(self, collector, bank, regs):
        for reg in regs:
            slot = collector.waiting[reg][0]
            self.bank_reads[bank].append((collector.age, slot, collector, reg))
            self.reads_pending[bank] += 1

    # ------------------------------------------------------------------------
    # Dispatch handshake and lane side
    # ------------------------------------------------------------------------

    def dispatch(self, item, now):
        inst, values = item
        inst.dispatch_cycle = now
        stats = self.stats
        if self.measuring:
            stats.dispatches += 1
            latency = now - inst.issue_cycle
            stats.latency_sum += latency
            stats.latency_count += 1
            if latency > stats.max_latency:
                stats.max_latency = latency
        if self.trace is not None:
            self.trace.append((now, "dispatch", inst, tuple(values)))

        if inst.alu_write:
            data = self.data_rng.getrandbits(256)
            self.alu_returns[now + ALU_RETURN_DELAY] = (inst.dst, inst.mask, data)
        elif inst.load_write:
            data = self.data_rng.getrandbits(256)
            due = now + self.scheduler.load_latency()
            heapq.heappush(self.load_returns, (due, self.load_sequence, inst.dst, inst.mask, data))
            self.load_sequence += 1

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------

    def run(self, cycles, warmup=0):
        self.measuring = False
        for _ in range(warmup):
            self.step()
        self.measuring = True
        self.stats = Stats()
        for _ in range(cycles):
            self.step()
        return self.stats
