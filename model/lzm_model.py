# Fanworm-LZM reference model

from dataclasses import dataclass, field, replace

BANKS = 8
ENGINES = 4
ROWS = 128
QWORD_BYTES = 8
AHEAD_BYTES = 5
WINDOW_BYTES = QWORD_BYTES + AHEAD_BYTES
BEAT_BYTES = 32
POSITION_MODULUS = 1 << 15
STREAM_OFFSET_LIMIT = 4095
SCRUB_DELAY = 3
MIN_LENGTH = 3
MAX_LENGTH = 6
MAX_UNITS = 9
MAX_CARRY = 5
UNIT_BITS = 9

UNIT_COUNT_FIELD = 81
BYTE_COUNT_FIELD = 85
COVERED_FIELD = 89
LAST_FIELD = 92
RESERVED_FIELD = 93


class ModelError(AssertionError):
    pass


class TokenError(ValueError):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


def token_hash(byte0, byte1, byte2):
    return ((byte0 << 2) ^ (byte1 << 1) ^ byte2) & 0x3FF


def bank_of(hash_value, banks=BANKS):
    return ((hash_value ^ ((hash_value & 7) << 7)) * banks) >> 10


def row_of(hash_value):
    return hash_value & 0x7F


def scrub_threshold(banks=BANKS):
    return POSITION_MODULUS - 1024 * banks - 64


def make_entry(position, history):
    value = 1 << 63
    value |= position << 48
    value |= int.from_bytes(bytes(history), "little")
    return value


def entry_valid(entry):
    return entry >> 63 & 1


def entry_position(entry):
    return entry >> 48 & 0x7FFF


def entry_byte(entry, index):
    return entry >> 8 * index & 0xFF


# Token word fields

@dataclass
class Token:
    kind: str
    value: int = 0
    length: int = 0
    offset: int = 0


@dataclass
class TokenWord:
    tokens: list
    unit_count: int
    byte_count: int
    covered: int
    last: bool


def literal_units(value):
    return [value & 0xFF]


def match_units(length, offset):
    require(MIN_LENGTH <= length <= MAX_LENGTH, f"match length {length} out of range")
    require(1 <= offset < POSITION_MODULUS, f"match offset {offset} out of range")
    head = 1 << 8 | (length - MIN_LENGTH) << 6 | offset >> 9
    return [head, offset & 0x1FF]


def pack_word(units, byte_count, covered, last):
    require(len(units) <= MAX_UNITS, f"{len(units)} units in one word")
    require(0 <= byte_count <= QWORD_BYTES, f"byte count {byte_count}")
    require(0 <= covered <= MAX_CARRY, f"covered {covered}")
    if not byte_count:
        require(last and not units and not covered, "byte count 0 on a word that is not an empty last word")
    word = 0
    for index, unit in enumerate(units):
        word |= unit << UNIT_BITS * index
    word |= len(units) << UNIT_COUNT_FIELD
    word |= byte_count << BYTE_COUNT_FIELD
    word |= covered << COVERED_FIELD
    word |= int(bool(last)) << LAST_FIELD
    return word


def unpack_word(word):
    """Split a token word into tokens, raising TokenError on a malformed word."""
    if word >> RESERVED_FIELD:
        raise TokenError("reserved bits set")
    unit_count = word >> UNIT_COUNT_FIELD & 0xF
    byte_count = word >> BYTE_COUNT_FIELD & 0xF
    covered = word >> COVERED_FIELD & 0x7
    last = bool(word >> LAST_FIELD & 1)
    if unit_count > MAX_UNITS:
        raise TokenError(f"unit count {unit_count}")
    payload = word & ((1 << UNIT_BITS * MAX_UNITS) - 1)
    if payload >> UNIT_BITS * unit_count:
        raise TokenError("unused units are not zero")
    if byte_count > QWORD_BYTES:
        raise TokenError(f"byte count {byte_count}")
    if not byte_count and not (last and not unit_count and not covered):
        raise TokenError("byte count 0 on a word that is not an empty last word")
    if covered > MAX_CARRY:
        raise TokenError(f"covered {covered}")
    units = [word >> UNIT_BITS * index & 0x1FF for index in range(unit_count)]

    # Walk the units
    tokens = []
    index = 0
    while index < unit_count:
        unit = units[index]
        if not unit >> 8:
            tokens.append(Token("literal", value=unit & 0xFF))
            index += 1
            continue
        if index + 1 >= unit_count:
            raise TokenError("match head in the last unit")
        length = (unit >> 6 & 3) + MIN_LENGTH
        offset = (unit & 0x3F) << 9 | units[index + 1]
        if offset == 0:
            raise TokenError("match offset 0")
        tokens.append(Token("match", length=length, offset=offset))
        index += 2
    return TokenWord(tokens, unit_count, byte_count, covered, last)


# Token decoder

def decode_words(words, allow_open=False):
    """Rebuild the byte streams from token words, checking every header field."""
    streams = []
    current = bytearray()
    overhang = 0
    for number, word in enumerate(words):
        try:
            parsed = unpack_word(word)
        except TokenError as error:
            raise TokenError(f"word {number}: {error}") from None
        if not parsed.last and parsed.byte_count != QWORD_BYTES:
            raise TokenError(f"word {number}: {parsed.byte_count} bytes without last")
        if parsed.covered != overhang:
            raise TokenError(f"word {number}: covered {parsed.covered}, previous match left {overhang}")
        if parsed.covered > parsed.byte_count:
            raise TokenError(f"word {number}: covered {parsed.covered} past byte count")

        # Replay the tokens
        position = parsed.covered
        for token in parsed.tokens:
            if position >= parsed.byte_count:
                raise TokenError(f"word {number}: token starts past byte count")
            if token.kind == "literal":
                current.append(token.value)
                position += 1
                continue
            if token.offset > len(current):
                raise TokenError(f"word {number}: offset {token.offset} before stream start")
            for _ in range(token.length):
                current.append(current[-token.offset])
            position += token.length
        if position < parsed.byte_count:
            raise TokenError(f"word {number}: positions {position} to {parsed.byte_count - 1} not covered")
        overhang = position - parsed.byte_count

        # Close the stream
        if parsed.last:
            if overhang:
                raise TokenError(f"word {number}: last word leaves {overhang} bytes over")
            streams.append(bytes(current))
            current = bytearray()
    if overhang or (current and not allow_open):
        raise TokenError("token words end inside a stream")
    if current:
        streams.append(bytes(current))
    return streams


# Engine windows

@dataclass
class Window:
    data: bytes
    count: int
    last: bool


EMPTY_WINDOW = Window(bytes(WINDOW_BYTES), 0, True)


def cut_windows(stream, fill=None, ended=True, empty_end=False):
    """Cut one stream into qword windows.

    fill gives the bytes placed after the stream end in the last qword's own
    eight bytes (zero by default). Look-ahead bytes past the end are zero.
    An open stream keeps its final qword back until its look-ahead is known.
    A stream with empty_end ends in an empty TLAST beat: its bytes fill whole
    qwords, the final one has no look-ahead and is not last, and one empty
    last qword follows.
    """
    stream = bytes(stream)
    if empty_end:
        require(ended and len(stream) % QWORD_BYTES == 0, f"empty end after {len(stream)} bytes")
    windows = []
    qwords = (len(stream) + QWORD_BYTES - 1) // QWORD_BYTES
    if not ended:
        qwords = max(qwords - 1, 0)
    for index in range(qwords):
        start = index * QWORD_BYTES
        count = min(len(stream) - start, WINDOW_BYTES)
        last = ended and not empty_end and start + QWORD_BYTES >= len(stream)
        data = bytearray(stream[start:start + count].ljust(WINDOW_BYTES, b"\0"))
        if last and fill is not None:
            for offset in range(count, QWORD_BYTES):
                data[offset] = fill[(offset - count) % len(fill)]
        windows.append(Window(bytes(data), count, last))
    if empty_end:
        windows.append(EMPTY_WINDOW)
    return windows


def stream_windows(streams, fill=None):
    windows = []
    for stream in streams:
        windows.extend(cut_windows(stream, fill))
    return windows


def window_streams(windows):
    """Rebuild the ended streams that a window sequence carries."""
    streams = []
    current = bytearray()
    for window in windows:
        current += window.data[:min(window.count, QWORD_BYTES)]
        if window.last:
            streams.append(bytes(current))
            current = bytearray()
    return streams


# Engine statistics

@dataclass
class EngineStats:
    banks: int = BANKS
    qwords: int = 0
    bytes_in: int = 0
    words: int = 0
    streams: int = 0
    literals: int = 0
    matches: int = 0
    matched_bytes: int = 0
    requesters: int = 0
    unmatched: int = 0
    unmatched_scrub_port: int = 0
    scrub_stale: int = 0
    scrub_writes: int = 0
    scrub_cancelled: int = 0
    dropped_updates: int = 0
    aliased_matches: int = 0
    bank_requests: list = field(default_factory=list)
    bank_grants: list = field(default_factory=list)

    def __post_init__(self):
        self.bank_requests = [0] * self.banks
        self.bank_grants = [0] * self.banks

    def unmatched_share(self):
        return self.unmatched / self.requesters if self.requesters else 0.0

    def summary(self):
        requests = " ".join(str(count) for count in self.bank_requests)
        return (f"bytes {self.bytes_in} words {self.words} streams {self.streams} "
                f"matches {self.matches} literals {self.literals} "
                f"unmatched {self.unmatched}/{self.requesters} ({100 * self.unmatched_share():.1f}%) "
                f"bank requests [{requests}] "
                f"scrub stale {self.scrub_stale} written {self.scrub_writes} cancelled {self.scrub_cancelled}")


# Per-qword trace

@dataclass
class LaneTrace:
    lane: int
    hash_valid: bool = False
    bank: int = -1
    row: int = -1
    copy: int = -1
    entry: int = 0
    distance: int = 0
    length: int = 0
    matched: bool = False
    eligible: bool = False
    kept: bool = False
    would_match: bool = False
    age: int = 0


@dataclass
class QwordTrace:
    qword: int
    position: int
    stream_offset: int
    count: int
    last: bool
    carry: int
    next_carry: int = 0
    reach: int = 0
    first: int = -1
    scrub_bank: int = 0
    scrub_row: int = 0
    scrub_entry: int = 0
    scrub_stale: bool = False
    scrub_write: tuple = None
    scrub_cancel: tuple = None
    dropped_update: int = -1
    lanes: list = field(default_factory=list)
    data: bytes = b""
    word: int = 0


@dataclass
class PendingScrub:
    due: int
    bank: int
    row: int
    rewritten: int = -1

    @property
    def cancelled(self):
        return self.rewritten >= 0


# Lane evaluation and selection

def score_candidate(entry, data, lane, count, position, stream_offset):
    """Return the distance, length and match of one candidate entry for one lane."""
    limit = min(MAX_LENGTH, count - lane)
    length = 0
    while length < limit and data[lane + length] == entry_byte(entry, length):
        length += 1
    distance = (position + lane - entry_position(entry)) % POSITION_MODULUS
    accepted = entry_valid(entry) and 1 <= distance <= QWORD_BYTES * stream_offset + lane
    return distance, length, bool(accepted and length >= MIN_LENGTH)


def select_lanes(lanes, carry):
    """Mark the eligible and kept lanes; return the reach and the first kept lane."""
    for lane in lanes:
        lane.eligible = lane.matched and lane.lane >= carry
        lane.kept = False
    eligible = [lane for lane in lanes if lane.eligible]
    if not eligible:
        return 0, -1

    # Pick the last eligible lane and keep the earliest lane of the same reach
    pick = eligible[-1]
    reach = pick.lane + pick.length
    first = next(lane for lane in eligible if lane.lane + lane.length == reach)
    first.kept = True

    # Prune same-reach lanes before it, then fit from the end
    pruned = set()
    for lane in eligible:
        if lane.lane >= first.lane:
            break
        end = lane.lane + lane.length
        if any(other.lane < lane.lane and other.lane + other.length == end for other in eligible):
            pruned.add(lane.lane)
    bound = first.lane
    for lane in reversed(eligible):
        if lane.lane >= first.lane or lane.lane in pruned:
            continue
        if lane.lane + lane.length <= bound:
            lane.kept = True
            bound = lane.lane
    return reach, first.lane


def lay_out(lanes, data, carry, positions):
    """Return the units of the kept matches and literals in lane order, and the end position."""
    units = []
    cursor = carry
    kept_lanes = {lane.lane for lane in lanes if lane.kept}
    while cursor < positions:
        lane = lanes[cursor]
        if lane.kept:
            units += match_units(lane.length, lane.distance)
            kept_lanes.discard(cursor)
            cursor += lane.length
        else:
            units += literal_units(data[cursor])
            cursor += 1
    require(not kept_lanes, f"kept lanes {sorted(kept_lanes)} inside another match")
    return units, cursor


def qword_word(trace, lanes):
    """Build the token word of a qword from the candidates that its lanes read."""
    data = trace.data
    positions = min(trace.count, QWORD_BYTES)
    for lane in lanes:
        if lane.copy >= 0:
            lane.distance, lane.length, lane.matched = score_candidate(
                lane.entry, data, lane.lane, trace.count, trace.position, trace.stream_offset)
    reach, first = select_lanes(lanes, trace.carry)
    next_carry = max(0, reach - QWORD_BYTES)
    require(0 <= next_carry <= MAX_CARRY, f"next carry {next_carry}")
    units, cursor = lay_out(lanes, data, trace.carry, positions)
    overhang = cursor - positions
    if trace.last:
        require(overhang == 0 and next_carry == 0, "last qword leaves a carry")
    else:
        require(overhang == next_carry, f"overhang {overhang} against carry {next_carry}")
    require(len(units) <= MAX_UNITS, f"{len(units)} units")
    return pack_word(units, positions, trace.carry, trace.last), next_carry, reach, first


def replay_word(trace, entries):
    """Rebuild a traced qword's word with other candidate entries, given by lane.

    A lane given an entry is scored as if it had a read port, which is how a
    lane without one sees the zero entry that it gets in the engine.
    """
    lanes = [replace(lane, entry=entries[lane.lane], copy=max(lane.copy, 0)) if lane.lane in entries
             else replace(lane) for lane in trace.lanes]
    return qword_word(trace, lanes)[0]


# Engine

class Engine:
    """One lzm_engine: takes a qword window and returns its token word."""

    def __init__(self, banks=BANKS, scrub=True, cancel=True, trace=False):
        # With scrub off the scrubber still takes its read port but never
        # writes, so a comparison shows the effect of stale entries alone.
        # With cancel off every scrub write lands, even on a row that an update
        # rewrote after the scrub read, so a comparison shows what the
        # cancellation protects.
        require(banks % 2 == 0 and 6 <= banks <= 10, f"BANKS {banks}")
        self.banks = banks
        self.scrub = scrub
        self.cancel = cancel
        self.keep_trace = trace
        self.threshold = scrub_threshold(banks)
        self.reset()

    def reset(self):
        # Clear the dictionary as the engine does after reset
        self.dictionary = [[[0] * ROWS for _ in range(self.banks)] for _ in range(2)]
        self.origin = [[None] * ROWS for _ in range(self.banks)]
        self.qword = 0
        self.stream_offset = 0
        self.carry = 0
        self.empty_due = False
        self.pending = []
        self.stats = EngineStats(self.banks)
        self.traces = []

    def check_age(self, bank, row, entry, lane_position):
        """Return the true age in bytes of a valid entry and check it against the 15-bit position."""
        origin = self.origin[bank][row]
        require(origin is not None, f"valid entry without origin in bank {bank} row {row}")
        age = lane_position - origin
        require(age >= 1, f"entry age {age}")
        require(age % POSITION_MODULUS == (lane_position - entry_position(entry)) % POSITION_MODULUS,
                "entry position disagrees with its origin")
        if self.scrub:
            require(age < POSITION_MODULUS, f"entry {age} bytes old in bank {bank} row {row}")
        return age

    def step(self, window, count, last):
        data = bytes(window)
        require(len(data) == WINDOW_BYTES, f"window of {len(data)} bytes")
        if self.empty_due:
            require(count == 0 and last, f"count {count} after a qword of count 8 that was not last")
        if last:
            require(0 <= count <= QWORD_BYTES, f"last qword with count {count}")
        else:
            require(QWORD_BYTES <= count <= WINDOW_BYTES, f"qword with count {count}")
        qword = self.qword
        absolute = QWORD_BYTES * qword
        position = absolute % POSITION_MODULUS
        stream_offset = self.stream_offset
        carry = self.carry
        positions = min(count, QWORD_BYTES)
        require(0 <= carry <= MAX_CARRY, f"carry {carry}")
        require(carry <= positions, f"carry {carry} past {positions} positions")
        lanes = [LaneTrace(lane) for lane in range(QWORD_BYTES)]
        trace = QwordTrace(qword, position, stream_offset, count, last, carry, lanes=lanes)

        # Hash every lane
        for lane in lanes:
            if lane.lane + MIN_LENGTH <= count:
                value = token_hash(data[lane.lane], data[lane.lane + 1], data[lane.lane + 2])
                lane.hash_valid = True
                lane.bank = bank_of(value, self.banks)
                lane.row = row_of(value)

        # Arbitrate each bank
        scrub_bank = qword % self.banks
        scrub_row = qword // self.banks % ROWS
        trace.scrub_bank = scrub_bank
        trace.scrub_row = scrub_row
        updates = {}
        for bank in range(self.banks):
            requesters = [lane for lane in lanes if lane.hash_valid and lane.bank == bank]
            if not requesters:
                continue
            ports = 1 if bank == scrub_bank else 2
            for copy, lane in enumerate(requesters[:ports]):
                lane.copy = copy
            unserved = requesters[ports:]
            self.stats.requesters += len(requesters)
            self.stats.unmatched += len(unserved)
            self.stats.bank_requests[bank] += len(requesters)
            self.stats.bank_grants[bank] += len(requesters) - len(unserved)
            if bank == scrub_bank and len(requesters) > 1:
                self.stats.unmatched_scrub_port += 1
            updates[bank] = requesters[-1]

        # Read candidates from the dictionary before this qword's writes
        trace.data = data
        for lane in lanes:
            if not lane.hash_valid:
                continue
            copy = lane.copy if lane.copy >= 0 else 0
            entry = self.dictionary[copy][lane.bank][lane.row]
            lane.would_match = score_candidate(entry, data, lane.lane, count, position, stream_offset)[2]
            if lane.copy >= 0:
                lane.entry = entry

        # Score the candidates and select the matches
        word, next_carry, trace.reach, trace.first = qword_word(trace, lanes)
        for lane in lanes:
            if lane.copy >= 0 and entry_valid(lane.entry):
                lane.age = self.check_age(lane.bank, lane.row, lane.entry, absolute + lane.lane)
                if lane.matched and lane.age != lane.distance:
                    self.stats.aliased_matches += 1

        # Count the tokens
        cursor = carry
        while cursor < positions:
            lane = lanes[cursor]
            if lane.kept:
                self.stats.matches += 1
                self.stats.matched_bytes += lane.length
                cursor += lane.length
            else:
                self.stats.literals += 1
                cursor += 1

        # Read the scrubbed row and queue a stale one
        scrub_entry = self.dictionary[1][scrub_bank][scrub_row]
        trace.scrub_entry = scrub_entry
        if entry_valid(scrub_entry):
            self.check_age(scrub_bank, scrub_row, scrub_entry, absolute)
            age = (position - entry_position(scrub_entry)) % POSITION_MODULUS
            if age > self.threshold:
                trace.scrub_stale = True
                self.stats.scrub_stale += 1
                self.pending.append(PendingScrub(qword + SCRUB_DELAY, scrub_bank, scrub_row))

        # Cancel pending scrubs of rows that this qword writes
        written = {(bank, lane.row) for bank, lane in updates.items()}
        for pending in self.pending:
            if self.cancel and not pending.cancelled and (pending.bank, pending.row) in written:
                pending.rewritten = qword

        # Land the scrub that is due, in place of its bank's update
        writes = {bank: (lane.row, make_entry(position + lane.lane, data[lane.lane:lane.lane + MAX_LENGTH]),
                         absolute + lane.lane)
                  for bank, lane in updates.items()}
        for pending in self.pending:
            if pending.due != qword:
                continue
            if pending.cancelled:
                self.stats.scrub_cancelled += 1
                trace.scrub_cancel = (pending.bank, pending.row, pending.rewritten - (qword - SCRUB_DELAY))
                continue
            if not self.scrub:
                continue
            if pending.bank in writes:
                require(not self.cancel or writes[pending.bank][0] != pending.row,
                        "scrub against an update of its own row")
                trace.dropped_update = pending.bank
                self.stats.dropped_updates += 1
            writes[pending.bank] = (pending.row, 0, None)
            trace.scrub_write = (pending.bank, pending.row)
            self.stats.scrub_writes += 1
        self.pending = [pending for pending in self.pending if pending.due > qword]

        # Write both copies
        for bank, (row, entry, origin) in writes.items():
            self.dictionary[0][bank][row] = entry
            self.dictionary[1][bank][row] = entry
            self.origin[bank][row] = origin

        # Advance the stream state
        self.stats.qwords += 1
        self.stats.words += 1
        self.stats.bytes_in += positions
        if last:
            self.stats.streams += 1
            self.stream_offset = 0
            self.carry = 0
        else:
            self.stream_offset = min(stream_offset + 1, STREAM_OFFSET_LIMIT)
            self.carry = next_carry
        self.empty_due = not last and count == QWORD_BYTES
        self.qword += 1
        trace.next_carry = self.carry
        trace.word = word
        if self.keep_trace:
            self.traces.append(trace)
        return word

    def run(self, windows):
        return [self.step(window.data, window.count, window.last) for window in windows]


# Top steering

@dataclass
class Beat:
    data: bytes
    keep: int
    last: bool
    dest: int


def kept_bytes(beat):
    """Bytes that a beat adds to its stream."""
    require(len(beat.data) == BEAT_BYTES, "beat of wrong width")
    if not beat.last:
        return bytes(beat.data)
    count = 0
    while count < BEAT_BYTES and beat.keep >> count & 1:
        count += 1
    return bytes(beat.data[:count])


def steer(beats, engines=ENGINES):
    """Split beats by TDEST into streams.

    Returns, per engine, the list of ended streams and the bytes of a stream
    that has no TLAST beat yet.
    """
    ended = [[] for _ in range(engines)]
    open_bytes = [bytearray() for _ in range(engines)]
    for beat in beats:
        require(0 <= beat.dest < engines, f"TDEST {beat.dest}")
        open_bytes[beat.dest] += kept_bytes(beat)
        if beat.last:
            ended[beat.dest].append(bytes(open_bytes[beat.dest]))
            open_bytes[beat.dest] = bytearray()
    return ended, [bytes(data) for data in open_bytes]


def engine_feed(streams, open_stream=b""):
    windows = stream_windows(streams)
    if open_stream:
        windows.extend(cut_windows(open_stream, ended=False))
    return windows


def steer_windows(beats, engines=ENGINES):
    """Return the qword windows that lzm_staging gives each engine.

    A stream whose TLAST beat carries no bytes ends in an empty qword, so the
    windows follow the beats and not only the bytes of each stream.
    """
    windows = [[] for _ in range(engines)]
    open_bytes = [bytearray() for _ in range(engines)]
    for beat in beats:
        require(0 <= beat.dest < engines, f"TDEST {beat.dest}")
        kept = kept_bytes(beat)
        open_bytes[beat.dest] += kept
        if beat.last:
            windows[beat.dest] += cut_windows(open_bytes[beat.dest], empty_end=not kept)
            open_bytes[beat.dest] = bytearray()
    for engine, data in enumerate(open_bytes):
        windows[engine] += cut_windows(data, ended=False)
    return windows


class Top:
    """lzm_top: steers beats to four engines and collects their token words."""

    def __init__(self, banks=BANKS, engines=ENGINES):
        self.engines = [Engine(banks) for _ in range(engines)]

    def run(self, beats):
        feeds = steer_windows(beats, len(self.engines))
        return [engine.run(windows) for engine, windows in zip(self.engines, feeds)]


# Hex files

def window_value(window):
    value = int.from_bytes(window.data[:QWORD_BYTES], "little")
    value |= int.from_bytes(window.data[QWORD_BYTES:], "little") << 64
    value |= window.count << 104
    value |= int(window.last) << 108
    return value


def window_from_value(value):
    data = (value & ((1 << 104) - 1)).to_bytes(WINDOW_BYTES, "little")
    return Window(data, value >> 104 & 0xF, bool(value >> 108 & 1))


def beat_value(beat):
    value = int.from_bytes(beat.data, "little")
    value |= beat.keep << 256
    value |= int(beat.last) << 288
    value |= beat.dest << 289
    return value


def beat_from_value(value):
    data = (value & ((1 << 256) - 1)).to_bytes(BEAT_BYTES, "little")
    return Beat(data, value >> 256 & 0xFFFFFFFF, bool(value >> 288 & 1), value >> 289 & 3)


def format_hex(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]
