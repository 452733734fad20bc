#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py : beat and record vectors for the cluster testbench
# -----------------------------------------------------------------------------
# Generates beats.hex and records.hex in this folder from a fixed seed, so every
# run writes the same files. Rerun from the repository root with
#   python3 tests/cases/gen_vectors.py
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

from digest_model import (  # noqa: E402
    BEAT_HEX_DIGITS,
    RECORD_HEX_DIGITS,
    DigestModel,
    SerialCounts,
    beat_to_hex,
    record_to_hex,
    segment_beats,
)

SEED = 1
MOST_BEATS = 1500


def context(lane, slot):
    return slot << 3 | lane


def segments_of(ctx, data, lengths, close=True):
    """Beats of one file cut into segments of the given lengths."""
    beats = []
    offset = 0
    for i, length in enumerate(lengths):
        last = i == len(lengths) - 1
        beats += segment_beats(ctx, data[offset : offset + length], close=close and last)
        offset += length
    assert offset == len(data)
    return beats


def pattern_file(rng, length, period, noise):
    pattern = bytes(rng.randrange(256) for _ in range(period))
    data = bytearray((pattern * (length // period + 1))[:length])
    for _ in range(noise):
        data[rng.randrange(length)] = rng.randrange(256)
    return bytes(data)


def halving_positions(data):
    counter = SerialCounts()
    positions = []
    for i, byte in enumerate(data):
        before = counter.halving_events
        counter.add([byte])
        if counter.halving_events != before:
            positions.append(i)
    return positions


# -----------------------------------------------------------------------------
# Directed sections, each sent without other lanes in between
# -----------------------------------------------------------------------------

def small_files(rng):
    beats = []
    for slot, length in enumerate((1, 2, 3, 4, 0, 5, 15, 16, 17), start=1):
        data = bytes(rng.randrange(256) for _ in range(length))
        beats += segment_beats(context(0, slot), data, close=True)
    return beats


def one_beat_files(rng):
    beats = []
    slots = (1, 2, 3, 3, 3, 4, 1, 5, 5, 2, 6, 7, 7, 1, 8, 8)
    for i, slot in enumerate(slots):
        data = bytes(rng.randrange(256) for _ in range(i % 16 + 1))
        beats += segment_beats(context(2, slot), data, close=True)
    return beats


def reuse_after_close(rng):
    ctx = context(3, 40)
    first = pattern_file(rng, 90, 5, 3)
    second = bytes(rng.randrange(256) for _ in range(33))
    beats = segments_of(ctx, first, (17, 40, 33))
    beats += segments_of(ctx, second, (16, 17))
    beats += segment_beats(ctx, b"", close=True)
    beats += segment_beats(ctx, b"xyz", close=True)
    return beats


def close_only_beats(rng):
    ctx_a, ctx_b = context(4, 60), context(4, 61)
    data = bytes(rng.randrange(256) for _ in range(50))
    beats = segments_of(ctx_a, data, (20, 30), close=False)
    beats += segment_beats(ctx_a, b"", close=True)
    beats += segment_beats(ctx_b, data[:32], close=True, close_beat=True)
    return beats


def alternating_contexts(rng):
    files = {context(4, slot): bytes(rng.randrange(256) for _ in range(60)) for slot in (70, 71, 72)}
    beats = []
    for part in range(3):
        for ctx, data in files.items():
            beats += segment_beats(ctx, data[20 * part : 20 * part + 20], close=part == 2)
    return beats


def cut_segments(rng):
    ctx_a, ctx_b, ctx_c = context(5, 80), context(5, 81), context(5, 82)
    data_a = bytes(rng.randrange(256) for _ in range(70))
    data_c = bytes(rng.randrange(256) for _ in range(40))

    # A is cut by B, then finished
    beats = segment_beats(ctx_a, data_a[:48])[:2]
    beats += segment_beats(ctx_b, b"cuts a", close=True)
    beats += segments_of(ctx_a, data_a[32:], (20, 18))

    # C is cut by its own next segment
    beats += segment_beats(ctx_c, data_c[:24])[:1]
    beats += segments_of(ctx_c, data_c[16:], (24,))
    return beats


def long_file(rng):
    data = pattern_file(rng, 4000, 23, 40)
    positions = halving_positions(data)
    assert len(positions) >= 3, positions

    # A halving must fall inside a cycle whatever the built bytes a cycle
    assert any(all(p % n for n in (3, 4, 5, 6)) for p in positions), positions
    return segment_beats(context(6, 90), data, close=True)


def saturating_file(rng):
    data = pattern_file(rng, 2400, 1, 5)
    assert len(halving_positions(data)) > 15
    return segments_of(context(7, 91), data, (600, 1000, 799, 1))


# -----------------------------------------------------------------------------
# Interleaved lanes
# -----------------------------------------------------------------------------

def several_splits(rng):
    """One file sent four times on one context, then on another lane."""
    data = pattern_file(rng, 1000, 3, 30)
    assert halving_positions(data)
    splits = (
        (1000,),
        (17, 33, 49, 65, 81, 97, 113, 129, 145, 161, 110),
        (1, 2, 3, 500, 494),
        (16, 16, 968),
    )
    beats = [b for lengths in splits for b in segments_of(context(1, 20), data, lengths)]
    return {1: beats, 5: segments_of(context(5, 21), data, (333, 667))}


def random_traffic(rng):
    queues = {}
    for lane in range(8):
        files = {}
        for slot in range(100, 100 + rng.randint(2, 3)):
            length = rng.randint(1, 400)
            if rng.random() < 0.5:
                data = bytes(rng.randrange(256) for _ in range(length))
            else:
                data = pattern_file(rng, length, rng.randint(1, 8), 4)
            lengths = []
            left = length
            while left:
                part = min(left, rng.choice((1, 16 * rng.randint(0, 4) + 1, rng.randint(1, 200))))
                lengths.append(part)
                left -= part
            files[context(lane, slot)] = (data, lengths)

        # Segments of a lane's files take turns
        beats = []
        cursors = {ctx: 0 for ctx in files}
        offsets = {ctx: 0 for ctx in files}
        while cursors:
            ctx = rng.choice(sorted(cursors))
            data, lengths = files[ctx]
            i = cursors[ctx]
            piece = data[offsets[ctx] : offsets[ctx] + lengths[i]]
            offsets[ctx] += lengths[i]
            last = i == len(lengths) - 1
            beats += segment_beats(ctx, piece, close=last)
            if last:
                del cursors[ctx]
            else:
                cursors[ctx] = i + 1
        queues[lane] = beats
    return queues


def interleave(rng, queues):
    """Merge lane queues a few beats at a time, keeping each queue in order."""
    queues = {lane: list(beats) for lane, beats in queues.items() if beats}
    stream = []
    while queues:
        lane = rng.choice(sorted(queues))
        run = rng.randint(1, 3)
        stream += queues[lane][:run]
        del queues[lane][:run]
        if not queues[lane]:
            del queues[lane]
    return stream


# -----------------------------------------------------------------------------
# Stream, records and files
# -----------------------------------------------------------------------------

def generate():
    rng = random.Random(SEED)
    beats = []
    for section in (
        small_files,
        one_beat_files,
        reuse_after_close,
        close_only_beats,
        alternating_contexts,
        cut_segments,
        long_file,
        saturating_file,
    ):
        beats += section(rng)

    queues = random_traffic(rng)
    for lane, extra in several_splits(rng).items():
        queues[lane] = extra + queues[lane]
    beats += interleave(rng, queues)

    # Only the two planned cuts may leave the ideal path
    model = DigestModel()
    rules = [model.send(beat) for beat in beats]
    assert rules.count(5) == 2 and set(rules) == {5, 6}
    assert not model.files, "a file was left open"
    assert not any(lane.segment.open for lane in model.lanes)
    assert len(beats) <= MOST_BEATS, len(beats)
    return beats, model.records


def write(path, lines, digits):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        handle.write("f" * digits + "\n")


def main():
    beats, records = generate()
    write(HERE / "beats.hex", [beat_to_hex(b) for b in beats], BEAT_HEX_DIGITS)
    write(HERE / "records.hex", [record_to_hex(r) for r in records], RECORD_HEX_DIGITS)
    errors = sum(r.error for r in records)
    print(f"{len(beats)} beats, {len(records)} records, {errors} with error, "
          f"most halvings {max(r.halvings for r in records)}")


if __name__ == "__main__":
    main()
