# SUVA-TDF target-side encoder

import random

from suva_model import (CHUNK_BITS, CHUNK_MASK, HEADER_CONTROL, HEADER_DATA, LANES, TYPE_IDLE,
                        TYPE_START, crc8, crc32, marker_payload, scramble)

IDLE_PAYLOAD = TYPE_IDLE


def start_payload(source, sequence, length, check=None):
    fields = bytes([source & 0xFF, sequence & 0xFF, sequence >> 8 & 0xFF, length & 0xFF, length >> 8 & 0xFF])
    if check is None:
        check = crc8(fields)
    return int.from_bytes(bytes([TYPE_START]) + fields + bytes([check, 0]), "little")


def frame_blocks(source, sequence, payload, bad_crc=False, bad_header=False, length=None):
    """Return the frame's blocks as (header, payload) pairs, before scrambling."""
    if length is None:
        length = len(payload)
    check = None
    if bad_header:
        fields = bytes([source & 0xFF, sequence & 0xFF, sequence >> 8 & 0xFF, length & 0xFF, length >> 8 & 0xFF])
        check = crc8(fields) ^ 0x01
    trailer = crc32(payload) ^ (1 if bad_crc else 0)
    body = bytes(payload) + trailer.to_bytes(4, "little")
    body += bytes(-len(body) % 8)
    blocks = [(HEADER_CONTROL, start_payload(source, sequence, length, check))]
    for position in range(0, len(body), 8):
        blocks.append((HEADER_DATA, int.from_bytes(body[position:position + 8], "little")))
    return blocks


def idle_block():
    return HEADER_CONTROL, IDLE_PAYLOAD


class LinkEncoder:
    """Turns a link's block stream into PHY beats.

    Blocks are striped over the lanes in lane order, each lane is scrambled on its own, and an
    alignment marker beat is sent every marker_period beats. A lane's slip (bits) and skew (beats)
    delay its serial stream, so the receiver locks at offset (66 - slip) mod 66.
    """

    def __init__(self, marker_period=64, slips=None, skews=None, seed=1):
        self.marker_period = marker_period
        self.slips = list(slips or [0] * LANES)
        self.skews = list(skews or [0] * LANES)
        self.random = random.Random(seed)
        self.pending = []
        self.beat_count = 0
        self.scrambler = [0] * LANES
        self.lane_bits = []
        self.lane_length = []
        for lane in range(LANES):
            delay = self.skews[lane] * CHUNK_BITS + self.slips[lane]
            self.lane_bits.append(self.random.getrandbits(delay) if delay else 0)
            self.lane_length.append(delay)
        self.invalid_headers = {}

    def send(self, blocks):
        self.pending.extend(blocks)

    def send_frame(self, source, sequence, payload, **faults):
        self.send(frame_blocks(source, sequence, payload, **faults))

    def corrupt_header(self, index):
        """Send the pending block at index with an invalid sync header."""
        self.invalid_headers[len(self.pending) + index] = True

    def beats(self, idle_beats=0):
        """Return the PHY beats for all pending blocks, then idle_beats beats of idle."""
        blocks = self.pending
        blocks += [idle_block()] * (-len(blocks) % LANES + idle_beats * LANES)
        invalid = self.invalid_headers
        self.pending = []
        self.invalid_headers = {}

        result = []
        position = 0
        while position < len(blocks):
            if self.beat_count % self.marker_period == 0:
                result.append(self.marker_beat())
                continue
            beat = []
            for lane in range(LANES):
                header, data = blocks[position + lane]
                raw = scramble(data, self.scrambler[lane])
                self.scrambler[lane] = raw
                if invalid.get(position + lane):
                    header = 3
                beat.append(header | raw << 2)
            position += LANES
            result.append(self.emit(beat))
        return result

    def marker_beat(self):
        return self.emit([HEADER_CONTROL | marker_payload(lane) << 2 for lane in range(LANES)])

    def emit(self, blocks):
        self.beat_count += 1
        data = 0
        for lane, block in enumerate(blocks):
            bits = self.lane_bits[lane] | block << self.lane_length[lane]
            data |= (bits & CHUNK_MASK) << (CHUNK_BITS * lane)
            self.lane_bits[lane] = bits >> CHUNK_BITS
        return data


def lock_offset(slip):
    return (CHUNK_BITS - slip) % CHUNK_BITS
