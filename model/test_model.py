"""Tests of the reference model."""

import math
import random
from collections import Counter

import pytest

import dcmp_model as m


def activations(rng, size, zero_share=0.5):
    data = bytearray()
    while len(data) < size:
        if rng.random() < zero_share:
            data += bytes(rng.randrange(1, 80))
        else:
            data += bytes(rng.randrange(1, 256) for _ in range(rng.randrange(1, 16)))
    return bytes(data[:size])


def nonzero(rng, size):
    return bytes(rng.randrange(1, 256) for _ in range(size))


def decode(tensor, lanes=4):
    beats, _ = m.serialize(tensor)
    return m.decode_stream(beats, lanes)


def shares(result, index=0, lanes=4):
    return m.lane_shares(result.outputs[index], lanes)


def book_of(tensor, lane):
    table = tensor.tables[lane]
    return m.Code(table.counts, table.entries).codebook()


def fixed_code(symbols, length=9):
    return m.Code.from_lengths({symbol: length for symbol in symbols})


def two_chunk_tensor(rng, fixed_lanes=(), granules=288):
    """INT8 tensor of two chunks (64 and 8 granules a lane) and its lane tokens."""
    data = activations(rng, 8 * granules)
    count, lane_tokens = m.split_tokens(m.INT8, data, 4)
    codes = [m.Code.huffman(Counter(s for tokens in lane for s in tokens)) for lane in lane_tokens]
    for l in fixed_lanes:
        used = {s for tokens in lane_tokens[l] for s in tokens}
        codes[l] = fixed_code(sorted(used | {0x01, m.run(2)}))
    return m.build_tensor(m.INT8, 4, count, lane_tokens, codes), data, lane_tokens


def good_follow_up(rng):
    data = activations(rng, 128)
    return m.encode(m.INT8, data), data


def stored_share(result, lane, index=0):
    return shares(result, index)[lane]


# Canonical codes

def test_canonical_worked_example():
    code = m.Code.from_lengths({0x41: 1, 0x13F: 3, 0x00: 3, 0x42: 3, 0x100: 3})
    assert code.counts == [1, 0, 4] + [0] * 9
    assert code.entries == [0x41, 0x00, 0x42, 0x100, 0x13F]
    assert code.codebook() == {0x41: "0", 0x00: "100", 0x42: "101", 0x100: "110", 0x13F: "111"}
    first, base, limit = m.code_limits(code.counts)
    assert first[1:4] == [0, 2, 4]
    assert base[1:4] == [0, 1, 1]
    assert limit[3] == 4096


def test_canonical_incomplete_example():
    # counts 0, 2, 1, 3: codes 00 01 100 1010 1011 1100, limits 2048, 2560, 3328
    code = m.Code([0, 2, 1, 3] + [0] * 8, [7, 9, 300, 1, 2, 3])
    assert code.codebook() == {7: "00", 9: "01", 300: "100", 1: "1010", 2: "1011", 3: "1100"}
    _, _, limit = m.code_limits(code.counts)
    assert limit[2:5] == [2048, 2560, 3328]
    assert m.kraft_sum(code.counts) == 3328
    table = m.LaneTable(code.counts, code.entries)
    assert table.match(0xCFF) == 4
    assert table.symbol(0xCFF, 4) == 3
    assert table.match(0xD00) is None


def test_limited_lengths_small():
    lengths = m.limited_lengths({10: 1, 11: 1, 12: 2, 13: 4})
    assert lengths == {13: 1, 12: 2, 10: 3, 11: 3}


def test_limited_lengths_capped_at_twelve():
    # Fibonacci weights give a 24-deep Huffman tree without the limit
    weights = [1, 1]
    while len(weights) < 25:
        weights.append(weights[-1] + weights[-2])
    lengths = m.limited_lengths(dict(enumerate(weights)))
    assert max(lengths.values()) == 12
    counts = m.Code.from_lengths(lengths).counts
    assert m.kraft_sum(counts) == 4096


def test_limited_lengths_single_symbol():
    assert m.limited_lengths({319: 5}) == {319: 1}


# Stream layout

def test_hand_made_stream():
    lane_tokens = [
        [[m.run(8)]],
        [[0x41, 0x42, 0x42, 0x41, 0x41, 0x41, 0x41, 0x42]],
        [[0x10, 0x20, 0x10, 0x10, 0x10, 0x10, 0x10, 0x20]],
        [[0xFF, 0xFF, 0xFF, 0x01, 0x01, 0xFF, 0xFF, 0xFF]],
    ]
    codes = [m.Code([2] + [0] * 11, pair) for pair in ([0x41, 0x107], [0x41, 0x42], [0x10, 0x20], [0xFF, 0x01])]
    tensor = m.build_tensor(m.INT8, 4, 4, lane_tokens, codes)
    beats, labels = m.serialize(tensor)

    expected = [
        0x0002_0002_0002_0002_0000_0004_0400_DC5A,
        0x2, 0x0107_0041,
        0x2, 0x0042_0041,
        0x2, 0x0020_0010,
        0x2, 0x0001_00FF,
        0x0000_0001_0008_0001_0000_0001_0008_0001_0000_0001_0008_0001_0000_0001_0001_0001,
        0x1800_0000_0000_0000_4100_0000_0000_0000_6100_0000_0000_0000_8000_0000_0000_0000,
    ]
    assert [beat.data for beat in beats] == expected
    assert [beat.last for beat in beats] == [False] * 10 + [True]
    assert labels[-2:] == [("chunk", 0), ("data", 0, 0)]

    result = m.decode_stream(beats)
    output = 0xFFFF_FF01_01FF_FFFF_2010_1010_1010_2010_4241_4141_4142_4241_0000_0000_0000_0000
    assert result.beats == [m.Beat(True, output)]
    assert (result.error_status, result.tensors, result.dropped, result.symbols) == (0, 1, 0, 25)


def test_deal_order():
    assert m.deal([2, 0, 3, 1]) == [0, 2, 3, 0, 2, 2]
    assert m.deal([0, 0, 0, 0]) == []


def test_code_bits_start_at_word_msb():
    segment = m.Segment(["101", "1"], 2, 1)
    assert segment.words() == [0xB << 60]
    assert m.Segment(["1"] * 65, 65, 9).words() == [(1 << 64) - 1, 1 << 63]


def test_units():
    assert [m.unit(fmt, 4) for fmt in (m.INT8, m.BF16, m.FP8)] == [4, 64, 32]
    assert [m.unit(fmt, 3) for fmt in (m.INT8, m.BF16, m.FP8)] == [12, 48, 24]


def test_granule_to_lane_mapping():
    # lane l's granules are all byte l + 1, so each beat must read 1 2 3 1 / 2 3 1 2 / ...
    lane_tokens = [[[l + 1] * 8 * 4] for l in range(3)]
    codes = [m.Code([1] + [0] * 11, [l + 1]) for l in range(3)]
    result = decode(m.build_tensor(m.INT8, 3, 12, lane_tokens, codes), 3)
    granules = [word & 0xFF for beat in result.beats for word in m.fields(beat.data, 64, 4)]
    assert granules == [1, 2, 3] * 4
    assert [beat.last for beat in result.beats] == [False, False, True]


# Element helpers

def test_float_conversions():
    assert [m.bf16_from_float(value) for value in (1.0, -2.0, 0.0)] == [0x3F80, 0xC000, 0x0000]
    values = (1.0, -2.5, 0.015625, 2.0 ** -9, 448.0, 1000.0, -0.0)
    assert [m.fp8_from_float(value) for value in values] == [0x38, 0xC2, 0x08, 0x01, 0x7E, 0x7E, 0x00]


# Regrouping

def test_bf16_regroup_example():
    stored = bytearray(128)
    stored[0] = 0x7F
    stored[64] = 0x80
    output = m.regroup(m.BF16, bytes(stored))
    assert output[0:2] == bytes([0x80, 0xBF])
    assert m.unregroup(m.BF16, output) == bytes(stored)


def test_fp8_regroup_example():
    stored = bytearray(64)
    stored[0] = 0x70
    stored[32] = 0xB0
    output = m.regroup(m.FP8, bytes(stored))
    # element 1: exponent 7, sign 1, mantissa 3
    assert output[0:2] == bytes([0x00, 0xBB])
    assert m.unregroup(m.FP8, output) == bytes(stored)


@pytest.mark.parametrize("fmt", [m.BF16, m.FP8])
def test_regroup_granule_pairs(fmt):
    # output granules 2p and 2p + 1 come from stored granules p and h + p only
    h = m.HALF_GRANULES[fmt]
    rng = random.Random(fmt)
    stored = bytearray(rng.getrandbits(8) for _ in range(16 * h))
    output = m.regroup(fmt, bytes(stored))
    for p in range(h):
        changed = bytearray(stored)
        changed[8 * p] ^= 0xFF
        changed[8 * (h + p) + 7] ^= 0xFF
        difference = m.regroup(fmt, bytes(changed))
        moved = {i // 8 for i in range(len(output)) if output[i] != difference[i]}
        assert moved == {2 * p, 2 * p + 1}


@pytest.mark.parametrize("fmt", [m.BF16, m.FP8])
def test_regroup_round_trip(fmt):
    rng = random.Random(fmt + 10)
    data = bytes(rng.getrandbits(8) for _ in range(8 * m.BLOCK_GRANULES[fmt] * 3))
    assert m.regroup(fmt, m.unregroup(fmt, data)) == data
    assert m.unregroup(fmt, m.regroup(fmt, data)) == data


# Round trips

@pytest.mark.parametrize("lanes", [3, 4])
@pytest.mark.parametrize("fmt", [m.INT8, m.BF16, m.FP8])
def test_round_trip(fmt, lanes):
    rng = random.Random(100 * fmt + lanes)
    granules = m.unit(fmt, lanes) * (2 if fmt != m.INT8 else 50)
    if fmt == m.INT8:
        data = activations(rng, 8 * granules)
    elif fmt == m.BF16:
        data = m.tensor_bytes(fmt, [m.bf16_from_float(rng.gauss(0, 0.1)) for _ in range(4 * granules)])
    else:
        data = m.tensor_bytes(fmt, [m.fp8_from_float(rng.gauss(0, 1)) for _ in range(8 * granules)])
    tensor = m.encode(fmt, data, lanes, junk=rng)
    assert len(tensor.chunks) == math.ceil(granules / lanes / 64)
    result = decode(tensor, lanes)
    assert result.outputs == [data]
    assert (result.error_status, result.tensors, result.dropped) == (0, 1, 0)
    assert result.symbols == m.token_count(tensor)
    assert len(result.beats) == granules // 4
    assert [beat.last for beat in result.beats] == [False] * (granules // 4 - 1) + [True]


def test_back_to_back_tensors():
    rng = random.Random(7)
    first = activations(rng, 8 * 64)
    second = m.tensor_bytes(m.BF16, [m.bf16_from_float(rng.gauss(0, 1)) for _ in range(4 * 128)])
    beats = m.serialize(m.encode(m.INT8, first))[0] + m.serialize(m.encode(m.BF16, second))[0]
    result = m.decode_stream(beats)
    assert result.outputs == [first, second]
    assert result.tensors == 2 and result.error_status == 0


@pytest.mark.parametrize("max_length", range(1, 13))
def test_complete_code_at_every_length(max_length):
    rng = random.Random(max_length)
    codes = []
    lane_tokens = []
    for l in range(4):
        symbols = rng.sample(range(1, 256), max_length) + [m.run(rng.randrange(1, 65))]
        code = m.chain_code(symbols, max_length)
        assert m.kraft_sum(code.counts) == 4096
        assert m.code_limits(code.counts)[2][max_length] == 4096
        book = code.codebook()
        assert sorted(book.values())[-1] == "1" * max_length
        tokens = symbols * 2
        filler = 512 - len(m.token_bytes(tokens))
        tokens += [symbols[0]] * filler
        rng.shuffle(tokens)
        codes.append(code)
        lane_tokens.append([tokens])
    tensor = m.build_tensor(m.INT8, 4, 256, lane_tokens, codes)
    result = decode(tensor)
    assert result.error_status == 0
    assert shares(result) == [m.token_bytes(tokens[0]) for tokens in lane_tokens]


# Header faults

HEADER_FAULTS = {
    "magic": lambda tensor: setattr(tensor, "magic", 0xDC5B),
    "format": lambda tensor: setattr(tensor, "format_field", 3),
    "lanes": lambda tensor: setattr(tensor, "lane_field", 3),
    "zero length": lambda tensor: setattr(tensor, "granules", 0),
    "length not a multiple": lambda tensor: setattr(tensor, "granules", 18),
    "length above 2^24": lambda tensor: setattr(tensor, "granules", (1 << 24) + 4),
    "no symbols": lambda tensor: setattr(tensor, "symbol_counts", [5, 5, 0, 5]),
    "321 symbols": lambda tensor: setattr(tensor, "symbol_counts", [5, 321, 5, 5]),
}


@pytest.mark.parametrize("fault", HEADER_FAULTS)
def test_header_fault_drops_tensor(fault):
    rng = random.Random(fault)
    bad, _ = good_follow_up(rng)
    HEADER_FAULTS[fault](bad)
    good, data = good_follow_up(rng)
    beats = m.serialize(bad)[0] + m.serialize(good)[0]
    result = m.decode_stream(beats)
    assert result.error_status == m.HEADER
    assert (result.tensors, result.dropped) == (1, 1)
    assert result.outputs == [data]


def test_header_length_limits():
    header = {"magic": m.MAGIC, "format": m.INT8, "lanes": 4, "granules": 1 << 24, "symbols": [1, 320, 1, 1]}
    assert m.header_good(header, 4)
    assert not m.header_good(dict(header, granules=(1 << 24) + 4), 4)
    assert not m.header_good(dict(header, format=m.BF16, granules=32), 4)
    assert m.header_good(dict(header, lanes=3, format=m.BF16, granules=48), 3)
    assert not m.header_good(dict(header, lanes=3, granules=8), 3)
    assert not m.header_good(header, 3)


def test_bad_header_beat_with_tlast():
    rng = random.Random(1)
    good, data = good_follow_up(rng)
    beats = [m.Beat(True, good.header() ^ 1)] + m.serialize(good)[0]
    result = m.decode_stream(beats)
    assert (result.error_status, result.dropped, result.outputs) == (m.HEADER, 1, [data])


# Table faults

def over_subscribe(table):
    table.counts = [2, len(table.entries) - 2] + [0] * 10


def count_400(table):
    table.counts[11] += 400


def sum_above(table):
    table.counts[8] += 1


def sum_below(table):
    table.counts[8] -= 1


def count_400_wrapped(table):
    # the sum is n + 512, equal to n in its low 9 bits
    table.counts[11] += 400
    table.counts[10] += 112


def entry_320(table):
    table.entries[3] = 320


TABLE_FAULTS = {
    "over-subscribed": (3, over_subscribe),
    "count 400": (0, count_400),
    "count 400 wrapped sum": (0, count_400_wrapped),
    "sum above": (1, sum_above),
    "sum below": (1, sum_below),
    "entry 320": (2, entry_320),
}


@pytest.mark.parametrize("fault", TABLE_FAULTS)
def test_table_fault(fault):
    lane, change = TABLE_FAULTS[fault]
    rng = random.Random(fault)
    tensor, data, _ = two_chunk_tensor(rng, fixed_lanes=(lane,))
    change(tensor.tables[lane])
    good, good_data = good_follow_up(rng)
    result = m.decode_stream(m.serialize(tensor)[0] + m.serialize(good)[0])
    source = m.lane_shares(data, 4)
    output = shares(result)
    assert output[lane] == bytes(len(source[lane]))
    assert all(output[l] == source[l] for l in range(4) if l != lane)
    assert result.error_status == m.TABLE | m.lane_error(lane)
    kept = sum(segment.tokens for chunk in tensor.chunks for l, segment in enumerate(chunk.segments) if l != lane)
    assert result.symbols == kept + m.token_count(good)
    assert result.outputs[1] == good_data


def test_incomplete_code_is_good():
    rng = random.Random(2)
    tensor, data, _ = two_chunk_tensor(rng, fixed_lanes=(0, 1, 2, 3))
    assert m.kraft_sum(tensor.tables[0].counts) < 4096
    result = decode(tensor)
    assert result.error_status == 0 and result.outputs == [data]


# Segment faults

def lane_prefix_case(rng, lane, chunk, fixed=True):
    tensor, data, lane_tokens = two_chunk_tensor(rng, fixed_lanes=(lane,) if fixed else ())
    before = b"".join(m.token_bytes(tokens) for tokens in lane_tokens[lane][:chunk])
    return tensor, data, lane_tokens, before


def check_lane_fault(tensor, data, lane, kept_bytes, kept_tokens, bit):
    result = decode(tensor)
    source = m.lane_shares(data, 4)
    output = shares(result)
    assert output[lane] == kept_bytes.ljust(len(source[lane]), b"\0")
    assert all(output[l] == source[l] for l in range(4) if l != lane)
    assert result.error_status == bit | m.lane_error(lane)
    others = sum(segment.tokens for chunk in tensor.chunks for l, segment in enumerate(chunk.segments) if l != lane)
    assert result.symbols == others + kept_tokens
    assert len(result.beats) == tensor.granules // 4 and result.beats[-1].last


def test_code_fault():
    rng = random.Random(3)
    tensor, data, lane_tokens, _ = lane_prefix_case(rng, 1, 0)
    tensor.chunks[0].segments[1].codes[10] = "1" * 9
    tokens = lane_tokens[1][0][:10]
    check_lane_fault(tensor, data, 1, m.token_bytes(tokens), 10, m.CODE)


def test_overrun_extra_token():
    rng = random.Random(4)
    tensor, data, lane_tokens, _ = lane_prefix_case(rng, 2, 0)
    segment = tensor.chunks[0].segments[2]
    segment.codes.append(book_of(tensor, 2)[0x01])
    segment.tokens += 1
    check_lane_fault(tensor, data, 2, m.token_bytes(lane_tokens[2][0]), len(lane_tokens[2][0]), m.OVERRUN)


def test_overrun_run_past_end():
    rng = random.Random(5)
    tensor, data, lane_tokens, before = lane_prefix_case(rng, 0, 1)
    tokens = lane_tokens[0][1]
    index = max(i for i, symbol in enumerate(tokens) if symbol < 256)
    tensor.chunks[1].segments[0].codes[index] = book_of(tensor, 0)[m.run(2)]
    changed = tokens[:index] + [m.run(2)] + tokens[index + 1:]
    fit = max(k for k in range(len(changed) + 1) if len(m.token_bytes(changed[:k])) <= 64)
    assert fit < len(changed)
    kept = before + m.token_bytes(changed[:fit])
    check_lane_fault(tensor, data, 0, kept, len(lane_tokens[0][0]) + fit, m.OVERRUN)


def test_short_segment():
    rng = random.Random(6)
    share = nonzero(rng, 512) + activations(rng, 64)
    data = m.merge_lanes([share] + [activations(rng, 576) for _ in range(3)])
    tensor = m.encode(m.INT8, data)
    segment = tensor.chunks[0].segments[0]
    assert segment.tokens == 512
    segment.tokens = 511
    check_lane_fault(tensor, data, 0, share[:511], 511, m.SHORT)


CHUNK_FAULTS = {
    "empty": (0, lambda segment: setattr(segment, "length", 0)),
    "97 words": (1, lambda segment: setattr(segment, "length", 97)),
    "65 granules": (0, lambda segment: setattr(segment, "granules", 65)),
    "63 granules": (0, lambda segment: setattr(segment, "granules", 63)),
    "no tokens": (1, lambda segment: setattr(segment, "tokens", 0)),
    "513 tokens": (0, lambda segment: setattr(segment, "tokens", 513)),
}


@pytest.mark.parametrize("fault", CHUNK_FAULTS)
def test_chunk_fault(fault):
    chunk, change = CHUNK_FAULTS[fault]
    rng = random.Random(fault)
    tensor, data, lane_tokens, before = lane_prefix_case(rng, 3, chunk, fixed=False)
    change(tensor.chunks[chunk].segments[3])
    check_lane_fault(tensor, data, 3, before, sum(len(tokens) for tokens in lane_tokens[3][:chunk]), m.CHUNK)


def test_segment_out_of_words():
    rng = random.Random(8)
    tensor, data, lane_tokens, _ = lane_prefix_case(rng, 3, 0, fixed=False)
    segment = tensor.chunks[0].segments[3]
    segment.length = segment.word_count() - 1
    tokens = lane_tokens[3][0]
    fit = 0
    while len("".join(segment.codes[:fit + 1])) <= 64 * segment.length:
        fit += 1
    check_lane_fault(tensor, data, 3, m.token_bytes(tokens[:fit]), fit, m.WORDS)


def test_first_fault_only():
    # a lane with a bad table ignores its later bad chunk header
    rng = random.Random(9)
    tensor, _, _ = two_chunk_tensor(rng, fixed_lanes=(1,))
    tensor.tables[1].entries[0] = 400
    tensor.chunks[1].segments[1].length = 0
    result = decode(tensor)
    assert result.error_status == m.TABLE | m.lane_error(1)


# Early and late tlast

@pytest.mark.parametrize("target", [("header",), ("counts", 2), ("list", 0, 0), ("list", 3, "last")])
def test_early_tlast_in_header(target):
    rng = random.Random(str(target))
    tensor, _, _ = two_chunk_tensor(rng)
    beats, labels = m.serialize(tensor)
    if target[-1] == "last":
        index = max(i for i, label in enumerate(labels) if label[:2] == ("list", 3))
    else:
        index = labels.index(target)
    good, good_data = good_follow_up(rng)
    result = m.decode_stream(m.cut(beats, index) + m.serialize(good)[0])
    assert result.outputs == [bytes(8 * tensor.granules), good_data]
    assert result.error_status == m.EARLY
    assert result.symbols == m.token_count(good)
    assert len(result.beats) == tensor.granules // 4 + good.granules // 4


def test_early_tlast_header_reports_complete_bad_table():
    rng = random.Random(10)
    tensor, _, _ = two_chunk_tensor(rng)
    over_subscribe(tensor.tables[0])
    beats, labels = m.serialize(tensor)
    result = m.decode_stream(m.cut(beats, labels.index(("counts", 2))))
    assert result.error_status == m.EARLY | m.TABLE | m.lane_error(0)


def test_early_tlast_cut_table_not_judged():
    rng = random.Random(15)
    tensor, _, _ = two_chunk_tensor(rng)
    over_subscribe(tensor.tables[0])
    beats, labels = m.serialize(tensor)
    result = m.decode_stream(m.cut(beats, labels.index(("list", 0, 0))))
    assert result.error_status == m.EARLY


def test_early_tlast_on_chunk_header():
    rng = random.Random(11)
    tensor, data, lane_tokens = two_chunk_tensor(rng)
    beats, labels = m.serialize(tensor)
    result = m.decode_stream(m.cut(beats, labels.index(("chunk", 1))))
    source = m.lane_shares(data, 4)
    assert shares(result) == [share[:512].ljust(576, b"\0") for share in source]
    assert result.error_status == m.EARLY | m.WORDS | sum(m.lane_error(l) for l in range(4))
    assert result.symbols == sum(len(tokens[0]) for tokens in lane_tokens)


def test_early_tlast_after_complete_chunk():
    rng = random.Random(12)
    tensor, data, lane_tokens = two_chunk_tensor(rng)
    beats, labels = m.serialize(tensor)
    result = m.decode_stream(m.cut(beats, labels.index(("chunk", 1)) - 1))
    assert shares(result) == [share[:512].ljust(576, b"\0") for share in m.lane_shares(data, 4)]
    assert result.error_status == m.EARLY


def mid_segment_tensor(rng, zero_code=False):
    shares_in = [nonzero(rng, 576), activations(rng, 576, 0.7), bytes(512) + nonzero(rng, 64), nonzero(rng, 576)]
    if zero_code:
        shares_in[0] = bytes(rng.choice((0x41, 0x41, rng.randrange(1, 256))) for _ in range(576))
    data = m.merge_lanes(shares_in)
    count, lane_tokens = m.split_tokens(m.INT8, data, 4)
    codes = [m.Code.huffman(Counter(s for tokens in lane for s in tokens)) for lane in lane_tokens]
    if zero_code:
        others = Counter(s for s in lane_tokens[0][0] + lane_tokens[0][1] if s != 0x41)
        lengths = {symbol: length + 1 for symbol, length in m.limited_lengths(others, 11).items()}
        lengths[0x41] = 1
        codes[0] = m.Code.from_lengths(lengths)
    tensor = m.build_tensor(m.INT8, 4, count, lane_tokens, codes)
    segments = tensor.chunks[0].segments
    needed = [segment.word_count() for segment in segments]
    segments[1].length = needed[1] + 2
    lengths = [segment.word_count() for segment in segments]
    beats, labels = m.serialize(tensor)
    order = m.deal(lengths)
    for b in range(math.ceil(len(order) / 4)):
        arrived = Counter(order[: 4 * b + 4])
        if needed[1] <= arrived[1] < lengths[1] and arrived[0] < needed[0] and arrived[3] < needed[3]:
            return tensor, data, lane_tokens, m.cut(beats, labels.index(("data", 0, 0)) + b), arrived
    raise AssertionError("no cut found")


def tokens_within(codes, bits):
    count = 0
    while count < len(codes) and len("".join(codes[:count + 1])) <= bits:
        count += 1
    return count


def test_early_tlast_mid_segment():
    rng = random.Random(13)
    tensor, data, lane_tokens, beats, arrived = mid_segment_tensor(rng)
    result = m.decode_stream(beats)
    source = m.lane_shares(data, 4)
    output = shares(result)
    for l in (0, 3):
        fit = tokens_within(tensor.chunks[0].segments[l].codes, 64 * arrived[l])
        assert output[l] == m.token_bytes(lane_tokens[l][0][:fit]).ljust(576, b"\0")
    assert output[1] == source[1][:512].ljust(576, b"\0")
    assert output[2] == bytes(576)
    assert result.error_status == m.EARLY | m.WORDS | m.lane_error(0) | m.lane_error(3)


def test_zero_code_not_decoded_after_early_tlast():
    rng = random.Random(14)
    tensor, data, lane_tokens, beats, arrived = mid_segment_tensor(rng, zero_code=True)
    assert book_of(tensor, 0)[0x41] == "0"
    result = m.decode_stream(beats)
    fit = tokens_within(tensor.chunks[0].segments[0].codes, 64 * arrived[0])
    assert fit < len(lane_tokens[0][0])
    kept = m.token_bytes(lane_tokens[0][0][:fit])
    assert shares(result)[0] == kept.ljust(576, b"\0")
    assert result.error_status & (m.WORDS | m.lane_error(0)) == m.WORDS | m.lane_error(0)


@pytest.mark.parametrize("extra", [1, 3])
def test_late_tlast(extra):
    rng = random.Random(extra)
    tensor, data = good_follow_up(rng)
    good, good_data = good_follow_up(rng)
    padding = [good.header()] * extra
    beats = m.extend(m.serialize(tensor)[0], padding) + m.serialize(good)[0]
    result = m.decode_stream(beats)
    assert result.outputs == [data, good_data]
    assert (result.error_status, result.tensors, result.dropped) == (m.LATE, 2, 0)


# Three lanes

def test_level_ids():
    assert m.id_value("dcmp") == 0xDC0D0104
    assert m.id_value("dcmp_eco") == m.id_value("dcmp_900") == 0xDC0D0104
    assert m.id_value("dcmp_m1") == 0xDC0D0204
    assert m.id_value("dcmp_l3") == 0xDC0D0203
    assert [m.level_lanes(level) for level in m.LEVELS] == [4, 4, 4, 4, 3]


def test_largest_tensor():
    assert [m.largest_tensor(fmt, 4) for fmt in (m.INT8, m.BF16, m.FP8)] == [1 << 24] * 3
    assert [m.largest_tensor(fmt, 3) for fmt in (m.INT8, m.BF16, m.FP8)] == [(1 << 24) - 4, (1 << 24) - 16, (1 << 24) - 16]


THREE_LANE_LENGTHS = [
    (m.INT8, 12, True), (m.INT8, 36, True), (m.INT8, 6, False), (m.INT8, 8, False), (m.INT8, 16, False),
    (m.BF16, 48, True), (m.BF16, 96, True), (m.BF16, 24, False), (m.BF16, 64, False),
    (m.FP8, 24, True), (m.FP8, 48, True), (m.FP8, 12, False), (m.FP8, 32, False),
    (m.INT8, (1 << 24) - 4, True), (m.INT8, 1 << 24, False), (m.INT8, (1 << 24) + 12, False), (m.INT8, 0, False),
]


@pytest.mark.parametrize("fmt, granules, good", THREE_LANE_LENGTHS)
def test_three_lane_lengths(fmt, granules, good):
    header = {"magic": m.MAGIC, "format": fmt, "lanes": 3, "granules": granules, "symbols": [16, 320, 1]}
    assert m.header_good(header, 3) == good


def three_lane_tensor(rng, granules=12 * 48, fmt=m.INT8, junk=None):
    """Three-lane tensor of random activations (INT8) or values, three chunks a lane by default."""
    if fmt == m.INT8:
        data = activations(rng, 8 * granules)
    elif fmt == m.BF16:
        data = m.tensor_bytes(fmt, [m.bf16_from_float(rng.gauss(0, 0.5)) for _ in range(4 * granules)])
    else:
        data = m.tensor_bytes(fmt, [m.fp8_from_float(rng.gauss(0, 1)) for _ in range(8 * granules)])
    return m.encode(fmt, data, 3, junk=junk), data


def test_three_lane_hand_made_stream():
    # 12 granules, lane l holding granules l, l + 3, l + 6 and l + 9
    lane_tokens = [[[0x10] * 8 + [m.run(8)] + [0x11] * 8 + [m.run(8)]], [[0x20] * 32], [[0x30, 0x31] * 16]]
    codes = [m.Code([2] + [0] * 11, pair) for pair in ([0x10, 0x107], [0x20, 0x21], [0x30, 0x31])]
    codes[0] = m.Code([1, 2] + [0] * 10, [0x10, 0x11, 0x107])
    tensor = m.build_tensor(m.INT8, 3, 12, lane_tokens, codes)
    beats, labels = m.serialize(tensor)
    assert beats[0].data == 0x0002_0002_0003_0000_000C_0300_DC5A
    assert labels == [("header",), ("counts", 0), ("list", 0, 0), ("counts", 1), ("list", 1, 0),
                      ("counts", 2), ("list", 2, 0), ("chunk", 0), ("data", 0, 0)]
    # one word a lane, dealt to words 0 to 2, and word 3 is padding
    assert beats[7].data == 0x0000_0004_0020_0001_0000_0004_0020_0001_0000_0004_0012_0001
    assert m.fields(beats[8].data, 64, 4) == [0x00EA_AAB0_0000_0000, 0, 0x5555_5555_0000_0000, 0]

    result = m.decode_stream(beats, 3)
    granule_bytes = [word & 0xFF for beat in result.beats for word in m.fields(beat.data, 64, 4)]
    assert granule_bytes == [0x10, 0x20, 0x30, 0x00, 0x20, 0x30, 0x11, 0x20, 0x30, 0x00, 0x20, 0x30]
    assert (result.error_status, result.tensors, result.symbols) == (0, 1, 18 + 32 + 32)
    assert [beat.last for beat in result.beats] == [False, False, True]


@pytest.mark.parametrize("fmt, granules", [(m.INT8, 12), (m.BF16, 48), (m.FP8, 24), (m.INT8, 12 * 65),
                                           (m.BF16, 48 * 5), (m.FP8, 24 * 9)])
def test_three_lane_round_trip_at_units(fmt, granules):
    rng = random.Random(granules + fmt)
    tensor, data = three_lane_tensor(rng, granules, fmt, junk=rng)
    assert len(tensor.chunks) == math.ceil(granules / 3 / 64)
    assert tensor.chunks[-1].segments[0].granules == granules // 3 - 64 * (len(tensor.chunks) - 1)
    result = decode(tensor, 3)
    assert result.outputs == [data] and result.error_status == 0
    assert len(result.beats) == granules // 4


def test_three_lane_ignored_fields():
    # header field 7 and chunk header word 3 belong to no lane at three lanes
    rng = random.Random(30)
    tensor, data = three_lane_tensor(rng)
    beats, labels = m.serialize(tensor)
    changed = [beat._replace(data=beat.data | (0xFFFF << 112)) if label == ("header",) else
               beat._replace(data=beat.data | (rng.getrandbits(64) << 192)) if label[0] == "chunk" else beat
               for beat, label in zip(beats, labels)]
    assert changed != beats
    result = m.decode_stream(changed, 3)
    assert result.outputs == [data] and result.error_status == 0

    tensor.header_spare = (1 << 256) - 1
    header = m.fields(tensor.header())
    assert header[4:7] == [len(table.entries) for table in tensor.tables]
    assert header[7:] == [0xFFFF] * 9


def test_three_lane_header_lane_count():
    rng = random.Random(32)
    bad, _ = three_lane_tensor(rng, 48)
    bad.lane_field = 4
    bad.header_spare = 5 << 112
    assert m.parse_header(bad.header(), 4)["symbols"][3] == 5
    good, data = three_lane_tensor(rng, 24)
    result = m.decode_stream(m.serialize(bad)[0] + m.serialize(good)[0], 3)
    assert (result.error_status, result.tensors, result.dropped) == (m.HEADER, 1, 1)
    assert result.outputs == [data]


def test_three_lane_stream_needs_three_lanes():
    rng = random.Random(31)
    three, three_data = three_lane_tensor(rng, 48)
    four, four_data = good_follow_up(rng)
    beats = m.serialize(three)[0] + m.serialize(four)[0]
    result = m.decode_stream(beats, 3)
    assert (result.error_status, result.tensors, result.dropped) == (m.HEADER, 1, 1)
    assert result.outputs == [three_data]
    result = m.decode_stream(beats, 4)
    assert (result.error_status, result.dropped, result.outputs) == (m.HEADER, 1, [four_data])


@pytest.mark.parametrize("lane", range(3))
def test_three_lane_table_fault(lane):
    rng = random.Random(40 + lane)
    tensor, data = three_lane_tensor(rng)
    tensor.tables[lane].entries[0] = 320
    follow, follow_data = three_lane_tensor(rng, 24)
    result = m.decode_stream(m.serialize(tensor)[0] + m.serialize(follow)[0], 3)
    source = m.lane_shares(data, 3)
    output = m.lane_shares(result.outputs[0], 3)
    assert output[lane] == bytes(len(source[lane]))
    assert all(output[l] == source[l] for l in range(3) if l != lane)
    assert result.error_status == m.TABLE | m.lane_error(lane)
    kept = sum(segment.tokens for chunk in tensor.chunks for l, segment in enumerate(chunk.segments) if l != lane)
    assert result.symbols == kept + m.token_count(follow)
    assert result.outputs[1] == follow_data


def check_three_lane_fault(tensor, data, lane, kept_bytes, kept_tokens, bit):
    result = decode(tensor, 3)
    source = m.lane_shares(data, 3)
    output = m.lane_shares(result.outputs[0], 3)
    assert output[lane] == kept_bytes.ljust(len(source[lane]), b"\0")
    assert all(output[l] == source[l] for l in range(3) if l != lane)
    assert result.error_status == bit | m.lane_error(lane)
    others = sum(segment.tokens for chunk in tensor.chunks for l, segment in enumerate(chunk.segments) if l != lane)
    assert result.symbols == others + kept_tokens
    assert len(result.beats) == tensor.granules // 4 and result.beats[-1].last


def lane_tokens_of(tensor, lane, chunk):
    book = {code: symbol for symbol, code in book_of(tensor, lane).items()}
    return [book[code] for code in tensor.chunks[chunk].segments[lane].codes]


def test_three_lane_code_fault():
    rng = random.Random(50)
    tensor, data = three_lane_tensor(rng)
    tokens = lane_tokens_of(tensor, 2, 1)
    before = m.token_bytes(lane_tokens_of(tensor, 2, 0))
    segment = tensor.chunks[1].segments[2]

    # a complete Huffman code has no free window, so make lane 2's table one code short
    table = tensor.tables[2]
    longest = max(length for length in range(m.MAX_LENGTH) if table.counts[length])
    table.counts[longest] -= 1
    dropped = table.entries.pop()
    assert dropped not in tokens[:5] + lane_tokens_of(tensor, 2, 0)
    segment.codes[5] = "1" * (longest + 1)
    tensor.symbol_counts = [len(t.entries) for t in tensor.tables]
    kept = len(tensor.chunks[0].segments[2].codes) + 5
    check_three_lane_fault(tensor, data, 2, before + m.token_bytes(tokens[:5]), kept, m.CODE)


def test_three_lane_short_and_overrun():
    rng = random.Random(51)
    tensor, data = three_lane_tensor(rng)
    tokens = lane_tokens_of(tensor, 1, 0)
    tensor.chunks[0].segments[1].tokens -= 1
    kept = m.token_bytes(tokens[:-1])
    assert len(kept) < 512
    check_three_lane_fault(tensor, data, 1, kept, len(tokens) - 1, m.SHORT)

    tensor, data = three_lane_tensor(rng)
    tokens = lane_tokens_of(tensor, 0, 1)
    first = lane_tokens_of(tensor, 0, 0)
    segment = tensor.chunks[1].segments[0]
    segment.codes.append(segment.codes[0])
    segment.tokens += 1
    kept = m.token_bytes(first) + m.token_bytes(tokens)
    check_three_lane_fault(tensor, data, 0, kept, len(first) + len(tokens), m.OVERRUN)


@pytest.mark.parametrize("field", ["length", "tokens", "granules"])
def test_three_lane_chunk_fault(field):
    rng = random.Random(field)
    tensor, data = three_lane_tensor(rng)
    setattr(tensor.chunks[1].segments[2], field, {"length": 97, "tokens": 0, "granules": 63}[field])
    first = lane_tokens_of(tensor, 2, 0)
    check_three_lane_fault(tensor, data, 2, m.token_bytes(first), len(first), m.CHUNK)


def test_three_lane_early_tlast_on_chunk_header():
    rng = random.Random(52)
    tensor, data = three_lane_tensor(rng)
    beats, labels = m.serialize(tensor)
    follow, follow_data = three_lane_tensor(rng, 12)
    result = m.decode_stream(m.cut(beats, labels.index(("chunk", 1))) + m.serialize(follow)[0], 3)
    share = 8 * tensor.granules // 3
    assert m.lane_shares(result.outputs[0], 3) == [s[:512].ljust(share, b"\0") for s in m.lane_shares(data, 3)]
    assert result.error_status == m.EARLY | m.WORDS | sum(m.lane_error(l) for l in range(3))
    assert result.outputs[1] == follow_data


def test_three_lane_early_tlast_in_lane_2_table():
    rng = random.Random(53)
    tensor, _ = three_lane_tensor(rng)
    beats, labels = m.serialize(tensor)
    result = m.decode_stream(m.cut(beats, labels.index(("counts", 2))), 3)
    assert result.outputs == [bytes(8 * tensor.granules)]
    assert result.error_status == m.EARLY and result.symbols == 0


def test_three_lane_late_tlast():
    rng = random.Random(54)
    tensor, data = three_lane_tensor(rng, 96)
    follow, follow_data = three_lane_tensor(rng, 12)
    beats = m.extend(m.serialize(tensor)[0], [follow.header()] * 2) + m.serialize(follow)[0]
    result = m.decode_stream(beats, 3)
    assert result.outputs == [data, follow_data]
    assert (result.error_status, result.tensors, result.dropped) == (m.LATE, 2, 0)
