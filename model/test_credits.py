# -----------------------------------------------------------------------------
# test_credits.py : lane buffer returns every credit
# -----------------------------------------------------------------------------
import random

import pytest

from digest_model import BEAT_BYTES, BUFFER_ENTRIES, LaneBuffer


def segment_entries(length):
    sizes = [BEAT_BYTES] * (length // BEAT_BYTES)
    if length % BEAT_BYTES:
        sizes.append(length % BEAT_BYTES)
    return [(size, i == len(sizes) - 1) for i, size in enumerate(sizes)]


def run_sender(bytes_per_cycle, segment_lengths, pack_segments):
    """Send every beat against credit and return the credits held at the end."""
    beats = [entry for length in segment_lengths for entry in segment_entries(length)]
    return send_entries(bytes_per_cycle, beats, pack_segments)


def send_entries(bytes_per_cycle, beats, pack_segments):
    buffer = LaneBuffer(bytes_per_cycle, pack_segments)
    beats = list(beats)
    credits = BUFFER_ENTRIES
    pulses = 0
    most_freed = 0
    limit = 20 * len(beats) + 1000
    for _ in range(limit):
        beat = None
        if beats and credits:
            beat = beats.pop(0)
            credits -= 1
        pulse = buffer.step(*beat) if beat else buffer.step()
        credits += pulse
        pulses += pulse
        most_freed = max(most_freed, buffer.freed)
        if not beats and buffer.idle():
            break
    else:
        pytest.fail(f"sender stalled with {credits} credits and {len(beats)} beats left")
    return credits, pulses, most_freed


@pytest.mark.parametrize("pack_segments", (False, True))
@pytest.mark.parametrize("bytes_per_cycle", (3, 4, 5, 6))
def test_segments_of_16n_plus_1_return_every_credit(bytes_per_cycle, pack_segments):
    rng = random.Random(bytes_per_cycle)
    lengths = [16 * rng.randint(0, 6) + 1 for _ in range(400)] + [17] * 300
    credits, pulses, most_freed = run_sender(bytes_per_cycle, lengths, pack_segments)
    assert credits == BUFFER_ENTRIES
    assert pulses == sum(len(segment_entries(n)) for n in lengths)
    if bytes_per_cycle != 4 or pack_segments:
        assert most_freed >= 2


@pytest.mark.parametrize("pack_segments", (False, True))
@pytest.mark.parametrize("bytes_per_cycle", (3, 4, 5, 6))
def test_mixed_segments_return_every_credit(bytes_per_cycle, pack_segments):
    rng = random.Random(50 + bytes_per_cycle)
    lengths = [rng.randint(1, 1460) for _ in range(200)]
    credits, pulses, _ = run_sender(bytes_per_cycle, lengths, pack_segments)
    assert credits == BUFFER_ENTRIES


@pytest.mark.parametrize("pack_segments", (False, True))
@pytest.mark.parametrize("bytes_per_cycle", (3, 4, 5, 6))
def test_empty_close_beats_return_every_credit(bytes_per_cycle, pack_segments):
    rng = random.Random(90 + bytes_per_cycle)
    alone = [(0, True)] * 300
    after_full_beat = [(BEAT_BYTES, True), (0, True)] * 200
    empty_end = []
    for _ in range(200):
        empty_end += [(BEAT_BYTES, False)] * rng.randint(1, 4) + [(0, True)]
    beats = alone + after_full_beat + empty_end
    credits, pulses, _ = send_entries(bytes_per_cycle, beats, pack_segments)
    assert credits == BUFFER_ENTRIES
    assert pulses == len(beats)
