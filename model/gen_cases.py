#!/usr/bin/env python3
# Bench case generator

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lzm_model import (BEAT_BYTES, BANKS, ENGINES, QWORD_BYTES, ROWS, SCRUB_DELAY, Beat, Engine, Top,
                       bank_of, beat_value, cut_windows, decode_words, format_hex, row_of, scrub_threshold,
                       steer, stream_windows, token_hash, unpack_word, window_streams, window_value)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
FULL_KEEP = (1 << BEAT_BYTES) - 1
SEARCH_ATTEMPTS = 4000

VOCABULARY = """
the a an of to in on at by for with from into over under between after before
and or but so then when while because if than as that this these those it its
block engine stream token match offset length window dictionary bank row entry
position carry lane qword beat buffer queue clock reset register counter value
byte word header payload literal history hash table memory macro copy update
read write port request grant conflict scrub stale valid ready last keep data
compress compressed compression ratio encoder decoder storage accelerator chip
design plan review test bench model case figure result run flow check limit
is are was were be been has have had can will must may should does do not
one two three four five six seven eight nine ten first second next previous
small large long short fast slow easy hard simple exact fixed free full empty
north south east west edge pin wire layer track via power ground supply rail
sentence text file page line column record field table report number name
time cycle edge phase delay path setup hold slack skew insertion latency
""".split()

PUNCTUATION = [".", ".", ".", ".", "?", "!", ";"]
REPEAT_DISTANCES = [8, 13, 20, 31, 64, 100, 250, 700, 1500, 4000, 9000, 20000, 30000]


# Text-like data

class TextSource:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def sentence(self):
        words = [self.random.choice(VOCABULARY) for _ in range(self.random.randint(3, 14))]
        words[0] = words[0].capitalize()
        if len(words) > 6 and self.random.random() < 0.4:
            words[self.random.randrange(2, len(words) - 2)] += ","
        return " ".join(words) + self.random.choice(PUNCTUATION)

    def text(self, size, repeat_share=0.15):
        output = bytearray()
        while len(output) < size:
            # Repeat an earlier phrase at a chosen distance
            if len(output) > 64 and self.random.random() < repeat_share:
                distances = [distance for distance in REPEAT_DISTANCES if distance <= len(output)]
                distance = self.random.choice(distances)
                length = self.random.randint(4, 40)
                start = len(output) - distance
                for index in range(length):
                    output.append(output[start + index])
                continue
            output += self.sentence().encode()
            output += b"\n" if self.random.random() < 0.12 else b" "
        return bytes(output[:size])

    def binary(self, size, alphabet=256):
        return bytes(self.random.randrange(alphabet) for _ in range(size))

    def mixed(self, size):
        if self.random.random() < 0.75:
            return self.text(size)
        return self.binary(size, self.random.choice([4, 16, 256]))


def novel_bytes(generator, size):
    return bytes(generator.randrange(0x21, 0x7F) for _ in range(size))


def pad_to_qword(stream, generator, remainder=0):
    while len(stream) % QWORD_BYTES != remainder:
        stream += novel_bytes(generator, 1)
    return stream


def trace_run(streams, fill=None, scrub=True):
    engine = Engine(scrub=scrub, trace=True)
    engine.run(stream_windows(streams, fill))
    return engine


def search(builder, accept, seed):
    """Try seeded constructions until one shows the wanted pattern."""
    generator = random.Random(seed)
    for _ in range(SEARCH_ATTEMPTS):
        candidate = builder(generator)
        if accept(candidate):
            return candidate
    raise RuntimeError(f"no construction found for seed {seed}")


# Engine cases

def case_workload():
    # Keep every stream to whole qwords, so that short last qwords do not dilute the rate
    source = TextSource(11)
    return stream_windows([source.text(size) for size in (4096, 4000, 4504, 3784)])


def nine_unit_lanes(trace):
    tokens = unpack_word(trace.word).tokens
    return (unpack_word(trace.word).unit_count == 9 and trace.carry == 0
            and [token.kind for token in tokens] == ["literal"] * 7 + ["match"])


def case_lane7():
    streams = []
    for length in (3, 4, 5, 6):
        prefix = list(streams)

        def build(generator):
            history = novel_bytes(generator, 20)
            stream = bytearray(history)
            stream = pad_to_qword(stream + novel_bytes(generator, 9), generator)
            stream += novel_bytes(generator, 7)
            stream += history[4:4 + length]
            if length < 6:
                stream += bytes([history[4 + length] ^ 0x40])
            stream += novel_bytes(generator, 9)
            return bytes(stream)

        def accept(stream):
            engine = trace_run(prefix + [stream])
            return any(nine_unit_lanes(trace) and unpack_word(trace.word).tokens[-1].length == length
                       for trace in engine.traces[-len(cut_windows(stream)):])

        streams.append(search(build, accept, 700 + length))
    return stream_windows(streams)


def case_lengths():
    generator = random.Random(31)
    fills = [None, bytes([0xA5, 0x5A, 0xFF, 0x01, 0x80, 0x7E, 0x33])]
    windows = []
    for fill in fills:
        for length in range(1, 49):
            alphabet = generator.choice([b"ab", b"abc", b"abcd", b"the cat "])
            stream = bytes(generator.choice(alphabet) for _ in range(length))
            windows += cut_windows(stream, fill)
    return windows


TEXT_SENTENCE = b"This sentence is an easy sentence to compress."


def has_offset(words, offset):
    return any(token.kind == "match" and token.offset == offset
               for word in words for token in unpack_word(word).tokens)


def case_text_banks():
    source = TextSource(41)
    before = source.text(760)
    after = b" " + source.text(600)

    def build(generator):
        return before[:generator.randrange(680, 760)] + b" " + TEXT_SENTENCE + after

    def accept(stream):
        engine = Engine()
        engine.run(cut_windows(TEXT_SENTENCE))
        words = engine.run(cut_windows(stream))
        start = stream.index(TEXT_SENTENCE)
        return has_offset(words[start // QWORD_BYTES:(start + len(TEXT_SENTENCE)) // QWORD_BYTES + 1], 20)

    return stream_windows([TEXT_SENTENCE, search(build, accept, 43)])


def same_reach_pattern(trace):
    lengths = {lane.lane: lane.length for lane in trace.lanes if lane.eligible}
    kept = [lane.lane for lane in trace.lanes if lane.kept]
    return trace.carry == 0 and lengths == {3: 6, 5: 3, 6: 3} and kept == [3] and trace.next_carry == 1


def case_same_reach():
    def build(generator):
        # Place the six-byte phrase that lane 3 matches
        phrase = novel_bytes(generator, 6)
        stream = bytearray(novel_bytes(generator, 11))
        stream += phrase + novel_bytes(generator, 3)
        stream += novel_bytes(generator, 7)

        # Give lane 5 a three-byte match only
        stream += phrase[2:5] + bytes([phrase[5] ^ 0x20]) + novel_bytes(generator, 2)
        stream += novel_bytes(generator, 5)

        # Overwrite the row of lane 4 with a triple of the same hash
        stream += bytes([phrase[1] ^ 0x01, phrase[2] ^ 0x02, phrase[3]]) + novel_bytes(generator, 2)
        stream = pad_to_qword(stream + novel_bytes(generator, 8), generator)
        stream += novel_bytes(generator, 8)

        # Put new bytes in lanes 0 to 2 and the phrase after them
        stream += novel_bytes(generator, 3) + phrase + novel_bytes(generator, 12)
        return bytes(stream)

    def accept(stream):
        return any(same_reach_pattern(trace) for trace in trace_run([stream]).traces)

    return stream_windows([search(build, accept, 51)])


def scrub_bank_pattern(trace):
    requesters = [lane for lane in trace.lanes if lane.hash_valid and lane.bank == trace.scrub_bank]
    if len(requesters) != 2:
        return False
    served, refused = requesters
    return served.copy == 0 and served.kept and refused.copy < 0 and refused.would_match


def case_scrub_bank():
    stream = bytearray()
    for target in range(BANKS):

        def build(generator):
            def triple_in_bank():
                while True:
                    triple = novel_bytes(generator, 3)
                    if bank_of(token_hash(*triple)) == target:
                        return triple

            first = triple_in_bank()
            second = triple_in_bank()
            candidate = bytearray(stream)
            candidate += novel_bytes(generator, 5) + first + novel_bytes(generator, 13)
            candidate += second + novel_bytes(generator, 4)
            candidate = pad_to_qword(candidate, generator)
            while (len(candidate) // QWORD_BYTES) % BANKS != target:
                candidate += novel_bytes(generator, QWORD_BYTES)
            lane = generator.randrange(0, 3)
            gap = generator.randrange(3, 6 - lane)
            candidate += novel_bytes(generator, lane) + first + novel_bytes(generator, gap - 3)
            candidate += second + novel_bytes(generator, 12)
            return bytes(candidate)

        def accept(candidate):
            engine = trace_run([candidate + b"."])
            return any(scrub_bank_pattern(trace) for trace in engine.traces[len(stream) // QWORD_BYTES:])

        stream = bytearray(search(build, accept, 60 + target))
    return stream_windows([bytes(stream) + b"."])


# Scrub cancellation

SCRUB_PERIOD = ROWS * BANKS
SCRUB_LEAD = scrub_threshold() // QWORD_BYTES + 1
LATE_LEAD = (scrub_threshold() + QWORD_BYTES * SCRUB_PERIOD) // QWORD_BYTES
SCRUB_START = 16
SITE_SPACING = 8
SITE_REPEAT = SCRUB_DELAY + 2


@dataclass
class ScrubSite:
    """A row found stale at its visit, rewritten in qword visit + k or, for k = None, scrubbed.

    A scrubbed site also has an update of another row of its bank in the due
    qword (row_replaced, from lane) and a lane on the scrubbed row number in
    another bank (other_lane, other_bank). The seed is lead qwords before the
    visit.
    """
    bank: int
    row: int
    k: int
    lane: int
    row_replaced: int = -1
    other_lane: int = -1
    other_bank: int = -1
    lead: int = SCRUB_LEAD
    visit: int = 0
    seed_lane: int = 0
    repeat_lane: int = 0
    blocks: list = field(default_factory=list)


def apart(hash_value):
    return (hash_value >> 9 & 1) != (hash_value >> 8 & 1)


def hash_for(bank, row):
    return (bank ^ (row & 7)) << 7 | row


def draw_block(generator, length, targets=None, fixed=None, avoid=None):
    """Draw nonzero bytes whose triples at the offsets of targets hash to the given values.

    Every target row hashes with bits 9 and 8 unequal, and every other triple
    of the block, with zeros on both sides, hashes with them equal, so no
    block ever writes another site's row. fixed gives bytes to keep and avoid
    bytes that must differ.
    """
    targets = targets or {}
    fixed = fixed or {}
    avoid = avoid or {}
    while True:
        block = [fixed[offset] if offset in fixed else generator.randrange(1, 256) for offset in range(length)]

        # Bits 9 and 8 of a triple's hash depend on its first two bytes only, so
        # set bit 7 of each free byte from the byte before it
        for offset in range(length):
            if offset in fixed:
                continue
            prior = block[offset - 1] if offset else 0
            if offset - 2 in targets:
                block[offset] = (targets[offset - 2] ^ block[offset - 2] << 2 ^ prior << 1) & 0x3FF
            elif offset - 1 in targets:
                block[offset] = block[offset] & 0x7F | (targets[offset - 1] >> 8 ^ prior >> 6) << 7 & 0x80
            else:
                block[offset] = block[offset] & 0x7F | (prior >> 7 ^ prior >> 6) << 7 & 0x80
        if any(not 0 < byte < 256 for byte in block) or any(block[offset] == byte for offset, byte in avoid.items()):
            continue
        padded = bytes(2) + bytes(block) + bytes(2)
        hashes = {offset - 2: token_hash(*padded[offset:offset + 3]) for offset in range(len(padded) - 2)}
        if all(apart(value) == (offset in targets) for offset, value in hashes.items()):
            return bytes(block)


def lane_requests(blocks):
    """Banks and rows that the lanes of one qword request, from blocks placed at lanes, with zeros around them."""
    window = bytearray(QWORD_BYTES + 16)
    for lane, block in blocks:
        window[lane + 1:lane + 1 + len(block)] = block
    return [(bank_of(value), row_of(value))
            for value in (token_hash(*window[index + 2:index + 5]) for index in range(QWORD_BYTES))]


def highest_requester(requests, bank, lane):
    return requests[lane][0] == bank and all(request[0] != bank for request in requests[lane + 1:])


def requesters_before(requests, bank, lane):
    return [request[0] for request in requests[:lane]].count(bank)


def phrase_length(bank, lane):
    # Reach past lane 7, so no zero triple after the lane asks for bank 0 in the same qword
    return max(7, QWORD_BYTES + 1 - lane) if bank == 0 else 7


def draw_site(site, generator):
    """Draw the bytes of one site as blocks of (qword offset from the visit, lane, bytes)."""
    target = hash_for(site.bank, site.row)

    # Seed the row with an entry that is stale at the visit
    while True:
        seed = draw_block(generator, phrase_length(site.bank, site.seed_lane), {1: target})
        if highest_requester(lane_requests([(site.seed_lane, seed)]), site.bank, site.seed_lane):
            break
    site.blocks = [(-site.lead, site.seed_lane, seed)]

    # Rewrite the row in qword visit + k and match its first three bytes in visit + 5
    if site.k is not None:
        while True:
            touch = draw_block(generator, phrase_length(site.bank, site.lane), {1: target})
            if highest_requester(lane_requests([(site.lane, touch)]), site.bank, site.lane):
                break
        while True:
            repeat = draw_block(generator, 7, {1: target}, fixed={1: touch[1], 2: touch[2], 3: touch[3]},
                                avoid={0: touch[0], 4: touch[4]})
            if requesters_before(lane_requests([(site.repeat_lane, repeat)]), site.bank, site.repeat_lane) < 2:
                break
        site.blocks += [(site.k, site.lane, touch), (SITE_REPEAT, site.repeat_lane, repeat)]
        return

    # Give the due qword a lane on the scrubbed row number in another bank and,
    # after it, an update of another row of the scrubbed bank
    replaced = hash_for(site.bank, site.row_replaced)
    replaced_start = site.lane - site.other_lane + 1
    length = replaced_start + 3
    if site.bank == 0:
        length = max(length, QWORD_BYTES + 3 - site.other_lane)
    while True:
        due = draw_block(generator, length, {1: hash_for(site.other_bank, site.row), replaced_start: replaced})
        if highest_requester(lane_requests([(site.other_lane, due)]), site.bank, site.lane):
            break

    # Look up the seed and the replaced update in visit + 5, where neither may match
    fixed = {1: seed[1], 2: seed[2], 3: seed[3]}
    fixed.update({5 + index: due[replaced_start + index] for index in range(3)})
    while True:
        lookup = draw_block(generator, 9, {1: target, 5: replaced}, fixed,
                            avoid={0: seed[0], 4: due[replaced_start - 1]})
        if requesters_before(lane_requests([(site.repeat_lane, lookup)]), site.bank, site.repeat_lane + 4) == 1:
            break
    site.blocks += [(SCRUB_DELAY, site.other_lane, due), (SITE_REPEAT, site.repeat_lane, lookup)]


def scrub_layout(generator):
    """Choose the rows and lanes of every site and the qword of its stale visit."""
    free = {bank: [row for row in range(ROWS) if apart(hash_for(bank, row))] for bank in range(BANKS)}
    for rows in free.values():
        generator.shuffle(rows)

    def take(bank, row=None):
        row = free[bank][0] if row is None else row
        free[bank].remove(row)
        return row

    def complementary(bank):
        row = next(row for row in free[bank] if ROWS - 1 - row in free[bank])
        return take(bank, row), take(bank, ROWS - 1 - row)

    # Rewrite rows of complementary numbers in every bank for each k, from every lane when k is 3
    sites = []
    for k in range(SCRUB_DELAY):
        for bank in range(BANKS):
            for index, row in enumerate(complementary(bank)):
                sites.append(ScrubSite(bank, row, k, (bank + k + 4 * index) % QWORD_BYTES))
    for bank in range(BANKS):
        for pair in range(QWORD_BYTES // 2):
            for index, row in enumerate(complementary(bank)):
                sites.append(ScrubSite(bank, row, SCRUB_DELAY, (bank + pair + 4 * index) % QWORD_BYTES))

    # Let the scrub write land four times in every bank, twice on an entry that
    # was at most eight bytes short of stale at its previous visit and is now near 32 KB old
    for bank in range(BANKS):
        for index in range(4):
            lane = QWORD_BYTES // 2 + (bank + index) % 4
            other_bank = next(other for other in generator.sample(range(BANKS), BANKS)
                              if other != bank and any(row in free[other] for row in free[bank]))
            row = next(row for row in free[bank] if row in free[other_bank])
            take(other_bank, row)
            lead = LATE_LEAD if index >= 2 else SCRUB_LEAD
            sites.append(ScrubSite(bank, take(bank, row), None, lane, take(bank), lane - QWORD_BYTES // 2,
                                   other_bank, lead))

    # Keep each site's qwords, from its seed to its repeat, clear of every other site's
    taken = []
    for site in sorted(sites, key=lambda site: QWORD_BYTES * site.row + site.bank):
        visit = QWORD_BYTES * site.row + site.bank
        while visit < site.lead + SCRUB_START or any(abs(start - other) < SITE_SPACING for other in taken
                                                     for start in (visit, visit - site.lead)):
            visit += SCRUB_PERIOD
        site.visit = visit
        taken += [visit, visit - site.lead]
        site.seed_lane = generator.randrange(2, QWORD_BYTES)
        site.repeat_lane = 0 if site.bank == 0 else generator.randrange(0, 3)
        draw_site(site, generator)
    return sites


def scrub_stream(sites):
    qwords = max(site.visit for site in sites) + SITE_SPACING
    stream = bytearray(QWORD_BYTES * qwords)
    for site in sites:
        for offset, lane, block in site.blocks:
            start = QWORD_BYTES * (site.visit + offset) + lane - 1
            stream[start:start + len(block)] = block
    return bytes(stream)


def scrub_site_failures(sites, windows):
    """Return the sites that the model does not show exactly as built."""
    engine = Engine(trace=True)
    words = engine.run(windows)
    uncancelled = Engine(cancel=False).run(windows)
    unscrubbed = Engine(scrub=False).run(windows)
    failures = []
    for site in sites:
        visit = engine.traces[site.visit]
        due = engine.traces[site.visit + SCRUB_DELAY]
        repeat = engine.traces[site.visit + SITE_REPEAT]
        shown = visit.scrub_stale and (visit.scrub_bank, visit.scrub_row) == (site.bank, site.row)
        if site.k is None:
            other = due.lanes[site.other_lane]
            shown = (shown and due.scrub_write == (site.bank, site.row) and due.dropped_update == site.bank
                     and (other.bank, other.row) == (site.other_bank, site.row)
                     and due.lanes[site.lane].row == site.row_replaced
                     and words[repeat.qword] != unscrubbed[repeat.qword])
        else:
            lane = repeat.lanes[site.repeat_lane]
            distance = QWORD_BYTES * (SITE_REPEAT - site.k) + site.repeat_lane - site.lane
            shown = (shown and due.scrub_cancel == (site.bank, site.row, site.k) and lane.kept
                     and (lane.bank, lane.row, lane.distance) == (site.bank, site.row, distance)
                     and words[repeat.qword] != uncancelled[repeat.qword])
        if not shown:
            failures.append(site)
    return failures


def case_scrub_cancel():
    generator = random.Random(57)
    sites = scrub_layout(generator)
    for _ in range(20):
        windows = stream_windows([scrub_stream(sites)])
        failures = scrub_site_failures(sites, windows)
        if not failures:
            return windows
        for site in failures:
            draw_site(site, generator)
    raise RuntimeError(f"{len(failures)} scrub sites still fail")


BINARY_SIZE = 24 * 1024
LONG_REPEAT = 24000


def binary_stream(generator, size):
    """Bytes of every value with repeats at short and long distances.

    Qword 1 is the first with zero triples. Its lanes 0 and 1 read the cleared
    row 0 of bank 0 from both copies, and lanes 2 to 7 find no free port.
    """
    stream = bytearray(generator.randrange(1, 256) for _ in range(QWORD_BYTES))
    stream += bytes(QWORD_BYTES + 2)
    every_value = list(range(256))
    generator.shuffle(every_value)
    stream += bytes([generator.randrange(1, 256)]) + bytes(every_value)
    while len(stream) < size:
        if generator.random() < 0.45:
            stream += bytes(generator.randrange(256) for _ in range(generator.randint(1, 24)))
            continue

        # Repeat earlier bytes, overlapping when the distance is short
        if generator.random() < 0.5:
            distance = generator.randint(1, 64)
        else:
            distance = generator.randint(65, min(len(stream), LONG_REPEAT))
        start = len(stream) - distance
        for index in range(generator.randint(3, 40)):
            stream.append(stream[start + index])
    return bytes(stream[:size])


def case_conflicts():
    source = TextSource(71)
    generator = source.random
    runs = bytearray()
    for _ in range(40):
        runs += bytes([generator.choice(b"ae \x00\xff")]) * generator.randint(3, 40)
        runs += generator.choice(VOCABULARY).encode()
    streams = [
        binary_stream(random.Random(73), BINARY_SIZE),
        b"a" * 600,
        b"ab" * 300,
        source.text(3000),
        b"\x00" * 200 + b"\xff\x00" * 100 + b"\x00" * 13,
        bytes(runs),
        b"-=" * 40 + source.text(400) + b"." * 90 + b"xy" * 31,
    ]
    return stream_windows(streams)


def case_empty_last():
    """Streams that end in an empty qword, each followed by a stream that repeats bytes from before it.

    A stream that does not restart after an empty last qword matches the
    repeated bytes, and a run of one byte after the empty qwords puts all
    lanes on one bank, so the scrubbed bank, and with it the qword number,
    shows in the words.
    """
    source = TextSource(97)
    generator = source.random
    first = source.text(64)
    second = first[:40] + source.text(21)
    third = second[:45] + source.text(30)
    short = source.text(8)
    runs = third[:30] + b"a" * 120 + source.text(50)
    beats = source.text(96)
    streams = [
        (b"", True),
        (source.text(29), False),
        (first, True),
        (second, False),
        (b"", True),
        (third, False),
        (short, True),
        (short * 3 + source.text(13), False),
        (b"", True),
        (b"", True),
        (runs, False),
        (beats, True),
        (b"", True),
        (beats[:64] + bytes(generator.choice(b"ab") for _ in range(150)), False),
        (b"", True),
    ]
    windows = []
    for stream, empty_end in streams:
        windows += cut_windows(stream, empty_end=empty_end)
    return windows


def case_reset(seed):
    source = TextSource(seed)
    sizes = [source.random.randint(1, 1500) for _ in range(5)]
    return stream_windows([source.mixed(size) for size in sizes])


# Aliasing markers for the 64 KB case

# Run past 16,384 qwords, so the word and byte counters carry into bit 14 and beyond
WRAP_SIZE = 136 * 1024
MARKER_TAIL = b". "


def marker_hashes(marker):
    body = marker + MARKER_TAIL
    return {token_hash(*body[index:index + 3]) for index in range(len(marker))}


def case_wrap_64k():
    source = TextSource(81)
    generator = source.random
    stream = bytearray(source.text(WRAP_SIZE))
    used_hashes = set()
    occupied = []

    def new_marker():
        while True:
            marker = bytes(generator.randrange(0x80, 0x100) for _ in range(6))
            hashes = marker_hashes(marker)
            if len(hashes) == 6 and not hashes & used_hashes:
                used_hashes.update(hashes)
                return marker

    def place(marker, position):
        for start, end in occupied:
            if position < end + 16 and start < position + len(marker) + 16:
                raise RuntimeError("markers overlap")
        occupied.append((position, position + len(marker) + len(MARKER_TAIL)))
        stream[position:position + len(marker) + len(MARKER_TAIL)] = marker + MARKER_TAIL

    # Repeats just past 32 KB and 64 KB alias without the scrubber
    for index, delta in enumerate([1, 3, 8, 13, 21, 40, 100, 500, 2, 37]):
        first = 9000 + index * 1700
        marker = new_marker()
        place(marker, first)
        place(marker, first + 32768 + delta)
    for index, delta in enumerate([2, 5, 16, 33, 7, 90]):
        first = 300 + index * 1200
        marker = new_marker()
        place(marker, first)
        place(marker, first + 65536 + delta)

    # True repeats around the scrub threshold and just below 32 KB
    for index, distance in enumerate([24500, 24600, 26000, 28000, 30000, 32000, 32700, 32760, 32767]):
        first = 27000 + index * 900
        marker = new_marker()
        place(marker, first)
        place(marker, first + distance)
    return stream_windows([bytes(stream)])


# Case files

def write_lines(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def write_engine_case(folder, name, windows):
    engine = Engine()
    words = engine.run(windows)
    if decode_words(words) != window_streams(windows):
        raise RuntimeError(f"{name}: tokens do not decode to the input")
    write_lines(os.path.join(folder, f"{name}.in.hex"), format_hex(map(window_value, windows), 28))
    write_lines(os.path.join(folder, f"{name}.out.hex"), format_hex(words, 32))
    write_lines(os.path.join(folder, f"{name}.len.hex"), format_hex([len(windows), len(words)], 8))
    print(f"engine/{name}: {len(windows)} qwords, {engine.stats.summary()}")
    return words


def write_top_case(folder, name, beats):
    top = Top()
    words = top.run(beats)
    ended, open_bytes = steer(beats)
    for index, engine_words in enumerate(words):
        if any(open_bytes) or decode_words(engine_words) != ended[index]:
            raise RuntimeError(f"{name}: engine {index} tokens do not decode to its streams")
    write_lines(os.path.join(folder, f"{name}.in.hex"), format_hex(map(beat_value, beats), 74))
    for index, engine_words in enumerate(words):
        write_lines(os.path.join(folder, f"{name}.tok{index}.hex"), format_hex(engine_words, 32))
    lengths = [len(beats)] + [len(engine_words) for engine_words in words]
    write_lines(os.path.join(folder, f"{name}.len.hex"), format_hex(lengths, 8))
    counts = " ".join(str(len(engine_words)) for engine_words in words)
    print(f"top/{name}: {len(beats)} beats, words per engine {counts}")
    for index, engine in enumerate(top.engines):
        print(f"  engine {index}: {engine.stats.summary()}")


# Beats

def stream_beats(stream, dest, generator, garbage="random", last_keep=None):
    beats = []
    for start in range(0, max(len(stream), 1), BEAT_BYTES):
        chunk = stream[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(stream)
        if garbage == "zero":
            filler = bytes(BEAT_BYTES - len(chunk))
        else:
            filler = bytes(generator.randrange(1, 256) for _ in range(BEAT_BYTES - len(chunk)))
        keep = (1 << len(chunk)) - 1 if last else FULL_KEEP
        if last and last_keep is not None:
            keep = last_keep
        beats.append(Beat(chunk + filler, keep, last, dest))
    return beats


def empty_end_beats(stream, dest, generator, keep=0, garbage="random"):
    """Whole beats of a stream, then a TLAST beat that carries no bytes."""
    if len(stream) % BEAT_BYTES:
        raise RuntimeError(f"stream of {len(stream)} bytes before an empty TLAST beat")
    beats = [Beat(stream[start:start + BEAT_BYTES], FULL_KEEP, False, dest)
             for start in range(0, len(stream), BEAT_BYTES)]
    if garbage == "zero":
        data = bytes(BEAT_BYTES)
    else:
        data = bytes(generator.randrange(256) for _ in range(BEAT_BYTES))
    beats.append(Beat(data, keep, True, dest))
    return beats


def interleave(beat_lists, generator):
    beats = []
    queues = [list(reversed(queue)) for queue in beat_lists]
    while any(queues):
        dest = generator.choice([index for index, queue in enumerate(queues) if queue])
        beats.append(queues[dest].pop())
    return beats


def top_streams_case(seed, streams_per_engine, largest):
    source = TextSource(seed)
    generator = source.random
    queues = []
    for dest in range(ENGINES):
        queue = []
        for _ in range(generator.randint(*streams_per_engine)):
            size = generator.randint(1, largest)
            queue += stream_beats(source.mixed(size), dest, generator)
        queues.append(queue)
    return interleave(queues, generator)


WORKLOAD_STREAMS = [2560, 3584, 4352, 5888]


def case_top_workload():
    # Send whole beats only, so the rate is not diluted by short TLAST beats.
    # Each engine takes the same sizes in another order, so that the engines
    # end their streams in different rounds until the last.
    source = TextSource(91)
    generator = source.random
    queues = []
    for dest in range(ENGINES):
        sizes = WORKLOAD_STREAMS[dest:] + WORKLOAD_STREAMS[:dest]
        queues.append([beat for size in sizes for beat in stream_beats(source.text(size), dest, generator)])
    beats = []
    for round_beats in zip(*queues):
        beats.extend(round_beats)
    return beats


def case_top_interleave():
    return top_streams_case(92, (3, 6), 2000)


def case_top_onebeat():
    source = TextSource(93)
    generator = source.random
    beats = []
    for index in range(64):
        size = generator.choice([1, 2, 3, 5, 8, 9, 13, 16, 17, 24, 31, 32])
        beats += stream_beats(source.mixed(size), 0, generator, garbage=("zero", "random")[index % 2])
    for dest in (1, 2, 3, 1, 2, 3, 3, 2, 1):
        beats += stream_beats(source.mixed(generator.randint(1, 32)), dest, generator)
    return beats


def case_top_tkeep():
    source = TextSource(94)
    generator = source.random
    queues = [[] for _ in range(ENGINES)]

    # Every length modulo 32, with garbage and with zero above the kept bytes
    for remainder in range(1, BEAT_BYTES + 1):
        for garbage in ("random", "zero"):
            size = BEAT_BYTES * generator.randint(0, 3) + remainder
            dest = generator.randrange(ENGINES)
            queues[dest] += stream_beats(source.mixed(size), dest, generator, garbage)

    # Holes in TKEEP of a TLAST beat drop every byte from the lowest hole up
    for keep in (0xFFFFFFF7, 0x0000FF0F, 0x7FFFFFFF, 0xFFFEFFFF, 0x55555555):
        dest = generator.randrange(ENGINES)
        queues[dest] += stream_beats(source.mixed(BEAT_BYTES * 2), dest, generator, last_keep=keep)

    # Cleared TKEEP bits on beats without TLAST are ignored
    for keep in (0, 0x0000FFFF, 0xFFFFFFFE, 0x80000001):
        dest = generator.randrange(ENGINES)
        beats = stream_beats(source.mixed(BEAT_BYTES * 3 - 5), dest, generator)
        for beat in beats[:-1]:
            beat.keep = keep
        queues[dest] += beats

    # A TLAST beat with tkeep[0] clear carries no bytes
    for keep, size in ((0, 32), (0xFFFFFFFE, 64), (0x80000000, 7), (0xFFFFFFFE, 1)):
        dest = generator.randrange(ENGINES)
        queues[dest] += stream_beats(source.mixed(size), dest, generator, last_keep=keep)
    return interleave(queues, generator)


EMPTY_KEEPS = [0, 0xFFFFFFFE, 0x80000000, 0x0000FFFE]


def case_top_empty_last():
    source = TextSource(98)
    generator = source.random
    queues = []
    for dest in range(ENGINES):
        queue = []
        keeps = generator.sample(EMPTY_KEEPS, len(EMPTY_KEEPS))

        # One full beat, then a TLAST beat with no bytes, then a stream that repeats the beat
        beat = source.text(BEAT_BYTES)
        queue += stream_beats(source.mixed(generator.randint(1, 100)), dest, generator)
        queue += empty_end_beats(beat, dest, generator, keeps[0])
        queue += stream_beats(beat + source.text(generator.randint(1, 80)), dest, generator)

        # A stream that is only a TLAST beat with no bytes
        queue += empty_end_beats(b"", dest, generator, keeps[1], "zero")
        queue += stream_beats(beat[:20] + source.text(generator.randint(1, 60)), dest, generator)

        # Three full beats with an empty end, then two empty streams in a row
        three = source.text(3 * BEAT_BYTES)
        queue += empty_end_beats(three, dest, generator, keeps[2])
        queue += empty_end_beats(b"", dest, generator, keeps[3])
        queue += empty_end_beats(b"", dest, generator, 0, "zero")
        queue += stream_beats(three[:50] + source.text(generator.randint(1, 120)), dest, generator)

        # More empty streams than the stream end queue holds, on engine 1
        if dest == 1:
            for index in range(20):
                queue += empty_end_beats(b"", dest, generator, EMPTY_KEEPS[index % len(EMPTY_KEEPS)])
            queue += stream_beats(source.text(70), dest, generator)
        queues.append(queue)
    return interleave(queues, generator)


ENGINE_CASES = {
    "workload": case_workload,
    "lane7": case_lane7,
    "lengths": case_lengths,
    "text_banks": case_text_banks,
    "same_reach": case_same_reach,
    "wrap_64k": case_wrap_64k,
    "scrub_bank": case_scrub_bank,
    "scrub_cancel": case_scrub_cancel,
    "conflicts": case_conflicts,
    "empty_last": case_empty_last,
    "reset_a": lambda: case_reset(21),
    "reset_b": lambda: case_reset(22),
}

TOP_CASES = {
    "top_workload": case_top_workload,
    "top_interleave": case_top_interleave,
    "top_onebeat": case_top_onebeat,
    "top_tkeep": case_top_tkeep,
    "top_empty_last": case_top_empty_last,
    "top_reset_a": lambda: top_streams_case(95, (2, 3), 1200),
    "top_reset_b": lambda: top_streams_case(96, (1, 4), 1500),
}


def corrupt_lane7(words):
    """Lower the unit count of the first nine-unit word to eight."""
    for index, word in enumerate(words):
        if unpack_word(word).unit_count == 9:
            words = list(words)
            words[index] = word & ~(0xF << 81) | 8 << 81
            return words
    raise RuntimeError("lane7 has no nine-unit word")


def main():
    parser = argparse.ArgumentParser(description="Write the engine and top bench cases.")
    parser.add_argument("--out", default=DEFAULT_OUTPUT, help="case folder (default tests/cases)")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()
    folders = {kind: os.path.join(arguments.out, kind) for kind in ("engine", "top", "model")}
    for folder in folders.values():
        os.makedirs(folder, exist_ok=True)

    # Write the engine cases
    for name, build in ENGINE_CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        words = write_engine_case(folders["engine"], name, build())
        if name == "lane7":
            path = os.path.join(folders["model"], "lane7_corrupt.out.hex")
            write_lines(path, format_hex(corrupt_lane7(words), 32))
            print("model/lane7_corrupt: lane7 words with one unit count lowered")

    # Write the top cases
    for name, build in TOP_CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        write_top_case(folders["top"], name, build())


if __name__ == "__main__":
    main()
