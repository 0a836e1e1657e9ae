# Reference model tests

import filecmp
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from lzm_model import (BANKS, BEAT_BYTES, EMPTY_WINDOW, LAST_FIELD, QWORD_BYTES, SCRUB_DELAY, STREAM_OFFSET_LIMIT,
                       Beat, Engine, ModelError, Top, TokenError, Window, beat_from_value, cut_windows,
                       decode_words, engine_feed, kept_bytes, read_hex, replay_word, score_candidate, steer,
                       steer_windows, stream_windows, unpack_word, window_from_value, window_streams)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
REGENERATED = os.path.join(REPOSITORY, "build", "model", "cases")


def case_path(kind, name, suffix):
    return os.path.join(CASES, kind, f"{name}.{suffix}.hex")


def load_engine_case(name):
    windows = [window_from_value(value) for value in read_hex(case_path("engine", name, "in"))]
    words = read_hex(case_path("engine", name, "out"))
    return windows, words


def load_top_case(name):
    beats = [beat_from_value(value) for value in read_hex(case_path("top", name, "in"))]
    words = [read_hex(case_path("top", name, f"tok{index}")) for index in range(4)]
    return beats, words


def traced(windows, scrub=True):
    engine = Engine(scrub=scrub, trace=True)
    words = engine.run(windows)
    return engine, words


def round_trip(streams, banks=BANKS):
    engine = Engine(banks)
    words = engine.run(stream_windows(streams))
    assert decode_words(words) == list(streams)
    return engine


# Round trips

def test_round_trip_every_short_length():
    generator = random.Random(1)
    for alphabet in (2, 4, 26, 256):
        streams = [bytes(generator.randrange(alphabet) for _ in range(length)) for length in range(1, 130)]
        engine = round_trip(streams)
        print(f"alphabet {alphabet}: {engine.stats.summary()}")


def test_round_trip_random_streams():
    generator = random.Random(2)
    for batch in range(12):
        streams = []
        for _ in range(generator.randint(1, 30)):
            size = generator.choice([generator.randint(1, 40), generator.randint(1, 600), generator.randint(1, 3000)])
            alphabet = generator.choice([1, 2, 3, 8, 64, 256])
            streams.append(bytes(generator.randrange(alphabet) for _ in range(size)))
        engine = round_trip(streams)
        print(f"batch {batch}: {engine.stats.summary()}")


def test_round_trip_text():
    for seed in range(6):
        source = gen_cases.TextSource(100 + seed)
        streams = [source.text(source.random.randint(1, 9000)) for _ in range(5)]
        engine = round_trip(streams)
        print(f"text {seed}: {engine.stats.summary()}")


def test_round_trip_long_text_past_64k():
    source = gen_cases.TextSource(120)
    engine = round_trip([source.text(70000), source.text(5000)])
    assert engine.stats.scrub_writes > 0
    print(engine.stats.summary())


@pytest.mark.parametrize("banks", [6, 10])
def test_round_trip_other_bank_counts(banks):
    source = gen_cases.TextSource(130)
    engine = round_trip([source.text(3000), b"x" * 500, source.binary(700, 4)], banks)
    assert engine.stats.bank_requests.count(0) == 0
    print(f"B = {banks}: {engine.stats.summary()}")


# Committed case files

@pytest.mark.parametrize("name", list(gen_cases.ENGINE_CASES))
def test_engine_case_files(name):
    windows, words = load_engine_case(name)
    assert read_hex(case_path("engine", name, "len")) == [len(windows), len(words)]
    assert Engine().run(windows) == words
    assert decode_words(words) == window_streams(windows)

    # Check the in_count rule and zero look-ahead past the stream end
    for index, window in enumerate(windows):
        assert (0 <= window.count <= 8) if window.last else (8 <= window.count <= 13)
        if not window.last and window.count == 8:
            assert windows[index + 1].count == 0 and windows[index + 1].last
        assert all(byte == 0 for byte in window.data[max(window.count, QWORD_BYTES):])
    print(f"{name}: {len(windows)} qwords, {len(window_streams(windows))} streams")


@pytest.mark.parametrize("name", list(gen_cases.TOP_CASES))
def test_top_case_files(name):
    beats, words = load_top_case(name)
    assert read_hex(case_path("top", name, "len")) == [len(beats)] + [len(engine_words) for engine_words in words]
    ended, open_bytes = steer(beats)
    assert not any(open_bytes)
    feeds = steer_windows(beats)
    for index in range(4):
        assert Engine().run(feeds[index]) == words[index]
        assert decode_words(words[index]) == ended[index]
    print(f"{name}: {len(beats)} beats, streams per engine {[len(streams) for streams in ended]}")


def test_case_files_match_generator():
    subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "gen_cases.py"), "--out", REGENERATED],
                   check=True, stdout=subprocess.DEVNULL)
    for kind in ("engine", "top", "model"):
        committed = sorted(name for name in os.listdir(os.path.join(CASES, kind)) if name.endswith(".hex"))
        regenerated = sorted(os.listdir(os.path.join(REGENERATED, kind)))
        assert committed == regenerated
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, kind), os.path.join(REGENERATED, kind),
                                                   committed, shallow=False)
        assert not mismatch and not errors
        print(f"{kind}: {len(match)} files identical")


def test_case_files_size():
    total = 0
    for folder, _, names in os.walk(CASES):
        total += sum(os.path.getsize(os.path.join(folder, name)) for name in names)
    print(f"case files: {total} bytes")
    assert total < 6 * 1024 * 1024


# Directed engine cases

def test_lane7_has_nine_units():
    windows, _ = load_engine_case("lane7")
    engine, words = traced(windows)
    lengths = []
    for trace in engine.traces:
        parsed = unpack_word(trace.word)
        if parsed.unit_count != 9:
            continue
        assert [token.kind for token in parsed.tokens] == ["literal"] * 7 + ["match"]
        assert [lane.lane for lane in trace.lanes if lane.kept] == [7]
        lengths.append(parsed.tokens[-1].length)
        follower = unpack_word(words[trace.qword + 1])
        assert follower.covered == lengths[-1] - 1
    assert lengths == [3, 4, 5, 6]


def test_same_reach_keeps_lane3():
    windows, words = load_engine_case("same_reach")
    engine, _ = traced(windows)
    hits = [trace for trace in engine.traces if gen_cases.same_reach_pattern(trace)]
    assert len(hits) == 1
    trace = hits[0]
    eligible = {lane.lane: lane.length for lane in trace.lanes if lane.eligible}
    assert eligible == {3: 6, 5: 3, 6: 3}
    parsed = unpack_word(trace.word)
    assert [token.kind for token in parsed.tokens] == ["literal"] * 3 + ["match"]
    assert parsed.tokens[-1].length == 6
    assert unpack_word(words[trace.qword + 1]).covered == 1
    print(f"qword {trace.qword}: reach {trace.reach}, carry {trace.next_carry}")


def test_scrub_bank_serves_one_lane():
    windows, _ = load_engine_case("scrub_bank")
    engine, _ = traced(windows)
    banks = set()
    for trace in engine.traces:
        requesters = [lane for lane in trace.lanes if lane.hash_valid and lane.bank == trace.scrub_bank]
        if len(requesters) < 2:
            continue
        assert requesters[0].copy == 0
        assert all(lane.copy < 0 for lane in requesters[1:])
        if gen_cases.scrub_bank_pattern(trace):
            banks.add(trace.scrub_bank)
            print(f"qword {trace.qword}: bank {trace.scrub_bank} lanes {[lane.lane for lane in requesters]}")
    assert banks == set(range(BANKS))


def test_wrap_64k_invalidates_stale_entries():
    windows, _ = load_engine_case("wrap_64k")
    assert len(window_streams(windows)[0]) > 65536 + 4096
    scrubbed, _ = traced(windows)
    unscrubbed, words = traced(windows, scrub=False)

    # Every lookup that aliases without the scrubber finds an invalid row with it
    aliased = [(trace.qword, lane.lane) for trace in unscrubbed.traces for lane in trace.lanes
               if lane.matched and lane.age != lane.distance]
    assert len(aliased) >= 16
    for qword, lane in aliased:
        seen = scrubbed.traces[qword].lanes[lane]
        assert seen.copy >= 0 and not seen.entry >> 63
    assert max(unscrubbed.traces[qword].lanes[lane].age for qword, lane in aliased) > 65536

    # The aliased offsets break the decoded bytes
    try:
        decoded = decode_words(words)
    except TokenError:
        decoded = None
    assert decoded != window_streams(windows)
    stats = scrubbed.stats
    assert stats.scrub_writes > 0 and stats.scrub_cancelled > 0 and stats.dropped_updates > 0
    assert max(trace.stream_offset for trace in scrubbed.traces) == 4095
    print(f"aliased lookups {len(aliased)}, scrub writes {stats.scrub_writes}, "
          f"cancelled {stats.scrub_cancelled}, dropped updates {stats.dropped_updates}")


def test_scrub_lands_three_qwords_later():
    windows, _ = load_engine_case("wrap_64k")
    engine, _ = traced(windows)
    traces = engine.traces

    def update_rows(trace):
        rows = {}
        for lane in trace.lanes:
            if lane.hash_valid:
                rows[lane.bank] = lane.row
        return rows

    landed = cancelled = 0
    for trace in traces:
        if not trace.scrub_stale or trace.qword + 3 >= len(traces):
            continue
        target = (trace.scrub_bank, trace.scrub_row)
        rewritten = any(update_rows(later).get(target[0]) == target[1] for later in traces[trace.qword:trace.qword + 4])
        due = traces[trace.qword + 3]
        if rewritten:
            assert due.scrub_write != target
            cancelled += 1
        else:
            assert due.scrub_write == target
            landed += 1

        # The scrub write replaces an update of its bank to another row
        due_rows = update_rows(due)
        assert (due.dropped_update == target[0]) == (not rewritten and target[0] in due_rows)
    assert landed > 100 and cancelled > 0
    print(f"scrub writes landed {landed}, cancelled {cancelled}")


def test_scrub_cancel_for_every_k():
    windows, words = load_engine_case("scrub_cancel")
    engine, _ = traced(windows)
    unchecked = Engine(cancel=False).run(windows)

    # Each cancel is followed by a match on the rewritten entry, and without
    # the cancel the scrub write erases that entry and changes the word
    shown = {k: set() for k in range(SCRUB_DELAY + 1)}
    for due in engine.traces:
        if due.scrub_cancel is None:
            continue
        bank, row, k = due.scrub_cancel
        later = next((trace for trace in engine.traces[due.qword + 1:]
                      if any(lane.kept and (lane.bank, lane.row) == (bank, row) for lane in trace.lanes)), None)
        if later is not None and words[later.qword] != unchecked[later.qword]:
            shown[k].add(bank)
    for k, banks in shown.items():
        print(f"k = {k}: cancel shown in banks {sorted(banks)}")
        assert banks == set(range(BANKS))


def test_scrub_cancel_rows_and_lanes():
    windows, _ = load_engine_case("scrub_cancel")
    engine, _ = traced(windows)

    # Collect the row and lane of every cancelling update
    rows = {}
    lanes = {}
    for due in engine.traces:
        if due.scrub_cancel is None:
            continue
        bank, row, k = due.scrub_cancel
        touch = engine.traces[due.qword - SCRUB_DELAY + k]
        lane = max(lane.lane for lane in touch.lanes if lane.hash_valid and lane.bank == bank)
        rows.setdefault((k, bank), []).append(row)
        lanes.setdefault((k, bank), set()).add(lane)

    # Every row bit takes both values in every bank and k, and in the due
    # qword every lane updates every bank
    for (k, bank), seen in rows.items():
        for bit in range(7):
            assert {row >> bit & 1 for row in seen} == {0, 1}, (k, bank, bit)
    assert len(rows) == BANKS * (SCRUB_DELAY + 1)
    for bank in range(BANKS):
        assert lanes[SCRUB_DELAY, bank] == set(range(QWORD_BYTES))


def test_scrub_cancel_case_lands_scrub_writes():
    windows, words = load_engine_case("scrub_cancel")
    engine, _ = traced(windows)
    unscrubbed = Engine(scrub=False).run(windows)

    # A scrub write that replaces an update, while a lane of another bank is on
    # the scrubbed row number, erases an entry that a later lookup would match
    banks = []
    late_positions = []
    for due in engine.traces:
        if due.scrub_write is None or due.dropped_update != due.scrub_write[0]:
            continue
        bank, row = due.scrub_write
        if not any(lane.hash_valid and lane.bank != bank and lane.row == row for lane in due.lanes):
            continue
        later = due.qword + gen_cases.SITE_REPEAT - SCRUB_DELAY
        if words[later] == unscrubbed[later]:
            continue
        banks.append(bank)

        # Note the entries that reach the far end of the stale window
        visit = engine.traces[due.qword - SCRUB_DELAY]
        position = visit.scrub_entry >> 48 & 0x7FFF
        if (visit.position - position) % 32768 > 32640:
            late_positions.append(position)
    print(f"scrub writes shown against an update and another bank's lane: {sorted(banks)}")
    print(f"positions of entries scrubbed more than 32,640 bytes old: {late_positions}")
    assert sorted(set(banks)) == list(range(BANKS)) and len(banks) >= 4 * BANKS

    # Every high position bit is set in one of them, so the bound at P + 1 meets each
    assert len(late_positions) >= 2 * BANKS
    for bit in range(7, 15):
        assert any(position >> bit & 1 for position in late_positions), bit


def test_text_banks_offset_20():
    windows, words = load_engine_case("text_banks")
    streams = window_streams(windows)
    assert streams[0] == gen_cases.TEXT_SENTENCE
    assert gen_cases.TEXT_SENTENCE in streams[1]
    first_words = len(cut_windows(streams[0]))
    start = first_words + streams[1].index(gen_cases.TEXT_SENTENCE) // QWORD_BYTES
    end = first_words + (streams[1].index(gen_cases.TEXT_SENTENCE) + len(gen_cases.TEXT_SENTENCE)) // QWORD_BYTES + 1
    assert gen_cases.has_offset(words[:first_words], 20)
    assert gen_cases.has_offset(words[start:end], 20)

    # Text must reach every bank
    engine = Engine()
    engine.run(windows)
    assert min(engine.stats.bank_requests) > 0
    print(engine.stats.summary())


def test_lengths_cover_every_length():
    windows, words = load_engine_case("lengths")
    lengths = [len(stream) for stream in window_streams(windows)]
    assert sorted(lengths) == sorted(list(range(1, 49)) * 2)
    assert sum(1 for word in words for token in unpack_word(word).tokens if token.kind == "match") > 50

    # Bytes after the stream end in the qword do not change the tokens
    garbage = [window for window in windows if window.last and any(window.data[window.count:QWORD_BYTES])]
    assert len(garbage) > 30
    cleaned = [Window(window.data[:window.count].ljust(13, b"\0"), window.count, window.last) if window.last
               else window for window in windows]
    assert Engine().run(cleaned) == words


def test_conflicts_leave_lanes_unmatched():
    windows, _ = load_engine_case("conflicts")
    engine, _ = traced(windows)
    streams = window_streams(windows)
    start = 0
    for stream in streams:
        count = len(cut_windows(stream))
        traces = engine.traces[start:start + count]
        start += count
        crowded = 0
        for trace in traces:
            banks = [lane.bank for lane in trace.lanes if lane.hash_valid]
            crowded += any(banks.count(bank) > 2 for bank in set(banks))
        assert crowded > 0
        print(f"stream of {len(stream)} bytes: {crowded} of {count} qwords with three or more lanes on one bank")

    # A run of one byte puts all eight lanes on one bank
    run = engine.traces[len(cut_windows(streams[0])) + 10]
    assert set(run.data) == {ord("a")}
    assert len({lane.bank for lane in run.lanes}) == 1
    ports = 1 if run.lanes[0].bank == run.scrub_bank else 2
    assert sum(lane.copy < 0 for lane in run.lanes) == 8 - ports



def entry_faults_shown(windows):
    """Return the read faults of dictionary entries that change some token word.

    A fault is one bit of the 64-bit entry stuck at a value, either in the
    read data of one copy of one bank, or in the candidate register of one lane.
    A lane without a read port gets the zero entry, so only a lane fault reaches it.
    """
    engine, _ = traced(windows)
    shown = set()
    for trace in engine.traces:
        for lane in trace.lanes:
            if not lane.hash_valid:
                continue
            for bit in range(64):
                value = 1 - (lane.entry >> bit & 1)
                faults = [("lane", lane.lane, bit, value)]
                if lane.copy >= 0:
                    faults.append(("bank", lane.bank, lane.copy, bit, value))
                if all(fault in shown for fault in faults):
                    continue

                # Replay the word only when the lane's candidate changes
                faulty = lane.entry ^ 1 << bit
                scored = score_candidate(faulty, trace.data, lane.lane, trace.count, trace.position,
                                         trace.stream_offset)
                if scored == ((lane.distance, lane.length, lane.matched) if lane.copy >= 0 else (0, 0, False)):
                    continue
                if lane.copy < 0 and not scored[2]:
                    continue
                if replay_word(trace, {lane.lane: faulty}) != trace.word:
                    shown.update(faults)
    return shown


def test_conflicts_exercise_every_entry_bit():
    windows, _ = load_engine_case("conflicts")
    streams = window_streams(windows)
    assert set(streams[0]) == set(range(256))
    assert len(streams[0]) > 16384 + 4096
    shown = entry_faults_shown(windows)

    # An invalid entry is all zero, and only the zero triple hashes to bank 0
    # row 0, so a valid bit stuck at 1 can show only in bank 0
    missing = []
    for bank in range(BANKS):
        for copy in range(2):
            for bit in range(64):
                for value in range(2):
                    if bit == 63 and value == 1 and bank != 0:
                        continue
                    if ("bank", bank, copy, bit, value) not in shown:
                        missing.append(("bank", bank, copy, bit, value))
    for lane in range(QWORD_BYTES):
        for bit in range(64):
            for value in range(2):
                if ("lane", lane, bit, value) not in shown:
                    missing.append(("lane", lane, bit, value))
    print(f"{len(shown)} entry faults change a word, missing {missing}")
    assert not missing



def test_entry_fault_check_finds_gaps():
    # A case under 16 KB never writes a position with bit 14 set, so that bit stuck at 0 shows nowhere
    windows, _ = load_engine_case("lengths")
    shown = entry_faults_shown(windows)
    gaps = [("bank", bank, copy, 62, 0) for bank in range(BANKS) for copy in range(2)]
    assert not any(fault in shown for fault in gaps)
    print(f"case lengths shows {len(shown)} of {BANKS * 2 * 128 + QWORD_BYTES * 128} entry faults")


# Top steering

def test_tkeep_rules():
    data = bytes(range(1, 33))
    assert kept_bytes(Beat(data, 0, False, 0)) == data
    assert kept_bytes(Beat(data, 0x0000FFFF, False, 0)) == data
    assert kept_bytes(Beat(data, 0xFFFFFFFF, True, 0)) == data
    assert kept_bytes(Beat(data, 0x0000001F, True, 0)) == data[:5]
    assert kept_bytes(Beat(data, 0xFFFFFFF7, True, 0)) == data[:3]
    assert kept_bytes(Beat(data, 0x00000001, True, 0)) == data[:1]
    assert kept_bytes(Beat(data, 0xFFFFFFFE, True, 0)) == b""
    assert kept_bytes(Beat(data, 0, True, 0)) == b""


def test_top_tkeep_case_has_every_kind():
    beats, _ = load_top_case("top_tkeep")
    full = (1 << BEAT_BYTES) - 1
    last_beats = [beat for beat in beats if beat.last]
    contiguous = [beat.keep for beat in last_beats if beat.keep & (beat.keep + 1) == 0 and beat.keep & 1]
    assert {bin(keep).count("1") for keep in contiguous} == set(range(1, 33))
    assert any(beat.keep & 1 and beat.keep & (beat.keep + 1) for beat in last_beats)
    assert any(not beat.keep & 1 for beat in last_beats)
    assert any(beat.keep != full for beat in beats if not beat.last)

    # Bytes above the kept ones hold garbage on some beats and zero on others
    partial = [beat for beat in last_beats if beat.keep in contiguous and beat.keep != full]
    assert any(any(beat.data[len(kept_bytes(beat)):]) for beat in partial)
    assert any(not any(beat.data[len(kept_bytes(beat)):]) for beat in partial)


def test_top_workload_round_robin():
    beats, words = load_top_case("top_workload")
    assert [beat.dest for beat in beats] == [index % 4 for index in range(len(beats))]
    ended, _ = steer(beats)

    # Every beat is whole, the TLAST beats too
    end_beats = []
    for dest in range(4):
        own = [beat for beat in beats if beat.dest == dest]
        assert all(beat.keep == (1 << BEAT_BYTES) - 1 for beat in own)
        assert own[-1].last and sum(len(stream) for stream in ended[dest]) == BEAT_BYTES * len(own)
        assert len(ended[dest]) == 4
        end_beats.append({index for index, beat in enumerate(own) if beat.last})

    # The engines end their streams in different rounds, and three of each engine's ends come before the input stops
    assert all(len(first & other) == 1 for first in end_beats for other in end_beats if first is not other)
    assert all(max(ends) == len(beats) // 4 - 1 and len(ends) == 4 for ends in end_beats)
    print(f"stream ends by round: {[sorted(ends) for ends in end_beats]}")


def test_top_onebeat_streams():
    beats, words = load_top_case("top_onebeat")
    assert all(beat.last and beat.dest == 0 for beat in beats[:64])
    assert sum(unpack_word(word).last for word in words[0]) == 64
    assert all(words[index] for index in range(4))


def test_open_stream_keeps_last_qword():
    stream = bytes(range(64))
    windows = engine_feed([], stream)
    assert len(windows) == 7 and all(window.count == 13 and not window.last for window in windows)


# Empty last qwords

EMPTY_WORD = 1 << LAST_FIELD


class KeepStreamAtEmpty(Engine):
    """An engine that carries its stream state through an empty last qword."""

    def step(self, window, count, last):
        offset, carry = self.stream_offset, self.carry
        word = super().step(window, count, last)
        if count == 0:
            self.stream_offset = min(offset + 1, STREAM_OFFSET_LIMIT)
            self.carry = carry
        return word


class SkipEmptyNumber(Engine):
    """An engine that does not count an empty qword in its qword number."""

    def step(self, window, count, last):
        qword = self.qword
        word = super().step(window, count, last)
        if count == 0:
            self.qword = qword
        return word


def test_empty_qword_gives_one_empty_word():
    source = gen_cases.TextSource(140)
    stream = source.text(4 * QWORD_BYTES)
    engine = Engine(trace=True)
    words = engine.run(cut_windows(stream, empty_end=True))
    before = [list(map(list, copy)) for copy in engine.dictionary]
    stats = (engine.stats.words, engine.stats.streams, engine.stats.bytes_in)

    # Only the empty qword is last, and the qword before it has no look-ahead
    assert [(trace.count, trace.last) for trace in engine.traces] == [(13, False)] * 3 + [(8, False), (0, True)]
    assert words[-1] == EMPTY_WORD
    assert unpack_word(words[-2]).byte_count == 8 and not unpack_word(words[-2]).last
    assert decode_words(words) == [stream]

    # One more empty stream adds a word and a stream end, no bytes and no dictionary write
    assert engine.step(EMPTY_WINDOW.data, 0, True) == EMPTY_WORD
    assert (engine.stats.words, engine.stats.streams, engine.stats.bytes_in) == (stats[0] + 1, stats[1] + 1, stats[2])
    assert [list(map(list, copy)) for copy in engine.dictionary] == before
    assert engine.stream_offset == 0 and engine.carry == 0 and engine.qword == 6


def test_top_empty_tlast_beats():
    data = bytes(range(1, 33))
    source = gen_cases.TextSource(141)
    beat = source.text(BEAT_BYTES)

    # One full beat, then a TLAST beat with TKEEP = 0
    feeds = steer_windows([Beat(beat, 0xFFFFFFFF, False, 2), Beat(data, 0, True, 2)])
    assert [(window.count, window.last) for window in feeds[2]] == [(13, False)] * 3 + [(8, False), (0, True)]
    assert feeds[2][3].data == beat[24:] + bytes(5)

    # A stream that is only a TLAST beat with TKEEP = 0
    words = Top().run([Beat(data, 0xFFFFFFFE, True, 1)])
    assert words == [[], [EMPTY_WORD], [], []]


def test_empty_last_case_restarts_streams():
    windows, words = load_engine_case("empty_last")
    assert Engine().run(windows) == words

    # Both kinds of empty end, each followed by a stream with bytes
    empties = [index for index, window in enumerate(windows) if window.count == 0]
    after_eight = [index for index in empties if windows[index - 1].count == 8 and not windows[index - 1].last]
    alone = [index for index in empties if index == 0 or windows[index - 1].last]
    assert after_eight and alone and sorted(after_eight + alone) == empties
    followed = [index for index in empties if index + 1 < len(windows) and windows[index + 1].count]
    assert set(after_eight) & set(followed) and set(alone) & set(followed)
    assert all(words[index] == EMPTY_WORD for index in empties)

    # An engine that keeps the stream state through an empty last qword
    # changes the stream after it. After an empty stream alone the state is
    # already at its start, so there the qword number is what shows.
    def following(index):
        end = next(later for later in range(index + 1, len(windows)) if windows[later].last)
        return set(range(index + 1, end + 1))

    kept = KeepStreamAtEmpty().run(windows)
    skipped = SkipEmptyNumber().run(windows)
    changed_kept = {index for index in range(len(words)) if kept[index] != words[index]}
    changed_skipped = {index for index in range(len(words)) if skipped[index] != words[index]}
    print(f"empty qwords {empties}, words changed by a kept stream state {sorted(changed_kept)}, "
          f"by an unnumbered empty qword {sorted(changed_skipped)}")
    assert any(following(index) & changed_kept for index in after_eight if index in followed)
    assert any(following(index) & changed_skipped for index in alone if index in followed)


def test_top_empty_last_case_has_every_kind():
    beats, words = load_top_case("top_empty_last")
    empty = [index for index, beat in enumerate(beats) if beat.last and not beat.keep & 1]
    kinds = {}
    for index in empty:
        dest = beats[index].dest
        previous = next((beat for beat in reversed(beats[:index]) if beat.dest == dest), None)
        kind = "after_beat" if previous is not None and not previous.last else "alone"
        kinds.setdefault(kind, set()).add(dest)
    assert kinds["after_beat"] == set(range(4)) and kinds["alone"] == set(range(4))
    assert {beats[index].keep for index in empty} == set(gen_cases.EMPTY_KEEPS)
    assert any(any(beats[index].data) for index in empty)

    # Engine 1 gets more empty streams in a row than the stream end queue holds
    own = [beat for beat in beats if beat.dest == 1]
    longest = run = 0
    for beat in own:
        run = run + 1 if beat.last and not beat.keep & 1 else 0
        longest = max(longest, run)
    assert longest > 16
    for dest in range(4):
        assert sum(word == EMPTY_WORD for word in words[dest]) == sum(beats[index].dest == dest for index in empty)
    print(f"{len(empty)} empty TLAST beats, longest run on engine 1 {longest}")


def test_empty_qword_takes_its_scrub_turn():
    # The empty qword is numbered like any other, so the scrubber reads in it
    # and a stale row found three qwords earlier is invalidated in it
    source = gen_cases.TextSource(142)
    windows = cut_windows(source.text(30000))
    windows += [EMPTY_WINDOW] * 2048
    engine, words = traced(windows)
    landed = [trace for trace in engine.traces if trace.count == 0 and trace.scrub_write]
    assert all(word == EMPTY_WORD for word in words[-2048:])
    assert len(landed) >= 16
    print(f"scrub writes in empty qwords: {len(landed)}")


# Checks that must fail

def test_decoder_rejects_corrupt_word():
    words = read_hex(os.path.join(CASES, "model", "lane7_corrupt.out.hex"))
    with pytest.raises(TokenError):
        decode_words(words)


@pytest.mark.parametrize("change", ["covered", "reserved", "byte_count", "offset_far", "unit_bit"])
def test_decoder_rejects_bad_headers(change):
    windows, words = load_engine_case("lane7")
    words = list(words)
    nine = next(index for index, word in enumerate(words) if unpack_word(word).unit_count == 9)
    if change == "covered":
        words[nine + 1] ^= 1 << 89
    elif change == "reserved":
        words[nine] |= 1 << 100
    elif change == "byte_count":
        words[0] = words[0] & ~(0xF << 85) | 7 << 85
    elif change == "offset_far":
        words[nine] |= 0x3F << 9 * 7
    elif change == "unit_bit":
        words[nine] = words[nine] & ~(0xF << 81) | 7 << 81
    with pytest.raises(TokenError):
        decode_words(words)


def test_wrong_offset_changes_bytes():
    windows, words = load_engine_case("lane7")
    words = list(words)
    nine = next(index for index, word in enumerate(words) if unpack_word(word).unit_count == 9)
    words[nine] ^= 1 << 9 * 8
    assert decode_words(words) != window_streams(windows)


def test_model_refuses_bad_windows():
    engine = Engine()
    with pytest.raises(ModelError):
        engine.step(bytes(13), 7, False)
    with pytest.raises(ModelError):
        engine.step(bytes(13), 9, True)
    with pytest.raises(ModelError):
        engine.step(bytes(12), 5, True)
    with pytest.raises(ModelError):
        engine.step(bytes(13), 0, False)

    # A qword of count 8 that is not last must be followed by the empty last qword
    engine.step(bytes(13), 8, False)
    with pytest.raises(ModelError):
        engine.step(bytes(13), 5, True)
    with pytest.raises(ModelError):
        cut_windows(bytes(12), empty_end=True)


@pytest.mark.parametrize("change", ["not_last", "units", "covered"])
def test_decoder_rejects_bad_empty_words(change):
    words = [EMPTY_WORD]
    if change == "not_last":
        words = [EMPTY_WORD ^ 1 << LAST_FIELD, EMPTY_WORD]
    elif change == "units":
        words = [EMPTY_WORD | 1 << 81 | ord("x")]
    elif change == "covered":
        words = [EMPTY_WORD | 1 << 89]
    assert decode_words([EMPTY_WORD]) == [b""]
    with pytest.raises(TokenError):
        decode_words(words)
