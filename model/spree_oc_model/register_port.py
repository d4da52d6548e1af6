# ----------------------------------------------------------------------------
# register_port.py : register port handshake at the pins, and register map
# ----------------------------------------------------------------------------

# Cycles are counted on clk_cfg. The levels given for cycle c are those that
# the rising edge ending c samples, and cfg_ack of cycle c is the value that
# the edge beginning c sets.

from .pipeline import B_RESET, W_RESET

RESET_ENTRY = 3     # cycle A is this many cycles after the one in which rst_cfg_n falls
RESET_EXIT = 2      # cycle R is this many cycles after the one in which it rises
ACK_LATENCY = 4     # cfg_ack follows a change of cfg_req this many cycles later

# Identification registers at addresses 6 and 7, read as 0 where the build
# has none
IDENT = 0
REVISION = 0

RESET_VALUES = (W_RESET, B_RESET, B_RESET, B_RESET, B_RESET, 1, IDENT, REVISION)


class RegisterPort:
    """cfg_ack predicted from rst_cfg_n and cfg_req.

    The port side takes cfg_req into its request register at every edge
    outside its reset, and the core side answers within the same clk_cfg
    cycle unless the core is in reset. The answer comes back through the
    2-flop synchronizer and the acknowledge register, which the edges from
    cycle A to cycle R clear. A request high in cycle R, whether held through
    the reset, raised during it or raised in R, is therefore a new request.
    """

    def __init__(self):
        self.cycle = -1
        self.reset_stages = [False, False]
        self.request = False
        self.core_ack = False
        self.ack_stages = [False, False]
        self.ack = False
        self.performed = []
        self.taken = []

    def in_reset(self):
        """True when the coming edge clears the port side."""
        return not self.reset_stages[1]

    def step(self, rst_cfg_n, cfg_req, core_ready=True):
        """Advance one cycle and return cfg_ack of the next."""
        self.cycle += 1

        # core side, within this cycle
        if not rst_cfg_n or not self.request:
            self.core_ack = False
        elif not self.core_ack and core_ready:
            self.core_ack = True
            self.performed.append(self.cycle)

        # port side, at the edge ending this cycle
        if self.in_reset():
            self.request = False
            self.ack_stages = [False, False]
            self.ack = False
        else:
            self.ack = self.ack_stages[1]
            self.ack_stages = [self.core_ack, self.ack_stages[0]]
            if cfg_req and not self.request:
                self.taken.append(self.cycle)
            self.request = bool(cfg_req)
        self.reset_stages = [bool(rst_cfg_n), self.reset_stages[0]]
        return self.ack


def acknowledges(rst_cfg_n, cfg_req, core_ready=None):
    """cfg_ack in every cycle of a trace, starting from reset.

    cfg_ack of cycle 0 is taken as low, as it is after any reset.
    """
    port = RegisterPort()
    ready = core_ready if core_ready is not None else [True] * len(cfg_req)
    acks = [False]
    for pin, request, core in zip(rst_cfg_n, cfg_req, ready):
        acks.append(port.step(pin, request, core))
    return acks[:len(cfg_req)], port


def reset_windows(rst_cfg_n):
    """(A, R) of every reset of the port side in a trace of the pin."""
    windows = []
    fall = None
    for cycle, pin in enumerate(rst_cfg_n):
        if not pin and fall is None:
            fall = cycle
        elif pin and fall is not None:
            windows.append((fall + RESET_ENTRY, cycle + RESET_EXIT))
            fall = None
    return windows


def check_trace(rst_cfg_n, cfg_req, cfg_ack, core_ready=None, start=None):
    """Cycles in which an observed cfg_ack breaks the rule, with the reason.

    An acknowledge may come later than predicted only where the core was in
    reset (core_ready low) in a cycle from the one in which the request was
    taken on. Judging starts at cycle A of the first reset unless start is
    given.
    """
    predicted, port = acknowledges(rst_cfg_n, cfg_req, core_ready)
    ready = core_ready if core_ready is not None else [True] * len(cfg_req)
    if start is None:
        windows = reset_windows(rst_cfg_n)
        start = windows[0][0] if windows else 0
    faults = []
    for cycle in range(start, len(cfg_ack)):
        if bool(cfg_ack[cycle]) == predicted[cycle]:
            continue
        if cfg_ack[cycle]:
            faults.append((cycle, "cfg_ack high, predicted low"))
            continue
        taken = max((t for t in port.taken if t < cycle), default=0)
        if all(ready[taken:cycle]):
            faults.append((cycle, "cfg_ack low, predicted high"))
    return faults


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

def stored_value(address, data):
    """Value that a write of the 16-bit data leaves at the address."""
    field = data & 0x1F
    if address == 0:
        return min(max(field, 1), 16)
    if address <= 4:
        return max(field, 1)
    if address == 5:
        return data & 1
    return RESET_VALUES[address]


class RegisterMap:
    """Register values and cfg_rdata, one access at a time.

    cfg_rdata is loaded at the acknowledge of a read alone, so a write returns
    the data of the last read.
    Neither is reset, and cfg_rdata is None before the first read.
    """

    def __init__(self):
        self.values = list(RESET_VALUES)
        self.read_data = None

    def core_reset(self):
        self.values = list(RESET_VALUES)

    def access(self, write, address, data=0):
        """Perform one access and return cfg_rdata at its acknowledge."""
        if write:
            self.values[address] = stored_value(address, data)
        else:
            self.read_data = self.values[address]
        return self.read_data
