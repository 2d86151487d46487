# ============================================================================
# gen_cases.py : generator of the testbench's case files
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from .plc_model import CODE_KINDS, MASK32, WORD_BITS, Frame, Grid, Layout, Primitive

DEFAULT_SEED = 1
CASE_LANES = 8

# Spare pool chunks beyond a frame's need, for the lanes' prefetched chunks
POOL_MARGIN = 64


@dataclass
class Case:
    name: str
    lanes: int
    head_base: int
    pool_base: int
    chunk_log2: int
    frames: list
    pool_chunks: int = None

    def __post_init__(self):
        self.results = [Frame(prims, self.lanes) for prims in self.frames]
        if self.pool_chunks is None:
            needed = max(result.chunks_needed(self.chunk_log2) for result in self.results)
            self.pool_chunks = needed + POOL_MARGIN
        self.layout = Layout(self.head_base, self.pool_base,
                             self.pool_base + (self.pool_chunks << self.chunk_log2),
                             self.chunk_log2)


def window(grid, x, y):
    return (x, y, x + grid.a - 1, y + grid.b - 1)


def single(x, y):
    return (x, y, x, y)


def primitive(prim_id, v0, v1, v2, rect):
    return Primitive(prim_id & MASK32, v0 & MASK32, v1 & MASK32, v2 & MASK32, *rect)


class FreshVertices:
    """Vertex indices in 256-index blocks that no earlier call used."""

    def __init__(self, rng):
        self.rng = rng
        self.used = {0}

    def block(self):
        while True:
            block = self.rng.randrange(1, 1 << 24)
            if block not in self.used:
                self.used.add(block)
                return block << 8

    def vertex(self):
        return self.block() | self.rng.randrange(256)


# ----------------------------------------------------------------------------
# Random primitive streams
# ----------------------------------------------------------------------------

class RandomStream:
    """Primitive stream that mixes strips, reused pairs and far literals."""

    def __init__(self, rng, grid, windows=None):
        self.rng = rng
        self.grid = grid
        self.windows = windows
        self.prim_id = rng.randrange(1 << 32)
        self.vertices = [rng.randrange(1 << 32) for _ in range(3)]
        self.pairs = []
        self.previous = None

    def rect(self):
        rng = self.rng
        grid = self.grid
        choice = rng.random()
        if self.previous and choice < 0.55:
            return self.previous
        if self.previous and choice < 0.70:
            x_min, y_min, x_max, y_max = self.previous
            dx = min(rng.randrange(-1, 2), x_min)
            dy = min(rng.randrange(-1, 2), y_min)
            return (x_min - dx, y_min - dy, min(x_max - dx, 255), min(y_max - dy, 255))
        if self.windows:
            return window(grid, *rng.choice(self.windows))
        choice = rng.random()
        if choice < 0.35:
            return window(grid, rng.randrange(grid.width - grid.a + 1),
                          rng.randrange(grid.height - grid.b + 1))
        if choice < 0.55:
            return single(rng.randrange(grid.width), rng.randrange(grid.height))
        if choice < 0.75:
            x = rng.randrange(grid.width)
            y = rng.randrange(grid.height)
            return (x, y, min(x + rng.randrange(8), 255), min(y + rng.randrange(6), 255))
        if choice < 0.85:
            # Partly outside the grid
            x = rng.randrange(grid.width - 3, grid.width)
            y = rng.randrange(grid.height - 3, grid.height)
            return (x, y, rng.randrange(x, 256) if rng.random() < 0.3 else x + rng.randrange(6),
                    y + rng.randrange(4))
        if choice < 0.92:
            # Empty rectangle
            x = rng.randrange(1, 256)
            y = rng.randrange(256)
            return (x, y, rng.randrange(x), y)
        x = rng.randrange(grid.width, 256)
        return (x, 0, x, rng.randrange(4))

    def next(self):
        rng = self.rng
        _, v1, v2 = self.vertices
        choice = rng.random()
        if choice < 0.50:
            self.vertices = [v1, v2, v2 + 1]
        elif choice < 0.67:
            step = rng.randrange(2, 300) if rng.random() < 0.8 else rng.randrange(1 << 32)
            self.vertices = [v1, v2, v2 + step]
        elif choice < 0.87 and self.pairs:
            # Recent pairs mostly, as a mesh revisits its own edges
            pairs = self.pairs[-8:] if rng.random() < 0.8 else self.pairs
            pair = rng.choice(pairs)
            self.vertices = [pair[0], pair[1], pair[1] + rng.randrange(-20, 300)]
        elif choice < 0.95:
            self.vertices = [v2 + rng.randrange(-100, 400) for _ in range(3)]
        else:
            self.vertices = [rng.randrange(1 << 32) for _ in range(3)]
        self.vertices = [vertex & MASK32 for vertex in self.vertices]
        self.pairs.append(tuple(self.vertices[:2]))
        del self.pairs[:-48]

        choice = rng.random()
        if choice < 0.75:
            self.prim_id += 1
        elif choice < 0.85:
            pass
        elif choice < 0.88:
            self.prim_id = rng.choice([0, MASK32])
        else:
            self.prim_id = rng.randrange(1 << 32)
        self.prim_id &= MASK32
        self.previous = self.rect()
        return primitive(self.prim_id, *self.vertices, self.previous)

    def take(self, count):
        return [self.next() for _ in range(count)]


# ----------------------------------------------------------------------------
# smoke
# ----------------------------------------------------------------------------

def smoke(rng):
    grid = Grid(CASE_LANES)
    home = window(grid, 0, 0)
    prims = [
        primitive(0x00000000, 0, 0, 1, home),
        primitive(0x00000001, 0, 1, 2, home),
        primitive(0x00000010, 1, 2, 7, home),
        primitive(0x00000011, 100, 200, 300, home),
        primitive(0x00000012, 100, 200, 260, home),
        primitive(0x50000000, 0x12345678, 0x9ABCDEF0, 0x0FEDCBA9, (2, 1, 4, 2)),
        primitive(0x50000001, 0x9ABCDEF0, 0x0FEDCBA9, 0x0FEDCBAA, (62, 30, 66, 33)),
        primitive(0x50000002, 1, 2, 3, (9, 4, 8, 4)),
        primitive(0x00000013, 0x12345678, 0x9ABCDEF0, 0x0FEDCBA9, single(0, 0)),
        primitive(0x00000014, 0x9ABCDEF0, 0x0FEDCBA9, 0x0FEDCBAA, single(0, 0)),
    ]
    return Case("smoke", CASE_LANES, 0x00000010000, 0x00000020000, 4, [prims])


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

STRIP_PRIMS = 768
WORDS_PRIMS = 256


def strip_phase(rng, grid, count):
    prims = []
    prim_id = rng.randrange(1 << 24)
    fresh = FreshVertices(rng)
    while len(prims) < count:
        rect = window(grid, rng.randrange(grid.width - grid.a + 1),
                      rng.randrange(grid.height - grid.b + 1))
        v0 = fresh.block() + rng.randrange(64)
        v1 = v0 + 1
        v2 = v1 + 1
        for _ in range(min(rng.randint(64, 128), count - len(prims))):
            prims.append(primitive(prim_id, v0, v1, v2, rect))
            prim_id += 1
            step = 1 if rng.random() < 0.9 else rng.randint(2, 4)
            v0, v1, v2 = v1, v2, v2 + step
    return prims


def words_phase(rng, grid, count):
    # IDs rise by 2 or more and every vertex takes a block of its own, so
    # every record is a LITERAL with every field in full (141 bits).
    prims = []
    prim_id = rng.randrange(1 << 30)
    fresh = FreshVertices(rng)
    for _ in range(count):
        prim_id += rng.randrange(2, 1 << 12)
        rect = window(grid, rng.randrange(grid.width - grid.a + 1),
                      rng.randrange(grid.height - grid.b + 1))
        prims.append(primitive(prim_id, fresh.vertex(), fresh.vertex(), fresh.vertex(), rect))
    return prims


def workload(rng):
    grid = Grid(CASE_LANES)
    frames = [strip_phase(rng, grid, STRIP_PRIMS), words_phase(rng, grid, WORDS_PRIMS)]
    return Case("workload", CASE_LANES, 0x00001000000, 0x00001100000, 4, frames)


# ----------------------------------------------------------------------------
# gaps
# ----------------------------------------------------------------------------

class WindowStrip:
    """One window's own strip, with its own IDs and vertex pairs."""

    def __init__(self, rng, grid, x, y, fresh, shared):
        self.rng = rng
        self.rect = window(grid, x, y)
        self.fresh = fresh
        self.shared = shared
        self.prim_id = rng.randrange(1 << 32)
        base = fresh.block()
        self.vertices = [base, base + 1, base + 2]
        self.literal_next = None

    def next(self):
        rng = self.rng
        _, v1, v2 = self.vertices
        self.prim_id += 1
        if self.literal_next:
            # The pair of the literal just sent, again
            pair = self.literal_next
            self.literal_next = None
            self.vertices = [pair[0], pair[1], pair[1] + rng.randrange(2, 200)]
        else:
            choice = rng.random()
            if choice < 0.55:
                self.vertices = [v1, v2, v2 + 1]
            elif choice < 0.70:
                self.vertices = [v1, v2, v2 + rng.randrange(2, 200)]
            elif choice < 0.82 and self.shared:
                pair = rng.choice(self.shared)
                self.vertices = [pair[0], pair[1], pair[1] + rng.randrange(2, 200)]
            else:
                base = self.fresh.block() if rng.random() < 0.5 else v2 + 300
                self.vertices = [base, base + rng.randrange(1, 40), base + rng.randrange(40, 400)]
                self.literal_next = tuple(self.vertices[:2])
                self.shared.append(self.literal_next)
            if rng.random() < 0.1:
                self.prim_id += rng.randrange(2, 1 << 16)
        self.vertices = [vertex & MASK32 for vertex in self.vertices]
        return primitive(self.prim_id, *self.vertices, self.rect)


def gaps(rng):
    grid = Grid(CASE_LANES)
    fresh = FreshVertices(rng)
    shared = []

    # Disjoint windows, some of them off the lane-aligned positions
    corners = [(8 * column + rng.randrange(grid.a), 4 * row + rng.randrange(grid.b))
               for row in range(2) for column in range(4)]
    strips = [WindowStrip(rng, grid, x, y, fresh, shared) for x, y in corners]

    prims = []
    for repeat in range(10):
        target = strips[repeat % len(strips)]
        others = [strip for strip in strips if strip is not target]
        for gap in range(7):
            prims.append(target.next())
            for strip in rng.sample(others, gap):
                prims.append(strip.next())
    return Case("gaps", CASE_LANES, 0x00000400000, 0x00000500000, 4, [prims])


# ----------------------------------------------------------------------------
# chunks
# ----------------------------------------------------------------------------

class TileScript:
    """Records to one tile whose code lengths are known in advance."""

    def __init__(self, rng, x, y, fresh):
        self.rng = rng
        self.rect = single(x, y)
        self.fresh = fresh
        self.prim_id = rng.randrange(1 << 30)
        self.vertices = [0, 0, 0]
        self.base = 0
        self.position = 0
        self.prims = []

    def emit(self, bits):
        self.prims.append(primitive(self.prim_id, *self.vertices, self.rect))
        self.position += bits

    def literal(self):
        self.prim_id += 2
        self.vertices = [self.fresh.vertex() for _ in range(3)]
        self.base = self.vertices[2] & ~0xFF
        self.emit(141)

    def strip_near(self):
        # A STRIP that is not a RUN
        _, v1, v2 = self.vertices
        self.prim_id += 1
        choices = [offset for offset in range(256)
                   if (self.base + offset) & MASK32 != (v2 + 1) & MASK32]
        self.vertices = [v1, v2, (self.base + self.rng.choice(choices)) & MASK32]
        self.emit(12)

    def strip_far(self):
        _, v1, v2 = self.vertices
        self.prim_id += 1
        self.vertices = [v1, v2, self.fresh.vertex()]
        self.base = self.vertices[2] & ~0xFF
        self.emit(36)

    def run(self):
        _, v1, v2 = self.vertices
        self.prim_id += 1
        self.vertices = [v1, v2, (v2 + 1) & MASK32]
        self.emit(1)

    def first_run(self):
        # ID 0 and vertices (0, 0, 1) make a RUN against the state after CLEAR
        self.prim_id = 0
        self.vertices = [0, 0, 1]
        self.emit(1)

    def pad_to(self, target):
        if not self.prims:
            if target >= 141:
                self.literal()
            else:
                self.first_run()
        if target < self.position:
            raise ValueError("target lies behind the stream")
        while target - self.position >= 141 + 12:
            self.literal()
        while target - self.position >= 12:
            self.strip_near()
        while self.position < target:
            self.run()


BURST_PRIMS = 96


def chunks(rng):
    grid = Grid(CASE_LANES)
    chunk_log2 = 2
    chunk_bits = ((1 << chunk_log2) - 1) * WORD_BITS
    fresh = FreshVertices(rng)
    tiles = rng.sample(range(grid.tiles), 48)
    scripts = []
    flush_targets = {}

    def script():
        x, y = grid.position(tiles[len(scripts)])
        scripts.append(TileScript(rng, x, y, fresh))
        return scripts[-1]

    # A LITERAL that completes a chunk, starting j bits before its end
    for chunk_count in (1, 2):
        for short in (1, 23, 40, 64, 100, 140, 141):
            tile = script()
            tile.pad_to(chunk_count * chunk_bits - short)
            tile.literal()
            for _ in range(rng.randrange(4)):
                rng.choice([tile.run, tile.strip_near, tile.strip_far])()

    # A 36-bit STRIP at bit 40 of the last data word
    for chunk_count in (1, 2, 3):
        tile = script()
        tile.pad_to(chunk_count * chunk_bits - 24)
        tile.strip_far()

    # FLUSH at bits 60 to 63 of the last data word, or on the chunk end
    for chunk_count in (1, 2):
        for offset in (60, 61, 62, 63, 64):
            tile = script()
            target = chunk_count * chunk_bits - WORD_BITS + offset
            tile.pad_to(target)
            flush_targets[len(scripts) - 1] = target

    # FLUSH on a word boundary inside a chunk
    tile = script()
    tile.pad_to(WORD_BITS)
    flush_targets[len(scripts) - 1] = WORD_BITS

    # Interleave the tiles one record at a time
    prims = []
    cursors = [0] * len(scripts)
    while any(cursor < len(item.prims) for cursor, item in zip(cursors, scripts)):
        for index, item in enumerate(scripts):
            if cursors[index] < len(item.prims):
                prims.append(item.prims[cursors[index]])
                cursors[index] += 1

    # Frame 1: full LITERALs to two windows, one primitive a cycle, so that
    # every lane links faster than the allocator answers and waits at link
    # slots once its prefetched chunks are used up
    burst = []
    prim_id = rng.randrange(1 << 30)
    corners = [(rng.randrange(29), 4), (32 + rng.randrange(29), 20)]
    for index in range(BURST_PRIMS):
        prim_id += rng.randrange(2, 1 << 12)
        burst.append(primitive(prim_id, fresh.vertex(), fresh.vertex(), fresh.vertex(),
                               window(grid, *corners[index % 2])))

    case = Case("chunks", CASE_LANES, 0x00000000000, 0x00000002000, chunk_log2, [prims, burst])
    frame = case.results[0]
    for index, item in enumerate(scripts):
        state = frame.tile(tiles[index])
        if state.nbits - 4 != item.position:
            raise AssertionError(f"tile {tiles[index]} ends at {state.nbits - 4}, "
                                 f"planned {item.position}")
        if index in flush_targets and item.position != flush_targets[index]:
            raise AssertionError(f"tile {tiles[index]} misses its FLUSH offset")
    return case


# ----------------------------------------------------------------------------
# overflow
# ----------------------------------------------------------------------------

def overflow(rng):
    grid = Grid(CASE_LANES)
    hot = [(rng.randrange(grid.width - grid.a + 1), rng.randrange(grid.height - grid.b + 1))
           for _ in range(12)]
    prims = RandomStream(rng, grid, windows=hot).take(120)
    prims += RandomStream(rng, grid).take(60)
    rng.shuffle(prims)
    return Case("overflow", CASE_LANES, 0x00000100000, 0x00000200000, 2, [prims],
                pool_chunks=48)


# ----------------------------------------------------------------------------
# frames
# ----------------------------------------------------------------------------

def frames(rng):
    grid = Grid(CASE_LANES)
    fresh = FreshVertices(rng)

    # Frame 0 runs one window past its head chunks
    hot = window(grid, 8, 4)
    first = [primitive(0x1000 + 2 * index, fresh.vertex(), fresh.vertex(), fresh.vertex(), hot)
             for index in range(130)]
    first += RandomStream(rng, grid).take(60)
    strip = window(grid, 20, 10)
    first += [primitive(0x7000 + index, 40 + index, 41 + index, 42 + index, strip)
              for index in range(8)]

    # Frame 1 repeats what a stale state or dictionary would shorten
    second = [primitive(0, 0, 0, 1, window(grid, 0, 0))]
    second += [primitive(0x7008, 48, 49, 50, strip)]
    second += [primitive(prim.prim_id + 1, prim.v0, prim.v1, prim.v2 + 5, hot)
               for prim in first[125:130]]
    second += RandomStream(rng, grid).take(60)
    second += [primitive(0x9000 + 2 * index, fresh.vertex(), fresh.vertex(), fresh.vertex(),
                         window(grid, 40, 20)) for index in range(130)]
    return Case("frames", CASE_LANES, 0x2A540000000, 0x0FFFFFFFC00, 8, [first, second])


# ----------------------------------------------------------------------------
# random
# ----------------------------------------------------------------------------

def random_case(rng):
    grid = Grid(CASE_LANES)
    prims = RandomStream(rng, grid).take(450)
    return Case("random", CASE_LANES, 0x3FFFFF00000, 0x00000000000, 3, [prims])


BUILDERS = {
    "smoke": smoke,
    "workload": workload,
    "gaps": gaps,
    "chunks": chunks,
    "overflow": overflow,
    "frames": frames,
    "random": random_case,
}


def build(name, seed=DEFAULT_SEED):
    return BUILDERS[name](random.Random(f"{seed}-{name}"))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_case(case, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    layout = case.layout
    (folder / "config.txt").write_text(
        f"{case.lanes} {layout.head_base:011x} {layout.pool_base:011x} "
        f"{layout.pool_limit:011x} {layout.chunk_log2} {len(case.frames)}\n")

    for number, (prims, result) in enumerate(zip(case.frames, case.results)):
        lines = [f"{len(prims)}"]
        lines += [f"{prim.prim_id:08x} {prim.v0:08x} {prim.v1:08x} {prim.v2:08x} {prim.rect:08x}"
                  for prim in prims]
        (folder / f"frame{number}_prims.txt").write_text("\n".join(lines) + "\n")

        lines = [f"{result.grid.tiles}"]
        for _, state in result.tile_streams():
            lines.append(f"{state.nbits} {state.nwords}")
            lines += [f"{word:016x}" for word in state.words]
        (folder / f"frame{number}_expect.txt").write_text("\n".join(lines) + "\n")

        expansion = result.expansion
        (folder / f"frame{number}_counts.txt").write_text(
            f"{expansion.prims} {expansion.records} {expansion.clipped}\n")


CASES_README = """\
Testbench cases
===============

Every file below this folder is generated by the model's case generator
(``python3 -m model.gen_cases``, see ``model/README.rst``) and must not be
edited by hand. The model's tests regenerate the cases and fail on any
difference.
"""


def write_all(root, seed=DEFAULT_SEED, names=None):
    root = Path(root)
    root.mkdir(parents=True, exist_ok=True)
    if names is None:
        (root / "README.rst").write_text(CASES_README)
    cases = []
    for name in names or BUILDERS:
        case = build(name, seed)
        write_case(case, root / name)
        cases.append(case)
    return cases


def summary(case):
    lines = []
    for number, result in enumerate(case.results):
        counts, bits = result.code_counts()
        expansion = result.expansion
        records = expansion.records
        record_bits = sum(bits[kind] for kind in CODE_KINDS if kind != "END")
        words = sum(state.nwords for _, state in result.tile_streams())
        mix = " ".join(f"{kind}={counts[kind]}" for kind in CODE_KINDS)
        mean = record_bits / records if records else 0.0
        lines.append(f"{case.name:9s} frame{number}: prims={expansion.prims} records={records} "
                     f"clipped={expansion.clipped} words={words} "
                     f"chunks={result.chunks_needed(case.chunk_log2)}/{case.pool_chunks} "
                     f"mean_code={mean:.2f} {mix}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench's case files.")
    parser.add_argument("--out", default="tests/cases", help="case folder (tests/cases)")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--case", action="append", choices=sorted(BUILDERS),
                        help="write only this case (repeatable)")
    args = parser.parse_args(argv)
    for case in write_all(args.out, args.seed, args.case):
        print("\n".join(summary(case)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
