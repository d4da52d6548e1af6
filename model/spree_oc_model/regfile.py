# ----------------------------------------------------------------------------
# regfile.py : register file semantics seen at the ports
# ----------------------------------------------------------------------------

from .workload import FULL_MASK, KIND_NONE, register_name

LANES = 8
LANE_MASK = 0xFFFFFFFF


def lanes_of(value):
    return [(value >> (32 * lane)) & LANE_MASK for lane in range(LANES)]


class OperandMismatch(AssertionError):
    pass


class RegisterFileReference:
    """Predicts dispatched operands from the transfers at the ports.

    Writes to one register take effect in handshake order, lane by lane under
    their mask. A read takes the value after every write whose handshake is at
    or before the cycle of its issue handshake. Feed each cycle's transfers in
    the order writes, issues, dispatches.

    An issue that breaks the scheduler rule makes each register it shares with
    an outstanding write loose: until the last of those writes has had its
    handshake, every lane may hold any value written to it, and a read of it
    may return any of them.
    """

    def __init__(self):
        self.lanes = {}
        self.outstanding = {}
        self.loose = {}
        self.watchers = {}
        self.snapshots = {}

    # register contents
    def lane_sets(self, reg):
        sets = self.lanes.get(reg)
        if sets is None:
            sets = [{0} for _ in range(LANES)]
            self.lanes[reg] = sets
        return sets

    def value(self, reg):
        """The exact value of a register, or None when a lane is loose."""
        total = 0
        for lane, allowed in enumerate(self.lane_sets(reg)):
            if len(allowed) != 1:
                return None
            total |= next(iter(allowed)) << (32 * lane)
        return total

    def write(self, reg, mask, data):
        sets = self.lane_sets(reg)
        words = lanes_of(data)
        loose = reg in self.loose
        for lane in range(LANES):
            if mask >> lane & 1:
                if loose:
                    sets[lane].add(words[lane])
                    for operand in self.watchers.get(reg, ()):
                        operand[lane].add(words[lane])
                else:
                    sets[lane] = {words[lane]}

    # port transfers
    def write_handshake(self, reg, mask, data):
        self.write(reg, mask, data)
        count = self.outstanding.get(reg, 0) - 1
        if count > 0:
            self.outstanding[reg] = count
        else:
            self.outstanding.pop(reg, None)
        if reg in self.loose:
            self.loose[reg] -= 1
            if self.loose[reg] == 0:
                del self.loose[reg]
                self.watchers.pop(reg, None)

    def issue(self, inst):
        involved = set(inst.sources)
        if inst.kind != KIND_NONE:
            involved.add(inst.dst)
        for reg in involved:
            if reg in self.outstanding:
                pending = self.outstanding[reg]
                if inst.kind != KIND_NONE and inst.dst == reg:
                    pending += 1
                self.loose[reg] = max(self.loose.get(reg, 0), pending)

        # reads of a loose register also accept the writes that follow while it stays loose
        operands = []
        for reg in inst.sources:
            operand = [set(allowed) for allowed in self.lane_sets(reg)]
            if reg in self.loose:
                self.watchers.setdefault(reg, []).append(operand)
            operands.append(operand)
        self.snapshots[inst.ident] = operands

        if inst.kind != KIND_NONE:
            self.outstanding[inst.dst] = self.outstanding.get(inst.dst, 0) + 1

    def dispatch(self, inst, values):
        operands = self.snapshots.pop(inst.ident)
        for slot in range(3):
            if slot >= len(inst.sources):
                if values[slot] != 0:
                    raise OperandMismatch("%r: unused slot %d not zero" % (inst, slot))
                continue
            words = lanes_of(values[slot])
            for lane in range(LANES):
                if words[lane] not in operands[slot][lane]:
                    raise OperandMismatch("%r: slot %d (%s) lane %d is %08x, expected one of %s" % (
                        inst, slot, register_name(inst.sources[slot]), lane, words[lane],
                        ", ".join("%08x" % v for v in sorted(operands[slot][lane]))))

    def replay(self, trace):
        """Checks a trace of (cycle, kind, ...) transfers, returning the dispatch count."""
        order = {"alu_wb": 0, "load": 0, "issue": 1, "dispatch": 2}
        checked = 0
        for event in sorted(trace, key=lambda e: (e[0], order[e[1]])):
            kind = event[1]
            if kind in ("alu_wb", "load"):
                self.write_handshake(event[2], event[3], event[4])
            elif kind == "issue":
                self.issue(event[2])
            else:
                self.dispatch(event[2], event[3])
                checked += 1
        return checked


def newest_pending_write(pending):
    """Which pending write to one register may feed the BC bypass.

    `pending` lists the register's pending writes oldest first as (mask, data).
    Only the newest may be forwarded, and only with a full mask.
    """
    if not pending:
        return None
    mask, data = pending[-1]
    return data if mask == FULL_MASK else None
