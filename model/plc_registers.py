# ============================================================================
# plc_registers.py : register map by revision, stall counter and stall flag
# ============================================================================

from collections import deque, namedtuple

from .plc_model import MASK32

OKAY = 0b00
SLVERR = 0b10

ID_PREFIX = 0x504C43

# Revision 1 is release 1.0, revision 2 is release 1.1 (ECO 1), revision 3
# is ECO 2
REVISIONS = (1, 2, 3)

Register = namedtuple("Register", "name offset access reset")

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

COMMON_REGISTERS = (
    Register("ID",            0x000, "RO",   None),
    Register("CTRL",          0x004, "CTRL", 0x1),
    Register("STATUS",        0x008, "RO",   0x0),
    Register("IRQ_ENABLE",    0x00C, "RW",   0x0),
    Register("IRQ_STATUS",    0x010, "W1C",  0x0),
    Register("HEAD_BASE_LO",  0x014, "RW",   0x0),
    Register("HEAD_BASE_HI",  0x018, "RW",   0x0),
    Register("POOL_BASE_LO",  0x01C, "RW",   0x0),
    Register("POOL_BASE_HI",  0x020, "RW",   0x0),
    Register("POOL_LIMIT_LO", 0x024, "RW",   0x0),
    Register("POOL_LIMIT_HI", 0x028, "RW",   0x0),
    Register("CHUNK_LOG2",    0x02C, "RW",   0x4),
    Register("CNT_PRIMS",     0x040, "RO",   0x0),
    Register("CNT_RECORDS",   0x044, "RO",   0x0),
    Register("CNT_CLIPPED",   0x048, "RO",   0x0),
    Register("CNT_WORDS",     0x04C, "RO",   0x0),
    Register("CNT_CHUNKS",    0x050, "RO",   0x0),
    Register("CNT_DROPPED",   0x054, "RO",   0x0),
)

REVISION_REGISTERS = {
    1: COMMON_REGISTERS,
    2: COMMON_REGISTERS + (Register("CNT_STALLS", 0x058, "RO", 0x0),),
    3: COMMON_REGISTERS + (Register("CNT_STALLS", 0x058, "RO", 0x0),),
}

# STATUS bits below the lane-busy byte
STATUS_BITS = {"FRAME_OPEN": 0, "BUSY": 1, "FLUSH_DONE": 2, "POOL_EMPTY": 3, "OVERFLOW": 4, "STALLED": 5}
STATUS_LANE_BUSY = 8

COUNTERS = ("CNT_PRIMS", "CNT_RECORDS", "CNT_CLIPPED", "CNT_WORDS", "CNT_CHUNKS", "CNT_DROPPED",
            "CNT_STALLS")


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {REVISIONS}, not {revision}")


def id_value(revision, lanes):
    check_revision(revision)
    return ID_PREFIX << 8 | revision << 4 | lanes


def register_map(revision):
    check_revision(revision)
    return {register.offset: register for register in REVISION_REGISTERS[revision]}


def register_at(revision, address):
    return register_map(revision).get(address & 0xFFC)


def reset_value(revision, register, lanes):
    if register.name == "ID":
        return id_value(revision, lanes)
    return register.reset


def counters(revision):
    return [register for register in REVISION_REGISTERS[revision] if register.name in COUNTERS]


def status_bits(revision):
    check_revision(revision)
    return {name: bit for name, bit in STATUS_BITS.items() if name != "STALLED" or revision >= 3}


# An address outside the map answers SLVERR, with read data 0
def read_response(revision, address):
    return OKAY if register_at(revision, address) else SLVERR


def write_response(revision, address):
    return OKAY if register_at(revision, address) else SLVERR


# ----------------------------------------------------------------------------
# Stall counter (revision 2)
# ----------------------------------------------------------------------------

# The count of a cycle reaches a read two rising edges of clk after the
# cycle ends
READ_LAG = 2

# After the copying cycle of a CLEAR, bin_ready is first sampled high at
# this edge when ENABLE is 1 and no other command follows
CLEAR_TO_READY = 3


def first_counted_after_reset(first_aclk_edge):
    return first_aclk_edge - 1


def first_counted_after_clear(copy_edge):
    return copy_edge + 1


def first_ready_after_clear(copy_edge):
    return copy_edge + CLEAR_TO_READY


class StallCounter:

    def __init__(self):
        self.edge = -1
        self.counted = 0
        self.history = deque([0] * (READ_LAG + 1), maxlen=READ_LAG + 1)
        self.interface_reset = True

    # One rising edge of clk and the cycle that it closes. core_reset marks a
    # cycle that belongs to the core reset, clear the copying cycle of a
    # CLEAR. axil_reset marks the AXI4-Lite interface in reset at the edge,
    # which stops reads but not the count.
    def step(self, bin_valid, bin_ready, core_reset=False, clear=False, axil_reset=False):
        self.edge += 1
        if core_reset or clear:
            self.counted = 0
        elif bin_valid and not bin_ready:
            self.counted = (self.counted + 1) & MASK32
        self.history.append(self.counted)
        self.interface_reset = core_reset or axil_reset

    # Value of a read whose address is accepted at the last edge stepped
    def read(self):
        if self.interface_reset:
            raise RuntimeError(f"edge {self.edge}: no read is accepted while the interface is in reset")
        return self.history[0]


# Steps a counter through a trace of edges, each a dict of step()
# arguments, and returns the value a read would return at every edge, or
# None where no read is accepted
def trace_reads(trace):
    counter = StallCounter()
    values = []
    for edge in trace:
        counter.step(**edge)
        values.append(None if counter.interface_reset else counter.read())
    return values


# ----------------------------------------------------------------------------
# Stall flag (revision 3)
# ----------------------------------------------------------------------------

class StallFlag:

    def __init__(self):
        self.edge = -1
        self.shown = deque([False, False], maxlen=2)
        self.interface_reset = True

    # One rising edge of clk and the cycle that it closes, with the
    # arguments of StallCounter.step. A cycle of the core reset and the
    # copying cycle of a CLEAR never show.
    def step(self, bin_valid, bin_ready, core_reset=False, clear=False, axil_reset=False):
        self.edge += 1
        self.shown.append(bool(bin_valid and not bin_ready and not core_reset and not clear))
        self.interface_reset = core_reset or axil_reset

    # STALLED of a read whose address is accepted at the last edge stepped:
    # the cycles that end at that edge and at the one before
    def read(self):
        if self.interface_reset:
            raise RuntimeError(f"edge {self.edge}: no read is accepted while the interface is in reset")
        return int(any(self.shown))


# STALLED that a read would return at every edge of a trace, or None where
# no read is accepted
def trace_stalled(trace):
    flag = StallFlag()
    values = []
    for edge in trace:
        flag.step(**edge)
        values.append(None if flag.interface_reset else flag.read())
    return values
