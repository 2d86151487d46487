# ============================================================================
# plc_decoder.py : decoder of one tile's list
# ============================================================================

from dataclasses import dataclass, field

from .plc_model import ADDR_MASK, DICT_ENTRIES, MASK32, MASK64, WORD_BITS


class DecodeError(Exception):
    pass


class ListCut(Exception):
    pass


@dataclass
class DecodedList:
    records: list = field(default_factory=list)
    ended: bool = False
    overflow: bool = False
    nbits: int = 0
    data: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Word sources
# ----------------------------------------------------------------------------

class ChunkWords:
    """Data words of a list in the L2, following links from the head chunk."""

    def __init__(self, image, head, chunk_log2):
        self.image = image
        self.chunk = 1 << chunk_log2
        self.address = head
        self.overflow = False

    def next(self):
        if self.address % self.chunk == self.chunk - 1:
            link = self._read(self.address)
            if link >> 63:
                if link != 1 << 63:
                    raise DecodeError(f"overflow link {link:016x} carries an address")
                self.overflow = True
                raise ListCut()
            if link >> 42:
                raise DecodeError(f"link {link:016x} sets bits 62:42")
            if link % self.chunk:
                raise DecodeError(f"link {link:011x} is not chunk aligned")
            self.address = link
        word = self._read(self.address)
        self.address = (self.address + 1) & ADDR_MASK
        return word

    def _read(self, address):
        if address not in self.image:
            raise DecodeError(f"word {address:011x} was never written")
        return self.image[address]


class PlainWords:
    """Data words of a list given in stream order, links excluded."""

    def __init__(self, words):
        self.words = list(words)
        self.index = 0
        self.overflow = False

    def next(self):
        if self.index == len(self.words):
            raise DecodeError("stream runs past its last word before END")
        self.index += 1
        return self.words[self.index - 1]


class BitReader:

    def __init__(self, source):
        self.source = source
        self.buffer = 0
        self.count = 0
        self.position = 0
        self.data = []

    def read(self, width):
        while self.count < width:
            word = self.source.next() & MASK64
            self.data.append(word)
            self.buffer |= word << self.count
            self.count += WORD_BITS
        value = self.buffer & ((1 << width) - 1)
        self.buffer >>= width
        self.count -= width
        self.position += width
        return value


# ----------------------------------------------------------------------------
# Stream decoder
# ----------------------------------------------------------------------------

def decode(source):
    reader = BitReader(source)
    result = DecodedList()
    last = MASK32
    strip_a = strip_b = 0
    base = 0
    table = [None] * DICT_ENTRIES

    def id_field():
        if reader.read(1):
            return reader.read(32)
        return (last + 1) & MASK32

    def v_field():
        nonlocal base
        if reader.read(1):
            vertex = reader.read(32)
            base = vertex & ~0xFF & MASK32
            return vertex
        return (base + reader.read(8)) & MASK32

    try:
        while True:
            if reader.read(1) == 0:
                prim_id = (last + 1) & MASK32
                v0, v1, v2 = strip_a, strip_b, (strip_b + 1) & MASK32
            elif reader.read(1) == 0:
                prim_id = id_field()
                v0, v1 = strip_a, strip_b
                v2 = v_field()
            elif reader.read(1) == 0:
                slot = reader.read(5)
                if table[slot] is None:
                    raise DecodeError(f"DICT names slot {slot}, which this tile never filled")
                v0, v1 = table[slot]
                prim_id = id_field()
                v2 = v_field()
            elif reader.read(1) == 0:
                slot = reader.read(5)
                prim_id = id_field()
                v0 = v_field()
                v1 = v_field()
                v2 = v_field()
                table[slot] = (v0, v1)
            else:
                result.ended = True
                break

            result.records.append((prim_id, v0, v1, v2))
            last = prim_id
            strip_a, strip_b = v1, v2
    except ListCut:
        result.overflow = True

    result.nbits = reader.position
    result.data = reader.data
    if result.ended:
        # Padding above END must be zero
        if reader.buffer:
            raise DecodeError("nonzero padding above END")
    return result


def decode_list(image, head, chunk_log2):
    return decode(ChunkWords(image, head, chunk_log2))


def decode_words(words):
    source = PlainWords(words)
    result = decode(source)
    if source.index != len(source.words):
        raise DecodeError("words follow the word that holds END")
    return result
