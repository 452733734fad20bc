# -----------------------------------------------------------------------------
# test_stream.py : foot rules, record layout and split independence
# -----------------------------------------------------------------------------
import random

import pytest

from digest_model import (
    Beat,
    DigestModel,
    beat_from_hex,
    beat_to_hex,
    digest,
    quartile_codes,
    record_to_hex,
    segment_beats,
)


def context(lane, slot):
    return slot << 3 | lane


def interleave(rng, queues):
    """Merge per-lane beat lists, beat by beat, keeping each list in order."""
    queues = [list(q) for q in queues if q]
    stream = []
    while queues:
        queue = rng.choice(queues)
        stream.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return stream


def split_file(rng, ctx, data):
    beats = []
    offset = 0
    while offset < len(data):
        part = rng.choice((1, 3, 16, 17, 31, 48, rng.randint(1, 400)))
        piece = data[offset : offset + part]
        offset += len(piece)
        beats += segment_beats(ctx, piece, close=offset == len(data) and rng.random() < 0.5)
    if not beats or not beats[-1].close:
        beats += segment_beats(ctx, b"", close=True)
    return beats


def background(rng, lane, files):
    beats = []
    for slot in range(files):
        data = bytes(rng.randrange(256) for _ in range(rng.randint(0, 300)))
        beats += split_file(rng, context(lane, 200 + slot), data)
    return beats


# Record layout
def test_record_layout():
    codes = tuple(j % 4 for j in range(64))
    data = b"\x01\x02\x03"
    record = digest(data, context=0x5A3)
    assert record.length == 3
    assert record.checksum_a == 6
    assert record.checksum_b == 1 + 3 + 6
    beat0, beat1, beat2 = record.beats()
    assert beat0 == 0x5A3 | 3 << 16 | 6 << 48 | 10 << 56
    assert beat1 == 0 and beat2 == 0

    record = type(record)(0x7FF, True, 15, 0xFFFFFFFF, 0xAB, 0xCD, codes)
    beat0, beat1, beat2 = record.beats()
    assert beat0 == 0xCDAB_FFFFFFFF_F_FFF
    assert beat1 == int("e4" * 8, 16)
    assert beat2 == beat1
    assert record_to_hex(record) == f"{beat2:016x}{beat1:016x}{beat0:016x}"


# Quartile coding
def test_quartile_codes():
    assert quartile_codes([7] * 64) == (0,) * 64
    assert quartile_codes(list(range(64))) == tuple(j // 16 for j in range(64))
    assert quartile_codes(list(range(63, -1, -1))) == tuple(3 - j // 16 for j in range(64))
    ties = [0] * 40 + [5] * 24
    assert quartile_codes(ties) == (0,) * 40 + (2,) * 24


# Beat file format
def test_beat_hex_round_trip():
    beat = Beat(context=0x123, byte_count=5, start=True, end=True, close=False, data=b"abcde".ljust(16, b"\0"))
    line = beat_to_hex(beat)
    assert len(line) == 38
    assert line[:3] == "123" and line[3] == "6" and line[4:6] == "05"
    assert line.endswith("6564636261")
    assert beat_from_hex(line) == beat


# One file under several splits
@pytest.mark.parametrize("bytes_per_cycle", (None, 3, 4, 5, 6))
def test_one_record_under_any_split(bytes_per_cycle):
    rng = random.Random(12)
    pattern = bytes(rng.randrange(256) for _ in range(11))
    data = bytearray(pattern * 273)[:3000]
    for _ in range(30):
        data[rng.randrange(3000)] = rng.randrange(256)
    data = bytes(data)
    expected = digest(data, context=context(2, 9))
    assert expected.halvings >= 3
    for _ in range(6):
        target = split_file(rng, context(2, 9), data)
        others = [background(rng, lane, 3) for lane in (0, 1, 3, 7)]
        stream = interleave(rng, [target] + others)
        model = DigestModel(bytes_per_cycle)
        records = [r for r in model.run(stream) if r.context == context(2, 9)]
        assert records == [expected]
        assert model.counters["DROP_FRAME"] == model.counters["DROP_COUNT"] == 0


# Foot rules
def test_byte_count_violations_are_dropped():
    ctx = context(4, 1)
    bad = [
        Beat(ctx, 17, start=True, end=True),
        Beat(ctx, 15, start=True),
        Beat(ctx, 0, start=True, end=True),
        Beat(ctx, 4, start=True, close=True),
    ]
    model = DigestModel()
    assert [model.send(beat) for beat in bad] == [2, 2, 2, 2]
    assert model.counters["DROP_COUNT"] == 4
    assert model.run(segment_beats(ctx, b"hello", close=True)) == [digest(b"hello", context=ctx)]


def test_framing_violations_are_dropped():
    a, b = context(6, 1), context(6, 2)
    model = DigestModel()
    assert model.send(Beat(a, 16)) == 3
    assert model.send(Beat(a, 16, start=True, data=b"A" * 16)) == 6
    assert model.send(Beat(b, 4, end=True, close=True)) == 4
    assert model.send(Beat(a, 2, end=True, close=True, data=b"BB".ljust(16, b"\0"))) == 6
    assert model.send(Beat(a, 2, end=True)) == 3
    assert model.counters["DROP_FRAME"] == 3
    assert model.records == [digest(b"A" * 16 + b"BB", context=a)]


def test_beat_without_credit_is_dropped():
    ctx = context(1, 3)
    model = DigestModel()
    beats = segment_beats(ctx, bytes(range(40)), close=True)
    beats[1] = Beat(beats[1].context, 16, data=beats[1].data, credit=False)
    assert [model.send(beat) for beat in beats] == [6, 1, 6]
    assert model.counters["DROP_CREDIT"] == 1
    assert model.records == [digest(bytes(range(16)) + bytes(range(32, 40)), context=ctx)]


def test_cut_segment_sets_error():
    a, b = context(5, 1), context(5, 2)
    model = DigestModel()
    first = segment_beats(a, bytes(40))
    assert [model.send(beat) for beat in first[:2]] == [6, 6]
    assert model.send(segment_beats(b, b"new", close=True)[0]) == 5
    model.run(segment_beats(a, b"rest", close=True))
    assert model.counters["CUT"] == 1 and model.lanes[5].counters["CUT"] == 1
    closed_b, closed_a = model.records
    assert closed_b == digest(b"new", context=b)
    assert closed_a.error and closed_a.length == 36
    assert closed_a.codes == digest(bytes(32) + b"rest").codes


def test_close_then_reuse_starts_from_zero():
    ctx = context(3, 7)
    model = DigestModel()
    model.run(segment_beats(ctx, b"first file", close=True))
    model.run(segment_beats(ctx, b"second", close=True))
    model.run(segment_beats(ctx, b"", close=True))
    assert model.records == [digest(b"first file", context=ctx), digest(b"second", context=ctx), digest(b"", context=ctx)]


def test_close_on_its_own_beat():
    ctx = context(0, 4)
    data = bytes(range(48))
    model = DigestModel()
    model.run(segment_beats(ctx, data, close=True, close_beat=True))
    assert model.records == [digest(data, context=ctx)]


def test_core_reset_clears_open_files():
    ctx = context(7, 2)
    model = DigestModel()
    model.run(segment_beats(ctx, b"lost in reset"))
    model.run(segment_beats(context(7, 3), bytes(20))[:1])
    model.reset()
    assert model.counters["BEATS"] == 0
    assert model.send(segment_beats(ctx, b"after", close=True)[0]) == 6
    assert model.records == [digest(b"after", context=ctx)]
