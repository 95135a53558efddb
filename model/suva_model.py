# SUVA-TDF reference model

import zlib
from collections import deque

LINKS = 4
LANES = 8
SOURCES = 16
QUEUES = LINKS * SOURCES
ROWS = 1024
ROW_BYTES = 128
WORD_BYTES = 32
WORDS_PER_ROW = ROW_BYTES // WORD_BYTES
BANKS = 4
TABLE_ENTRIES = 256

CHUNK_BITS = 66
CHUNK_MASK = (1 << CHUNK_BITS) - 1
PAYLOAD_MASK = (1 << 64) - 1
HEADER_DATA = 2
HEADER_CONTROL = 1

LOCK_GOOD_HEADERS = 64
LOCK_WINDOW = 64
LOCK_BAD_HEADERS = 16
SKEW_BEATS = 32
DESKEW_DEPTH = 64

MARKER_PATTERN = 0xA5C3965A3CF0
TYPE_IDLE = 0x1E
TYPE_START = 0x78
MIN_LENGTH = 17
MAX_LENGTH = 2048

SEQUENCE_MASK = 0xFFFF
DUPLICATE_AHEAD = 65280
RESTART_AHEAD = 32768

STATUS_ACCEPTED = 0
STATUS_CRC = 1
STATUS_FRAMING = 2
STATUS_SEQUENCE = 3
STATUS_DUPLICATE = 4
STATUS_OVERFLOW = 5

IRQ_GAP = 0
IRQ_LOCK = 4
IRQ_OVERFLOW = 8

ID_VALUE = 0x53544446

# Cycles from a beat on the PHY port to the decision of a frame ending in it
DECISION_LATENCY = 12


# Checks and scrambling

def crc8(data):
    check = 0
    for byte in data:
        check ^= byte
        for _ in range(8):
            check = (check >> 1) ^ (0xE0 if check & 1 else 0)
    return check


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def descramble(payload, previous):
    stream = (payload << 64) | previous
    return (payload ^ (stream >> 25) ^ (stream >> 6)) & PAYLOAD_MASK


def scramble(data, previous):
    low_mask = (1 << 39) - 1

    # Compute bits 0 to 38 from the previous block alone
    low = (data ^ (previous >> 25) ^ (previous >> 6)) & low_mask

    # Compute bits 39 to 63 from those and the previous block
    stream = (low << 64) | previous
    high = (data ^ (stream >> 25) ^ (stream >> 6)) & PAYLOAD_MASK & ~low_mask
    return low | high


def marker_payload(lane):
    return (MARKER_PATTERN << 16) | (lane << 8) | 0x4B


def payload_bytes(payload):
    return payload.to_bytes(8, "little")


def sequence_ahead(sequence, expected):
    return (sequence - expected) & SEQUENCE_MASK


class Block:
    __slots__ = ("header", "raw", "payload", "marker")

    def __init__(self, header, raw, payload, marker=False):
        self.header = header
        self.raw = raw
        self.payload = payload
        self.marker = marker

    @property
    def is_data(self):
        return self.header == HEADER_DATA

    @property
    def is_control(self):
        return self.header == HEADER_CONTROL


class Counters:
    NAMES = ("frames_accepted", "crc_errors", "header_errors", "framing_errors", "sequence_errors",
             "duplicates", "overflow_drops", "retry_requests", "sequence_gaps", "lock_losses",
             "align_errors")

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)

    def count(self, name):
        setattr(self, name, (getattr(self, name) + 1) & 0xFFFFFFFF)


# Lane: slip, lock and descrambler state

class Lane:
    def __init__(self, index):
        self.index = index
        self.offset = 0
        self.locked = False
        self.good = 0
        self.window = 0
        self.bad = 0
        self.previous_chunk = 0
        self.previous_raw = 0

    def receive(self, chunk):
        """Take one chunk; return (block or None, lock lost)."""
        window = (chunk << CHUNK_BITS) | self.previous_chunk
        self.previous_chunk = chunk
        bits = (window >> (CHUNK_BITS - self.offset)) & CHUNK_MASK
        header = bits & 3
        raw = bits >> 2
        valid = header in (HEADER_DATA, HEADER_CONTROL)
        was_locked = self.locked
        lost = self.check_header(valid)

        # Markers keep the descrambler state, every other block advances it
        marker = header == HEADER_CONTROL and raw == marker_payload(self.index)
        if marker:
            payload = raw
        else:
            payload = descramble(raw, self.previous_raw)
            self.previous_raw = raw

        if not was_locked or lost:
            return None, lost
        return Block(header, raw, payload, marker), lost

    def check_header(self, valid):
        if not self.locked:
            if valid:
                self.good += 1
                if self.good == LOCK_GOOD_HEADERS:
                    self.locked = True
                    self.window = 0
                    self.bad = 0
            else:
                self.slip()
            return False

        self.window += 1
        if not valid:
            self.bad += 1
            if self.bad == LOCK_BAD_HEADERS:
                self.locked = False
                self.slip()
                return True
        if self.window == LOCK_WINDOW:
            self.window = 0
            self.bad = 0
        return False

    def slip(self):
        self.offset = (self.offset + 1) % CHUNK_BITS
        self.good = 0


# Deskew: per-lane FIFOs aligned on markers

class Deskew:
    def __init__(self):
        self.fifos = [deque() for _ in range(LANES)]
        self.aligned = False
        self.beat = 0

    def push(self, blocks, all_locked):
        """Take one beat of blocks (None for an unlocked lane).

        Return the aligned beats, each a list of eight blocks, with None in place of a marker
        that did not line up.
        """
        self.beat += 1
        if not all_locked:
            self.aligned = False
        for lane, block in enumerate(blocks):
            fifo = self.fifos[lane]
            if block is None:
                fifo.clear()
                continue
            fifo.append((self.beat, block))
            if len(fifo) > DESKEW_DEPTH:
                fifo.popleft()
        if not all_locked:
            return []

        beats = []
        while True:
            if not self.aligned:
                self.search()
                if not self.aligned:
                    break
            if not all(self.fifos):
                break
            heads = [fifo.popleft() for fifo in self.fifos]
            markers = sum(entry[1].marker for entry in heads)
            if markers == LANES:
                continue
            if markers:
                beats.append(None)
                self.aligned = False

                # Realign on this marker: its lanes wait for the others
                for lane, entry in enumerate(heads):
                    if entry[1].marker:
                        self.fifos[lane].appendleft(entry)
                continue
            beats.append([entry[1] for entry in heads])
        return beats

    def search(self):
        # Drop each lane's blocks up to its next marker
        for fifo in self.fifos:
            while fifo and not fifo[0][1].marker:
                fifo.popleft()

        # Drop markers too old to pair with a lane still waiting for its own
        if not all(self.fifos):
            for fifo in self.fifos:
                if fifo and self.beat - fifo[0][0] > SKEW_BEATS:
                    fifo.popleft()
                    while fifo and not fifo[0][1].marker:
                        fifo.popleft()
            return

        arrivals = [fifo[0][0] for fifo in self.fifos]
        if max(arrivals) - min(arrivals) > SKEW_BEATS:
            self.fifos[arrivals.index(min(arrivals))].popleft()
            return
        for fifo in self.fifos:
            fifo.popleft()
        self.aligned = True


# Frame delineation and checks

class Frame:
    __slots__ = ("source", "sequence", "length", "blocks", "data", "framing_error", "crc_ok", "take",
                 "room", "address", "start_time", "epoch")

    def __init__(self, source, sequence, length):
        self.source = source
        self.sequence = sequence
        self.length = length
        self.blocks = (length + 4 + 7) // 8
        self.data = bytearray()
        self.framing_error = False
        self.crc_ok = False
        self.take = False
        self.room = False
        self.address = 0
        self.start_time = 0
        self.epoch = 0

    @property
    def payload(self):
        return bytes(self.data[:self.length])


def parse_start(payload):
    """Return (source, sequence, length) of a start block that passes its check, else None."""
    data = payload_bytes(payload)
    source = data[1] & 0xF
    sequence = data[2] | (data[3] << 8)
    length = data[4] | (data[5] << 8)
    if crc8(data[1:6]) != data[6] or data[1] >> 4 or data[7]:
        return None
    if not MIN_LENGTH <= length <= MAX_LENGTH:
        return None
    return source, sequence, length


class Framer:
    def __init__(self, link):
        self.link = link
        self.frame = None

    def block(self, block, time):
        frame = self.frame
        if frame is not None:
            if block.is_data:
                frame.data += payload_bytes(block.payload)
                if len(frame.data) == frame.blocks * 8:
                    trailer = int.from_bytes(frame.data[frame.length:frame.length + 4], "little")
                    frame.crc_ok = trailer == crc32(frame.payload)
                    self.frame = None
                    self.link.frame_end(frame, time)
                return
            frame.framing_error = True
            self.frame = None
            self.link.frame_end(frame, time)

        if block.is_data:
            self.link.stray_block(time)
        elif block.is_control:
            kind = block.payload & 0xFF
            if kind == TYPE_START:
                fields = parse_start(block.payload)
                if fields is None:
                    self.link.header_error(time)
                else:
                    self.frame = Frame(*fields)
                    self.link.frame_start(self.frame, time)
            elif kind != TYPE_IDLE:
                self.link.stray_block(time)

    def lose_alignment(self, time):
        if self.frame is not None:
            frame = self.frame
            frame.framing_error = True
            self.frame = None
            self.link.frame_end(frame, time)


# Retry table

class RetryTable:
    def __init__(self):
        self.entries = [0] * TABLE_ENTRIES

    def record(self, frame, status):
        address = frame.address if status == STATUS_ACCEPTED else 0
        entry = (1 << 63) | (status << 60) | (frame.source << 48) | (frame.sequence << 32)
        entry |= (frame.length & 0xFFF) << 20
        entry |= address & 0x1FFFF
        self.entries[frame.sequence % TABLE_ENTRIES] = entry

    def read(self, index):
        return self.entries[index % TABLE_ENTRIES]


# Go-back-N tracker

class Request:
    __slots__ = ("sequence", "time", "repeat", "optional", "withdrawn", "taken")

    def __init__(self, sequence, time, repeat):
        self.sequence = sequence
        self.time = time
        self.repeat = repeat
        self.optional = False
        self.withdrawn = False
        self.taken = False


class Tracker:
    """Decides each frame from registers and keeps the request and its timer.

    A request is presented, then taken (by the PHY, or by the trace in a replay), then timed.
    Repeats that a timer race makes uncertain are kept as optional requests.
    """

    def __init__(self, link, settings):
        self.link = link
        self.settings = settings
        self.synchronized = False
        self.known = False
        self.expected = 0
        self.epoch = 0
        self.presented = None
        self.waiting = None
        self.need_request = False
        self.attempts = 0
        self.phantom = None
        self.requests = []
        self.slack = 16

    @property
    def outstanding(self):
        return self.presented is not None or self.waiting is not None

    # Frame classification at the start block

    def classify(self, frame):
        if not self.synchronized:
            return True
        ahead = sequence_ahead(frame.sequence, self.expected)
        if ahead == 0:
            return True
        if ahead >= DUPLICATE_AHEAD:
            return False
        if ahead >= RESTART_AHEAD:
            return True
        return False

    # Decisions

    def decide(self, frame, time):
        """Return the frame's table status, and whether it is accepted.

        The sequence band is judged first, and the CRC and framing checks decide only for E. A frame
        whose start came before a gap from the retry limit or a resynchronize is not adopted.
        """
        counters = self.link.counters
        failed = frame.framing_error or not frame.crc_ok
        failure = STATUS_FRAMING if frame.framing_error else STATUS_CRC
        if failed:
            counters.count("framing_errors" if frame.framing_error else "crc_errors")

        ahead = sequence_ahead(frame.sequence, self.expected)
        if self.known and ahead >= DUPLICATE_AHEAD:
            counters.count("duplicates")
            return STATUS_DUPLICATE, False
        if self.synchronized and ahead >= RESTART_AHEAD:
            self.record_gap(time, external=False)

        if not self.synchronized:
            if failed:
                return failure, False
            if frame.epoch != self.epoch or not frame.take:
                counters.count("sequence_errors")
                return STATUS_SEQUENCE, False
            self.expected = frame.sequence
            self.synchronized = True
            self.known = True
            self.accept(time)
            return STATUS_ACCEPTED, True

        if ahead == 0:
            if failed:
                self.request(time)
                return failure, False
            self.accept(time)
            return STATUS_ACCEPTED, True
        counters.count("sequence_errors")
        self.request(time)
        return STATUS_SEQUENCE, False

    def fail(self, time):
        if self.synchronized:
            self.request(time)

    def accept(self, time):
        attempts = self.attempts
        self.expected = (self.expected + 1) & SEQUENCE_MASK
        self.attempts = 0
        self.need_request = False

        # Mark a repeat optional when its timer and the frame's arrival race
        if self.presented is not None:
            request = self.presented
            if request.repeat and time - request.time <= self.slack:
                request.optional = True
            request.withdrawn = True
        if self.waiting is not None:
            expiry = self.waiting.time + self.settings.retry_timeout
            if expiry - time <= self.slack and attempts < self.settings.retry_limit:
                phantom = Request(self.waiting.sequence, expiry, True)
                phantom.optional = True
                phantom.withdrawn = True
                self.requests.append(phantom)
                self.phantom = phantom
            self.waiting = None

    def request(self, time):
        if self.presented is not None and self.presented.withdrawn:
            self.need_request = True
            return
        if self.outstanding:
            return
        self.present(time, repeat=False)

    def present(self, time, repeat):
        request = Request(self.expected, time, repeat)
        self.presented = request
        self.requests.append(request)

    def record_gap(self, time, external=True):
        self.link.counters.count("sequence_gaps")
        self.link.raise_interrupt(IRQ_GAP)
        self.unsynchronize(external)

    def unsynchronize(self, external=True):
        """Leave E as it is, so a replay still in flight is dropped as duplicates."""
        if external:
            self.epoch += 1
        self.synchronized = False
        self.need_request = False
        self.attempts = 0
        if self.presented is not None:
            self.presented.withdrawn = True
        self.waiting = None

    # Requests taken and timed

    def take(self, sequence, time):
        """Apply a request taken by the PHY; return an error message or None."""
        request = self.presented

        # Skip an optional repeat that the design never made
        if request is not None and request.optional and request.sequence != sequence:
            self.presented = None
            if self.need_request and self.synchronized:
                self.need_request = False
                self.present(request.time, repeat=False)
            request = self.presented
        if request is not None and request.sequence == sequence:
            self.presented = None
            self.phantom = None
            request.optional = False
            request.taken = True
            self.link.counters.count("retry_requests")
            if request.withdrawn:
                if self.need_request and self.synchronized:
                    self.need_request = False
                    self.present(time, repeat=False)
                return None
            request.time = time
            self.waiting = request
            self.attempts += 1
            return None
        if self.phantom is not None and self.phantom.sequence == sequence:
            self.phantom.optional = False
            self.phantom.taken = True
            self.phantom = None
            self.link.counters.count("retry_requests")
            return None
        if request is None:
            return "the model has no request presented"
        return "the model presents a request for %04x" % request.sequence

    def next_expiry(self):
        if self.waiting is None:
            return None
        return self.waiting.time + self.settings.retry_timeout

    def expire(self, time):
        self.phantom = None
        self.waiting = None
        if self.attempts >= self.settings.retry_limit:
            self.record_gap(time)
            return
        self.present(time, repeat=True)


# Capture: per-source byte streams into queue rows

class SourceState:
    __slots__ = ("write", "row", "last_accept", "flush_due", "frame")

    def __init__(self):
        self.write = 0
        self.row = bytearray()
        self.last_accept = None
        self.flush_due = None
        self.frame = None


class Capture:
    """Appends accepted payload to each source's queue, with closes and room counted in words.

    Payload is appended when its frame is decided, so a close can still be placed before or after
    the frame's bytes at that point. Where the design's timing decides between the two, the oracle
    (the design's own drained rows, in a replay) chooses.
    """

    def __init__(self, link, queues):
        self.link = link
        self.queues = queues
        self.sources = [SourceState() for _ in range(SOURCES)]
        self.slack = 16
        self.oracle = None

    def queue_number(self, source):
        return self.link.index * SOURCES + source

    def queue(self, source):
        return self.queues.queue[self.queue_number(source)]

    # Room and frame start

    def in_use_words(self, source, extra_bytes, drained_rows):
        end = self.sources[source].write + extra_bytes
        return -(-end // WORD_BYTES) - drained_rows * WORDS_PER_ROW

    def has_room(self, source, length, drained_rows=None):
        queue = self.queue(source)
        if not queue.enabled:
            return False
        if drained_rows is None:
            drained_rows = queue.drained_rows
        return self.in_use_words(source, length, drained_rows) <= queue.size * WORDS_PER_ROW

    def frame_start(self, frame, time):
        state = self.sources[frame.source]
        queue = self.queue(frame.source)
        frame.start_time = time
        state.frame = frame
        if not frame.take:
            return False

        # Leave the room open when a drain near this cycle could change it
        frame.room = self.has_room(frame.source, frame.length)
        if queue.enabled and self.oracle is not None:
            number = self.queue_number(frame.source)
            options = {frame.room}
            for delta in (-self.slack, self.slack):
                change = self.oracle.drains_between(number, time, time + delta)
                options.add(self.has_room(frame.source, frame.length, queue.drained_rows + change))
            if len(options) > 1:
                frame.room = None
        if frame.room is not False:
            frame.address = queue.address_of(state.write)
        return frame.room is not False

    def frame_end(self, frame, accepted, time):
        """Commit or roll back the frame; return whether it kept its queue space."""
        state = self.sources[frame.source]
        queue = self.queue(frame.source)
        if state.frame is frame:
            state.frame = None
        if frame.room is None:
            frame.room = self.resolve_room(frame) if accepted else False
        kept = frame.take and frame.room

        data = frame.payload if kept and accepted and queue.enabled else b""
        choice = self.close_choice(frame.source, frame, len(data), time)
        if choice == "before":
            self.close(frame.source)
        if data:
            self.append(frame.source, data)
            state.last_accept = time
        if choice == "after":
            self.close(frame.source)
        return bool(kept)

    def resolve_room(self, frame):
        number = self.queue_number(frame.source)
        verdict = self.oracle.stream_holds(number, self.queue(frame.source).stream_bytes, frame.payload)
        if verdict is None:
            return self.has_room(frame.source, frame.length)
        return verdict

    # Byte stream into rows

    def append(self, source, data):
        state = self.sources[source]
        queue = self.queue(source)
        position = 0
        while position < len(data):
            piece = data[position:position + ROW_BYTES - len(state.row)]
            state.row += piece
            state.write += len(piece)
            queue.stream_bytes += len(piece)
            position += len(piece)
            if len(state.row) == ROW_BYTES:
                self.queues.commit_row(self.queue_number(source), state.write - ROW_BYTES, state.row)
                state.row = bytearray()

    def close(self, source):
        state = self.sources[source]
        state.flush_due = None
        if not self.queue(source).enabled or not state.row:
            return False
        start = state.write - len(state.row)
        self.queues.commit_row(self.queue_number(source), start, state.row)
        state.write = start + ROW_BYTES
        state.row = bytearray()
        return True

    # Flushes and the idle timer

    def request_flush(self, source, time):
        state = self.sources[source]
        if self.queue(source).enabled:
            state.flush_due = time

    def close_due(self, source):
        """Return (time, kind) of the next close of the source, or None."""
        state = self.sources[source]
        if state.flush_due is not None:
            return state.flush_due, "flush"
        flush_time = self.link.settings.flush_time
        if flush_time and state.row and state.last_accept is not None:
            return state.last_accept + flush_time, "timer"
        return None

    def close_choice(self, source, frame, added, time):
        """Place a close that falls in the frame's life before, after or nowhere near its bytes."""
        due = self.close_due(source)
        if due is None:
            return None
        when, kind = due
        start = frame.start_time
        if kind == "timer" and when > time + self.slack:
            return None
        if not added:
            return "before" if when <= time + self.slack else None

        # Collect the outcomes the design's timing allows
        candidates = []
        if when <= start + self.slack:
            candidates.append("before")
        if when >= start - self.slack and (kind == "flush" or when <= time + self.slack):
            candidates.append("after")
        if kind == "timer" and when >= time - self.slack:
            candidates.append(None)
        if kind == "flush":
            nominal = "before" if when < start else "after"
        else:
            nominal = "before" if when < start else "after" if when <= time else None
        if len(candidates) <= 1:
            return candidates[0] if candidates else nominal

        # Let the design's drained row of the same place choose
        state = self.sources[source]
        number = self.queue_number(source)
        emitted = self.queues.queue[number].rows_emitted
        open_bytes = len(state.row)
        total = open_bytes + added
        if "before" in candidates and self.row_bytes(number, emitted) == open_bytes:
            return "before"
        if "after" in candidates and total % ROW_BYTES:
            if self.row_bytes(number, emitted + total // ROW_BYTES) == total % ROW_BYTES:
                return "after"
        if None in candidates and self.row_bytes(number, emitted) is not None:
            return None
        return nominal

    def row_bytes(self, number, index):
        if self.oracle is None:
            return None
        return self.oracle.row_bytes(number, index)

    def tick(self, time):
        for source, state in enumerate(self.sources):
            due = self.close_due(source)
            if state.frame is None and due is not None and due[0] + self.slack <= time:
                self.close(source)

    def next_event(self):
        times = []
        for source, state in enumerate(self.sources):
            due = self.close_due(source)
            if state.frame is None and due is not None:
                times.append(due[0] + self.slack)
        return min(times) if times else None

    def restart(self, source):
        state = self.sources[source]
        state.write = 0
        state.row = bytearray()
        state.last_accept = None
        state.flush_due = None


# Spine queues, banks and drain

class Row:
    __slots__ = ("queue", "number", "count", "data", "time")

    def __init__(self, queue, number, count, data, time):
        self.queue = queue
        self.number = number
        self.count = count
        self.data = data
        self.time = time


class Buffer:
    """Four banks of 1,024 words; word k of queue q is held in bank (k + q) mod 4."""

    def __init__(self):
        self.banks = [dict() for _ in range(BANKS)]

    @staticmethod
    def bank_of(queue, word):
        return (word + queue) % BANKS

    def write_row(self, queue, base, row, data):
        for word in range(WORDS_PER_ROW):
            index = (row - base) % ROWS * WORDS_PER_ROW + word
            self.banks[self.bank_of(queue, index)][row] = bytes(
                data[word * WORD_BYTES:(word + 1) * WORD_BYTES])

    def read_row(self, queue, base, row):
        words = []
        for word in range(WORDS_PER_ROW):
            index = (row - base) % ROWS * WORDS_PER_ROW + word
            words.append(self.banks[self.bank_of(queue, index)].get(row, bytes(WORD_BYTES)))
        return b"".join(words)


class Queue:
    def __init__(self, number):
        self.number = number
        self.enabled = False
        self.base = 0
        self.size = 0
        self.ready = deque()
        self.discarded = deque()
        self.drained_rows = 0
        self.rows_emitted = 0
        self.stream_bytes = 0

    def address_of(self, write):
        row = (self.base + (write // ROW_BYTES) % max(self.size, 1)) % ROWS
        return row * ROW_BYTES + write % ROW_BYTES

    def head_row(self):
        return (self.base + self.drained_rows % max(self.size, 1)) % ROWS


class Queues:
    def __init__(self, buffer):
        self.buffer = buffer
        self.queue = [Queue(number) for number in range(QUEUES)]
        self.time = 0

    def commit_row(self, number, start, data):
        queue = self.queue[number]
        count = len(data)
        row_data = bytes(data) + bytes(ROW_BYTES - count)
        row_index = start // ROW_BYTES
        absolute = (queue.base + row_index % queue.size) % ROWS
        self.buffer.write_row(number, queue.base, absolute, row_data)
        queue.ready.append(Row(number, absolute, count, None, self.time))
        queue.rows_emitted += 1

    def enable(self, number, capture, source):
        queue = self.queue[number]
        queue.enabled = True
        queue.ready.clear()
        queue.drained_rows = 0
        capture.restart(source)

    def disable(self, number, capture, source):
        queue = self.queue[number]
        queue.enabled = False
        for row in queue.ready:
            row.data = self.buffer.read_row(number, queue.base, row.number)
            queue.stream_bytes -= row.count
            queue.rows_emitted -= 1
        queue.discarded.extend(queue.ready)
        queue.ready.clear()
        queue.stream_bytes -= len(capture.sources[source].row)
        queue.drained_rows = 0
        capture.restart(source)

    def empty(self, number, capture, source):
        queue = self.queue[number]
        state = capture.sources[source]
        return not queue.ready and not state.row


class Drain:
    """Reads a queue's oldest row from the four banks and rotates it into order."""

    def __init__(self, queues, buffer):
        self.queues = queues
        self.buffer = buffer
        self.pointer = 0

    def take(self, number, count_drained=True):
        queue = self.queues.queue[number]
        if not queue.ready:
            return None
        row = queue.ready.popleft()
        row.data = self.buffer.read_row(number, queue.base, row.number)
        if count_drained:
            queue.drained_rows += 1
        return row

    def next(self):
        for step in range(QUEUES):
            number = (self.pointer + step) % QUEUES
            if self.queues.queue[number].ready:
                self.pointer = (number + 1) % QUEUES
                return self.take(number)
        return None


# Link partition

class Settings:
    def __init__(self):
        self.flush_time = 0x1000
        self.retry_timeout = 0x800
        self.retry_limit_field = 8

    @property
    def retry_limit(self):
        return self.retry_limit_field or 16


class Link:
    def __init__(self, index, settings, queues, subsystem=None):
        self.index = index
        self.settings = settings
        self.subsystem = subsystem
        self.counters = Counters()
        self.lanes = [Lane(lane) for lane in range(LANES)]
        self.deskew = Deskew()
        self.framer = Framer(self)
        self.tracker = Tracker(self, settings)
        self.table = RetryTable()
        self.capture = Capture(self, queues)
        self.table_index = 0
        self.aligned = False
        self.discard_until = 0

    def receive_beat(self, data, time):
        blocks = []
        for lane in self.lanes:
            chunk = (data >> (CHUNK_BITS * lane.index)) & CHUNK_MASK
            block, lost = lane.receive(chunk)
            if lost:
                self.counters.count("lock_losses")
                self.raise_interrupt(IRQ_LOCK)
            blocks.append(block)

        all_locked = all(lane.locked for lane in self.lanes)
        for beat in self.deskew.push(blocks, all_locked):
            if beat is None:
                self.counters.count("align_errors")
                self.set_aligned(False, time)
                continue
            self.set_aligned(time >= self.discard_until, time)
            if self.aligned:
                for block in beat:
                    self.framer.block(block, time)
        if not self.deskew.aligned:
            self.set_aligned(False, time)

    def set_aligned(self, aligned, time):
        if self.aligned and not aligned:
            self.framer.lose_alignment(time)
        self.aligned = aligned

    # Frame events from the framer

    def frame_start(self, frame, time):
        frame.take = self.tracker.classify(frame)
        frame.epoch = self.tracker.epoch
        self.capture.frame_start(frame, time)

    def frame_end(self, frame, time):
        status, accepted = self.tracker.decide(frame, time)
        captured = self.capture.frame_end(frame, accepted, time)
        if accepted:
            self.counters.count("frames_accepted")
            if not captured:
                status = STATUS_OVERFLOW
                self.counters.count("overflow_drops")
                self.raise_interrupt(IRQ_OVERFLOW)
        self.table.record(frame, status)

    def header_error(self, time):
        self.counters.count("header_errors")
        self.tracker.fail(time)

    def stray_block(self, time):
        self.counters.count("framing_errors")
        self.tracker.fail(time)

    def raise_interrupt(self, bit):
        if self.subsystem is not None:
            self.subsystem.irq_status |= 1 << (bit + self.index)

    # Registers

    def status(self):
        value = sum(1 << lane.index for lane in self.lanes if lane.locked)
        value |= self.aligned << 8
        value |= self.tracker.synchronized << 9
        value |= self.tracker.outstanding << 10
        value |= 1 << 11
        value |= self.tracker.expected << 16
        return value

    COUNTER_OFFSETS = {0x010: "frames_accepted", 0x014: "crc_errors", 0x018: "header_errors",
                       0x01C: "framing_errors", 0x020: "sequence_errors", 0x024: "duplicates",
                       0x028: "overflow_drops", 0x02C: "retry_requests", 0x030: "sequence_gaps",
                       0x034: "lock_losses", 0x038: "align_errors"}

    def read_register(self, offset):
        if offset == 0x000:
            return self.status(), True
        if offset == 0x004:
            return 0, True
        if offset in self.COUNTER_OFFSETS:
            return getattr(self.counters, self.COUNTER_OFFSETS[offset]), True
        if offset == 0x080:
            return self.table_index, True
        if offset == 0x084:
            return self.table.read(self.table_index) & 0xFFFFFFFF, True
        if offset == 0x088:
            return self.table.read(self.table_index) >> 32, True
        return 0, False

    def write_register(self, offset, value):
        if offset == 0x004:
            if value & 1:
                self.tracker.unsynchronize()
            return True
        if offset == 0x080:
            self.table_index = value & 0xFF
            return True
        return offset == 0x000 or offset in self.COUNTER_OFFSETS or offset in (0x084, 0x088)


# Whole subsystem

def merge_strobe(old, value, strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return (old & ~mask) | (value & mask)


class Subsystem:
    def __init__(self):
        self.settings = Settings()
        self.buffer = Buffer()
        self.queues = Queues(self.buffer)
        self.drain = Drain(self.queues, self.buffer)
        self.irq_status = 0
        self.irq_enable = 0
        self.links = [Link(index, self.settings, self.queues, self) for index in range(LINKS)]
        self.time = 0

    def set_slack(self, slack):
        for link in self.links:
            link.tracker.slack = slack
            link.capture.slack = slack

    def set_oracle(self, oracle):
        for link in self.links:
            link.capture.oracle = oracle

    def owner(self, queue):
        return self.links[queue // SOURCES].capture, queue % SOURCES

    # Time

    def advance(self, time):
        """Fire the retry and idle timers due up to time, in order."""
        while True:
            events = []
            for link in self.links:
                expiry = link.tracker.next_expiry()
                if expiry is not None and expiry <= time:
                    events.append((expiry, 0, link))
                due = link.capture.next_event()
                if due is not None and due <= time:
                    events.append((due, 1, link))
            if not events:
                break
            when, kind, link = min(events, key=lambda event: (event[0], event[1], event[2].index))
            self.set_time(when)
            if kind == 0:
                link.tracker.expire(when)
            else:
                link.capture.tick(when)
        self.set_time(time)

    def set_time(self, time):
        self.time = max(self.time, time)
        self.queues.time = self.time

    # Ports

    def receive_beat(self, link, data, time):
        self.advance(time)
        self.links[link].receive_beat(data, time)

    def retry_taken(self, link, sequence, time):
        self.advance(time)
        return self.links[link].tracker.take(sequence, time)

    def drain_taken(self, queue, time):
        self.advance(time)
        return self.drain.take(queue)

    # Registers

    def read_register(self, address):
        address &= 0xFFFC
        if address == 0x0000:
            return ID_VALUE, True
        if address == 0x0004:
            return 0, True
        if address == 0x0100:
            return self.settings.flush_time, True
        if address == 0x0104:
            return 0, True
        if address == 0x0108:
            return self.settings.retry_timeout, True
        if address == 0x010C:
            return self.settings.retry_limit_field, True
        if address == 0x0110:
            return self.irq_status, True
        if address == 0x0114:
            return self.irq_enable, True
        if 0x1000 <= address < 0x1400:
            return self.read_queue_register((address - 0x1000) >> 4, address & 0xC), True
        if 0x2000 <= address < 0x3000:
            link = (address - 0x2000) >> 10
            return self.links[link].read_register(address & 0x3FF)
        return 0, False

    def read_queue_register(self, number, offset):
        queue = self.queues.queue[number]
        capture, source = self.owner(number)
        if offset == 0x0:
            return int(queue.enabled)
        if offset == 0x4:
            return queue.base
        if offset == 0x8:
            return queue.size
        value = queue.head_row() | (min(len(queue.ready), 0x7FF) << 16)
        if self.queues.empty(number, capture, source):
            value |= 1 << 31
        return value

    def write_register(self, address, value, strobe=0xF, time=None):
        """Apply an APB write; return True for OKAY, False for PSLVERR."""
        if time is not None:
            self.advance(time)
        address &= 0xFFFC
        if address in (0x0000, 0x0004):
            return True
        if address == 0x0100:
            self.settings.flush_time = merge_strobe(self.settings.flush_time, value, strobe) & 0xFFFF
            return True
        if address == 0x0104:
            value = merge_strobe(0, value, strobe)
            if value >> 31 & 1:
                capture, source = self.owner(value & 0x3F)
                capture.request_flush(source, self.time)
            return True
        if address == 0x0108:
            self.settings.retry_timeout = merge_strobe(self.settings.retry_timeout, value, strobe) & 0xFFFF
            return True
        if address == 0x010C:
            self.settings.retry_limit_field = merge_strobe(self.settings.retry_limit_field, value,
                                                           strobe) & 0xF
            return True
        if address == 0x0110:
            self.irq_status &= ~merge_strobe(0, value, strobe) & 0xFFF
            return True
        if address == 0x0114:
            self.irq_enable = merge_strobe(self.irq_enable, value, strobe) & 0xFFF
            return True
        if 0x1000 <= address < 0x1400:
            return self.write_queue_register((address - 0x1000) >> 4, address & 0xC, value, strobe)
        if 0x2000 <= address < 0x3000:
            link = (address - 0x2000) >> 10
            return self.links[link].write_register(address & 0x3FF, merge_strobe(0, value, strobe))
        return False

    def write_queue_register(self, number, offset, value, strobe):
        queue = self.queues.queue[number]
        capture, source = self.owner(number)
        if offset == 0x0:
            enable = merge_strobe(int(queue.enabled), value, strobe) & 1
            if enable and not queue.enabled:
                if queue.size == 0 or queue.base + queue.size > ROWS:
                    return False
                self.queues.enable(number, capture, source)
            elif not enable and queue.enabled:
                self.queues.disable(number, capture, source)
            return True
        if offset == 0xC:
            return True
        if queue.enabled or not self.queues.empty(number, capture, source):
            return False
        if offset == 0x4:
            queue.base = merge_strobe(queue.base, value, strobe) & 0x3FF
        else:
            queue.size = merge_strobe(queue.size, value, strobe) & 0x7FF
        return True

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)
