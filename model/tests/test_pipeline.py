# ----------------------------------------------------------------------------
# test_pipeline.py : cycle model against the reference semantics
# ----------------------------------------------------------------------------

import pytest

from spree_oc_model import (Config, MixedWorkload, Pipeline, RegisterFileReference,
                            ScriptedWorkload, SparseWorkload, StreamWorkload)
from spree_oc_model.pipeline import B_RESET, W_RESET, IssueEntry, ModelError, Write, merge
from spree_oc_model.workload import FULL_MASK, KIND_ALU, KIND_NONE, Instruction, register


def dispatches(pipeline):
    return {event[2].ident: event for event in pipeline.trace if event[1] == "dispatch"}


# ============================================================================
# Latency and rate
# ============================================================================

@pytest.mark.parametrize("collectors", [3, 4, 5])
def test_uncontended_latency_is_six(collectors):
    pipeline = Pipeline(Config(collectors), SparseWorkload(5), seed=5, trace=True)
    stats = pipeline.run(2400)
    latencies = {event[2].dispatch_cycle - event[2].issue_cycle for event in dispatches(pipeline).values()}
    assert stats.dispatches == 300
    assert latencies == {6}


@pytest.mark.parametrize("collectors", [4, 5])
def test_conflict_free_stream_dispatches_every_cycle(collectors):
    pipeline = Pipeline(Config(collectors), StreamWorkload(2), seed=2)
    stats = pipeline.run(1000, warmup=20)
    assert stats.dispatches == 1000
    assert stats.max_latency == 6


def test_mixed_workload_rate_at_reset_values():
    pipeline = Pipeline(Config(5, W_RESET, B_RESET, True), MixedWorkload(11), seed=11)
    stats = pipeline.run(6000, warmup=1000)
    assert stats.dispatch_ipc >= 0.7


# ============================================================================
# Operands and budget under the mixed workload
# ============================================================================

@pytest.mark.parametrize("split,budget", [(True, B_RESET), (False, B_RESET), (True, 3), (False, 3)])
def test_operands_match_reference(split, budget):
    pipeline = Pipeline(Config(4, W_RESET, budget, split), MixedWorkload(3), seed=3, trace=True)
    pipeline.run(4000)
    assert RegisterFileReference().replay(pipeline.trace) > 1200


@pytest.mark.parametrize("split", [True, False])
def test_budget_holds_at_grant(split):
    pipeline = Pipeline(Config(5, W_RESET, 4, split), MixedWorkload(4), seed=4)
    stats = pipeline.run(5000)
    assert stats.grant_violations == 0
    assert stats.bc_stall_cycles > 0


@pytest.mark.parametrize("split", [True, False])
def test_window_count_never_exceeds_budget(split):
    pipeline = Pipeline(Config(5, W_RESET, 5, split), MixedWorkload(6), seed=6)
    stats = pipeline.run(5000)
    assert max(stats.max_window_count) == 5
    assert stats.overrun_cycles == 0


# ============================================================================
# Bypass at BC
# ============================================================================

def test_alu_bypass_in_handshake_cycle():
    target = register(2, 1, 3)
    producer = Instruction(2, FULL_MASK, [register(2, 0, 0)], target, KIND_ALU)
    consumer = Instruction(2, FULL_MASK, [target, register(2, 2, 1)], 0, KIND_NONE)
    pipeline = Pipeline(Config(5), ScriptedWorkload({0: producer, 10: consumer}), trace=True)
    stats = pipeline.run(30)

    writes = [event for event in pipeline.trace if event[1] == "alu_wb"]
    assert [event[0] for event in writes] == [10]
    done = dispatches(pipeline)[consumer.ident]
    assert consumer.issue_cycle == 10
    assert consumer.dispatch_cycle == 16
    assert done[3][0] == writes[0][4]
    assert stats.bypasses == 1


def test_load_bypass_only_from_newest_write():
    # A full-mask load at the load buffer head with a younger partial ALU write
    # to the same register behind it: the read must see the merged value.
    target = register(2, 1, 3)
    bank = 1
    old, loaded, computed = 0x11 * (2 ** 248), (2 ** 256 - 1) // 3, (2 ** 256 - 1) // 5
    pipeline = Pipeline(Config(5), ScriptedWorkload({}), trace=True)
    pipeline.storage[target] = old

    load = Write(target, FULL_MASK, loaded, 0, "load")
    pipeline.load_buffer.append(load)
    write = Write(target, 0x0F, computed, 1, "alu")
    pipeline.write_queue[bank].append(write)
    pipeline.credits[bank] -= 1
    pipeline.pending_writes[target] = 2

    reader = Instruction(2, FULL_MASK, [target], 0, KIND_NONE)
    reader.ident = 0
    reader.issue_cycle = -1
    pipeline.issue_buffer.append(IssueEntry(reader))
    pipeline.run(20)

    done = dispatches(pipeline)[0]
    assert done[3][0] == merge(loaded, computed, 0x0F)
    assert pipeline.stats.bypasses == 0
    assert pipeline.credits[bank] == 4


# ============================================================================
# 32 warps
# ============================================================================

def issued_warps(pipeline):
    return {event[2].warp for event in pipeline.trace if event[1] == "issue"}


def test_sixteen_warps_by_default():
    pipeline = Pipeline(Config(5), MixedWorkload(11), seed=11, trace=True)
    pipeline.run(3000)
    assert pipeline.config.warps == 16
    assert issued_warps(pipeline) == set(range(16))


def test_mixed_workload_over_32_warps():
    pipeline = Pipeline(Config(5, warps=32), MixedWorkload(11, warps=32), seed=11, trace=True)
    stats = pipeline.run(6000, warmup=1000)
    assert issued_warps(pipeline) == set(range(32))
    assert stats.dispatch_ipc >= 0.7
    assert stats.grant_violations == 0
    assert RegisterFileReference().replay(pipeline.trace) > 4000


def test_uncontended_latency_over_32_warps():
    pipeline = Pipeline(Config(5, warps=32), SparseWorkload(5, warps=32), seed=5, trace=True)
    stats = pipeline.run(2400)
    latencies = {event[2].dispatch_cycle - event[2].issue_cycle for event in dispatches(pipeline).values()}
    assert stats.dispatches == 300
    assert latencies == {6}
    assert max(issued_warps(pipeline)) >= 16


def test_upper_warps_keep_their_own_registers():
    # Warps 4 and 20 differ only in warp bit 4, which a 16-warp bank address drops
    writes = {warp: Instruction(warp, FULL_MASK, [], register(warp, 1, 3), KIND_ALU) for warp in (4, 20)}
    readers = {warp: Instruction(warp, FULL_MASK, [register(warp, 1, 3)], 0, KIND_NONE) for warp in (4, 20)}
    script = {0: writes[4], 1: writes[20], 20: readers[4], 21: readers[20]}
    pipeline = Pipeline(Config(5, warps=32), ScriptedWorkload(script), trace=True)
    pipeline.run(40)

    written = {event[2]: event[4] for event in pipeline.trace if event[1] == "alu_wb"}
    done = dispatches(pipeline)
    assert written[register(4, 1, 3)] != written[register(20, 1, 3)]
    assert done[readers[4].ident][3][0] == written[register(4, 1, 3)]
    assert done[readers[20].ident][3][0] == written[register(20, 1, 3)]


def test_warp_count_is_checked():
    with pytest.raises(ValueError):
        Config(5, warps=24)
    with pytest.raises(ValueError):
        Pipeline(Config(5), MixedWorkload(1, warps=32))
    stray = Instruction(20, FULL_MASK, [register(20, 0, 0)], 0, KIND_NONE)
    pipeline = Pipeline(Config(5), ScriptedWorkload({0: stray}))
    with pytest.raises(ModelError):
        pipeline.run(2)
