# ============================================================================
# plc_model.py : reference model of the list compressor
# ============================================================================

from collections import deque, namedtuple
from dataclasses import dataclass, field
import random

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1
ADDR_MASK = (1 << 42) - 1
LANE_TILES = 256
DICT_ENTRIES = 32
WORD_BITS = 64
OVERFLOW_LINK = 1 << 63

# Window A x B by lane count
WINDOWS = {8: (4, 2), 7: (7, 1), 6: (3, 2), 5: (5, 1), 4: (2, 2)}

RUN = "RUN"
STRIP = "STRIP"
DICT = "DICT"
LITERAL = "LITERAL"
END = "END"
CODE_KINDS = (RUN, STRIP, DICT, LITERAL, END)

Record = namedtuple("Record", "tile prim_id v0 v1 v2")


# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

class Grid:

    def __init__(self, lanes):
        if lanes not in WINDOWS:
            raise ValueError(f"LANES must be 4 to 8, not {lanes}")
        self.lanes = lanes
        self.a, self.b = WINDOWS[lanes]
        self.width = 16 * self.a
        self.height = 16 * self.b
        self.tiles = LANE_TILES * lanes

    def contains(self, x, y):
        return x < self.width and y < self.height

    def lane(self, x, y):
        return (y % self.b) * self.a + (x % self.a)

    def local(self, x, y):
        return 16 * (y // self.b) + (x // self.a)

    def tile(self, x, y):
        return LANE_TILES * self.lane(x, y) + self.local(x, y)

    def position(self, tile):
        lane, local = divmod(tile, LANE_TILES)
        x = (local % 16) * self.a + lane % self.a
        y = (local // 16) * self.b + lane // self.a
        return x, y


# ----------------------------------------------------------------------------
# Primitives and expansion
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Primitive:
    prim_id: int
    v0: int
    v1: int
    v2: int
    x_min: int
    y_min: int
    x_max: int
    y_max: int

    @property
    def rect(self):
        return self.x_min | self.y_min << 8 | self.x_max << 16 | self.y_max << 24

    @classmethod
    def from_rect(cls, prim_id, v0, v1, v2, rect):
        return cls(prim_id, v0, v1, v2,
                   rect & 0xFF, rect >> 8 & 0xFF, rect >> 16 & 0xFF, rect >> 24 & 0xFF)


@dataclass
class Expansion:
    lanes: list
    prims: int = 0
    records: int = 0
    clipped: int = 0


def expand(prims, grid):
    result = Expansion(lanes=[[] for _ in range(grid.lanes)])
    for prim in prims:
        result.prims += 1

        # Windows along x, then rows of windows along y
        for window_y in range(prim.y_min, prim.y_max + 1, grid.b):
            for window_x in range(prim.x_min, prim.x_max + 1, grid.a):
                for y in range(window_y, min(window_y + grid.b, prim.y_max + 1)):
                    for x in range(window_x, min(window_x + grid.a, prim.x_max + 1)):
                        if not grid.contains(x, y):
                            result.clipped += 1
                            continue
                        record = Record(grid.local(x, y), prim.prim_id, prim.v0, prim.v1, prim.v2)
                        result.lanes[grid.lane(x, y)].append(record)
                        result.records += 1
    return result


# ----------------------------------------------------------------------------
# Lane encoder
# ----------------------------------------------------------------------------

class TileStream:
    __slots__ = ("last", "strip_a", "strip_b", "base", "bits", "nbits",
                 "records", "ends", "kinds")

    def __init__(self):
        self.last = MASK32
        self.strip_a = 0
        self.strip_b = 0
        self.base = 0
        self.bits = 0
        self.nbits = 0
        self.records = []
        self.ends = []
        self.kinds = []

    def append(self, value, width):
        self.bits |= value << self.nbits
        self.nbits += width

    @property
    def nwords(self):
        return (self.nbits + WORD_BITS - 1) // WORD_BITS

    def word(self, index):
        return self.bits >> (WORD_BITS * index) & MASK64

    @property
    def words(self):
        return [self.word(index) for index in range(self.nwords)]


class LaneEncoder:

    def __init__(self):
        self.clear()

    def clear(self):
        self.tiles = [TileStream() for _ in range(LANE_TILES)]
        self.entries = [None] * DICT_ENTRIES
        self.fill = 0
        self.events = []
        self.flushed = False

    def lookup(self, tile, pair):
        for slot, entry in enumerate(self.entries):
            if entry == (tile, pair):
                return slot
        return None

    def encode(self, record):
        if self.flushed:
            raise RuntimeError("record after FLUSH")
        state = self.tiles[record.tile]
        start = state.nbits
        id_next = record.prim_id == (state.last + 1) & MASK32
        pair = (record.v0, record.v1)
        strip = pair == (state.strip_a, state.strip_b)

        if id_next and strip and record.v2 == (state.strip_b + 1) & MASK32:
            kind = RUN
            state.append(0b0, 1)
        elif strip:
            kind = STRIP
            state.append(0b01, 2)
            self._id_field(state, record.prim_id, id_next)
            self._v_field(state, record.v2)
        else:
            slot = self.lookup(record.tile, pair)
            if slot is not None:
                kind = DICT
                state.append(0b011, 3)
                state.append(slot, 5)
                self._id_field(state, record.prim_id, id_next)
                self._v_field(state, record.v2)
            else:
                kind = LITERAL
                slot = self.fill
                self.entries[slot] = (record.tile, pair)
                self.fill = (self.fill + 1) % DICT_ENTRIES
                state.append(0b0111, 4)
                state.append(slot, 5)
                self._id_field(state, record.prim_id, id_next)
                self._v_field(state, record.v0)
                self._v_field(state, record.v1)
                self._v_field(state, record.v2)

        state.last = record.prim_id
        state.strip_a = record.v1
        state.strip_b = record.v2
        state.records.append(record)
        state.ends.append(state.nbits)
        state.kinds.append(kind)
        self._words_done(record.tile, start, state.nbits)
        return kind

    def flush(self):
        for tile, state in enumerate(self.tiles):
            start = state.nbits
            state.append(0b1111, 4)
            state.kinds.append(END)
            self._words_done(tile, start, state.nbits, flush=True)
        self.flushed = True

    @staticmethod
    def _id_field(state, prim_id, id_next):
        if id_next:
            state.append(0, 1)
        else:
            state.append(prim_id << 1 | 1, 33)

    @staticmethod
    def _v_field(state, vertex):
        delta = (vertex - state.base) & MASK32
        if delta < 256:
            state.append(delta << 1, 9)
        else:
            state.append(vertex << 1 | 1, 33)
            state.base = vertex & ~0xFF & MASK32

    def _words_done(self, tile, start, end, flush=False):
        # A FLUSH also writes the partial word that holds the end of the stream
        last = (end + WORD_BITS - 1) // WORD_BITS if flush else end // WORD_BITS
        for index in range(start // WORD_BITS, last):
            self.events.append((tile, index))


# ----------------------------------------------------------------------------
# One frame, CLEAR to FLUSH
# ----------------------------------------------------------------------------

class Frame:

    def __init__(self, prims, lanes):
        self.prims = list(prims)
        self.grid = Grid(lanes)
        self.expansion = expand(self.prims, self.grid)
        self.encoders = []
        for records in self.expansion.lanes:
            encoder = LaneEncoder()
            for record in records:
                encoder.encode(record)
            encoder.flush()
            self.encoders.append(encoder)

    def tile(self, number):
        lane, local = divmod(number, LANE_TILES)
        return self.encoders[lane].tiles[local]

    def tile_streams(self):
        for number in range(self.grid.tiles):
            yield number, self.tile(number)

    def code_counts(self):
        counts = dict.fromkeys(CODE_KINDS, 0)
        bits = dict.fromkeys(CODE_KINDS, 0)
        for _, state in self.tile_streams():
            previous = 0
            for kind, end in zip(state.kinds, state.ends + [state.nbits]):
                counts[kind] += 1
                bits[kind] += end - previous
                previous = end
        return counts, bits

    def chunks_needed(self, chunk_log2):
        data_slots = (1 << chunk_log2) - 1
        return sum((state.nwords + data_slots - 1) // data_slots - 1
                   for _, state in self.tile_streams())


# ----------------------------------------------------------------------------
# Chunk placement in the L2
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Layout:
    head_base: int
    pool_base: int
    pool_limit: int
    chunk_log2: int

    def __post_init__(self):
        if not 2 <= self.chunk_log2 <= 8:
            raise ValueError("CHUNK_LOG2 must be 2 to 8")
        if self.head_base % self.chunk or self.pool_base % self.chunk:
            raise ValueError("HEAD_BASE and POOL_BASE must be multiples of the chunk size")

    @property
    def chunk(self):
        return 1 << self.chunk_log2

    def head(self, tile):
        return (self.head_base + tile * self.chunk) & ADDR_MASK


@dataclass
class Image:
    words: dict = field(default_factory=dict)
    stored: dict = field(default_factory=dict)
    overflowed: set = field(default_factory=set)
    chunks: int = 0

    def write(self, address, word):
        if address in self.words:
            raise AssertionError(f"word address {address:x} written twice")
        self.words[address] = word


def place(frame, layout, seed=None, prefetch=0):
    """Write one possible L2 image of a frame.

    Lanes run in an order drawn from seed (round-robin when None), and each
    lane keeps up to prefetch granted chunks in hand, as the lane's chunk
    pool does. A tile that needs a chunk when its lane has none and the
    allocator is exhausted writes an overflow link and stops.
    """
    chunk = layout.chunk
    image = Image()
    next_chunk = layout.pool_base
    pools = [deque() for _ in frame.encoders]
    pointers = {}

    def allocate():
        nonlocal next_chunk
        if next_chunk + chunk > layout.pool_limit:
            return None
        address = next_chunk
        next_chunk += chunk
        image.chunks += 1
        return address

    def take(lane):
        if not pools[lane]:
            return allocate()
        address = pools[lane].popleft()
        refill = allocate()
        if refill is not None:
            pools[lane].append(refill)
        return address

    # Prefetch at CLEAR, round-robin among lanes
    for _ in range(prefetch):
        for pool in pools:
            address = allocate()
            if address is not None:
                pool.append(address)

    # Interleave the lanes' word streams
    cursors = [0] * len(frame.encoders)
    pending = [lane for lane, encoder in enumerate(frame.encoders) if encoder.events]
    order = random.Random(seed) if seed is not None else None
    turn = 0
    while pending:
        if order is None:
            lane = pending[turn % len(pending)]
            turn += 1
        else:
            lane = order.choice(pending)
        local, index = frame.encoders[lane].events[cursors[lane]]
        cursors[lane] += 1
        if cursors[lane] == len(frame.encoders[lane].events):
            pending.remove(lane)

        number = lane * LANE_TILES + local
        if number in image.overflowed:
            continue
        pointer = pointers.get(number, layout.head(number))
        if pointer % chunk == chunk - 1:
            address = take(lane)
            if address is None:
                image.write(pointer, OVERFLOW_LINK)
                image.overflowed.add(number)
                continue
            image.write(pointer, address)
            pointer = address
        image.write(pointer, frame.tile(number).word(index))
        image.stored[number] = image.stored.get(number, 0) + 1
        pointers[number] = pointer + 1
    return image


def complete_records(state, stored_words):
    """Number of records whose code lies wholly in the first stored_words words."""
    limit = stored_words * WORD_BITS
    count = 0
    for end in state.ends:
        if end > limit:
            break
        count += 1
    return count
