# -----------------------------------------------------------------------------
# test_counts.py : byte-serial and cycle-block counts agree
# -----------------------------------------------------------------------------
import random

import pytest

from digest_model import (
    BUCKETS,
    COUNT_MAX,
    CycleCounts,
    SerialCounts,
    byte_indices,
    digest,
)

BYTES_PER_CYCLE = (3, 4, 5, 6)


# Test files
def low_entropy_file(rng, length):
    kind = rng.randrange(4)
    if kind == 0:
        period = rng.randint(1, 12)
        pattern = bytes(rng.randrange(256) for _ in range(period))
        data = bytearray((pattern * (length // period + 1))[:length])
    elif kind == 1:
        alphabet = bytes(rng.sample(range(256), rng.randint(2, 3)))
        data = bytearray(rng.choice(alphabet) for _ in range(length))
    elif kind == 2:
        data = bytearray(rng.randrange(256) for _ in range(length))
    else:
        data = bytearray(rng.choice(b"\x00\x00\x00\x01\xff") for _ in range(length))
    for _ in range(rng.randint(0, 8)):
        if data:
            data[rng.randrange(len(data))] = rng.randrange(256)
    return bytes(data)


def random_splits(rng, length):
    splits = []
    while length:
        part = min(length, rng.choice((1, 2, 3, 5, 16, 17, 33, 64, 200, rng.randint(1, 700))))
        splits.append(part)
        length -= part
    return splits


def serial_with_halvings(data):
    counter = SerialCounts()
    positions = []
    for i, byte in enumerate(data):
        before = counter.halving_events
        counter.add([byte])
        if counter.halving_events != before:
            positions.append(i)
    return counter, positions


def state(counter):
    return counter.counts, counter.halvings, counter.position, counter.window


# Random files under random cycle groupings
@pytest.mark.parametrize("bytes_per_cycle", BYTES_PER_CYCLE)
def test_files_match_serial(bytes_per_cycle):
    rng = random.Random(100 + bytes_per_cycle)
    halvings_mid_cycle = 0
    for _ in range(24):
        data = low_entropy_file(rng, rng.randint(0, 3000))
        expected = digest(data)
        serial, positions = serial_with_halvings(data)

        assert digest(data, bytes_per_cycle) == expected

        segmented = CycleCounts(bytes_per_cycle)
        offset = 0
        for part in random_splits(rng, len(data)):
            segmented.add(data[offset : offset + part])
            segmented.flush()
            offset += part
        assert segmented.counts == serial.counts
        assert segmented.halvings == expected.halvings

        stalled = CycleCounts(bytes_per_cycle)
        offset = 0
        while offset < len(data):
            size = rng.randint(0, bytes_per_cycle)
            stalled.cycle(list(data[offset : offset + size]))
            offset += size
        assert stalled.counts == serial.counts
        assert stalled.halvings == expected.halvings

        halvings_mid_cycle += sum(p % bytes_per_cycle != 0 for p in positions)
    assert halvings_mid_cycle >= 10


# Halvings at every position of a cycle
@pytest.mark.parametrize("bytes_per_cycle", BYTES_PER_CYCLE)
def test_halving_at_every_position(bytes_per_cycle):
    rng = random.Random(200 + bytes_per_cycle)
    positions_seen = set()
    for _ in range(3000):
        counts = [rng.randint(0, 140) for _ in range(BUCKETS)]
        for j in rng.sample(range(BUCKETS), 20):
            counts[j] = rng.randint(COUNT_MAX - 8, COUNT_MAX)
        window = tuple(rng.randrange(256) for _ in range(3))
        block = [rng.randrange(256) for _ in range(rng.randint(1, bytes_per_cycle))]

        serial = SerialCounts()
        cycle = CycleCounts(bytes_per_cycle)
        for counter in (serial, cycle):
            counter.counts = list(counts)
            counter.window = window
            counter.position = 3

        before = serial.halving_events
        for i, byte in enumerate(block):
            serial.add([byte])
            if serial.halving_events != before:
                positions_seen.add(i)
                break
        serial.add(block[i + 1 :])
        cycle.cycle(block)

        assert state(cycle) == state(serial)
        assert max(cycle.counts) <= COUNT_MAX
    assert positions_seen == set(range(bytes_per_cycle))


# One halving a cycle is enough
@pytest.mark.parametrize("bytes_per_cycle", BYTES_PER_CYCLE)
def test_counts_after_halving_stay_low(bytes_per_cycle):
    rng = random.Random(300 + bytes_per_cycle)
    data = bytes(rng.choice(b"ab") for _ in range(6000))
    counter = CycleCounts(bytes_per_cycle)
    for offset in range(0, len(data), bytes_per_cycle):
        before = counter.halving_events
        counter.cycle(list(data[offset : offset + bytes_per_cycle]))
        if counter.halving_events != before:
            assert max(counter.counts) <= 127 + 2 * bytes_per_cycle
    assert counter.halving_events > 3


# Worked values
def test_hash_of_known_triplets():
    assert byte_indices((0, 0, 0), 0) == (((0x2545F4 * 0x9E3779) & 0xFFFFFF) >> 18, ((0x6A09E6 * 0x9E3779) & 0xFFFFFF) >> 18)
    triplet_a = 0x64 | 0x63 << 8 | 0x62 << 16
    triplet_b = 0x64 | 0x62 << 8 | 0x61 << 16
    assert byte_indices(tuple(b"abc"), 0x64) == (
        (((triplet_a ^ 0x2545F4) * 0x9E3779) % 2**24) >> 18,
        (((triplet_b ^ 0x6A09E6) * 0x9E3779) % 2**24) >> 18,
    )


def test_constant_file_saturates_halvings():
    record = digest(bytes(5000))
    assert record.halvings == 15
    assert record.length == 5000
