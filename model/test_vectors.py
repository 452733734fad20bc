# -----------------------------------------------------------------------------
# test_vectors.py : committed testbench vectors match the model
# -----------------------------------------------------------------------------
import importlib.util
from pathlib import Path

import pytest

from digest_model import (
    BEAT_HEX_DIGITS,
    RECORD_HEX_DIGITS,
    DigestModel,
    beat_from_hex,
    beat_to_hex,
    read_hex,
    record_to_hex,
)

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_vectors", CASES / "gen_vectors.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def vectors():
    beat_lines = read_hex(CASES / "beats.hex", BEAT_HEX_DIGITS)
    record_lines = read_hex(CASES / "records.hex", RECORD_HEX_DIGITS)
    return beat_lines, record_lines


def test_files_are_current(vectors):
    beats, records = load_generator().generate()
    assert vectors == ([beat_to_hex(b) for b in beats], [record_to_hex(r) for r in records])


@pytest.mark.parametrize("bytes_per_cycle", (None, 3, 4, 5, 6))
def test_model_gives_the_records(vectors, bytes_per_cycle):
    beat_lines, record_lines = vectors
    beats = [beat_from_hex(line) for line in beat_lines]
    records = DigestModel(bytes_per_cycle).run(beats)
    assert [record_to_hex(r) for r in records] == record_lines


def test_stream_covers_the_cases(vectors):
    beat_lines, _ = vectors
    beats = [beat_from_hex(line) for line in beat_lines]
    model = DigestModel()
    rules = [model.send(beat) for beat in beats]
    records = model.records
    lengths = {r.length for r in records}

    assert len(beats) <= 1500
    assert all(beat.context < 2048 for beat in beats)
    assert rules.count(5) >= 1 and set(rules) == {5, 6}
    assert any(r.error for r in records)
    assert {0, 1, 2, 3, 4} <= lengths and max(lengths) >= 4000
    assert any(r.halvings >= 3 for r in records)
    assert any(r.halvings == 15 for r in records)
    assert len({beat.lane for beat in beats}) == 8
    assert any(a.close and b.start and a.context == b.context for a, b in zip(beats, beats[1:]))
    assert any(a.lane != b.lane for a, b in zip(beats, beats[1:]))
