# -----------------------------------------------------------------------------
# digest_model.py : reference model of the digest cluster
# -----------------------------------------------------------------------------
from collections import deque
from dataclasses import dataclass, field

LANES = 8
CONTEXTS = 2048
BEAT_BYTES = 16
BUCKETS = 64
COUNT_MAX = 255
HALVINGS_MAX = 15
BUFFER_ENTRIES = 128

HASH_MULTIPLIER = 0x9E3779
HASH_KEY_A = 0x2545F4
HASH_KEY_B = 0x6A09E6

BEAT_HEX_DIGITS = 38
RECORD_HEX_DIGITS = 48


# -----------------------------------------------------------------------------
# Beats and records
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    context: int
    byte_count: int
    start: bool = False
    end: bool = False
    close: bool = False
    data: bytes = bytes(BEAT_BYTES)
    credit: bool = True

    @property
    def lane(self):
        return self.context & (LANES - 1)

    @property
    def payload(self):
        return self.data[: min(self.byte_count, BEAT_BYTES)]


@dataclass(frozen=True)
class Record:
    context: int
    error: bool
    halvings: int
    length: int
    checksum_a: int
    checksum_b: int
    codes: tuple

    def beats(self):
        header = (
            self.context
            | int(self.error) << 11
            | self.halvings << 12
            | self.length << 16
            | self.checksum_a << 48
            | self.checksum_b << 56
        )
        low = sum(code << 2 * j for j, code in enumerate(self.codes[:32]))
        high = sum(code << 2 * j for j, code in enumerate(self.codes[32:]))
        return header, low, high

    def value(self):
        beat0, beat1, beat2 = self.beats()
        return beat2 << 128 | beat1 << 64 | beat0


# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------

def bucket_index(triplet, key):
    return (((triplet ^ key) * HASH_MULTIPLIER) % (1 << 24)) >> 18


def byte_indices(window, byte):
    """Bucket indices of one byte, given the three bytes before it (oldest first)."""
    x3, x2, x1 = window
    triplet_a = byte | x1 << 8 | x2 << 16
    triplet_b = byte | x2 << 8 | x3 << 16
    return bucket_index(triplet_a, HASH_KEY_A), bucket_index(triplet_b, HASH_KEY_B)


def increments(window, position, byte):
    inc = [0] * BUCKETS
    if position >= 3:
        for index in byte_indices(window, byte):
            inc[index] += 1
    return inc


# -----------------------------------------------------------------------------
# Counts, byte by byte (the definition)
# -----------------------------------------------------------------------------

class SerialCounts:
    def __init__(self):
        self.counts = [0] * BUCKETS
        self.halvings = 0
        self.halving_events = 0
        self.position = 0
        self.window = (0, 0, 0)

    def add(self, data):
        for byte in data:
            inc = increments(self.window, self.position, byte)
            if any(c + i > COUNT_MAX for c, i in zip(self.counts, inc)):
                self.counts = [c >> 1 for c in self.counts]
                self.halvings = min(self.halvings + 1, HALVINGS_MAX)
                self.halving_events += 1
            self.counts = [c + i for c, i in zip(self.counts, inc)]
            self.window = (self.window[1], self.window[2], byte)
            self.position += 1

    def flush(self):
        pass


# -----------------------------------------------------------------------------
# Counts, a block of bytes a cycle (as the lane does it)
# -----------------------------------------------------------------------------

class CycleCounts:
    def __init__(self, bytes_per_cycle):
        self.bytes_per_cycle = bytes_per_cycle
        self.counts = [0] * BUCKETS
        self.halvings = 0
        self.halving_events = 0
        self.position = 0
        self.window = (0, 0, 0)
        self.pending = []

    def cycle(self, block):
        assert len(block) <= self.bytes_per_cycle

        # Increments of each byte position
        byte_incs = []
        for byte in block:
            byte_incs.append(increments(self.window, self.position, byte))
            self.window = (self.window[1], self.window[2], byte)
            self.position += 1

        # Prefix sums before each position
        prefixes = [[0] * BUCKETS]
        for inc in byte_incs:
            prefixes.append([p + i for p, i in zip(prefixes[-1], inc)])

        # First position that would overflow
        first = None
        for p, inc in enumerate(byte_incs):
            if any(c + s + i > COUNT_MAX for c, s, i in zip(self.counts, prefixes[p], inc)):
                first = p
                break

        total = prefixes[-1]
        if first is None:
            self.counts = [c + t for c, t in zip(self.counts, total)]
            return

        # Halve the counts with the earlier bytes, then add the rest
        before = prefixes[first]
        rest = [t - b for t, b in zip(total, before)]
        self.counts = [((c + b) >> 1) + r for c, b, r in zip(self.counts, before, rest)]
        self.halvings = min(self.halvings + 1, HALVINGS_MAX)
        self.halving_events += 1
        assert max(self.counts) <= COUNT_MAX

    def add(self, data):
        self.pending.extend(data)
        while len(self.pending) >= self.bytes_per_cycle:
            self.cycle(self.pending[: self.bytes_per_cycle])
            del self.pending[: self.bytes_per_cycle]

    def flush(self):
        if self.pending:
            self.cycle(self.pending)
            self.pending = []


# -----------------------------------------------------------------------------
# Quartile coding
# -----------------------------------------------------------------------------

def quartile_codes(counts):
    ordered = sorted(counts)
    q1, q2, q3 = ordered[15], ordered[31], ordered[47]
    codes = []
    for count in counts:
        if count <= q1:
            codes.append(0)
        elif count <= q2:
            codes.append(1)
        elif count <= q3:
            codes.append(2)
        else:
            codes.append(3)
    return tuple(codes)


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

class FileState:
    def __init__(self, bytes_per_cycle=None):
        self.length = 0
        self.checksum_a = 0
        self.checksum_b = 0
        self.error = False
        if bytes_per_cycle is None:
            self.counter = SerialCounts()
        else:
            self.counter = CycleCounts(bytes_per_cycle)

    def add(self, data):
        for byte in data:
            self.checksum_a = (self.checksum_a + byte) & 0xFF
            self.checksum_b = (self.checksum_b + self.checksum_a) & 0xFF
        self.length = (self.length + len(data)) & 0xFFFFFFFF
        self.counter.add(data)

    def end_segment(self):
        self.counter.flush()

    def record(self, context):
        self.counter.flush()
        return Record(
            context=context,
            error=self.error,
            halvings=self.counter.halvings,
            length=self.length,
            checksum_a=self.checksum_a,
            checksum_b=self.checksum_b,
            codes=quartile_codes(self.counter.counts),
        )


def digest(data, bytes_per_cycle=None, context=0):
    """Record of one file sent whole, without errors."""
    state = FileState(bytes_per_cycle)
    state.add(data)
    return state.record(context)


# -----------------------------------------------------------------------------
# Cluster: foot rules, lanes and records
# -----------------------------------------------------------------------------

FOOT_COUNTERS = ("BEATS", "BYTES", "DROP_CREDIT", "DROP_FRAME", "DROP_COUNT", "CUT", "RECORDS")
LANE_COUNTERS = ("SEGMENTS", "BYTES", "RECORDS", "HALVINGS", "CUT")


def byte_count_illegal(beat):
    if beat.byte_count > BEAT_BYTES:
        return True
    if beat.byte_count < BEAT_BYTES and not beat.end:
        return True
    if beat.byte_count == 0 and not beat.close:
        return True
    return beat.close and not beat.end


@dataclass
class OpenSegment:
    context: int = 0
    open: bool = False


@dataclass
class LaneView:
    segment: OpenSegment = field(default_factory=OpenSegment)
    counters: dict = field(default_factory=lambda: dict.fromkeys(LANE_COUNTERS, 0))


class DigestModel:
    """Records of a beat stream. bytes_per_cycle None counts byte by byte."""

    def __init__(self, bytes_per_cycle=None):
        self.bytes_per_cycle = bytes_per_cycle
        self.records = []
        self.reset()

    def reset(self):
        """Core reset. Records already closed are kept, whether or not they left."""
        self.files = {}
        self.lanes = [LaneView() for _ in range(LANES)]
        self.counters = dict.fromkeys(FOOT_COUNTERS, 0)

    def classify(self, beat):
        """Foot rule that applies to a beat (1 to 6)."""
        segment = self.lanes[beat.lane].segment
        if not beat.credit:
            return 1
        if byte_count_illegal(beat):
            return 2
        if not beat.start and not segment.open:
            return 3
        if not beat.start and beat.context != segment.context:
            return 4
        if beat.start and segment.open:
            return 5
        return 6

    def file(self, context):
        if context not in self.files:
            self.files[context] = FileState(self.bytes_per_cycle)
        return self.files[context]

    def send(self, beat):
        """Take one beat and return the rule that applied."""
        assert 0 <= beat.context < CONTEXTS
        rule = self.classify(beat)
        lane = self.lanes[beat.lane]

        # Drops
        if rule == 1:
            self.counters["DROP_CREDIT"] += 1
            return rule
        if rule == 2:
            self.counters["DROP_COUNT"] += 1
            return rule
        if rule in (3, 4):
            self.counters["DROP_FRAME"] += 1
            return rule

        # Cut of the open segment
        if rule == 5:
            cut = self.file(lane.segment.context)
            cut.error = True
            cut.end_segment()
            self.counters["CUT"] += 1
            lane.counters["CUT"] += 1

        # Accepted beat
        self.counters["BEATS"] += 1
        self.counters["BYTES"] += beat.byte_count
        lane.counters["BYTES"] += beat.byte_count
        lane.segment = OpenSegment(context=beat.context, open=not beat.end)
        state = self.file(beat.context)
        before = state.counter.halving_events
        state.add(beat.payload)
        if beat.end:
            state.end_segment()
            lane.counters["SEGMENTS"] += 1
        lane.counters["HALVINGS"] += state.counter.halving_events - before

        # File close
        if beat.close:
            self.records.append(state.record(beat.context))
            del self.files[beat.context]
            self.counters["RECORDS"] += 1
            lane.counters["RECORDS"] += 1
        return rule

    def run(self, beats):
        for beat in beats:
            self.send(beat)
        return self.records


def segment_beats(context, data, close=False, close_beat=False):
    """Legal beats of one segment. close_beat puts the close on its own empty beat."""
    pieces = [data[i : i + BEAT_BYTES] for i in range(0, len(data), BEAT_BYTES)]
    if (close and close_beat) or not pieces:
        pieces.append(b"")
    assert close or pieces[-1], "an empty beat must close its file"
    beats = []
    for i, piece in enumerate(pieces):
        last = i == len(pieces) - 1
        beats.append(
            Beat(
                context=context,
                byte_count=len(piece),
                start=i == 0,
                end=last,
                close=close and last,
                data=piece.ljust(BEAT_BYTES, b"\0"),
            )
        )
    return beats


# -----------------------------------------------------------------------------
# Lane buffer credit return
# -----------------------------------------------------------------------------

class LaneBuffer:
    """Buffer entries, the aligner and the credit pulse of one lane, cycle by cycle."""

    def __init__(self, bytes_per_cycle, pack_segments=False, entries=BUFFER_ENTRIES):
        self.bytes_per_cycle = bytes_per_cycle
        self.pack_segments = pack_segments
        self.capacity = entries
        self.entries = deque()
        self.arriving = None
        self.consumed = 0
        self.freed = 0
        self.pending = 0

    def occupancy(self):
        return len(self.entries) + (self.arriving is not None)

    def step(self, beat_bytes=None, beat_end=True):
        """One cycle. Returns 1 when in_credit pulses."""

        # Aligner, packing segments together or not
        budget = self.bytes_per_cycle
        freed = 0
        while self.entries:
            size, end = self.entries[0]
            take = min(budget, size - self.consumed)
            self.consumed += take
            budget -= take
            if self.consumed < size:
                break
            self.entries.popleft()
            self.consumed = 0
            freed += 1
            if (end and not self.pack_segments) or budget == 0:
                break

        # Buffer write, readable from the next cycle
        if self.arriving is not None:
            self.entries.append(self.arriving)
            self.arriving = None
        if beat_bytes is not None:
            assert self.occupancy() < self.capacity, "beat sent without credit"
            self.arriving = (beat_bytes, beat_end)

        # One credit pulse a cycle
        self.freed = freed
        self.pending += freed
        if self.pending:
            self.pending -= 1
            return 1
        return 0

    def idle(self):
        return not self.entries and self.arriving is None and self.pending == 0


# -----------------------------------------------------------------------------
# Ring identity and LEVEL
# -----------------------------------------------------------------------------

REVISION = 2
IDENT_TOP = {1: 0x44430001, 2: 0x44430002}
IDENT_LANE = {1: 0x444C0100, 2: 0x444C0200}
LEVEL_FULL_BIT = 31


def ident(station, revision=REVISION):
    """IDENT of a ring station: 0 is the top, k + 1 is lane k."""
    if station == 0:
        return IDENT_TOP[revision]
    return IDENT_LANE[revision] + station - 1


class LevelRegister:
    """LEVEL of one lane, clock edge by clock edge, from its buffer's entry count."""

    def __init__(self, revision=REVISION):
        self.revision = revision
        self.seen = 0
        self.filled = False

    def value(self):
        """What a fetch that samples in the current cycle reads."""
        full = self.revision >= 2 and (self.filled or self.seen == BUFFER_ENTRIES)
        return int(full) << LEVEL_FULL_BIT | self.seen

    def clock(self, entries, core_reset=False):
        """One core clock edge. entries is the buffer count in the cycle before it."""
        if core_reset:
            self.seen = 0
            self.filled = False
            return
        self.filled = self.filled or self.seen == BUFFER_ENTRIES
        self.seen = entries


# -----------------------------------------------------------------------------
# Hex files
# -----------------------------------------------------------------------------

def beat_to_hex(beat):
    flags = int(beat.start) << 2 | int(beat.end) << 1 | int(beat.close)
    data = int.from_bytes(beat.payload.ljust(BEAT_BYTES, b"\0"), "little")
    value = beat.context << 140 | flags << 136 | beat.byte_count << 128 | data
    return f"{value:0{BEAT_HEX_DIGITS}x}"


def beat_from_hex(line):
    value = int(line, 16)
    flags = value >> 136 & 0xF
    return Beat(
        context=value >> 140 & 0xFFF,
        byte_count=value >> 128 & 0xFF,
        start=bool(flags & 4),
        end=bool(flags & 2),
        close=bool(flags & 1),
        data=(value & (1 << 128) - 1).to_bytes(BEAT_BYTES, "little"),
    )


def record_to_hex(record):
    return f"{record.value():0{RECORD_HEX_DIGITS}x}"


def read_hex(path, digits):
    """Lines of a vector file up to its end marker."""
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            assert len(line) == digits, f"{path}: bad line {line!r}"
            if line == "f" * digits:
                return lines
            lines.append(line)
    raise ValueError(f"{path}: no end marker")
