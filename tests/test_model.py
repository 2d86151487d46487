# ============================================================================
# test_model.py : tests of the reference model and its cases
# ============================================================================

import filecmp
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import gen_cases  # noqa: E402
from model.plc_decoder import DecodeError, decode_list, decode_words  # noqa: E402
from model.plc_model import (DICT, END, LITERAL, MASK32, OVERFLOW_LINK, RUN, STRIP,  # noqa: E402
                             WINDOWS, Frame, Grid, LaneEncoder, Layout, Primitive, Record,
                             complete_records, expand, place)

CASES = ROOT / "tests" / "cases"


def random_layout(rng, lanes, chunk_log2, pool_chunks):
    chunk = 1 << chunk_log2
    head = rng.randrange(1 << 30) * chunk
    pool = head + (256 * lanes + rng.randrange(64)) * chunk
    return Layout(head, pool, pool + pool_chunks * chunk, chunk_log2)


def records_of(state):
    return [(record.prim_id, record.v0, record.v1, record.v2) for record in state.records]


# ----------------------------------------------------------------------------
# Grid and expansion
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", sorted(WINDOWS))
def test_grid_numbers_every_tile_once(lanes):
    grid = Grid(lanes)
    numbers = {grid.tile(x, y) for x in range(grid.width) for y in range(grid.height)}
    assert numbers == set(range(256 * lanes))
    for number in range(grid.tiles):
        assert grid.tile(*grid.position(number)) == number


@pytest.mark.parametrize("lanes", sorted(WINDOWS))
def test_any_window_holds_one_tile_of_each_lane(lanes):
    grid = Grid(lanes)
    for x in range(grid.width - grid.a + 1):
        for y in range(grid.height - grid.b + 1):
            owners = sorted(grid.lane(x + dx, y + dy) for dx in range(grid.a) for dy in range(grid.b))
            assert owners == list(range(lanes))


@pytest.mark.parametrize("lanes", sorted(WINDOWS))
def test_expansion_follows_window_order(lanes):
    grid = Grid(lanes)
    rng = random.Random(lanes)
    for _ in range(300):
        x_min, y_min = rng.randrange(grid.width + 8), rng.randrange(grid.height + 8)
        prim = Primitive(1, 2, 3, 4, x_min, y_min,
                         x_min + rng.randrange(-2, 20), y_min + rng.randrange(-2, 12))
        result = expand([prim], grid)
        tiles = [(x, y) for y in range(prim.y_min, prim.y_max + 1)
                 for x in range(prim.x_min, prim.x_max + 1)]
        inside = [(x, y) for x, y in tiles if grid.contains(x, y)]
        assert result.prims == 1
        assert result.records == len(inside)
        assert result.clipped == len(tiles) - len(inside)

        # Window order: rows of windows, then windows along x
        def window_key(tile):
            return ((tile[1] - prim.y_min) // grid.b, (tile[0] - prim.x_min) // grid.a)
        for lane in range(lanes):
            expected = sorted((tile for tile in inside if grid.lane(*tile) == lane), key=window_key)
            assert [record.tile for record in result.lanes[lane]] == \
                [grid.local(*tile) for tile in expected]


def test_rectangle_word_packing():
    prim = Primitive.from_rect(0, 0, 0, 0, 0x44332211)
    assert (prim.x_min, prim.y_min, prim.x_max, prim.y_max) == (0x11, 0x22, 0x33, 0x44)
    assert prim.rect == 0x44332211


# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

def encode(records):
    encoder = LaneEncoder()
    kinds = [encoder.encode(Record(*record)) for record in records]
    return encoder, kinds


def test_code_kinds_and_lengths():
    encoder, kinds = encode([
        (0, 0, 0, 0, 1),                                  # RUN against the state after CLEAR
        (0, 9, 0, 1, 7),                                  # STRIP, long ID, short V
        (0, 10, 100, 200, 300),                           # LITERAL slot 0, v2 long
        (0, 11, 100, 200, 260),                           # DICT slot 0
        (0, 12, 200, 260, 261),                           # RUN
        (0, 0x5000, 0x12345678, 0x9ABCDEF0, 0x0FEDCBA9),  # LITERAL in full
    ])
    state = encoder.tiles[0]
    assert kinds == [RUN, STRIP, LITERAL, DICT, RUN, LITERAL]
    lengths = [end - start for start, end in zip([0] + state.ends, state.ends)]
    assert lengths == [1, 2 + 33 + 9, 4 + 5 + 1 + 9 + 9 + 33, 3 + 5 + 1 + 9, 1, 141]


def test_hand_packed_stream():
    encoder, _ = encode([(3, 5, 1, 2, 3), (3, 6, 2, 3, 4), (3, 7, 3, 4, 9), (3, 8, 1, 2, 4)])
    encoder.flush()
    state = encoder.tiles[3]

    # LITERAL slot 0, ID 5, v 1 2 3; RUN; STRIP v2 9; DICT slot 0 v2 4; END
    fields = [(0b0111, 4), (0, 5), (5 << 1 | 1, 33), (1 << 1, 9), (2 << 1, 9), (3 << 1, 9),
              (0, 1),
              (0b01, 2), (0, 1), (9 << 1, 9),
              (0b011, 3), (0, 5), (0, 1), (4 << 1, 9),
              (0b1111, 4)]
    value = 0
    width = 0
    for field, size in fields:
        value |= field << width
        width += size
    assert state.nbits == width == 104
    assert state.words == [value & (1 << 64) - 1, value >> 64]


def spec_lists(records):
    """Bit strings of one lane's lists, written afresh from the code table."""
    def field(value, width):
        return format(value & (1 << width) - 1, f"0{width}b")[::-1]

    tiles = {}
    entries = [None] * 32
    fill = 0
    for tile, prim_id, v0, v1, v2 in records:
        state = tiles.setdefault(tile, {"bits": "", "last": MASK32, "pair": (0, 0), "base": 0})
        following = prim_id == (state["last"] + 1) & MASK32
        id_bits = "0" if following else "1" + field(prim_id, 32)

        def vertex(value):
            if (value - state["base"]) & MASK32 <= 255:
                return "0" + field(value - state["base"], 8)
            state["base"] = value - value % 256
            return "1" + field(value, 32)

        sa, sb = state["pair"]
        if following and (v0, v1) == (sa, sb) and v2 == (sb + 1) & MASK32:
            code = "0"
        elif (v0, v1) == (sa, sb):
            code = "10" + id_bits + vertex(v2)
        elif (tile, (v0, v1)) in entries:
            code = "110" + field(entries.index((tile, (v0, v1))), 5) + id_bits + vertex(v2)
        else:
            entries[fill] = (tile, (v0, v1))
            code = "1110" + field(fill, 5) + id_bits
            code += vertex(v0)
            code += vertex(v1)
            code += vertex(v2)
            fill = (fill + 1) % 32
        state["bits"] += code
        state["last"] = prim_id
        state["pair"] = (v1, v2)

    lists = {}
    for tile in range(256):
        bits = tiles.get(tile, {"bits": ""})["bits"] + "1111"
        padded = bits + "0" * (-len(bits) % 64)
        lists[tile] = (len(bits), [int(padded[start:start + 64][::-1], 2)
                                   for start in range(0, len(padded), 64)])
    return lists


@pytest.mark.parametrize("lanes", sorted(WINDOWS))
def test_encoder_matches_the_code_table(lanes):
    rng = random.Random(200 + lanes)
    frame = Frame(gen_cases.RandomStream(rng, Grid(lanes)).take(400), lanes)
    for lane, records in enumerate(frame.expansion.lanes):
        lists = spec_lists(records)
        for local, state in enumerate(frame.encoders[lane].tiles):
            assert (state.nbits, state.words) == lists[local]


def test_empty_tile_is_one_end_word():
    encoder = LaneEncoder()
    encoder.flush()
    assert all(state.nbits == 4 and state.words == [0xF] for state in encoder.tiles)


def test_identifiers_and_vertices_wrap():
    encoder, kinds = encode([(1, MASK32, 0xFFFFFFFE, MASK32, 0), (1, 0, MASK32, 0, 1)])
    assert kinds == [LITERAL, RUN]


def test_clear_forgets_the_frame():
    rng = random.Random(5)
    grid = Grid(8)
    first = gen_cases.RandomStream(rng, grid).take(200)
    second = gen_cases.RandomStream(rng, grid).take(200)
    reference = Frame(second, 8)

    reused = LaneEncoder()
    lanes = expand(first, grid).lanes
    for record in lanes[3]:
        reused.encode(record)
    reused.flush()
    reused.clear()
    for record in expand(second, grid).lanes[3]:
        reused.encode(record)
    reused.flush()
    assert [state.words for state in reused.tiles] == \
        [state.words for state in reference.encoders[3].tiles]


# ----------------------------------------------------------------------------
# Decoding each tile alone
# ----------------------------------------------------------------------------

def check_image(frame, layout, image):
    for number, state in frame.tile_streams():
        decoded = decode_list(image.words, layout.head(number), layout.chunk_log2)
        if number in image.overflowed:
            assert decoded.overflow and not decoded.ended
            stored = image.stored.get(number, 0)
            assert decoded.data == state.words[:stored]
            assert decoded.records == records_of(state)[:complete_records(state, stored)]
        else:
            assert decoded.ended and not decoded.overflow
            assert decoded.data == state.words
            assert decoded.records == records_of(state)
            assert decoded.nbits == state.nbits
            assert image.stored[number] == state.nwords


@pytest.mark.parametrize("lanes", sorted(WINDOWS))
def test_random_streams_decode_tile_by_tile(lanes):
    rng = random.Random(100 + lanes)
    grid = Grid(lanes)
    for trial in range(4):
        frame = Frame(gen_cases.RandomStream(rng, grid).take(150), lanes)
        chunk_log2 = rng.randrange(2, 9)
        layout = random_layout(rng, lanes, chunk_log2, frame.chunks_needed(chunk_log2))
        image = place(frame, layout, seed=trial, prefetch=0)
        assert not image.overflowed
        check_image(frame, layout, image)


@pytest.mark.parametrize("seed", range(6))
def test_exhausted_pool_cuts_lists_to_prefixes(seed):
    rng = random.Random(seed)
    grid = Grid(8)
    hot = [(rng.randrange(60), rng.randrange(31)) for _ in range(6)]
    frame = Frame(gen_cases.RandomStream(rng, grid, windows=hot).take(120), 8)
    chunk_log2 = 2
    needed = frame.chunks_needed(chunk_log2)
    layout = random_layout(rng, 8, chunk_log2, needed // 3)
    image = place(frame, layout, seed=seed, prefetch=seed % 5)
    assert image.overflowed
    assert image.chunks == needed // 3
    check_image(frame, layout, image)
    links = [word for word in image.words.values() if word == OVERFLOW_LINK]
    assert len(links) == len(image.overflowed)


def test_overflow_at_flush_cuts_only_the_end():
    grid = Grid(8)
    # 189 bits: three data words, so END needs the tile's first pool chunk
    prims = [Primitive(10, 0x1000, 0x2000, 0x3000, 0, 0, 0, 0)]
    for _ in range(48):
        last = prims[-1]
        prims.append(Primitive(last.prim_id + 1, last.v1, last.v2, last.v2 + 1, 0, 0, 0, 0))
    frame = Frame(prims, 8)
    state = frame.tile(0)
    assert state.nbits - 4 == 189
    layout = Layout(0, 1 << 20, 1 << 20, 2)
    image = place(frame, layout)
    assert image.overflowed == {0}
    decoded = decode_list(image.words, layout.head(0), 2)
    assert decoded.overflow and decoded.records == records_of(state)


def shared_dictionary(monkeypatch):
    def lookup(self, tile, pair):
        for slot, entry in enumerate(self.entries):
            if entry is not None and entry[1] == pair:
                return slot
        return None
    monkeypatch.setattr(LaneEncoder, "lookup", lookup)


def test_tiles_sharing_pairs_decode_alone(monkeypatch):
    # Tiles 0 and 1 of lane 0 code the same pair (R3)
    grid = Grid(8)
    a = grid.position(0)
    b = grid.position(1)
    prims = [Primitive(10, 100, 101, 102, *a, *a),
             Primitive(20, 100, 101, 103, *b, *b),
             Primitive(11, 100, 101, 104, *a, *a),
             Primitive(21, 100, 101, 105, *b, *b)]
    frame = Frame(prims, 8)
    assert frame.tile(0).kinds == [LITERAL, DICT, END]
    assert frame.tile(1).kinds == [LITERAL, DICT, END]
    for number in (0, 1):
        assert decode_words(frame.tile(number).words).records == records_of(frame.tile(number))

    # An untagged dictionary gives lists that no decoder reads alone
    shared_dictionary(monkeypatch)
    frame = Frame(prims, 8)
    assert frame.tile(1).kinds == [DICT, DICT, END]
    with pytest.raises(DecodeError):
        decode_words(frame.tile(1).words)


def test_gaps_case_needs_tagged_entries(monkeypatch):
    case = gen_cases.build("gaps")
    shared_dictionary(monkeypatch)
    frame = Frame(case.frames[0], case.lanes)
    failures = 0
    for _, state in frame.tile_streams():
        try:
            if decode_words(state.words).records != records_of(state):
                failures += 1
        except DecodeError:
            failures += 1
    assert failures > 0


def test_corrupted_image_is_caught():
    case = gen_cases.build("random")
    frame = case.results[0]
    layout = case.layout
    image = place(frame, layout)
    check_image(frame, layout, image)
    rng = random.Random(9)
    addresses = sorted(image.words)
    for _ in range(20):
        address = rng.choice(addresses)
        original = image.words[address]
        image.words[address] = original ^ 1 << rng.randrange(64)
        with pytest.raises((AssertionError, DecodeError)):
            check_image(frame, layout, image)
        image.words[address] = original

    del image.words[rng.choice(addresses)]
    with pytest.raises((AssertionError, DecodeError)):
        check_image(frame, layout, image)


def test_address_written_twice_is_caught():
    case = gen_cases.build("gaps")
    layout = Layout(0, 0, 1 << 20, 4)
    with pytest.raises(AssertionError):
        place(case.results[0], layout)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def test_cases_match_the_generator(tmp_path):
    gen_cases.write_all(tmp_path)
    expected = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
    assert committed == expected
    for path in expected:
        assert filecmp.cmp(tmp_path / path, CASES / path, shallow=False), path


def read_case(folder):
    config = (folder / "config.txt").read_text().split()
    lanes, frames = int(config[0]), int(config[5])
    layout = Layout(int(config[1], 16), int(config[2], 16), int(config[3], 16), int(config[4]))
    result = []
    for number in range(frames):
        lines = (folder / f"frame{number}_prims.txt").read_text().split("\n")
        assert lines[-1] == ""
        prims = [Primitive.from_rect(*(int(field, 16) for field in line.split()))
                 for line in lines[1:-1]]
        assert int(lines[0]) == len(prims)
        tokens = (folder / f"frame{number}_expect.txt").read_text().split()
        tiles = int(tokens[0])
        lists = []
        position = 1
        for _ in range(tiles):
            nbits, nwords = int(tokens[position]), int(tokens[position + 1])
            words = [int(token, 16) for token in tokens[position + 2:position + 2 + nwords]]
            assert all(len(token) == 16 for token in tokens[position + 2:position + 2 + nwords])
            lists.append((nbits, words))
            position += 2 + nwords
        assert position == len(tokens)
        counts = [int(field) for field in (folder / f"frame{number}_counts.txt").read_text().split()]
        result.append((prims, lists, counts))
    return lanes, layout, result


@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_case_files_decode_to_their_primitives(name):
    lanes, layout, frames = read_case(CASES / name)
    grid = Grid(lanes)
    for prims, lists, counts in frames:
        expansion = expand(prims, grid)
        assert counts == [expansion.prims, expansion.records, expansion.clipped]
        assert len(lists) == 256 * lanes
        for number, (nbits, words) in enumerate(lists):
            lane, local = divmod(number, 256)
            sent = [(record.prim_id, record.v0, record.v1, record.v2)
                    for record in expansion.lanes[lane] if record.tile == local]
            decoded = decode_words(words)
            assert decoded.records == sent
            assert decoded.nbits == nbits
            assert len(words) == (nbits + 63) // 64


def test_case_configurations():
    for name in gen_cases.BUILDERS:
        case = gen_cases.build(name)
        layout = case.layout
        heads = range(layout.head_base, layout.head(case.lanes * 256))
        pool = range(layout.pool_base, layout.pool_limit)
        assert not set(range(heads.start, heads.stop, layout.chunk)) & \
            set(range(pool.start, pool.stop, layout.chunk))
        assert layout.pool_limit < 1 << 42
        for frame in case.results:
            image = place(frame, layout, seed=1, prefetch=4)
            if name == "overflow":
                assert frame.chunks_needed(layout.chunk_log2) > 4 * case.pool_chunks
                assert image.overflowed
                check_image(frame, layout, image)
            else:
                assert not image.overflowed


# ----------------------------------------------------------------------------
# What each case must contain
# ----------------------------------------------------------------------------

def test_workload_phases():
    case = gen_cases.build("workload")
    grid = Grid(case.lanes)
    strip, words = case.results
    for prim in case.frames[0] + case.frames[1]:
        assert prim.x_max - prim.x_min + 1 == grid.a and prim.y_max - prim.y_min + 1 == grid.b
        assert grid.contains(prim.x_max, prim.y_max)
    assert strip.expansion.records == case.lanes * gen_cases.STRIP_PRIMS
    counts, bits = strip.code_counts()
    mean = sum(bits[kind] for kind in (RUN, STRIP, DICT, LITERAL)) / strip.expansion.records
    assert counts[RUN] > 0.8 * strip.expansion.records and mean < 8
    counts, bits = words.code_counts()
    assert counts[LITERAL] == words.expansion.records == bits[LITERAL] // 141


def lane_sequences(frame):
    for lane, records in enumerate(frame.expansion.lanes):
        encoder = LaneEncoder()
        yield lane, [(record, encoder.encode(record)) for record in records]


def test_gaps_case_covers_every_gap():
    case = gen_cases.build("gaps")
    frame = case.results[0]
    for lane, sequence in lane_sequences(frame):
        gaps = {RUN: set(), DICT: set()}
        latest = {}
        for index, (record, kind) in enumerate(sequence):
            if record.tile in latest and kind in gaps:
                gaps[kind].add(index - latest[record.tile] - 1)
            latest[record.tile] = index
        assert set(range(7)) <= gaps[RUN], (lane, gaps)
        assert {0, 1, 2} <= gaps[DICT], (lane, gaps)


def test_gaps_case_repeats_literal_pairs():
    case = gen_cases.build("gaps")
    for lane, sequence in lane_sequences(case.results[0]):
        # A LITERAL followed at once by its pair in the same tile
        repeated = any(first[1] == LITERAL and second[1] == DICT
                       and first[0].tile == second[0].tile
                       and first[0][2:4] == second[0][2:4]
                       for first, second in zip(sequence, sequence[1:]))
        assert repeated, lane

        # A pair of another tile's entry coded as LITERAL, then DICT in its own tile
        owners = {}
        shared = False
        for record, kind in sequence:
            pair = record[2:4]
            if kind == LITERAL and owners.get(pair, record.tile) != record.tile:
                shared = True
            if kind == LITERAL:
                owners[pair] = record.tile
        assert shared, lane


def test_chunks_case_meets_chunk_ends():
    case = gen_cases.build("chunks")
    frame = case.results[0]
    data_bits = ((1 << case.chunk_log2) - 1) * 64
    flush_offsets = set()
    crossing = 0
    for _, state in frame.tile_streams():
        if not state.records:
            continue
        end = state.nbits - 4
        if end % data_bits == 0:
            flush_offsets.add(64)
        elif end % data_bits >= data_bits - 64:
            flush_offsets.add(end % data_bits - (data_bits - 64))
        for start, stop in zip([0] + state.ends, state.ends):
            if start // data_bits != stop // data_bits and stop - start > 30:
                crossing += 1
    assert {60, 61, 62, 63, 64} <= flush_offsets
    assert crossing >= 20
    assert sum(1 for _, state in frame.tile_streams() if not state.records) > 1000


def test_chunks_case_outruns_the_prefetched_chunks():
    case = gen_cases.build("chunks")
    burst = case.results[1]
    counts, bits = burst.code_counts()
    assert counts[LITERAL] == burst.expansion.records == bits[LITERAL] // 141
    assert all(len(records) == gen_cases.BURST_PRIMS for records in burst.expansion.lanes)

    # Every lane needs far more pool chunks than the four it prefetches
    data_slots = (1 << case.chunk_log2) - 1
    for lane in range(case.lanes):
        chunks = sum((state.nwords + data_slots - 1) // data_slots - 1
                     for number, state in burst.tile_streams() if number // 256 == lane)
        assert chunks > 40, lane


def test_frames_case_depends_on_clear():
    case = gen_cases.build("frames")
    first, second = case.results
    assert first.chunks_needed(case.chunk_log2) and second.chunks_needed(case.chunk_log2)
    assert second.tile(0).kinds[0] == RUN

    # Frame 1 coded on the tile state and dictionary that frame 0 left
    changed = 0
    grid = Grid(case.lanes)
    for lane, records in enumerate(expand(case.frames[0], grid).lanes):
        encoder = LaneEncoder()
        for record in records:
            encoder.encode(record)
        for state in encoder.tiles:
            state.bits = state.nbits = 0
            state.records, state.ends, state.kinds = [], [], []
        for record in expand(case.frames[1], grid).lanes[lane]:
            encoder.encode(record)
        changed += sum(state.kinds != reference.kinds
                       for state, reference in zip(encoder.tiles, second.encoders[lane].tiles))
    assert changed >= 3 * case.lanes


def test_smoke_and_random_use_every_code():
    for name in ("smoke", "random"):
        case = gen_cases.build(name)
        counts, _ = case.results[0].code_counts()
        assert all(counts[kind] for kind in (RUN, STRIP, DICT, LITERAL, END)), name
        assert case.results[0].expansion.clipped
        assert any(prim.x_min > prim.x_max for prim in case.frames[0])
