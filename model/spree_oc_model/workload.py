# ----------------------------------------------------------------------------
# workload.py : scheduler and lane-side stimulus for the model
# ----------------------------------------------------------------------------

import random

FULL_MASK = 0xFF

# Warps of the released block (spree_oc_w32 has 32)
WARPS = 16

KIND_ALU  = 0
KIND_LOAD = 1
KIND_NONE = 2


def register(warp, bank, index):
    return (warp << 5) | (bank << 3) | index


def register_bank(reg):
    return (reg >> 3) & 3


def register_name(reg):
    return "w%d.b%d.r%d" % (reg >> 5, (reg >> 3) & 3, reg & 7)


class Instruction:
    __slots__ = ("ident", "warp", "mask", "sources", "dst", "kind", "ctrl",
                 "issue_cycle", "dispatch_cycle")

    def __init__(self, warp, mask, sources, dst, kind, ctrl=0):
        self.ident = -1
        self.warp = warp
        self.mask = mask
        self.sources = tuple(sources)
        self.dst = dst
        self.kind = kind
        self.ctrl = ctrl
        self.issue_cycle = -1
        self.dispatch_cycle = -1

    @property
    def alu_write(self):
        return self.kind == KIND_ALU

    @property
    def load_write(self):
        return self.kind == KIND_LOAD

    def registers(self):
        regs = set(self.sources)
        if self.kind != KIND_NONE:
            regs.add(self.dst)
        return regs

    def __repr__(self):
        kind = ("alu", "load", "none")[self.kind]
        return "I%d(w%d %s mask=%02x src=[%s] dst=%s)" % (
            self.ident, self.warp, kind, self.mask,
            ",".join(register_name(r) for r in self.sources),
            register_name(self.dst) if self.kind != KIND_NONE else "-")


# ============================================================================
# Scheduler base
# ============================================================================

class Scheduler:
    """Holds the offered instruction and the scheduler rule's pending set."""

    redraws = 8

    def __init__(self, seed, warps=WARPS):
        self.rng = random.Random(seed)
        self.warps = warps
        self.offered = None
        self.pending = {}
        self.next_ident = 0

    # instruction source, overridden
    def draw(self, cycle):
        raise NotImplementedError

    def dispatch_ready(self, cycle):
        return True

    def load_latency(self):
        return self.rng.randint(20, 60)

    def legal(self, inst):
        pending = self.pending
        for reg in inst.registers():
            if reg in pending:
                return False
        return True

    def offer(self, cycle):
        if self.offered is None:
            for _ in range(self.redraws):
                inst = self.draw(cycle)
                if inst is None:
                    return None
                if self.legal(inst):
                    inst.ident = self.next_ident
                    self.next_ident += 1
                    self.offered = inst
                    break
        return self.offered

    def accepted(self, cycle):
        inst = self.offered
        self.offered = None
        inst.issue_cycle = cycle
        if inst.kind != KIND_NONE:
            self.pending[inst.dst] = self.pending.get(inst.dst, 0) + 1
        return inst

    def write_handshake(self, reg):
        count = self.pending[reg] - 1
        if count:
            self.pending[reg] = count
        else:
            del self.pending[reg]


# ============================================================================
# Mixed workload
# ============================================================================

class MixedWorkload(Scheduler):

    def draw(self, cycle):
        rng = self.rng.random
        warp = int(rng() * self.warps)

        pick = rng()
        count = 3 if pick < 0.50 else (2 if pick < 0.85 else 1)
        sources = [register(warp, int(rng() * 4), int(rng() * 8)) for _ in range(count)]

        pick = rng()
        kind = KIND_ALU if pick < 0.70 else (KIND_LOAD if pick < 0.85 else KIND_NONE)
        dst = register(warp, int(rng() * 4), int(rng() * 8))

        # partial masks are drawn from 0x00..0xFE, zero included
        mask = int(rng() * 255) if rng() < 0.20 else FULL_MASK
        return Instruction(warp, mask, sources, dst, kind)

    def dispatch_ready(self, cycle):
        return self.rng.random() >= 0.05


# ============================================================================
# Uncontended and conflict-free streams
# ============================================================================

class SparseWorkload(Scheduler):
    """One instruction every `spacing` cycles, sources in distinct banks, no loads."""

    def __init__(self, seed, spacing=8, warps=WARPS):
        super().__init__(seed, warps)
        self.spacing = spacing

    def draw(self, cycle):
        if cycle % self.spacing:
            return None
        rng = self.rng
        warp = rng.randrange(self.warps)
        banks = rng.sample(range(4), rng.randint(1, 3))
        sources = [register(warp, bank, rng.randrange(8)) for bank in banks]
        kind = KIND_ALU if rng.random() < 0.7 else KIND_NONE
        dst = register(warp, rng.randrange(4), rng.randrange(8))
        mask = rng.randrange(255) if rng.random() < 0.2 else FULL_MASK
        return Instruction(warp, mask, sources, dst, kind)


class StreamWorkload(Scheduler):
    """One instruction a cycle, three sources in three different banks, no writes."""

    def draw(self, cycle):
        rng = self.rng
        warp = rng.randrange(self.warps)
        banks = rng.sample(range(4), 3)
        sources = [register(warp, bank, rng.randrange(8)) for bank in banks]
        return Instruction(warp, FULL_MASK, sources, 0, KIND_NONE)


class ScriptedWorkload(Scheduler):
    """Offers given instructions at given cycles; the scheduler rule is not applied."""

    def __init__(self, script, load_latency=20, ready=None):
        super().__init__(0)
        self.script = dict(script)
        self.fixed_latency = load_latency
        self.ready = ready

    def offer(self, cycle):
        if self.offered is None and cycle in self.script:
            inst = self.script.pop(cycle)
            inst.ident = self.next_ident
            self.next_ident += 1
            self.offered = inst
        return self.offered

    def write_handshake(self, reg):
        pass

    def dispatch_ready(self, cycle):
        return self.ready is None or self.ready(cycle)

    def load_latency(self):
        return self.fixed_latency
