from dataclasses import dataclass

from . import hashing
from .payload import LONGEST_PACKET, payload
from .tables import ACCEPT_STATE, DEAD_STATE, LITERAL_ENTRIES

DEFAULT_SLICE_TABLE = tuple(index % 8 for index in range(64))


class SimulationError(RuntimeError):
    pass


@dataclass(frozen=True)
class Job:
    rule: int
    anchor: int
    start: int | None
    end: int | None
    reverse_bytes: int
    forward_bytes: int

    @property
    def matched(self):
        return self.end is not None

    @property
    def work(self):
        return self.reverse_bytes + self.forward_bytes


@dataclass(frozen=True)
class PacketResult:
    events: list
    jobs: list
    slice: int
    length: int

    @property
    def work(self):
        return sum(job.work for job in self.jobs)


def event_word(sequence, last, match, slice_number, rule=0, start=0, end=0):
    return ((sequence & 0xFFFF) << 48 | int(last) << 47 | int(match) << 46 | (slice_number & 7) << 43
            | (rule & 0xFF) << 35 | (start & 0xFFFF) << 19 | (end & 0xFFFF) << 3)


def decode_event(word):
    return {
        "sequence": word >> 48 & 0xFFFF, "last": word >> 47 & 1, "match": word >> 46 & 1,
        "slice": word >> 43 & 7, "rule": word >> 35 & 0xFF, "start": word >> 19 & 0xFFFF,
        "end": word >> 3 & 0xFFFF, "zero": word & 7,
    }


class Simulator:
    """Walks a packet through the prefilter, literal table and DFA engines with table lookups."""

    def __init__(self, tables):
        self.tables = tables
        self.bitmaps = tables.filter_bitmaps()

    def flagged(self, fragment):
        return all(bitmap >> index & 1
                   for bitmap, index in zip(self.bitmaps, hashing.filter_indices(fragment)))

    def lookup(self, fragment):
        index, fingerprint = hashing.literal_key(fragment)
        entries = []
        for _ in range(LITERAL_ENTRIES):
            entry = self.tables.entry(index)
            if entry.valid and entry.fingerprint == fingerprint:
                entries.append(entry)
            if not entry.continuation:
                return entries
            index = (index + 1) % LITERAL_ENTRIES
        raise SimulationError("literal table chain never ends")

    def hits(self, data):
        found = []
        for anchor in range(3, len(data)):
            fragment = hashing.fragment_word(data, anchor)
            if self.flagged(fragment):
                found.extend((anchor, entry) for entry in self.lookup(fragment))
        return found

    def job(self, data, anchor, entry):
        tables = self.tables

        def step(state, offset):
            return tables.next_state(state, tables.byte_class(entry.class_map, data[offset]))

        # REVERSE PHASE
        state = entry.reverse_start
        start = None
        reverse_bytes = 0
        for offset in range(anchor, max(anchor - entry.reverse_span + 1, 0) - 1, -1):
            state = step(state, offset)
            reverse_bytes += 1
            if state == ACCEPT_STATE:
                start = offset
                break
            if state == DEAD_STATE:
                break
        if start is None:
            return Job(entry.rule, anchor, None, None, reverse_bytes, 0)

        # FORWARD PHASE
        if entry.forward_start == ACCEPT_STATE:
            return Job(entry.rule, anchor, start, anchor, reverse_bytes, 0)
        state = entry.forward_start
        forward_bytes = 0
        for offset in range(anchor + 1, min(anchor + entry.forward_span, len(data) - 1) + 1):
            state = step(state, offset)
            forward_bytes += 1
            if state == ACCEPT_STATE:
                return Job(entry.rule, anchor, start, offset, reverse_bytes, forward_bytes)
            if state == DEAD_STATE:
                break
        return Job(entry.rule, anchor, None, None, reverse_bytes, forward_bytes)

    def packet(self, data, sequence, slice_number):
        data = data[:LONGEST_PACKET]
        jobs = [self.job(data, anchor, entry) for anchor, entry in self.hits(data)]
        matches = [job for job in jobs if job.matched]
        if not matches:
            events = [event_word(sequence, True, False, slice_number, start=len(data))]
        else:
            events = [event_word(sequence, index == len(matches) - 1, True, slice_number,
                                 job.rule, job.start, job.end)
                      for index, job in enumerate(matches)]
        return PacketResult(events, jobs, slice_number, len(data))


def packet_result(simulator, packet, sequence, slice_table=DEFAULT_SLICE_TABLE):
    return simulator.packet(payload(packet), sequence, slice_table[packet.tuser & 0x3F])
