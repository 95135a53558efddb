#!/usr/bin/env python3
# Cross-check of a testbench trace against the reference model

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import suva_model  # noqa: E402

STATIC_REGISTERS = {0x0000, 0x0100, 0x0108, 0x010C, 0x0114}


class TraceError(Exception):
    pass


class Trace:
    def __init__(self):
        self.beats = []
        self.retries = []
        self.drains = []
        self.accesses = []
        self.end = None
        self.lines = 0

    def parse(self, lines):
        for number, line in enumerate(lines, 1):
            if not line.startswith("TRACE"):
                continue
            self.lines += 1
            fields = line.split()
            try:
                self.parse_fields(fields)
            except (IndexError, ValueError) as error:
                raise TraceError("line %d: cannot read %r (%s)" % (number, line.strip(), error))
        if self.end is None:
            raise TraceError("no 'TRACE end' line, the trace is incomplete")
        return self

    def parse_fields(self, fields):
        kind = fields[1]
        if kind == "beat":
            if len(fields[4]) != 132:
                raise ValueError("beat data must be 132 hex digits")
            self.beats.append((int(fields[3]), int(fields[2]), int(fields[4], 16)))
        elif kind == "retry":
            self.retries.append((int(fields[3]), int(fields[2]), int(fields[4], 16)))
        elif kind == "drain":
            if len(fields[5]) != 256:
                raise ValueError("drain data must be 256 hex digits")
            count = int(fields[4])
            data = int(fields[5], 16).to_bytes(suva_model.ROW_BYTES, "little")
            self.drains.append((int(fields[2]), int(fields[3]), count, data))
        elif kind == "apb":
            if fields[3] not in ("W", "R") or fields[6] not in ("OK", "ERR"):
                raise ValueError("expected W or R and OK or ERR")
            self.accesses.append((int(fields[2]), fields[3] == "W", int(fields[4], 16),
                                  int(fields[5], 16), fields[6] == "OK"))
        elif kind == "end":
            self.end = int(fields[2])
        else:
            raise ValueError("unknown event %r" % kind)


class DesignRows:
    """The design's drained rows per queue, which settle the model's timing races."""

    def __init__(self, trace):
        self.rows = [[] for _ in range(suva_model.QUEUES)]
        self.times = [[] for _ in range(suva_model.QUEUES)]
        self.streams = [bytearray() for _ in range(suva_model.QUEUES)]
        for cycle, queue, count, data in trace.drains:
            self.rows[queue].append(count)
            self.times[queue].append(cycle)
            self.streams[queue] += data[:count]

    def drains_between(self, queue, start, stop):
        times = self.times[queue]
        return bisect.bisect_right(times, stop) - bisect.bisect_right(times, start)

    def row_bytes(self, queue, index):
        rows = self.rows[queue]
        return rows[index] if index < len(rows) else None

    def stream_holds(self, queue, offset, payload):
        stream = self.streams[queue]
        if offset >= len(stream):
            return None
        return bytes(stream[offset:offset + len(payload)]) == payload[:len(stream) - offset]


class Replay:
    def __init__(self, trace, arguments):
        self.trace = trace
        self.arguments = arguments
        self.system = suva_model.Subsystem()
        self.system.set_slack(arguments.slack)
        self.system.set_oracle(DesignRows(trace))
        for link in self.system.links:
            link.discard_until = arguments.discard_until
        self.failures = []
        self.notes = []
        self.waiting = [[] for _ in range(suva_model.QUEUES)]
        self.rows_checked = [0] * suva_model.QUEUES
        self.retries_checked = [0] * suva_model.LINKS
        self.bytes_checked = 0

    def fail(self, message):
        self.failures.append(message)
        print("DIFFERENCE " + message, flush=True)

    def note(self, message):
        self.notes.append(message)
        print("note " + message, flush=True)

    def events(self):
        latency = self.arguments.latency
        events = []
        for order, (cycle, link, data) in enumerate(self.trace.beats):
            events.append((cycle + latency, 1, order, "beat", (link, data, cycle + latency)))
        for order, (cycle, link, sequence) in enumerate(self.trace.retries):
            events.append((cycle, 0, order, "retry", (link, sequence, cycle)))
        for order, (cycle, queue, count, data) in enumerate(self.trace.drains):
            events.append((cycle, 0, order, "drain", (queue, count, data, cycle)))
        for order, access in enumerate(self.trace.accesses):
            events.append((access[0], 0, order, "apb", access))
        events.sort(key=lambda event: event[:3])
        return events

    def run(self):
        events = self.events()
        step = max(1, len(events) // 10)
        for position, (_, _, _, kind, fields) in enumerate(events):
            getattr(self, "replay_" + kind)(*fields)
            if position % step == 0:
                print("replayed %d of %d events, %d rows and %d retries matched" % (
                    position, len(events), sum(self.rows_checked), sum(self.retries_checked)), flush=True)
            if len(self.failures) >= self.arguments.max_differences:
                print("stopping after %d differences" % len(self.failures))
                return
        self.system.advance(self.trace.end)
        self.finish()

    # Events

    def replay_beat(self, link, data, time):
        self.system.receive_beat(link, data, time)
        self.match_waiting()

    def replay_retry(self, link, sequence, cycle):
        self.match_waiting()
        error = self.system.retry_taken(link, sequence, cycle)
        if error:
            self.fail("link %d: the design's retry request %d is %04x at cycle %d, but %s" % (
                link, self.retries_checked[link], sequence, cycle, error))
        else:
            self.retries_checked[link] += 1

    def replay_drain(self, queue, count, data, cycle):
        self.system.advance(cycle)
        model = self.system.queues.queue[queue]

        # Rows that a disable discarded may still leave the drain while in flight
        if model.discarded:
            row = model.discarded[0]
            if row.count == count and row.data == data:
                model.discarded.popleft()
                model.stream_bytes += count
                model.rows_emitted += 1
                self.rows_checked[queue] += 1
                return
            model.discarded.clear()

        model.drained_rows += 1
        self.waiting[queue].append((count, data, cycle))
        self.match_waiting()

    def replay_apb(self, cycle, write, address, data, okay):
        system = self.system
        if write:
            if not okay:
                return
            if not system.write_register(address, data, time=cycle):
                self.note("APB write %04x = %08x at cycle %d ends with OKAY, the model expects PSLVERR" % (
                    address, data, cycle))
            return
        system.advance(cycle)
        value, model_okay = system.read_register(address)
        if model_okay != okay:
            self.note("APB read %04x at cycle %d ends with %s, the model expects %s" % (
                address, cycle, "OKAY" if okay else "PSLVERR", "OKAY" if model_okay else "PSLVERR"))
        static = address & 0xFFFC in STATIC_REGISTERS or 0x1000 <= address < 0x1400 and address & 0xC != 0xC
        if okay and static and value != data:
            self.note("APB read %04x at cycle %d gives %08x, the model holds %08x" % (address, cycle, data, value))

    # Drained rows

    def match_waiting(self):
        for queue, waiting in enumerate(self.waiting):
            while waiting:
                row = self.system.drain.take(queue, count_drained=False)
                if row is None:
                    break
                count, data, cycle = waiting.pop(0)
                self.compare_row(queue, row, count, data, cycle)

    def compare_row(self, queue, row, count, data, cycle):
        index = self.rows_checked[queue]
        self.rows_checked[queue] += 1
        self.bytes_checked += count
        where = "queue %d row %d (drained at cycle %d)" % (queue, index, cycle)
        if count != row.count:
            self.fail("%s: the design drains %d bytes, the model %d" % (where, count, row.count))
            return
        if data != row.data:
            byte = next(i for i in range(suva_model.ROW_BYTES) if data[i] != row.data[i])
            self.fail("%s: byte %d is %02x in the design, %02x in the model" % (
                where, byte, data[byte], row.data[byte]))

    # End of the trace

    def finish(self):
        end = self.trace.end
        settle = self.arguments.settle
        self.match_waiting()
        for queue, waiting in enumerate(self.waiting):
            if waiting:
                self.fail("queue %d: the design drains %d rows beyond the model's %d" % (
                    queue, len(waiting), self.rows_checked[queue]))
        for queue in self.system.queues.queue:
            late = [row for row in queue.ready if row.time <= end - settle]
            if late:
                self.fail("queue %d: the model holds %d rows ready since cycle %d that the design never drains" % (
                    queue.number, len(late), late[0].time))
        for link in self.system.links:
            request = link.tracker.presented
            if request is not None and not request.optional:
                if request.time <= end - settle:
                    self.fail("link %d: the model requests %04x from cycle %d, the design never does" % (
                        link.index, request.sequence, request.time))

        print("matched %d rows (%d bytes) in %d queues and %d retry requests on %d links" % (
            sum(self.rows_checked), self.bytes_checked, sum(1 for rows in self.rows_checked if rows),
            sum(self.retries_checked), suva_model.LINKS))
        for link in self.system.links:
            counters = link.counters
            print("link %d: %d frames accepted, %d CRC, %d header, %d framing errors, %d duplicates, "
                  "%d overflow drops" % (link.index, counters.frames_accepted, counters.crc_errors,
                                         counters.header_errors, counters.framing_errors, counters.duplicates,
                                         counters.overflow_drops))


def main():
    parser = argparse.ArgumentParser(description="Replay a testbench trace through the reference model.")
    parser.add_argument("trace", nargs="?", help="trace file, standard input if left out")
    parser.add_argument("--latency", type=int, default=suva_model.DECISION_LATENCY,
                        help="cycles from a beat to the decisions it causes")
    parser.add_argument("--slack", type=int, default=16,
                        help="cycles within which two events count as a race the design's timing decides")
    parser.add_argument("--settle", type=int, default=2000,
                        help="cycles before the end after which undrained rows and requests are not reported")
    parser.add_argument("--discard-until", type=int, default=0,
                        help="cycle before which the links discard PHY input (end of the table sweep)")
    parser.add_argument("--max-differences", type=int, default=10)
    arguments = parser.parse_args()

    stream = open(arguments.trace) if arguments.trace else sys.stdin
    try:
        trace = Trace().parse(stream)
    except TraceError as error:
        print("CROSSCHECK FAIL: %s" % error)
        return 2
    print("read %d trace lines: %d beats, %d retry requests, %d drained rows, %d APB accesses, end at cycle %d" % (
        trace.lines, len(trace.beats), len(trace.retries), len(trace.drains), len(trace.accesses), trace.end),
        flush=True)
    if not trace.beats:
        print("CROSSCHECK FAIL: the trace holds no beats")
        return 2

    replay = Replay(trace, arguments)
    replay.run()
    if replay.failures:
        print("CROSSCHECK FAIL: %d differences, %d notes" % (len(replay.failures), len(replay.notes)))
        return 1
    print("CROSSCHECK PASS: %d notes" % len(replay.notes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
