# ----------------------------------------------------------------------------
# test_regfile.py : register file semantics at the ports
# ----------------------------------------------------------------------------

import pytest

from spree_oc_model.regfile import OperandMismatch, RegisterFileReference, newest_pending_write
from spree_oc_model.workload import FULL_MASK, KIND_ALU, KIND_LOAD, KIND_NONE, Instruction, register

R0 = register(3, 1, 5)
R1 = register(3, 2, 0)

VALUE_A = int.from_bytes(bytes(range(32)), "little")
VALUE_B = int.from_bytes(bytes(range(100, 132)), "little")


def lanes(value, mask):
    bits = 0
    for lane in range(8):
        if mask >> lane & 1:
            bits |= 0xFFFFFFFF << (32 * lane)
    return value & bits


def reader(ident, *sources):
    inst = Instruction(3, FULL_MASK, sources, 0, KIND_NONE)
    inst.ident = ident
    return inst


def writer(ident, dst, kind=KIND_ALU, sources=(R1,)):
    inst = Instruction(3, FULL_MASK, sources, dst, kind)
    inst.ident = ident
    return inst


def test_full_write_then_read():
    ref = RegisterFileReference()
    ref.write_handshake(R0, FULL_MASK, VALUE_A)
    inst = reader(1, R0)
    ref.issue(inst)
    ref.dispatch(inst, [VALUE_A, 0, 0])
    assert ref.value(R0) == VALUE_A


def test_wrong_operand_is_reported():
    ref = RegisterFileReference()
    ref.write_handshake(R0, FULL_MASK, VALUE_A)
    inst = reader(1, R0)
    ref.issue(inst)
    with pytest.raises(OperandMismatch):
        ref.dispatch(inst, [VALUE_B, 0, 0])


def test_unused_slot_dispatches_zero():
    ref = RegisterFileReference()
    inst = reader(1, R0)
    ref.issue(inst)
    with pytest.raises(OperandMismatch):
        ref.dispatch(inst, [0, 1, 0])


def test_partial_writes_merge_by_lane():
    ref = RegisterFileReference()
    ref.write_handshake(R0, FULL_MASK, VALUE_A)
    ref.write_handshake(R0, 0x0F, VALUE_B)
    ref.write_handshake(R0, 0x00, 0)
    assert ref.value(R0) == lanes(VALUE_B, 0x0F) | lanes(VALUE_A, 0xF0)


def test_writes_apply_in_handshake_order():
    ref = RegisterFileReference()
    ref.write_handshake(R0, 0x3C, VALUE_A)
    ref.write_handshake(R0, 0x0F, VALUE_B)
    assert ref.value(R0) == lanes(VALUE_B, 0x0F) | lanes(VALUE_A, 0x30)


def test_read_sees_write_of_its_issue_cycle_only():
    first = reader(1, R0)
    second = reader(2, R0)
    trace = [
        (10, "issue", first),
        (10, "alu_wb", R0, FULL_MASK, VALUE_A),
        (11, "alu_wb", R0, FULL_MASK, VALUE_B),
        (11, "issue", second),
        (17, "dispatch", first, (VALUE_A, 0, 0)),
        (18, "dispatch", second, (VALUE_B, 0, 0)),
    ]
    assert RegisterFileReference().replay(trace) == 2

    late = list(trace)
    late[4] = (17, "dispatch", first, (VALUE_B, 0, 0))
    with pytest.raises(OperandMismatch):
        RegisterFileReference().replay(late)


def test_newest_pending_write_feeds_bypass():
    assert newest_pending_write([]) is None
    assert newest_pending_write([(FULL_MASK, VALUE_A)]) == VALUE_A
    assert newest_pending_write([(FULL_MASK, VALUE_A), (0x0F, VALUE_B)]) is None
    assert newest_pending_write([(0x0F, VALUE_B), (FULL_MASK, VALUE_A)]) == VALUE_A


def test_scheduler_rule_break_loosens_only_its_register():
    ref = RegisterFileReference()
    ref.write_handshake(R1, FULL_MASK, VALUE_B)
    load = writer(1, R0, KIND_LOAD)
    ref.issue(load)

    # reads R0 before the load's handshake, which the scheduler rule forbids
    early = reader(2, R0, R1)
    ref.issue(early)
    ref.write_handshake(R0, 0xF0, VALUE_A)
    ref.dispatch(early, [lanes(VALUE_A, 0xF0), VALUE_B, 0])
    assert ref.value(R0) is None
    assert ref.value(R1) == VALUE_B

    ref.write_handshake(R0, FULL_MASK, VALUE_B)
    assert ref.value(R0) == VALUE_B
