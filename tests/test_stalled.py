# ============================================================================
# test_stalled.py : tests of revision 3 and the stall flag
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.plc_registers import (StallFlag, first_ready_after_clear, id_value, read_response,  # noqa: E402
                                 register_map, reset_value, status_bits, trace_reads, trace_stalled)

LANES = 8


def edge(valid, ready, **flags):
    return dict(bin_valid=valid, bin_ready=ready, **flags)


# STALLED by the rule of section 5.2, from the trace directly: a read at
# edge k shows a stall cycle that ends at k or k - 1, where a stall cycle
# has bin_valid high and bin_ready low and is neither a cycle of the core
# reset nor the copying cycle of a CLEAR
def rule_stalled(trace):
    def shown(index):
        step = trace[index]
        return (index >= 0 and step["bin_valid"] and not step["bin_ready"]
                and not step.get("core_reset") and not step.get("clear"))

    values = []
    for read_edge, step in enumerate(trace):
        if step.get("core_reset") or step.get("axil_reset"):
            values.append(None)
        else:
            values.append(int(shown(read_edge) or shown(read_edge - 1)))
    return values


def random_trace(seed, length=400, resets=True):
    rng = random.Random(seed)
    return [edge(rng.random() < 0.7, rng.random() < 0.5,
                 core_reset=resets and rng.random() < 0.01, clear=resets and rng.random() < 0.02,
                 axil_reset=resets and rng.random() < 0.05)
            for _ in range(length)]


# ----------------------------------------------------------------------------
# Revision 3
# ----------------------------------------------------------------------------

def test_id_reads_version_three():
    assert id_value(3, LANES) == 0x504C4338
    assert id_value(3, 4) == 0x504C4334
    assert reset_value(3, register_map(3)[0x000], LANES) == 0x504C4338


def test_register_map_is_that_of_revision_two():
    assert register_map(3) == register_map(2)
    for address in (0x058, 0x05C, 0x060):
        assert read_response(3, address) == read_response(2, address)


def test_stalled_is_bit_five_of_revision_three_only():
    assert status_bits(3)["STALLED"] == 5
    assert "STALLED" not in status_bits(1)
    assert "STALLED" not in status_bits(2)
    assert {name: bit for name, bit in status_bits(3).items() if name != "STALLED"} == status_bits(2)


# ----------------------------------------------------------------------------
# Stall flag
# ----------------------------------------------------------------------------

def test_one_stall_shows_at_two_edges():
    trace = [edge(False, True)] * 5 + [edge(True, False)] + [edge(False, True)] * 4
    values = trace_stalled(trace)
    assert values == [0, 0, 0, 0, 0, 1, 1, 0, 0, 0]
    assert values == rule_stalled(trace)


@pytest.mark.parametrize("phase", [0, 1])
def test_stall_on_every_other_cycle_reads_one_at_both_phases(phase):
    trace = [edge(True, (index + phase) % 2 == 0) for index in range(60)]
    values = trace_stalled(trace)
    counts = trace_reads(trace)
    for read_edge in range(phase, 60, 2):
        if read_edge >= 1:
            assert values[read_edge] == 1
    assert counts[-1] in (29, 30)

    # either cycle alone would read one phase as constant 0
    stalls = [step["bin_valid"] and not step["bin_ready"] for step in trace]
    closing_only = [int(stalls[read_edge]) for read_edge in range(2, 60, 2)]
    earlier_only = [int(stalls[read_edge - 1]) for read_edge in range(2, 60, 2)]
    assert len(set(closing_only)) == 1 and len(set(earlier_only)) == 1
    assert closing_only[0] != earlier_only[0]


@pytest.mark.parametrize("seed", range(4))
def test_flag_is_the_next_two_cycles_of_the_count(seed):
    trace = random_trace(seed, resets=False)
    values = trace_stalled(trace)
    counts = trace_reads(trace)
    for read_edge in range(1, len(trace) - 2):
        assert values[read_edge] == int(counts[read_edge + 2] > counts[read_edge])


def test_copying_cycle_never_shows():
    trace = [edge(False, False)] * 4 + [edge(True, False, clear=True)] + [edge(False, False)] * 4
    copy = 4
    values = trace_stalled(trace)
    assert values[copy] == 0
    assert values[copy + 1] == 0
    assert values == rule_stalled(trace)


def test_cycle_before_the_copy_shows_at_the_copy():
    trace = [edge(False, False)] * 3 + [edge(True, False), edge(False, False, clear=True)] + [edge(False, False)] * 3
    copy = 4
    values = trace_stalled(trace)
    assert values[copy] == 1
    assert values[copy + 1] == 0


def test_clear_with_bin_valid_held():
    trace = [edge(True, False)] * 6 + [edge(True, False, clear=True)]
    copy = len(trace) - 1
    while len(trace) < first_ready_after_clear(copy):
        trace.append(edge(True, False))
    trace += [edge(True, True)] * 4
    values = trace_stalled(trace)
    assert values[copy] == 1
    assert values[copy + 1] == 1
    assert values[copy + 2] == 1
    assert values[first_ready_after_clear(copy)] == 1
    assert values[first_ready_after_clear(copy) + 1] == 0
    assert values == rule_stalled(trace)


def test_core_reset_cycles_never_show():
    flag = StallFlag()
    for _ in range(20):
        flag.step(True, False, core_reset=True)
    flag.step(False, False)
    assert flag.read() == 0
    with pytest.raises(RuntimeError):
        held = StallFlag()
        held.step(True, False, core_reset=True)
        held.read()


def test_bin_valid_held_after_a_core_reset_reads_one():
    trace = [edge(True, False, core_reset=True)] * 17 + [edge(True, False, axil_reset=True)] * 5
    trace += [edge(True, False)] * 10
    values = trace_stalled(trace)
    assert values[:22] == [None] * 22
    assert values[22:] == [1] * 10


def test_axil_reset_alone_neither_clears_nor_delays():
    plain = [edge(True, False)] * 12 + [edge(False, True)] * 4 + [edge(True, False)] * 12
    with_reset = [dict(step) for step in plain]
    for index in range(4, 12):
        with_reset[index]["axil_reset"] = True
    plain_values = trace_stalled(plain)
    reset_values = trace_stalled(with_reset)
    assert reset_values[4:12] == [None] * 8
    assert reset_values[12:] == plain_values[12:]
    assert reset_values[12] == 1


def test_enable_pause_shows_throughout():
    trace = [edge(True, True)] * 4 + [edge(True, False)] * 10 + [edge(True, True)] * 4
    values = trace_stalled(trace)
    assert values[4:15] == [1] * 11
    assert values[15:] == [0] * 3


@pytest.mark.parametrize("seed", range(6))
def test_random_traces_follow_the_flag_rule(seed):
    trace = random_trace(seed)
    assert trace_stalled(trace) == rule_stalled(trace)
