# -----------------------------------------------------------------------------
# test_revision.py : revision 2 identity and buffer-full flag
# -----------------------------------------------------------------------------
import pytest

from digest_model import (
    BUFFER_ENTRIES,
    LANES,
    LEVEL_FULL_BIT,
    LaneBuffer,
    LevelRegister,
    ident,
)

FULL = 1 << LEVEL_FULL_BIT


def fill_and_drain(register, bytes_per_cycle=3):
    """Sends one beat a cycle while the sender holds credit, then stops and lets
    the buffer drain. Returns the entry count and the LEVEL read of every cycle."""
    buffer = LaneBuffer(bytes_per_cycle)
    credits = BUFFER_ENTRIES
    sending = True
    cycles = []
    for _ in range(4000):
        entries = buffer.occupancy()
        cycles.append((entries, register.value()))
        if entries == BUFFER_ENTRIES:
            sending = False
        beat = sending and credits > 0
        credits -= beat
        credits += buffer.step(16, True) if beat else buffer.step()
        register.clock(entries)
        if not sending and buffer.idle():
            break
    return cycles


# Identity
def test_ident_of_every_station():
    assert ident(0, 1) == 0x44430001
    assert ident(0, 2) == 0x44430002
    for lane in range(LANES):
        assert ident(lane + 1, 1) == 0x444C0100 + lane
        assert ident(lane + 1, 2) == 0x444C0200 + lane


def test_revisions_differ_in_two_ident_bits():
    assert ident(0, 1) ^ ident(0, 2) == 0x00000003
    for station in range(1, LANES + 1):
        assert ident(station, 1) ^ ident(station, 2) == 0x00000300


# Flag, edge by edge
def test_flag_in_the_cycles_around_the_first_fill():
    register = LevelRegister()
    entries = [0, 127, 128, 128, 127, 5, 0]
    wanted = [0, 0, 127, FULL | 128, FULL | 128, FULL | 127, FULL | 5]
    reads = []
    for count in entries:
        reads.append(register.value())
        register.clock(count)
    assert reads == wanted


def test_one_cycle_at_128_sets_the_flag():
    register = LevelRegister()
    for count in (127, 128, 127, 126):
        register.clock(count)
    assert register.value() == FULL | 126


def test_core_reset_clears_the_flag():
    register = LevelRegister()
    for count in (128, 128):
        register.clock(count)
    assert register.value() == FULL | 128
    register.clock(128, core_reset=True)
    assert register.value() == 0
    register.clock(0)
    assert register.value() == 0


def test_core_reset_in_the_cycle_that_first_shows_128():
    register = LevelRegister()
    register.clock(128)
    assert register.value() == FULL | 128
    register.clock(128, core_reset=True)
    assert register.value() == 0


# Flag under traffic
@pytest.mark.parametrize("bytes_per_cycle", (3, 4, 5, 6))
def test_128_entries_always_read_with_the_flag(bytes_per_cycle):
    register = LevelRegister()
    cycles = fill_and_drain(register, bytes_per_cycle)
    first = next(i for i, (entries, _) in enumerate(cycles) if entries == BUFFER_ENTRIES)
    flagged = False
    for i, (entries, value) in enumerate(cycles):
        assert value & ~(FULL | 0xFF) == 0
        if value & 0xFF == BUFFER_ENTRIES:
            assert value & FULL
        if i <= first:
            assert not value & FULL
        flagged = flagged or bool(value & FULL)
        if flagged:
            assert value & FULL
    assert cycles[first + 1][1] == FULL | BUFFER_ENTRIES
    register.clock(0)
    assert register.value() == FULL


def test_revision_1_reads_the_level_alone():
    cycles = fill_and_drain(LevelRegister(revision=1))
    assert any(value == BUFFER_ENTRIES for _, value in cycles)
    for i, (_, value) in enumerate(cycles[1:]):
        assert value == cycles[i][0]
