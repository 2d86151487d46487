# ============================================================================
# test_stalls.py : tests of the register revisions and the stall counter
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.plc_model import MASK32  # noqa: E402
from model.plc_registers import (OKAY, SLVERR, StallCounter, counters,  # noqa: E402
                                 first_counted_after_clear, first_counted_after_reset,
                                 first_ready_after_clear, id_value, read_response, register_at,
                                 register_map, reset_value, trace_reads, write_response)

LANES = 8


def edge(valid, ready, **flags):
    return dict(bin_valid=valid, bin_ready=ready, **flags)


# Cycles counted by the rule of section 5.1, summed directly: a read at
# edge R returns the cycles after the last origin that end by R - 2, where
# the origin is the last copying cycle of a CLEAR or the last cycle of a
# core reset
def rule_reads(trace):
    reads = []
    origin = -1
    for read_edge, step in enumerate(trace):
        if step.get("core_reset") or step.get("axil_reset"):
            reads.append(None)
            continue
        last = read_edge - 2
        origin = -1
        for index in range(last + 1):
            if trace[index].get("core_reset") or trace[index].get("clear"):
                origin = index
        counted = sum(1 for index in range(origin + 1, last + 1)
                      if trace[index]["bin_valid"] and not trace[index]["bin_ready"])
        reads.append(counted & MASK32)
    return reads


# Core reset with bin_valid held, axil_aclk restarting at first_aclk_edge,
# and the interface released two axil_aclk edges after it
def reset_then_held(first_aclk_edge, cycles_after):
    first = first_counted_after_reset(first_aclk_edge)
    trace = [edge(True, False, core_reset=True) for _ in range(first)]
    for index in range(first, first_aclk_edge + cycles_after + 1):
        trace.append(edge(True, False, axil_reset=index < first_aclk_edge + 4))
    return trace


# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

def test_revisions_differ_only_in_the_stall_counter():
    first = register_map(1)
    second = register_map(2)
    assert set(second) - set(first) == {0x058}
    assert second[0x058].name == "CNT_STALLS"
    assert second[0x058].access == "RO"
    for offset, register in first.items():
        assert second[offset] == register
    assert [register.name for register in counters(1)] == [
        "CNT_PRIMS", "CNT_RECORDS", "CNT_CLIPPED", "CNT_WORDS", "CNT_CHUNKS", "CNT_DROPPED"]
    assert counters(2)[-1].name == "CNT_STALLS"


def test_id_reads_the_revision_as_version():
    assert id_value(1, LANES) == 0x504C4318
    assert id_value(2, LANES) == 0x504C4328
    assert id_value(2, 4) == 0x504C4324
    assert reset_value(2, register_map(2)[0x000], LANES) == 0x504C4328
    with pytest.raises(ValueError):
        id_value(4, LANES)


@pytest.mark.parametrize("address", [0x058, 0x059, 0x05A, 0x05B])
def test_stall_offset_by_revision(address):
    assert read_response(1, address) == SLVERR
    assert write_response(1, address) == SLVERR
    assert register_at(1, address) is None
    assert read_response(2, address) == OKAY
    assert write_response(2, address) == OKAY
    assert reset_value(2, register_at(2, address), LANES) == 0


@pytest.mark.parametrize("revision", [1, 2])
def test_unmapped_addresses_of_both_revisions(revision):
    for address in (0x030, 0x03C, 0x05C, 0x060, 0x400, 0xFFC):
        assert read_response(revision, address) == SLVERR


# ----------------------------------------------------------------------------
# Stall counter
# ----------------------------------------------------------------------------

def test_counts_only_valid_without_ready():
    trace = [edge(False, False), edge(True, True), edge(False, True), edge(True, False),
             edge(True, False), edge(False, False), edge(True, True)]
    trace += [edge(False, False)] * 2
    reads = trace_reads(trace)
    assert reads[-1] == 2
    assert reads == rule_reads(trace)


def test_count_reaches_a_read_two_edges_later():
    trace = [edge(False, False)] * 4 + [edge(True, False)] + [edge(False, False)] * 4
    reads = trace_reads(trace)
    stall = 4
    assert reads[stall] == 0
    assert reads[stall + 1] == 0
    assert reads[stall + 2] == 1
    assert reads[-1] == 1


@pytest.mark.parametrize("first_aclk_edge", [18, 19, 24])
def test_first_counted_cycle_after_a_core_reset(first_aclk_edge):
    trace = reset_then_held(first_aclk_edge, 12)
    reads = trace_reads(trace)
    for cycles in range(4, 13):
        assert reads[first_aclk_edge + cycles] == cycles
    assert reads == rule_reads(trace)


def test_cycles_in_reset_are_never_counted():
    counter = StallCounter()
    for _ in range(100):
        counter.step(True, False, core_reset=True)
    counter.step(True, False)
    counter.step(False, False)
    counter.step(False, False)
    assert counter.read() == 1


@pytest.mark.parametrize("held_before", [0, 1, 5, 40])
def test_clear_counts_two_cycles_before_the_first_transfer(held_before):
    trace = [edge(True, False)] * held_before + [edge(True, False, clear=True)]
    copy = len(trace) - 1
    ready = first_ready_after_clear(copy)
    assert first_counted_after_clear(copy) == copy + 1
    while len(trace) < ready:
        trace.append(edge(True, False))
    trace.append(edge(True, True))
    trace += [edge(False, True)] * 3
    assert trace_reads(trace)[-1] == 2
    assert trace_reads(trace) == rule_reads(trace)


def test_read_before_the_copy_returns_the_old_count():
    trace = [edge(True, False)] * 10 + [edge(False, False, clear=True)] + [edge(False, True)] * 3
    copy = 10
    reads = trace_reads(trace)
    assert reads[copy + 1] == 10
    assert reads[copy + 2] == 0
    assert reads == rule_reads(trace)


def test_axil_reset_leaves_the_count():
    plain = [edge(True, False)] * 30 + [edge(False, True)] * 6
    with_reset = [dict(step) for step in plain]
    for index in range(10, 20):
        with_reset[index]["axil_reset"] = True
    plain_reads = trace_reads(plain)
    reset_reads = trace_reads(with_reset)
    assert reset_reads[10:20] == [None] * 10
    assert reset_reads[20:] == plain_reads[20:]
    assert reset_reads[-1] == 30
    counter = StallCounter()
    counter.step(True, False, axil_reset=True)
    with pytest.raises(RuntimeError):
        counter.read()


def test_ten_cycle_enable_stall_reads_ten():
    trace = [edge(True, True)] * 5 + [edge(False, False)] * 4 + [edge(True, False)] * 10
    trace += [edge(False, False)] * 3 + [edge(True, True)] * 4 + [edge(False, True)] * 2
    assert trace_reads(trace)[-1] == 10


def test_counter_wraps_at_32_bits():
    counter = StallCounter()
    counter.counted = MASK32 - 1
    for _ in range(3):
        counter.step(True, False)
    counter.step(False, True)
    counter.step(False, True)
    assert counter.read() == 1


@pytest.mark.parametrize("seed", range(6))
def test_random_traces_follow_the_counting_rule(seed):
    rng = random.Random(seed)
    trace = []
    for _ in range(400):
        trace.append(edge(rng.random() < 0.7, rng.random() < 0.4,
                          core_reset=rng.random() < 0.01, clear=rng.random() < 0.02,
                          axil_reset=rng.random() < 0.05))
    assert trace_reads(trace) == rule_reads(trace)
