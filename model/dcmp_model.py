"""Reference model of dcmp: compressed stream encoder and cycle-free decoder."""

import math
import struct
from collections import Counter
from dataclasses import dataclass, field
from typing import NamedTuple

MAGIC = 0xDC5A
INT8 = 0
BF16 = 1
FP8 = 2
FORMAT_NAMES = {INT8: "INT8", BF16: "BF16", FP8: "FP8"}

# Granules of one lane per 64-element block (G), and the exponent half of it (h)
BLOCK_GRANULES = {INT8: 1, BF16: 16, FP8: 8}
HALF_GRANULES = {BF16: 8, FP8: 4}

MAX_LENGTH = 12
MAX_SYMBOLS = 320
MAX_WORDS = 96
MAX_TOKENS = 512
MAX_GRANULES = 1 << 24
CHUNK_GRANULES = 64
RUN_BASE = 255

# ERROR_STATUS bits
HEADER = 1 << 0
TABLE = 1 << 1
CHUNK = 1 << 2
CODE = 1 << 3
OVERRUN = 1 << 4
SHORT = 1 << 5
WORDS = 1 << 6
EARLY = 1 << 7
LATE = 1 << 8
LANE_ERROR_SHIFT = 16

# Lane count and ID bits 31:8 of each level
LEVELS = {
    "dcmp": (4, 0xDC0D01),
    "dcmp_eco": (4, 0xDC0D01),
    "dcmp_900": (4, 0xDC0D01),
    "dcmp_m1": (4, 0xDC0D02),
    "dcmp_l3": (3, 0xDC0D02),
}


def lane_error(lane):
    return 1 << (LANE_ERROR_SHIFT + lane)


def level_lanes(level):
    return LEVELS[level][0]


def id_value(level):
    lanes, revision = LEVELS[level]
    return (revision << 8) | lanes


class Beat(NamedTuple):
    last: bool
    data: int


# Symbols and tokens

def literal(byte):
    return byte


def run(length):
    assert 1 <= length <= 64
    return RUN_BASE + length


def symbol_bytes(symbol):
    if symbol < 256:
        return bytes([symbol])
    return bytes(symbol - RUN_BASE)


def token_bytes(tokens):
    return b"".join(symbol_bytes(symbol) for symbol in tokens)


def tokenize(data, min_run=2, runs=True):
    """Literals and zero runs of at most 64. Zero stretches shorter than min_run stay literal."""
    tokens = []
    i = 0
    while i < len(data):
        if runs and data[i] == 0:
            j = i
            while j < len(data) and data[j] == 0 and j - i < 64:
                j += 1
            if j - i >= min_run:
                tokens.append(run(j - i))
            else:
                tokens.extend([0] * (j - i))
            i = j
            continue
        tokens.append(data[i])
        i += 1
    return tokens


# Canonical codes

def code_limits(counts):
    """First code, base index and left-justified limit of every length 1 to 12 (index 0 unused)."""
    first = [0] * (MAX_LENGTH + 1)
    base = [0] * (MAX_LENGTH + 1)
    limit = [0] * (MAX_LENGTH + 1)
    code = 0
    index = 0
    for length in range(1, MAX_LENGTH + 1):
        first[length] = code
        base[length] = index
        code += counts[length - 1]
        index += counts[length - 1]
        limit[length] = code << (MAX_LENGTH - length)
        code <<= 1
    return first, base, limit


def kraft_sum(counts):
    return sum(counts[i] << (MAX_LENGTH - 1 - i) for i in range(MAX_LENGTH))


def table_good(counts, symbol_count, entries):
    if any(count > MAX_SYMBOLS for count in counts[:MAX_LENGTH]):
        return False
    if sum(counts[:MAX_LENGTH]) != symbol_count:
        return False
    if kraft_sum(counts) > 1 << MAX_LENGTH:
        return False
    return all(entry <= 319 for entry in entries[:symbol_count])


def limited_lengths(frequencies, limit=MAX_LENGTH):
    """Length-limited Huffman code lengths by package-merge."""
    symbols = sorted(symbol for symbol, weight in frequencies.items() if weight > 0)
    if not symbols:
        raise ValueError("no symbol to code")
    if len(symbols) == 1:
        return {symbols[0]: 1}
    if len(symbols) > 1 << limit:
        raise ValueError("too many symbols for the length limit")

    # Python's sort is stable, so ties keep leaves ahead of packages
    leaves = sorted(((frequencies[symbol], (symbol,)) for symbol in symbols), key=lambda item: item[0])
    items = leaves
    for _ in range(limit - 1):
        packages = [
            (items[k][0] + items[k + 1][0], items[k][1] + items[k + 1][1])
            for k in range(0, len(items) - 1, 2)
        ]
        items = sorted(leaves + packages, key=lambda item: item[0])

    lengths = Counter()
    for _, members in items[: 2 * len(symbols) - 2]:
        lengths.update(members)
    return dict(lengths)


@dataclass
class Code:
    """A lane's table: counts per length 1 to 12 and the symbol list in canonical order."""

    counts: list
    entries: list

    @classmethod
    def from_lengths(cls, lengths):
        order = sorted(lengths, key=lambda symbol: (lengths[symbol], symbol))
        counts = [0] * MAX_LENGTH
        for symbol in order:
            length = lengths[symbol]
            if not 1 <= length <= MAX_LENGTH:
                raise ValueError(f"code length {length} of symbol {symbol}")
            counts[length - 1] += 1
        return cls(counts, order)

    @classmethod
    def huffman(cls, frequencies, limit=MAX_LENGTH):
        return cls.from_lengths(limited_lengths(frequencies, limit))

    def codebook(self):
        """Symbol to code as a string of bits, most significant first."""
        first, base, _ = code_limits(self.counts)
        book = {}
        index = 0
        for length in range(1, MAX_LENGTH + 1):
            for _ in range(self.counts[length - 1]):
                code = first[length] + index - base[length]
                book.setdefault(self.entries[index], format(code, f"0{length}b"))
                index += 1
        return book


def uniform_literal_code():
    return Code.from_lengths({byte: 8 for byte in range(256)})


def chain_code(symbols, max_length):
    """Complete code with lengths 1, 2, ... max_length - 1, then two codes of max_length."""
    assert len(symbols) == max_length + 1
    lengths = {symbol: min(i + 1, max_length) for i, symbol in enumerate(symbols)}
    return Code.from_lengths(lengths)


# Regrouping of BF16 and FP8 blocks

def block_bytes(fmt):
    return 8 * BLOCK_GRANULES[fmt]


def _nibble(part, e):
    return (part[e // 2] >> (4 * (e % 2))) & 0xF


def regroup(fmt, stored):
    """A lane's decoded bytes in stored order to its output order."""
    if fmt == INT8:
        return bytes(stored)
    size = block_bytes(fmt)
    assert len(stored) % size == 0
    output = bytearray()
    for start in range(0, len(stored), size):
        block = stored[start:start + size]
        exponents = block[: size // 2]
        signs = block[size // 2:]
        for e in range(64):
            if fmt == BF16:
                value = ((signs[e] >> 7) << 15) | (exponents[e] << 7) | (signs[e] & 0x7F)
                output += value.to_bytes(2, "little")
            else:
                sign_mantissa = _nibble(signs, e)
                value = ((sign_mantissa >> 3) << 7) | (_nibble(exponents, e) << 3) | (sign_mantissa & 0x7)
                output.append(value)
    return bytes(output)


def unregroup(fmt, output):
    """A lane's output bytes to the stored order that the encoder codes."""
    if fmt == INT8:
        return bytes(output)
    size = block_bytes(fmt)
    assert len(output) % size == 0
    stored = bytearray()
    for start in range(0, len(output), size):
        block = output[start:start + size]
        exponents = bytearray(size // 2)
        signs = bytearray(size // 2)
        for e in range(64):
            if fmt == BF16:
                value = block[2 * e] | (block[2 * e + 1] << 8)
                exponents[e] = (value >> 7) & 0xFF
                signs[e] = ((value >> 15) << 7) | (value & 0x7F)
            else:
                value = block[e]
                shift = 4 * (e % 2)
                exponents[e // 2] |= ((value >> 3) & 0xF) << shift
                signs[e // 2] |= (((value >> 7) << 3) | (value & 0x7)) << shift
        stored += exponents + signs
    return bytes(stored)


# Element helpers

def bf16_from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0] >> 16


def fp8_from_float(value):
    """E4M3 (bias 7, no infinity), rounded to nearest, saturating at 448."""
    sign = 0x80 if value < 0 else 0
    magnitude = abs(value)
    if magnitude < 2.0 ** -10:
        return sign
    exponent = math.floor(math.log2(magnitude))
    if exponent < -6:
        mantissa = round(magnitude / 2.0 ** -9)
        return sign | (0x08 if mantissa == 8 else mantissa)
    mantissa = round((magnitude / 2.0 ** exponent - 1.0) * 8)
    if mantissa == 8:
        exponent += 1
        mantissa = 0
    biased = exponent + 7
    if biased > 15 or (biased == 15 and mantissa > 6):
        return sign | 0x7E
    return sign | (biased << 3) | mantissa


def tensor_bytes(fmt, elements):
    if fmt == BF16:
        return b"".join(element.to_bytes(2, "little") for element in elements)
    return bytes(elements)


# Tensor layout

def unit(fmt, lanes):
    return math.lcm(4, lanes * BLOCK_GRANULES[fmt])


def largest_tensor(fmt, lanes):
    """Largest N in granules. At three lanes 2^24 is not a multiple of the unit."""
    return MAX_GRANULES - MAX_GRANULES % unit(fmt, lanes)


def chunk_granules(granules, lanes):
    share = granules // lanes
    return [min(CHUNK_GRANULES, share - CHUNK_GRANULES * c) for c in range(math.ceil(share / CHUNK_GRANULES))]


def lane_shares(data, lanes):
    """Tensor bytes in output order to each lane's bytes in output order."""
    granules = [data[k:k + 8] for k in range(0, len(data), 8)]
    return [b"".join(granules[l::lanes]) for l in range(lanes)]


def merge_lanes(shares):
    """Each lane's output bytes to the tensor, granule k from lane k mod LANES."""
    lanes = len(shares)
    count = len(shares[0]) // 8
    data = bytearray()
    for i in range(count):
        for l in range(lanes):
            data += shares[l][8 * i:8 * i + 8]
    return bytes(data)


def egress_beats(data):
    count = len(data) // 32
    return [Beat(b == count - 1, int.from_bytes(data[32 * b:32 * b + 32], "little")) for b in range(count)]


def deal(lengths):
    """Lane of each word position when segments of these lengths are dealt in turn."""
    remaining = list(lengths)
    order = []
    while any(remaining):
        for l, words in enumerate(remaining):
            if words:
                order.append(l)
                remaining[l] -= 1
    return order


def fields(data, width=16, count=16):
    mask = (1 << width) - 1
    return [(data >> (width * i)) & mask for i in range(count)]


def pack(values, width=16):
    result = 0
    for i, value in enumerate(values):
        result |= (value & ((1 << width) - 1)) << (width * i)
    return result


@dataclass
class Segment:
    codes: list
    tokens: int
    granules: int
    length: int = None
    fill: str = ""
    spare: int = 0

    def bits(self):
        return "".join(self.codes)

    def word_count(self):
        if self.length is not None:
            return self.length
        return math.ceil(len(self.bits()) / 64)

    def words(self):
        count = self.word_count()
        bits = (self.bits() + self.fill)[: 64 * count].ljust(64 * count, "0")
        return [int(bits[64 * i:64 * i + 64], 2) for i in range(count)]


@dataclass
class Chunk:
    segments: list
    padding: list = field(default_factory=list)


@dataclass
class Table:
    counts: list
    entries: list
    spare_counts: list = field(default_factory=lambda: [0, 0, 0, 0])
    list_fill: list = field(default_factory=list)


@dataclass
class Tensor:
    fmt: int
    lanes: int
    granules: int
    tables: list
    chunks: list
    symbol_counts: list = None
    magic: int = MAGIC
    format_field: int = None
    lane_field: int = None
    header_spare: int = 0

    def header(self):
        counts = self.symbol_counts or [len(table.entries) for table in self.tables]
        fmt = self.fmt if self.format_field is None else self.format_field
        lanes = self.lanes if self.lane_field is None else self.lane_field
        data = self.magic | (fmt << 16) | (lanes << 24) | ((self.granules & 0xFFFFFFFF) << 32)
        data |= pack(counts) << 64
        data |= self.header_spare & ~((1 << (64 + 16 * self.lanes)) - 1)
        return data


def serialize(tensor):
    """Beats of a tensor, tlast on the final one, and a label per beat."""
    beats = [tensor.header()]
    labels = [("header",)]

    for l, table in enumerate(tensor.tables):
        beats.append(pack(list(table.counts[:MAX_LENGTH]) + list(table.spare_counts)))
        labels.append(("counts", l))
        entries = list(table.entries)
        beat_count = math.ceil(len(entries) / 16)
        fill = list(table.list_fill) + [0] * (16 * beat_count)
        entries += fill[: 16 * beat_count - len(entries)]
        for k in range(beat_count):
            beats.append(pack(entries[16 * k:16 * k + 16]))
            labels.append(("list", l, k))

    for c, chunk in enumerate(tensor.chunks):
        words = [segment.word_count() for segment in chunk.segments]
        header = 0
        for l, segment in enumerate(chunk.segments):
            word = (words[l] & 0xFFFF) | ((segment.tokens & 0xFFFF) << 16) | ((segment.granules & 0xFFFF) << 32)
            word |= (segment.spare & 0xFFFF) << 48
            header |= word << (64 * l)
        beats.append(header)
        labels.append(("chunk", c))

        lane_words = [list(reversed(segment.words())) for segment in chunk.segments]
        order = deal(words)
        beat_count = math.ceil(len(order) / 4)
        padding = list(chunk.padding) + [0] * 4
        for b in range(beat_count):
            data = 0
            for j in range(4):
                position = 4 * b + j
                if position < len(order):
                    word = lane_words[order[position]].pop()
                else:
                    word = padding[position - len(order)]
                data |= word << (64 * j)
            beats.append(data)
            labels.append(("data", c, b))

    return [Beat(i == len(beats) - 1, data) for i, data in enumerate(beats)], labels


def cut(beats, index):
    """Early tlast: the stream ends at beat index."""
    return [Beat(False, beat.data) for beat in beats[:index]] + [Beat(True, beats[index].data)]


def extend(beats, extra):
    """Late tlast: extra beats after the expected last one, tlast on the final extra beat."""
    result = [Beat(False, beat.data) for beat in beats]
    result += [Beat(i == len(extra) - 1, data) for i, data in enumerate(extra)]
    return result


def build_tensor(fmt, lanes, granules, lane_tokens, codes, junk=None):
    """Tensor from each lane's tokens per chunk and each lane's code.

    With junk (a random.Random), every field that the decoder ignores gets random bits.
    """
    assert len(lane_tokens) == lanes and len(codes) == lanes
    books = [code.codebook() for code in codes]
    tables = []
    for code in codes:
        table = Table(list(code.counts), list(code.entries))
        if junk:
            table.spare_counts = [junk.getrandbits(16) for _ in range(4)]
            table.list_fill = [junk.getrandbits(16) for _ in range(16)]
        tables.append(table)

    chunks = []
    for c, g in enumerate(chunk_granules(granules, lanes)):
        segments = []
        for l in range(lanes):
            tokens = lane_tokens[l][c]
            assert len(token_bytes(tokens)) == 8 * g, "segment bytes must fill the chunk"
            missing = [symbol for symbol in tokens if symbol not in books[l]]
            if missing:
                raise ValueError(f"lane {l} code has no symbol {missing[0]}")
            segment = Segment([books[l][symbol] for symbol in tokens], len(tokens), g)
            if junk:
                spare_bits = -len(segment.bits()) % 64
                segment.fill = "".join(junk.choice("01") for _ in range(spare_bits))
                segment.spare = junk.getrandbits(16)
            segments.append(segment)
        chunk = Chunk(segments)
        if junk:
            chunk.padding = [junk.getrandbits(64) for _ in range(4)]
        chunks.append(chunk)

    tensor = Tensor(fmt, lanes, granules, tables, chunks)
    if junk:
        tensor.header_spare = junk.getrandbits(256)
    return tensor


def split_tokens(fmt, data, lanes, min_run=2, runs=True):
    """Each lane's tokens per chunk of a tensor given in output order."""
    if isinstance(data, (list, tuple)):
        data = tensor_bytes(fmt, data)
    data = bytes(data)
    if len(data) % 8:
        raise ValueError("tensor is not a whole number of granules")
    granules = len(data) // 8
    if granules % unit(fmt, lanes):
        raise ValueError(f"{granules} granules is not a multiple of the unit {unit(fmt, lanes)}")
    chunks = chunk_granules(granules, lanes)
    lane_tokens = []
    for share in lane_shares(data, lanes):
        stored = unregroup(fmt, share)
        tokens = []
        start = 0
        for g in chunks:
            tokens.append(tokenize(stored[start:start + 8 * g], min_run, runs))
            start += 8 * g
        lane_tokens.append(tokens)
    return granules, lane_tokens


def encode(fmt, data, lanes=4, codes=None, min_run=2, runs=True, junk=None):
    """Tensor of bytes (INT8) or elements (BF16, FP8) with a code per lane.

    A lane's code is a Code, a dict of code lengths per symbol, or None for a
    length-limited Huffman code built from the lane's token frequencies.
    """
    granules, lane_tokens = split_tokens(fmt, data, lanes, min_run, runs)
    codes = list(codes) if codes is not None else [None] * lanes
    lane_codes = []
    for l in range(lanes):
        code = codes[l]
        if code is None:
            frequencies = Counter(symbol for tokens in lane_tokens[l] for symbol in tokens)
            code = Code.huffman(frequencies)
        elif isinstance(code, dict):
            code = Code.from_lengths(code)
        lane_codes.append(code)
    return build_tensor(fmt, lanes, granules, lane_tokens, lane_codes, junk)


def token_count(tensor):
    return sum(segment.tokens for chunk in tensor.chunks for segment in chunk.segments)


# Decoder

@dataclass
class DecodeResult:
    beats: list = field(default_factory=list)
    error_status: int = 0
    tensors: int = 0
    dropped: int = 0
    symbols: int = 0
    outputs: list = field(default_factory=list)


class LaneTable:
    def __init__(self, counts, entries):
        self.entries = entries
        self.first, self.base, self.limit = code_limits(counts)

    def match(self, window):
        """Code length for a 12-bit window, None when it is at or above the last limit."""
        for length in range(1, MAX_LENGTH + 1):
            if window < self.limit[length]:
                return length
        return None

    def symbol(self, window, length):
        return self.entries[self.base[length] + (window >> (MAX_LENGTH - length)) - self.first[length]]


def decode_segment(table, words, tokens, granules):
    """Kept bytes, kept tokens and the fault (0 for none) of one segment from the words that arrived."""
    available = 64 * len(words)
    stream = 0
    for word in words:
        stream = (stream << 64) | word
    stream <<= MAX_LENGTH
    total = available + MAX_LENGTH

    output = bytearray()
    pointer = 0
    for t in range(tokens):
        # Bits past the words that arrived read as zeros while matching
        window = (stream >> (total - pointer - MAX_LENGTH)) & 0xFFF if pointer < available else 0
        length = table.match(window)
        if length is None:
            return output, t, CODE
        if pointer + length > available:
            return output, t, WORDS
        piece = symbol_bytes(table.symbol(window, length))
        if len(output) + len(piece) > 8 * granules:
            return output, t, OVERRUN
        output += piece
        pointer += length
    if len(output) < 8 * granules:
        return output, tokens, SHORT
    return output, tokens, 0


def parse_header(data, lanes):
    return {
        "magic": data & 0xFFFF,
        "format": (data >> 16) & 0xFF,
        "lanes": (data >> 24) & 0xFF,
        "granules": (data >> 32) & 0xFFFFFFFF,
        "symbols": [(data >> (64 + 16 * l)) & 0xFFFF for l in range(lanes)],
    }


def header_good(header, lanes):
    if header["magic"] != MAGIC or header["lanes"] != lanes or header["format"] not in BLOCK_GRANULES:
        return False
    granules = header["granules"]
    if not 1 <= granules <= MAX_GRANULES or granules % unit(header["format"], lanes):
        return False
    return all(1 <= count <= MAX_SYMBOLS for count in header["symbols"])


class _TensorInput:
    """Beats of one compressed tensor, up to its tlast."""

    def __init__(self, beats, position):
        self.beats = beats
        self.position = position + 1
        self.ended = beats[position].last

    def take(self):
        if self.ended:
            return None
        if self.position >= len(self.beats):
            raise ValueError("stream ends inside a tensor")
        beat = self.beats[self.position]
        self.position += 1
        self.ended = beat.last
        return beat.data


def _skip_to_last(beats, position):
    while position < len(beats) and not beats[position].last:
        position += 1
    return position + 1


def _decode_tensor(beats, position, lanes, result):
    header = parse_header(beats[position].data, lanes)
    if not header_good(header, lanes):
        result.error_status |= HEADER
        result.dropped += 1
        return _skip_to_last(beats, position)

    fmt = header["format"]
    granules = header["granules"]
    symbol_counts = header["symbols"]
    stream = _TensorInput(beats, position)
    kept = [bytearray() for _ in range(lanes)]
    alive = [False] * lanes
    tables = [None] * lanes

    def fault(lane, bit):
        result.error_status |= bit | lane_error(lane)
        alive[lane] = False

    # Tables, judged only once all their beats arrived
    header_complete = True
    for l in range(lanes):
        counts_beat = stream.take()
        if counts_beat is None:
            header_complete = False
            break
        counts = fields(counts_beat)[:MAX_LENGTH]
        entries = []
        for _ in range(math.ceil(symbol_counts[l] / 16)):
            list_beat = stream.take()
            if list_beat is None:
                header_complete = False
                break
            entries += fields(list_beat)
        if not header_complete:
            break
        entries = entries[: symbol_counts[l]]
        if table_good(counts, symbol_counts[l], entries):
            tables[l] = LaneTable(counts, entries)
            alive[l] = True
        else:
            fault(l, TABLE)

    early = not header_complete or stream.ended

    # Chunks
    share = granules // lanes
    chunks = chunk_granules(granules, lanes)
    for c, g in enumerate(chunks):
        if early:
            break
        if stream.ended:
            early = True
            break
        chunk_header = fields(stream.take(), 64, lanes)
        lengths = [word & 0xFFFF for word in chunk_header]
        token_fields = [(word >> 16) & 0xFFFF for word in chunk_header]
        granule_fields = [(word >> 32) & 0xFFFF for word in chunk_header]
        for l in range(lanes):
            good = 1 <= lengths[l] <= MAX_WORDS and 1 <= token_fields[l] <= MAX_TOKENS and granule_fields[l] == g
            if alive[l] and not good:
                fault(l, CHUNK)

        order = deal(lengths)
        arrived = [[] for _ in range(lanes)]
        for b in range(math.ceil(len(order) / 4)):
            data = stream.take()
            if data is None:
                early = True
                break
            for j, word in enumerate(fields(data, 64, 4)):
                if 4 * b + j < len(order):
                    arrived[order[4 * b + j]].append(word)

        for l in range(lanes):
            if not alive[l]:
                continue
            output, tokens, bit = decode_segment(tables[l], arrived[l], token_fields[l], g)
            kept[l] += output
            result.symbols += tokens
            if bit:
                fault(l, bit)

    if early:
        result.error_status |= EARLY
        position = stream.position
    elif not stream.ended:
        result.error_status |= LATE
        position = _skip_to_last(beats, stream.position)
    else:
        position = stream.position

    # Egress
    outputs = []
    for l in range(lanes):
        stored = bytes(kept[l]).ljust(8 * share, b"\0")
        outputs.append(regroup(fmt, stored))
    data = merge_lanes(outputs)
    result.outputs.append(data)
    result.beats += egress_beats(data)
    result.tensors += 1
    return position


def decode_stream(beats, lanes=4):
    """Egress beats, ERROR_STATUS, TENSORS, DROPPED and PERF_SYMBOLS from the input beats."""
    result = DecodeResult()
    position = 0
    while position < len(beats):
        position = _decode_tensor(beats, position, lanes, result)
    result.symbols &= 0xFFFFFFFF
    return result
