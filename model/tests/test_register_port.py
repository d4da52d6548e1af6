# ----------------------------------------------------------------------------
# test_register_port.py : register port handshake, its reset, and register map
# ----------------------------------------------------------------------------

from spree_oc_model.register_port import (ACK_LATENCY, RegisterMap, RegisterPort, acknowledges,
                                          check_trace, reset_windows)

CYCLES = 60

# Values read at addresses 6 and 7
IDENTIFICATION = {6: 0, 7: 0}


def pin_low(*spans):
    """rst_cfg_n over the trace, low in each (first, last) span of cycles."""
    return [not any(first <= cycle <= last for first, last in spans) for cycle in range(CYCLES)]


def run(pins, raise_at, hold_in_reset=False, core_ready=None):
    """A requester that raises cfg_req in the given cycles and drops it in the
    cycle in which it sees cfg_ack. Unless told to hold, it drops cfg_req while
    rst_cfg_n is low and ignores cfg_ack there."""
    port = RegisterPort()
    ready = core_ready or [True] * CYCLES
    requests, acks = [], []
    ack = False
    open_request = False
    for cycle in range(CYCLES):
        if cycle in raise_at:
            open_request = True
        if not pins[cycle] and not hold_in_reset:
            open_request = False
        elif open_request and ack and pins[cycle]:
            open_request = False
        requests.append(open_request)
        acks.append(ack)
        ack = port.step(pins[cycle], open_request, ready[cycle])
    return requests, acks, port


def rises(acks):
    return [cycle for cycle in range(1, len(acks)) if acks[cycle] and not acks[cycle - 1]]


# ============================================================================
# Handshake
# ============================================================================

def test_acknowledge_follows_request_by_four_cycles():
    pins = pin_low((0, 2))
    requests, acks, port = run(pins, {10, 30})
    assert rises(acks) == [10 + ACK_LATENCY, 30 + ACK_LATENCY]
    assert port.performed == [11, 31]
    drop = requests.index(False, 10)
    assert acks[drop + ACK_LATENCY - 1] and not acks[drop + ACK_LATENCY]


def test_core_reset_delays_the_acknowledge_only():
    pins = pin_low((0, 2))
    ready = [not 9 <= cycle <= 15 for cycle in range(CYCLES)]
    _, acks, port = run(pins, {10}, core_ready=ready)
    assert port.performed == [16]
    assert rises(acks) == [16 + ACK_LATENCY - 1]


# ============================================================================
# Register port reset
# ============================================================================

def test_reset_window_counts_edges_after_the_pin():
    pins = pin_low((0, 2), (20, 22))
    assert reset_windows(pins) == [(3, 5), (23, 25)]
    port = RegisterPort()
    cleared = []
    for cycle in range(CYCLES):
        if port.in_reset():
            cleared.append(cycle + 1)
        port.step(pins[cycle], True)
    assert [cycle for cycle in cleared if cycle > 10] == [23, 24, 25]


def test_request_held_through_reset_is_acknowledged_in_r_plus_4():
    pins = pin_low((0, 2), (20, 22))
    a, r = reset_windows(pins)[1]
    for raised in range(16, 23):
        requests, acks, port = run(pins, {raised}, hold_in_reset=True)
        assert not any(acks[a:r + ACK_LATENCY]), raised
        assert acks[r + ACK_LATENCY], raised
        assert requests[r], raised
        assert port.performed[-1] == r + 1


def test_acknowledge_of_the_old_request_can_follow_the_fall():
    pins = pin_low((0, 2), (20, 22))
    a, _ = reset_windows(pins)[1]
    _, acks, _ = run(pins, {a - 2 - ACK_LATENCY})
    assert acks[a - 2] and acks[a - 1] and not acks[a]


def test_request_needs_no_low_phase_after_reset():
    pins = pin_low((0, 2), (20, 22))
    _, r = reset_windows(pins)[1]
    requests = [cycle >= 8 for cycle in range(CYCLES)]
    acks, port = acknowledges(pins, requests)
    assert rises(acks) == [8 + ACK_LATENCY, r + ACK_LATENCY]
    assert port.performed == [9, r + 1]


def test_request_raised_during_reset_counts_from_r():
    pins = pin_low((0, 2), (20, 23))
    a, r = reset_windows(pins)[1]
    for raised in range(a - 1, r + 3):
        _, acks, _ = run(pins, {raised}, hold_in_reset=True)
        assert rises(acks) == [max(raised, r) + ACK_LATENCY], raised


def test_dropped_request_is_not_acknowledged_from_a():
    pins = pin_low((0, 2), (20, 22))
    a, _ = reset_windows(pins)[1]
    requests, acks, _ = run(pins, {18})
    assert not any(acks[a:])
    assert not any(requests[20:])


# ============================================================================
# Trace check
# ============================================================================

def test_trace_check_passes_the_model_and_a_late_core():
    pins = pin_low((0, 2), (20, 22))
    ready = [not 26 <= cycle <= 30 for cycle in range(CYCLES)]
    requests, acks, _ = run(pins, {8, 18}, hold_in_reset=True, core_ready=ready)
    assert check_trace(pins, requests, acks, ready) == []
    first = rises(acks)[-1]
    late = list(acks)
    late[first] = False
    assert check_trace(pins, requests, late, ready) == []
    unexcused = check_trace(pins, requests, acks)
    assert [cycle for cycle, _ in unexcused] == list(range(first - 5, first))


def test_trace_check_rejects_an_early_acknowledge_after_reset():
    # Without the reset of the clk_cfg side, a held request reaches the core
    # as soon as its side leaves reset and is acknowledged two cycles early.
    pins = pin_low((0, 2), (20, 22))
    _, r = reset_windows(pins)[1]
    requests, acks, _ = run(pins, {18}, hold_in_reset=True)
    early = list(acks)
    early[r + ACK_LATENCY - 2] = early[r + ACK_LATENCY - 1] = True
    assert check_trace(pins, requests, early) == [(r + 2, "cfg_ack high, predicted low"),
                                                  (r + 3, "cfg_ack high, predicted low")]


# ============================================================================
# Register map
# ============================================================================

def test_reset_values_and_clamping():
    registers = RegisterMap()
    assert [registers.access(False, address) for address in range(6)] == [13, 7, 7, 7, 7, 1]
    for data, window in ((0, 1), (5, 5), (16, 16), (17, 16), (31, 16), (0x25, 5), (0x20, 1)):
        registers.access(True, 0, data)
        assert registers.access(False, 0) == window, data
    for data, budget in ((0, 1), (1, 1), (31, 31), (0xFFE3, 3)):
        registers.access(True, 2, data)
        assert registers.access(False, 2) == budget, data
    registers.access(True, 5, 0xFFFE)
    assert registers.access(False, 5) == 0
    registers.core_reset()
    assert registers.access(False, 2) == 7


def test_identification_reads_and_ignores_writes():
    registers = RegisterMap()
    for address, value in IDENTIFICATION.items():
        assert registers.access(False, address) == value
        registers.access(True, address, 0xFFFF)
        assert registers.access(False, address) == value
        registers.core_reset()
        assert registers.access(False, address) == value


def test_write_returns_the_last_read():
    registers = RegisterMap()
    assert registers.access(True, 1, 9) is None
    last = registers.access(False, 1)
    assert last == 9
    for address in range(8):
        assert registers.access(True, address, 0xFFFF) == last
    registers.core_reset()
    assert registers.access(True, 0, 3) == last
    assert registers.access(False, 0) == 3
