# Reference model and encoder tests

import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from suva_encode import LinkEncoder, frame_blocks, lock_offset, start_payload  # noqa: E402
from suva_model import (  # noqa: E402
    Block, Buffer, CHUNK_BITS, HEADER_CONTROL, HEADER_DATA, Lane, ROW_BYTES, Subsystem, crc8, crc32,
    descramble, marker_payload, parse_start, scramble)

CROSSCHECK = os.path.join(ROOT, "tests", "crosscheck.py")


# Helpers

def make_system(queues=(0,), size=16):
    system = Subsystem()
    for queue in queues:
        assert system.write_register(0x1004 + 16 * queue, 16 * queue)
        assert system.write_register(0x1008 + 16 * queue, size)
        assert system.write_register(0x1000 + 16 * queue, 1)
    for link in system.links:
        link.aligned = True
    return system


def send(system, link, blocks, time=0):
    for header, payload in blocks:
        system.links[link].framer.block(Block(header, payload, payload), time)


def send_frame(system, sequence, payload, source=0, link=0, time=0, **faults):
    send(system, link, frame_blocks(source, sequence, payload, **faults), time)


def payload_of(length, seed):
    generator = random.Random(seed)
    return bytes(generator.getrandbits(8) for _ in range(length))


def drain_all(system):
    rows = []
    while True:
        row = system.drain.next()
        if row is None:
            return rows
        rows.append(row)


def entry(system, sequence, link=0):
    return system.links[link].table.read(sequence % 256)


# Checks

def reference_crc8(data):
    # Compute the same CRC unreflected, on bit-reversed bytes, as a cross-check
    reverse = lambda value: int("{:08b}".format(value)[::-1], 2)  # noqa: E731
    check = 0
    for byte in data:
        check ^= reverse(byte)
        for _ in range(8):
            check = ((check << 1) ^ (0x07 if check & 0x80 else 0)) & 0xFF
    return reverse(check)


def test_crc8_header_check():
    print("checking CRC-8 against an unreflected form")
    generator = random.Random(8)
    for _ in range(200):
        data = bytes(generator.getrandbits(8) for _ in range(5))
        assert crc8(data) == reference_crc8(data)
    assert crc8(b"") == 0

    assert parse_start(start_payload(3, 0x1234, 100)) == (3, 0x1234, 100)
    assert parse_start(start_payload(3, 0x1234, 100, check=0)) is None
    assert parse_start(start_payload(3, 0x1234, 16)) is None
    assert parse_start(start_payload(3, 0x1234, 17)) == (3, 0x1234, 17)
    assert parse_start(start_payload(3, 0x1234, 2048)) == (3, 0x1234, 2048)
    assert parse_start(start_payload(3, 0x1234, 2049)) is None
    assert parse_start(start_payload(0x13, 0x1234, 100)) is None
    assert parse_start(start_payload(3, 0x1234, 100) | 1 << 56) is None


def test_crc32_trailer():
    assert crc32(b"123456789") == 0xCBF43926
    payload = payload_of(21, 1)
    blocks = frame_blocks(5, 7, payload)
    assert len(blocks) == 1 + (21 + 4 + 7) // 8
    body = b"".join(data.to_bytes(8, "little") for _, data in blocks[1:])
    assert body[:21] == payload
    assert int.from_bytes(body[21:25], "little") == crc32(payload)
    assert body[25:] == bytes(len(body) - 25)


# Scrambler

def test_scrambler_round_trip():
    print("scrambling 50 blocks and descrambling them")
    generator = random.Random(58)
    previous = 0
    stream = []
    for _ in range(50):
        data = generator.getrandbits(64)
        scrambled = scramble(data, previous)
        assert descramble(scrambled, previous) == data
        previous = scrambled
        stream += [scrambled >> j & 1 for j in range(64)]

    # Check the definition bit by bit over the whole stream
    for j in range(58, len(stream)):
        descrambled = stream[j] ^ stream[j - 39] ^ stream[j - 58]
        block, bit = divmod(j, 64)
        scrambled_block = sum(stream[64 * block + k] << k for k in range(64))
        previous_block = sum(stream[64 * (block - 1) + k] << k for k in range(64)) if block else 0
        assert descramble(scrambled_block, previous_block) >> bit & 1 == descrambled


# Lock

def lane_chunks(slip, blocks, seed=3):
    encoder = LinkEncoder(marker_period=1 << 30, slips=[slip] * 8, seed=seed)
    encoder.beat_count = 1
    encoder.send(blocks)
    return [beat & ((1 << CHUNK_BITS) - 1) for beat in encoder.beats()]


@pytest.mark.parametrize("slip", [0, 1, 33, 65])
def test_lock_with_slip(slip):
    print("locking a lane delayed by %d bits" % slip)
    lane = Lane(0)
    chunks = lane_chunks(slip, [(HEADER_CONTROL, 0x1E)] * 8 * 400)
    locked_at = None
    for beat, chunk in enumerate(chunks):
        lane.receive(chunk)
        if lane.locked and locked_at is None:
            locked_at = beat
    assert lane.locked
    assert lane.offset == lock_offset(slip)
    assert locked_at >= 63


def test_lock_lost_on_sixteen_bad_headers():
    lane = Lane(0)
    good = (HEADER_DATA | 5 << 2)
    for _ in range(64):
        lane.receive(good)
    assert lane.locked

    # Fifteen bad headers in one window keep lock
    for beat in range(64):
        lane.receive(0 if beat < 15 else good)
    assert lane.locked

    # Sixteen lose it and slip the lane
    lost = [lane.receive(0 if beat < 16 else good)[1] for beat in range(16)]
    assert lost == [False] * 15 + [True]
    assert not lane.locked
    assert lane.offset == 1


# Deskew

def run_link(system, encoder, beats, link=0, start=0):
    time = start
    for beat in beats:
        system.receive_beat(link, beat, time)
        time += 2
    return time


def test_deskew_over_32_beats():
    print("aligning eight lanes with up to 32 beats of skew")
    system = make_system(size=64)
    for link in system.links:
        link.aligned = False
    encoder = LinkEncoder(slips=[5, 60, 0, 17, 1, 65, 30, 2], skews=[32, 0, 31, 7, 0, 16, 3, 32], seed=9)
    beats = encoder.beats(idle_beats=400)
    payloads = [payload_of(17 + 37 * n, n) for n in range(12)]
    for sequence, payload in enumerate(payloads):
        encoder.send_frame(0, sequence, payload)
    beats += encoder.beats(idle_beats=80)
    time = run_link(system, encoder, beats)

    link = system.links[0]
    assert link.aligned
    assert link.counters.frames_accepted == len(payloads)
    assert link.counters.align_errors == 0
    system.write_register(0x0104, 1 << 31, time=time)
    system.advance(time + 100)
    stream = b"".join(row.data[:row.count] for row in drain_all(system))
    assert stream == b"".join(payloads)


def test_deskew_counts_a_marker_out_of_line():
    system = make_system()
    for link in system.links:
        link.aligned = False
    encoder = LinkEncoder(seed=4)
    beats = encoder.beats(idle_beats=300)
    run_link(system, encoder, beats)
    link = system.links[0]
    assert link.aligned

    # Delay lane 3 by one beat from here on
    bits = 1 << CHUNK_BITS
    shifted = []
    previous = 0
    for beat in encoder.beats(idle_beats=140):
        chunk = beat >> (3 * CHUNK_BITS) & (bits - 1)
        beat = beat & ~((bits - 1) << (3 * CHUNK_BITS)) | previous << (3 * CHUNK_BITS)
        previous = chunk
        shifted.append(beat)
    run_link(system, encoder, shifted, start=1000)
    assert link.counters.align_errors == 1
    assert link.aligned


# Tracker outcomes

def test_unsynchronized_adopts_a_good_frame():
    system = make_system()
    tracker = system.links[0].tracker
    send_frame(system, 0x4000, payload_of(40, 1))
    assert tracker.synchronized and tracker.expected == 0x4001
    assert system.links[0].counters.frames_accepted == 1
    assert entry(system, 0x4000) >> 60 == 0b1000


def test_unsynchronized_discards_a_bad_frame():
    system = make_system()
    tracker = system.links[0].tracker
    send_frame(system, 9, payload_of(40, 1), bad_crc=True)
    send(system, 0, frame_blocks(0, 10, payload_of(40, 2))[:3] + [(HEADER_CONTROL, 0x1E)])
    assert not tracker.synchronized
    assert tracker.requests == []
    assert system.links[0].counters.crc_errors == 1
    assert system.links[0].counters.framing_errors == 1
    assert entry(system, 9) >> 60 == 0b1001
    assert entry(system, 10) >> 60 == 0b1010


def synchronized(expected=100):
    system = make_system()
    send_frame(system, expected - 1, payload_of(20, expected))
    return system, system.links[0].tracker


def test_expected_frame_is_accepted_and_captured():
    system, tracker = synchronized()
    payload = payload_of(30, 5)
    send_frame(system, 100, payload)
    assert tracker.expected == 101
    assert entry(system, 100) >> 60 == 0b1000
    assert system.links[0].capture.sources[0].row[-30:] == payload


def test_crc_error_requests_expected():
    system, tracker = synchronized()
    send_frame(system, 100, payload_of(30, 5), bad_crc=True)
    assert [request.sequence for request in tracker.requests] == [100]
    assert entry(system, 100) >> 60 == 0b1001


def test_header_error_requests_expected():
    system, tracker = synchronized()
    send_frame(system, 100, payload_of(30, 5), bad_header=True)
    assert [request.sequence for request in tracker.requests] == [100]
    assert system.links[0].counters.header_errors == 1
    assert entry(system, 100) == 0


def test_framing_error_requests_expected():
    system, tracker = synchronized()
    blocks = frame_blocks(0, 100, payload_of(30, 5))
    send(system, 0, blocks[:2] + frame_blocks(0, 101, payload_of(30, 6)))
    assert [request.sequence for request in tracker.requests] == [100]
    assert entry(system, 100) >> 60 == 0b1010
    assert entry(system, 101) >> 60 == 0b1011


def test_out_of_sequence_requests_expected_once():
    system, tracker = synchronized()
    for sequence in (102, 103, 104):
        send_frame(system, sequence, payload_of(30, sequence))
    assert [request.sequence for request in tracker.requests] == [100]
    assert system.links[0].counters.sequence_errors == 3
    assert entry(system, 103) >> 60 == 0b1011
    assert tracker.take(100, 50) is None

    # The replayed frame clears the request
    send_frame(system, 100, payload_of(30, 100), time=60)
    assert not tracker.outstanding
    assert tracker.expected == 101


def test_duplicate_is_dropped_without_request():
    system, tracker = synchronized()
    send_frame(system, 99, payload_of(30, 5))
    send_frame(system, 100 - 256, payload_of(30, 5))
    assert tracker.requests == []
    assert system.links[0].counters.duplicates == 2
    assert entry(system, 99) >> 60 == 0b1100
    assert system.links[0].capture.sources[0].write == 20


def test_duplicate_does_not_clear_an_outstanding_request():
    system, tracker = synchronized()
    send_frame(system, 101, payload_of(30, 5))
    assert tracker.take(100, 10) is None
    send_frame(system, 99, payload_of(30, 5), time=20)
    assert tracker.outstanding


def test_target_restart_records_a_gap_and_adopts():
    system, tracker = synchronized()
    send_frame(system, 100 + 40000, payload_of(30, 5))
    assert system.links[0].counters.sequence_gaps == 1
    assert tracker.synchronized and tracker.expected == 100 + 40001
    assert system.irq_status & 1


def test_request_repeats_after_timeout_then_records_a_gap():
    system, tracker = synchronized()
    system.write_register(0x0108, 100)
    system.write_register(0x010C, 3)
    send_frame(system, 101, payload_of(30, 5), time=10)
    assert tracker.take(100, 12) is None
    system.advance(111)
    assert tracker.presented is None
    system.advance(112)
    assert tracker.presented is not None and tracker.presented.repeat
    assert tracker.take(100, 120) is None
    system.advance(300)
    assert tracker.take(100, 300) is None
    system.advance(399)
    assert tracker.synchronized
    system.advance(400)
    assert not tracker.synchronized
    assert [request.sequence for request in tracker.requests] == [100, 100, 100]
    assert system.links[0].counters.sequence_gaps == 1


def test_repeat_racing_the_frame_is_optional():
    system, tracker = synchronized()
    system.write_register(0x0108, 100)
    send_frame(system, 101, payload_of(30, 5), time=10)
    assert tracker.take(100, 12) is None
    system.advance(112)
    send_frame(system, 100, payload_of(30, 6), time=120)
    assert tracker.requests[-1].optional
    send_frame(system, 103, payload_of(30, 7), time=130)

    # The design took no repeat, so its next request is for 101
    assert tracker.take(101, 140) is None
    assert tracker.take(101, 150) is not None


def test_resynchronize_withdraws_the_request():
    system, tracker = synchronized()
    send_frame(system, 101, payload_of(30, 5))
    system.write_register(0x2004, 1)
    assert not tracker.synchronized
    assert tracker.take(100, 5) is None
    assert not tracker.outstanding
    send_frame(system, 500, payload_of(30, 5), time=10)
    assert tracker.synchronized and tracker.expected == 501


def test_resynchronize_keeps_e_for_a_replay_in_flight():
    print("replay across a resynchronize: duplicates dropped, the next frame adopted")
    system, tracker = synchronized()
    for sequence in (100, 101):
        send_frame(system, sequence, payload_of(30, sequence))
    system.write_register(0x2004, 1)
    assert not tracker.synchronized and tracker.expected == 102
    for sequence in (100, 101):
        send_frame(system, sequence, payload_of(30, sequence), time=10)
    assert system.links[0].counters.duplicates == 2
    assert entry(system, 101) >> 60 == 0b1100
    send_frame(system, 102, payload_of(30, 102), time=20)
    assert tracker.synchronized and tracker.expected == 103
    assert system.links[0].counters.sequence_gaps == 0
    assert system.links[0].capture.sources[0].write == 20 + 4 * 30 - 60 + 30


def test_band_decides_before_the_checks():
    print("failed frames behind, ahead of and far from E")
    system, tracker = synchronized(20)
    send_frame(system, 18, payload_of(30, 1), bad_crc=True)
    blocks = frame_blocks(0, 19, payload_of(30, 2))
    send(system, 0, blocks[:2] + [(HEADER_CONTROL, 0x1E)])
    assert tracker.requests == []
    send_frame(system, 22, payload_of(30, 3), bad_crc=True)
    assert [request.sequence for request in tracker.requests] == [20]
    send_frame(system, 20 - 300, payload_of(30, 4), bad_crc=True)
    assert not tracker.synchronized and tracker.presented.withdrawn
    send_frame(system, 500, payload_of(30, 5))
    assert tracker.synchronized and tracker.expected == 501
    counters = system.links[0].counters
    assert (counters.duplicates, counters.sequence_errors, counters.sequence_gaps) == (2, 1, 1)
    assert [entry(system, sequence) >> 60 & 7 for sequence in (18, 19, 22, 20 - 300, 500)] == [4, 4, 3, 1, 0]


def test_replay_past_the_duplicate_window_is_a_restart():
    print("a frame 257 behind E records a gap and is adopted")
    system, tracker = synchronized(1000)
    send_frame(system, 744, payload_of(30, 1))
    assert system.links[0].counters.duplicates == 1
    send_frame(system, 743, payload_of(30, 2))
    send_frame(system, 744, payload_of(30, 3))
    assert system.links[0].counters.sequence_gaps == 1
    assert tracker.synchronized and tracker.expected == 745
    assert entry(system, 744) >> 60 == 0b1000


def test_resynchronize_during_a_frame_takes_its_credit():
    print("a frame in flight at a resynchronize is recorded out of sequence")
    system, tracker = synchronized()
    send_frame(system, 100, payload_of(30, 1), bad_crc=True)
    blocks = frame_blocks(0, 103, payload_of(40, 2))
    send(system, 0, blocks[:2], time=10)
    system.write_register(0x2004, 1)
    send(system, 0, blocks[2:], time=20)
    assert not tracker.synchronized
    assert entry(system, 103) >> 60 == 0b1011
    send_frame(system, 104, payload_of(30, 3), time=30)
    assert tracker.synchronized and tracker.expected == 105


def test_request_follows_the_withdrawn_one():
    print("a new request waits for the PHY to take the withdrawn one")
    system, tracker = synchronized(60)
    send_frame(system, 61, payload_of(30, 1))
    send_frame(system, 60, payload_of(30, 2))
    send_frame(system, 61, payload_of(30, 3))
    send_frame(system, 62, payload_of(30, 4), bad_crc=True)
    assert tracker.presented.sequence == 60 and tracker.presented.withdrawn
    assert tracker.take(60, 100) is None
    assert tracker.presented.sequence == 62
    assert tracker.take(62, 101) is None
    assert [request.sequence for request in tracker.requests] == [60, 62]


def test_table_contents():
    system, tracker = synchronized()
    payload = payload_of(30, 5)
    send_frame(system, 100, payload, source=0)
    value = entry(system, 100)
    assert value >> 63 == 1
    assert value >> 60 & 7 == 0
    assert value >> 48 & 0xF == 0
    assert value >> 32 & 0xFFFF == 100
    assert value >> 20 & 0xFFF == 30
    assert value & 0x1FFFF == 0 * 128 + 20
    system.write_register(0x2080, 100)
    assert system.read_register(0x2084) == (value & 0xFFFFFFFF, True)
    assert system.read_register(0x2088) == (value >> 32, True)


# Capture

def test_capture_packs_frames_across_rows():
    system = make_system(queues=(0, 1))
    payloads = [payload_of(100, n) for n in range(3)]
    for sequence, payload in enumerate(payloads):
        send_frame(system, sequence, payload)
    send_frame(system, 3, payload_of(50, 9), source=1)
    rows = drain_all(system)
    assert [(row.queue, row.count) for row in rows] == [(0, 128), (0, 128)]
    assert b"".join(row.data for row in rows) == b"".join(payloads)[:256]


def test_roll_back_keeps_the_committed_bytes():
    system = make_system()
    send_frame(system, 0, payload_of(40, 1))
    send_frame(system, 1, payload_of(100, 2), bad_crc=True)
    send_frame(system, 1, payload_of(100, 3))
    system.write_register(0x0104, 1 << 31)
    system.advance(100)
    rows = drain_all(system)
    stream = b"".join(row.data[:row.count] for row in rows)
    assert stream == payload_of(40, 1) + payload_of(100, 3)
    assert [row.count for row in rows] == [128, 12]


def test_close_carries_the_byte_count_and_zero_fill():
    system = make_system()
    system.write_register(0x0100, 50)
    send_frame(system, 0, payload_of(40, 1), time=0)
    system.advance(49)
    assert drain_all(system) == []
    system.advance(200)
    rows = drain_all(system)
    assert [row.count for row in rows] == [40]
    assert rows[0].data == payload_of(40, 1) + bytes(88)

    # The source continues at the start of the next row
    send_frame(system, 1, payload_of(20, 2), time=300)
    assert system.links[0].capture.sources[0].write == 128 + 20


def test_flush_waits_for_the_frame_in_progress():
    system = make_system()
    system.write_register(0x0100, 0)
    send_frame(system, 0, payload_of(40, 1), time=0)
    blocks = frame_blocks(0, 1, payload_of(30, 2))
    send(system, 0, blocks[:2], time=10)
    system.write_register(0x0104, 1 << 31, time=12)
    system.advance(100)
    assert drain_all(system) == []
    send(system, 0, blocks[2:], time=120)
    system.advance(200)
    assert [row.count for row in drain_all(system)] == [70]


class RowOracle:
    def __init__(self, counts):
        self.counts = counts

    def row_bytes(self, queue, index):
        return self.counts[index] if index < len(self.counts) else None

    def drains_between(self, queue, start, stop):
        return 0

    def stream_holds(self, queue, offset, payload):
        return None


@pytest.mark.parametrize("design_rows, expected", [([40], [40, 30]), ([70], [70]), ([128], [128])])
def test_timer_race_follows_the_design_row(design_rows, expected):
    print("idle timer racing a frame, design row of %d bytes" % design_rows[0])
    system = make_system()
    system.set_oracle(RowOracle(design_rows))
    system.write_register(0x0100, 100)
    send_frame(system, 0, payload_of(40, 1), time=0)
    blocks = frame_blocks(0, 1, payload_of(30, 2))
    send(system, 0, blocks[:1], time=95)
    send(system, 0, blocks[1:], time=105)
    if expected == [128]:
        send_frame(system, 2, payload_of(58, 3), time=110)
    system.advance(1000)
    assert [row.count for row in drain_all(system)] == expected


def test_overflow_counts_room_in_words():
    system = make_system(size=1)
    send_frame(system, 0, payload_of(33, 1))
    assert system.links[0].counters.overflow_drops == 0

    # The partly filled word is in use, so 96 more bytes need a fifth word
    send_frame(system, 1, payload_of(96, 2))
    assert system.links[0].counters.overflow_drops == 1
    assert entry(system, 1) >> 60 == 0b1101
    send_frame(system, 2, payload_of(95, 3))
    assert system.links[0].counters.overflow_drops == 1
    assert len(drain_all(system)) == 1


def test_overflow_counts_unused_words_of_a_closed_row():
    system = make_system(size=2)
    send_frame(system, 0, payload_of(20, 1))
    system.write_register(0x0104, 1 << 31)
    system.advance(100)
    send_frame(system, 1, payload_of(129, 2), time=200)
    assert system.links[0].counters.overflow_drops == 1
    send_frame(system, 2, payload_of(128, 3), time=300)
    assert system.links[0].counters.overflow_drops == 1


def test_disabled_queue_drops_and_discards():
    system = make_system()
    send_frame(system, 0, payload_of(40, 1))
    assert system.write_register(0x1004, 5) is False
    assert system.write_register(0x1000, 0)
    assert system.read_register(0x100C)[0] >> 31 == 1
    send_frame(system, 1, payload_of(40, 2))
    assert system.links[0].counters.overflow_drops == 1
    assert system.write_register(0x1004, 1020)
    assert system.write_register(0x1000, 1) is False


def test_bank_mapping():
    assert [Buffer.bank_of(queue, word) for queue in (0, 1, 3) for word in range(5)] == [
        0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 3, 0, 1, 2, 3]
    system = make_system(queues=(0, 5))
    payload = bytes(range(128))
    send_frame(system, 0, payload, source=5)
    row_number = system.queues.queue[5].ready[0].number
    for word in range(4):
        bank = (word + 5) % 4
        assert system.buffer.banks[bank][row_number] == payload[32 * word:32 * word + 32]
    assert drain_all(system)[0].data == payload


# Cross-check

def design_trace(corrupt=False, replay_gap=30, retry_timeout=None):
    """Run the model as a stand-in design and print the trace the testbench would print."""
    system = Subsystem()
    lines = []
    if retry_timeout is not None:
        system.write_register(0x0108, retry_timeout, time=0)
        lines.append("TRACE apb 0 W 0108 %08x OK" % retry_timeout)
    for queue in (0, 17):
        for offset, value in ((0x4, 64 * queue // 17), (0x8, 16), (0x0, 1)):
            address = 0x1000 + 16 * queue + offset
            system.write_register(address, value, time=0)
            lines.append("TRACE apb 0 W %04x %08x OK" % (address, value))

    encoders = [LinkEncoder(seed=link + 1, skews=[link] * 8) for link in range(2)]
    streams = []
    for link, encoder in enumerate(encoders):
        beats = encoder.beats(idle_beats=300)
        for sequence in range(20):
            faults = {"bad_crc": True} if sequence == 7 and link == 1 else {}
            encoder.send_frame(link, sequence, payload_of(17 + 53 * sequence % 300, sequence), **faults)
        beats += encoder.beats(idle_beats=replay_gap)
        for sequence in range(7, 20):
            encoder.send_frame(link, sequence, payload_of(17 + 53 * sequence % 300, sequence))
        beats += encoder.beats(idle_beats=3000)
        streams.append(beats)

    cycle = 0
    for index in range(max(len(beats) for beats in streams)):
        cycle = 10 + 2 * index
        for link, beats in enumerate(streams):
            if index < len(beats):
                lines.append("TRACE beat %d %d %0132x" % (link, cycle, beats[index]))
                system.receive_beat(link, beats[index], cycle + 12)
        for link in system.links:
            request = link.tracker.presented
            if request is not None:
                taken = max(cycle + 14, request.time + 2)
                lines.append("TRACE retry %d %d %04x" % (link.index, taken, request.sequence))
                link.tracker.take(request.sequence, taken)
        system.advance(cycle + 21)
        while True:
            row = system.drain.next()
            if row is None:
                break
            data = bytearray(row.data)
            if corrupt and row.queue == 17 and row.count == 128:
                data[77] ^= 0x10
                corrupt = False
            lines.append("TRACE drain %d %d %d %0256x" % (cycle + 21, row.queue, row.count,
                                                          int.from_bytes(data, "little")))
    lines.append("TRACE end %d" % (cycle + 30))
    return "\n".join(lines) + "\n"


def run_crosscheck(text):
    return subprocess.run([sys.executable, CROSSCHECK], input=text, capture_output=True, text=True)


def test_crosscheck_passes_on_a_matching_trace():
    text = design_trace()
    assert "TRACE retry 1" in text
    result = run_crosscheck(text)
    print(result.stdout)
    assert result.returncode == 0
    assert "CROSSCHECK PASS" in result.stdout


def test_crosscheck_follows_repeated_requests():
    text = design_trace(replay_gap=400, retry_timeout=300)
    assert text.count("TRACE retry 1") == 3
    result = run_crosscheck(text)
    print(result.stdout)
    assert result.returncode == 0

    # A missing last repeat is a difference, an earlier one only looks late
    lines = text.splitlines(keepends=True)
    repeat = [line for line in lines if line.startswith("TRACE retry 1")][-1]
    result = run_crosscheck("".join(line for line in lines if line != repeat))
    print(result.stdout)
    assert result.returncode == 1
    assert "link 1: the model requests 0007" in result.stdout


def test_crosscheck_fails_on_a_corrupted_byte():
    result = run_crosscheck(design_trace(corrupt=True))
    print(result.stdout)
    assert result.returncode == 1
    assert "queue 17 row" in result.stdout and "byte 77" in result.stdout
    assert "CROSSCHECK FAIL" in result.stdout


def test_crosscheck_fails_on_an_unreadable_trace():
    result = run_crosscheck("TRACE beat 0 10 123\nTRACE end 20\n")
    assert result.returncode == 2
    result = run_crosscheck("TRACE beat 0 10 %0132x\n" % 0)
    assert result.returncode == 2


def test_row_bytes_constant():
    assert ROW_BYTES == 128
    assert marker_payload(3) & 0xFFFF == 0x034B
