import argparse
import sys
import zlib
from dataclasses import dataclass, field, replace
from pathlib import Path

from . import hexfiles
from .compiler import compile_rules
from .hashing import filter_indices, literal_key
from .payload import (BEAT_BYTES, FLAG_GAPS, FLAG_HOLE, FLAG_KEEP_ERROR, FLAG_MARKER, FLAG_NULL_LAST,
                      LONGEST_INSERT, LONGEST_PACKET, Packet, payload)
from .rules import RuleError, RuleSet, load_rules, parse_rules
from .sim import DEFAULT_SLICE_TABLE, Simulator, decode_event, packet_result
from .tables import Tables

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RULES = CASES / "rules"

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
SLICES = 8
WINDOW_ROWS = 256


class Stream:
    """Splitmix64, so that the vectors do not depend on the Python random module."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ value >> 30) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ value >> 27) * 0x94D049BB133111EB) & MASK64
        return value ^ value >> 31

    def below(self, limit):
        return self.next64() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def chance(self, percent):
        return self.below(100) < percent

    def seed32(self):
        return self.next64() & MASK32 or 1


# PIECES
GET = [b"GET /index.html HTTP/1.1", b"GET /img/logo.png HTTP/1.1", b"GET /a?b=c HTTP/1.0"]
POST_END = b"\r\n\r\n"
MAGIC = b"\x00\x00\xca\xfe\xba\xbe"
SLED = b"\x90\x90\x90\x90\x90\x90\x90\xcc"
EXEC = [b"exec ls;", b"exec whoami;", b"exec cat;"]
EXECVE = b"execve("
BLOCK = [b"{id DATA 42}", b"{DATA}", b"{x DATA y DATA z}"]
WORDS = [b"attack", b"select", b"union", b"passwd", b"chmod"]

# A hit whose job ends without a match
MISSES = [b"GET  /x", b"GET /\x01", b"\x01\x00\xca\xfe\xba\xbe", b"\x90\x90\x90\x90\x90A",
          b"exec LS;", b"POST/", b"execv("]
NEAR_WORDS = [b"attach", b"selfish", b"unio!", b"passes", b"chmox"]
ZERO_FORWARD_RULE = 70                  # order: a literal entry with a forward span of 0


def short_pieces(stream):
    return stream.choice([
        stream.choice(GET), MAGIC, SLED, stream.choice(EXEC), EXECVE, stream.choice(BLOCK),
        b"POST /api HTTP/1.1\r\n\r\n",
    ])


@dataclass
class Run:
    name: str
    rule_files: tuple
    packets: list = field(default_factory=list)
    update_files: tuple = ()
    restart: bool = False
    rule_text: str = ""                 # generated rules, added to those of rule_files
    text_first: bool = False            # generated rules take the first class maps
    zero_forward: tuple = ()            # rules whose literal entries get a forward span of 0

    def marker(self):
        marked = [index for index, packet in enumerate(self.packets) if packet.flags & FLAG_MARKER]
        if len(marked) > 1:
            raise ValueError(f"{self.name}: more than one marker")
        return marked[0] if marked else None


def rule_paths(names):
    return [RULES / f"{name}.rules" for name in names]


def run_rules(run):
    ruleset = load_rules(rule_paths(run.rule_files))
    if run.rule_text:
        extra = parse_rules(run.rule_text, f"{run.name} generated")
        taken = {rule.ident for rule in ruleset.rules}
        for rule in extra.rules:
            if rule.ident in taken:
                raise RuleError(f"{rule.where}: rule {rule.ident} is also in {', '.join(run.rule_files)}")
        parts = [extra, ruleset] if run.text_first else [ruleset, extra]
        ruleset = RuleSet([rule for part in parts for rule in part.rules],
                          [fragment for part in parts for fragment in part.filter_fragments])
    return ruleset


def run_program(run):
    """The run's first tables. A rule in zero_forward keeps its forward start
    state with a forward span of 0, which the compiler never gives, so its
    jobs end at the anchor without taking a forward byte."""
    program = compile_rules(run_rules(run))
    for index, entry in enumerate(program.literal):
        if entry is not None and entry.rule in run.zero_forward:
            program.literal[index] = replace(entry, forward_span=0)
    return program


class Builder:
    def __init__(self, name, rule_files, **options):
        self.stream = Stream(zlib.crc32(name.encode()))
        self.run = Run(name, tuple(rule_files), **options)
        self.simulator = None

    def jobs(self, packet):
        """Jobs of a packet under the run's first tables."""
        if self.simulator is None:
            self.simulator = Simulator(Tables.from_writes(run_program(self.run).writes()))
        return self.simulator.packet(payload(packet), 0, 0).jobs

    def tuser(self, slice_number=None):
        if slice_number is None:
            return self.stream.next64() & MASK32
        return (self.stream.next64() & MASK32 & ~0x3F) | (SLICES * self.stream.below(8) + slice_number)

    def add(self, length, slice_number=None, placed=(), scattered=(), idle=0, flags=0, jobs=None):
        """Append a packet; placed pieces go at fixed offsets, scattered ones anywhere free.

        With jobs given, seeds are drawn until the packet gives exactly that many jobs.
        """
        for _ in range(100):
            packet = self.draw(length, slice_number, placed, scattered, idle, flags)
            if jobs is None or len(self.jobs(packet)) == jobs:
                self.run.packets.append(packet)
                return packet
        raise ValueError(f"{self.run.name}: no seed gives a {length}-byte packet {jobs} jobs")

    def draw(self, length, slice_number, placed, scattered, idle, flags):
        taken = []
        inserts = []

        def put(offset, value):
            if offset < 0 or offset + len(value) > length:
                raise ValueError(f"{self.run.name}: piece at {offset} leaves a {length}-byte packet")
            taken.append((offset, offset + len(value)))
            for start in range(0, len(value), LONGEST_INSERT):
                inserts.append((offset + start, value[start:start + LONGEST_INSERT]))

        for offset, value in placed:
            put(offset, value)
        for value in scattered:
            for _ in range(200):
                offset = self.stream.below(length - len(value) + 1) if length >= len(value) else -1
                if offset >= 0 and all(offset + len(value) < low or offset > high for low, high in taken):
                    put(offset, value)
                    break
            else:
                raise ValueError(f"{self.run.name}: no room for {value!r} in {length} bytes")
        packet = Packet(self.tuser(slice_number), length, self.stream.seed32(), idle, flags, inserts)
        packet.check()
        return packet

    def random_traffic(self, count, low, high, slice_number=None, idle=(0, 0), percent=60):
        for _ in range(count):
            length = self.stream.between(low, high)
            pieces = []
            if self.stream.chance(percent):
                pieces.append(short_pieces(self.stream))
                if length > 200 and self.stream.chance(40):
                    pieces.append(self.stream.choice(MISSES))
            self.add(length, slice_number, scattered=pieces, idle=self.stream.between(*idle))


# RUNS
MATCH_FRAGMENTS = [b"Q00Z", b"Q01Z", b"Q02Z", b"Q03Z", b"Q04Z", b"Q05Z", b"Q06Z", b"Q07Z",
                   b"Q08Z", b"Q09Z", b"Q28Z", b"Q29Z", b"Q48Z", b"Q49Z", b"Q68Z", b"Q69Z"]
MATCH_SPAN = 40                         # bytes that each rule of match.rules confirms
SLOTS = 32                              # packet slots of a slice
POOL_LONG = 1600                        # order: the packet whose job holds packet order
POOL_PACKET = 240                       # order: packets with many matches behind it
POOL_MATCHES = 8
MATCH_SEQUENCES = (38, 165, 176)        # half-coverage sequences of the workload's second phase
MATCH_PACKETS = 1000                    # packets of each sequence
SCAN_PACKETS = 32
SCAN_LENGTH = 1500
BURST_PACKETS = 160
BURST_LENGTH = 512                      # eight beats, so 32 slots hold the whole window
LONG_LENGTHS = (4096, 16383)            # workload third phase: one group of each length, dealt in turn
LONG_PACKETS = 32                       # packets of each group
MIXED_LENGTHS = (4096, 16383)           # workload fourth phase: lengths drawn uniformly in this range, dealt in turn
MIXED_PACKETS = 160                     # packets of the fourth phase
MIXED_WORK = 0.01                       # fourth phase: jobs cover less than this share of its payload


def build_workload():
    builder = Builder("workload", ["main", "match"])
    stream = builder.stream
    for _ in range(320):
        band = stream.below(100)
        if band < 25:
            length = stream.between(64, 127)
        elif band < 65:
            length = stream.between(128, 1023)
        else:
            length = stream.between(1024, 1518)
        pieces = []
        placed = []
        if stream.chance(55):
            pieces.extend(short_pieces(stream) for _ in range(stream.between(1, 2 if length < 256 else 3)))
        if length > 300 and stream.chance(25):
            pieces.append(stream.choice(MISSES))
        if length >= 512 and stream.chance(65):
            # long jobs: a POST body, or a tag with braces far apart
            head = stream.between(0, 100)
            if stream.chance(60):
                placed.append((head, b"POST /form HTTP/1.1\r\n"))
                placed.append((stream.between(head + 200, length - 4), POST_END))
            else:
                placed.append((head, b"{"))
                tag = stream.between(head + 100, length // 2)
                placed.append((tag, b"DATA"))
                placed.append((stream.between(tag + 100, length - 1), b"}"))
        builder.add(length, placed=placed, scattered=pieces)

    # Second phase: every job matches, in sequences of their own
    second = len(builder.run.packets)
    for sequence in MATCH_SEQUENCES:
        builder.run.packets.extend(match_sequence(sequence, MATCH_PACKETS).packets)
    builder.run.packets[second].flags |= FLAG_MARKER

    # Third phase: groups of long packets of random bytes, each group of one
    # length, dealt to the slices in turn
    for length in LONG_LENGTHS:
        for index in range(LONG_PACKETS):
            builder.add(length, index % SLICES)

    # Fourth phase: long packets of random bytes whose lengths are drawn
    # from 4,096 to 16,383, dealt to the slices in turn
    for index in range(MIXED_PACKETS):
        builder.add(stream.between(*MIXED_LENGTHS), index % SLICES)
    return builder.run


def match_sequence(number, count):
    """A run of count packets in which every job matches.

    A fragment of match.rules ends 40 to 80 bytes into each packet and then
    every 70 to 90 bytes, so jobs cover just under half the payload, and a
    long packet has about 18 matches. The packets and their flow hashes come
    from the stream of sequence number alone.
    """
    part = Builder(f"match sequence {number}", ["main", "match"])
    for index in range(count):
        length = part.stream.between(64, 1518)
        placed = []
        end = part.stream.between(MATCH_SPAN, 2 * MATCH_SPAN)
        while end <= length:
            placed.append((end - 4, part.stream.choice(MATCH_FRAGMENTS)))
            end += part.stream.between(70, 90)
        part.add(length, placed=placed)
    return part.run


def build_reset(name, restart):
    builder = Builder(name, ["main"], restart=restart)
    stream = builder.stream
    builder.random_traffic(14, 64, 600, idle=(0, 3))

    # long jobs still running at the marker
    for _ in range(6):
        length = stream.between(1000, 1518)
        builder.add(length, placed=[(stream.between(0, 200), b"POST /up HTTP/1.1\r\n")],
                    scattered=[stream.choice(EXEC)])
    builder.add(stream.between(200, 900), flags=FLAG_MARKER, scattered=[stream.choice(GET)])
    builder.random_traffic(19, 64, 1200, idle=(0, 4), percent=70)
    return builder.run


def build_order():
    builder = Builder("order", ["main", "fill"], zero_forward=(ZERO_FORWARD_RULE,))
    stream = builder.stream
    rules = sweeps(inverse=True)
    builder.run.rule_text = "".join(rule.text() for rule in rules) + f"{ZERO_FORWARD_RULE} <SPOT>G\n"

    # The only job of each packet is found in its last bytes, sixteen packets
    # a slice, so that every job FIFO entry of every slice once holds the last
    # job of the head packet while nothing else in the slice is busy.
    for _ in range(16):
        for slice_number in range(SLICES):
            piece = stream.choice([MAGIC, b"GET /x ", b"{DATA}"])
            builder.add(64, slice_number, placed=[(64 - len(piece), piece)], idle=3, jobs=1)

    # younger packet done first
    builder.add(1400, 1, placed=[(60, b"POST /big HTTP/1.1\r\n"), (1370, POST_END)])
    builder.add(120, 1, scattered=[b"exec ls;"])
    builder.add(90, 1, scattered=[MAGIC])

    # first job matches, second does not
    builder.add(200, 1, placed=[(20, b"GET /ok.html HTTP/1.1"), (120, b"GET  /no")])
    builder.add(300, 3, placed=[(10, EXECVE), (150, b"exec LS;")])

    # several matches, with a long job ahead in the same slice
    builder.add(1500, 4, placed=[(30, b"POST /slow HTTP/1.1\r\n"), (1450, POST_END)])
    builder.add(400, 4, scattered=[GET[0], MAGIC, SLED, EXECVE])
    builder.add(300, 4, scattered=[b"exec id;", b"exec pwd;"])
    builder.add(256, 4, scattered=[MAGIC, MAGIC, MAGIC])

    # two hits of one rule with the same start and end
    builder.add(500, 2, placed=[(40, b"{"), (100, b"DATA"), (200, b"DATA"), (300, b"}")])
    builder.add(128, 2, placed=[(0, b"{x DATA y DATA z}")])

    # a match at every offset of a run, in every slice, so that the job FIFO fills
    for slice_number in range(SLICES):
        builder.add(96, slice_number, placed=[(stream.between(0, 24), b"T" * 64)], idle=2)

    # sweeps of the last two class maps, with every class bit the inverse of the shared run's
    for _ in range(3):
        add_sweep_round(builder, rules)

    # no matches but jobs, and one of each kind of miss
    for miss in MISSES:
        builder.add(stream.between(64, 300), scattered=[miss], idle=stream.between(0, 2))
    for _ in range(10):
        pieces = [short_pieces(stream) for _ in range(stream.between(2, 4))]
        builder.add(stream.between(300, 1200), stream.below(SLICES), scattered=pieces)

    # a job with a forward span of 0, whose next byte would complete its rule
    builder.add(80, 0, placed=[(stream.between(0, 70), b"SPOTG")], jobs=1)

    # Pools filled to their last entry. Each slice first takes a packet whose
    # POST body of about 1,480 bytes keeps it the slice's head, with one short
    # match behind the body, and then a slot's worth of packets with many
    # short matches each, more than its pool and held places keep. The head's
    # last result then comes with one pool entry left.
    for slice_number in range(SLICES):
        builder.add(POOL_LONG, slice_number, placed=[(10, b"POST /hold HTTP/1.1\r\n"),
                                                     (POOL_LONG - 110, POST_END), (POOL_LONG - 40, MAGIC)], jobs=2)
    for _ in range(SLOTS - 1):
        for slice_number in range(SLICES):
            builder.add(POOL_PACKET, slice_number, scattered=[MAGIC] * POOL_MATCHES)
    return builder.run


def build_burst():
    builder = Builder("burst", ["main", "burst"])
    builder.random_traffic(2, 100, 400)

    def tagged(slice_number, length, heads, anchors, ends):
        placed = [(offset, b"HEAD") for offset in heads]
        placed += [(anchor - 3, b"MIDL") for anchor in anchors]
        placed += [(end - 3, b"STOP") for end in ends]
        builder.add(length, slice_number, placed=placed)

    # The span cases, one a slice: the longest job; HEAD 4,095 and 4,096 bytes
    # back from the anchor; STOP ending 4,033 and 4,034 bytes after it; a tag
    # with no head and one with no stop; several tags sharing one head, the
    # last too far from it.
    cases = [
        (8200, [10], [10 + 4094], [10 + 4094 + 4033]),
        (4200, [40], [40 + 4094], [40 + 4094 + 16]),
        (4300, [40], [40 + 4095], [40 + 4095 + 16]),
        (8300, [100], [3003], [3003 + 4033]),
        (8300, [100], [3003], [3003 + 4034]),
        (6000, [], [3003], [5003]),
        (6000, [500], [2503], []),
        (9000, [1000], [2003, 3003, 4503, 8999], [6003]),
    ]

    # Each slice in turn first gets a packet whose only hit lies in its last
    # bytes, 4,092 bytes after its head, then its span case. Once the prefilter
    # has left the first packet, the longest reverse span alone holds its rows
    # until the job is queued. A plain packet then fills the window to its 256
    # rows, and a short one, sent after those of the slices before, would
    # overwrite the first rows while the job still reads them.
    edge = 4160
    for slice_number, case in enumerate(cases):
        tagged(slice_number, edge, [64], [edge - 5], [edge - 1])
        tagged(slice_number, *case)
    for slice_number, case in enumerate(cases):
        rows = WINDOW_ROWS - edge // BEAT_BYTES - -(-case[0] // BEAT_BYTES)
        builder.add(rows * BEAT_BYTES, slice_number, jobs=0)
    for slice_number in range(SLICES):
        builder.add(4 * BEAT_BYTES, slice_number, jobs=0)

    builder.random_traffic(2, 100, 400)
    return builder.run


def build_table_write():
    builder = Builder("table_write", ["main"], update_files=("update",))
    stream = builder.stream
    both = [GET[0], b"GET /x HTTP/1.1", MAGIC, b"exec ls;", b"drop table users;", b"SSH-2.0-OpenSSH"]
    for _ in range(12):
        builder.add(stream.between(64, 1000), scattered=[stream.choice(both), short_pieces(stream)])
    builder.add(stream.between(300, 900), flags=FLAG_MARKER, scattered=[b"drop table users;", GET[1]])
    for _ in range(13):
        builder.add(stream.between(64, 1000), scattered=[stream.choice(both), stream.choice(both)],
                    idle=stream.between(0, 3))
    return builder.run


RETIRE_SPAN = 2032                      # keep run: reverse span of rule 63, the longest of the run
RETIRE_FIRST = 8192                     # keep run: the packet whose scan each slice's burst stops
RETIRE_SECOND = 17000                   # keep run: the packet after it, over 256 beats, so ingress cuts it
RETIRE_IDLE = 300                       # keep run: idle cycles before the first slice's first packet
# Slice (not 3, whose oversize packet below must find every credit at the top),
# idle cycles between the slice's two packets, and the next word to scan of the
# first when the second's burst of writes stops its scan, found by simulation
# of the RTL of 05c4224 (a probe on the prefilter's queue, outside the bench);
# a change of the fetch or the spine timing can move these words
RETIRE_CASES = ((0, 300, 156), (1, 302, 157), (2, 304, 158), (4, 306, 159))


def retire_cases(builder):
    """One slice at a time: a closed packet whose scan the next packet's burst stops.

    The first packet takes a slice's rows on consecutive cycles. After the
    idle cycles the second packet's first beats come on consecutive cycles
    from the credits that the top holds, so the prefilter's fetch waits, its
    queue empties, and the scan of the first packet stops at a word. The
    second packet's later beats then take the rows that retire behind that
    scan, each as its credit returns, up to the 256th, where ingress cuts it. A MIDL in that word, with HEAD just inside its rule's reverse span,
    is a job whose first row lies at the retire bound: if that row retired,
    the second packet's bytes would overwrite HEAD before the job reads it.
    """
    for number, (slice_number, idle, word) in enumerate(RETIRE_CASES):
        placed = []
        if word:
            anchor = 16 * word + 3
            placed = [(anchor - 3, b"MIDL"), (anchor - RETIRE_SPAN + 1, b"HEAD")]
        builder.add(RETIRE_FIRST, slice_number, placed=placed, idle=0 if number else RETIRE_IDLE,
                    jobs=1 if word else 0)
        builder.add(RETIRE_SECOND, slice_number, idle=idle, jobs=0)


def build_keep():
    builder = Builder("keep", ["main", "retire"])
    stream = builder.stream
    cases = [
        (0, 0, []), (0, 0, []), (1, 0, []), (3, 0, []),
        (4, 0, [(0, b"exec")]), (4, 0, [(0, b"\xca\xfe\xba\xbe")]), (5, 0, [(0, b"\x00\xca\xfe\xba\xbe")]),
        (63, 0, [(57, MAGIC)]), (64, FLAG_NULL_LAST, [(58, MAGIC)]), (64, 0, [(0, b"{DATA}")]),
        (65, FLAG_HOLE, [(59, MAGIC)]), (100, FLAG_HOLE, [(80, b"GET /edge")]),
        (126, FLAG_HOLE, [(120, MAGIC)]), (127, 0, [(100, SLED)]),
        (128, FLAG_NULL_LAST, [(124, b"POST")]), (128, FLAG_NULL_LAST | FLAG_KEEP_ERROR, [(3, EXECVE)]),
        (200, FLAG_KEEP_ERROR, [(2, b"exec ls;")]), (130, FLAG_HOLE | FLAG_KEEP_ERROR, [(124, MAGIC)]),
        (0, 0, []), (192, FLAG_NULL_LAST | FLAG_KEEP_ERROR, []), (65, FLAG_KEEP_ERROR, [(58, MAGIC)]),
        (1000, FLAG_HOLE, [(990, b"exec rm;")]), (640, FLAG_NULL_LAST, [(300, GET[2])]),
        (2, 0, []), (66, FLAG_HOLE | FLAG_KEEP_ERROR, [(60, b"{DATA")]), (0, 0, []),
        (190, FLAG_HOLE, [(184, MAGIC)]), (64, 0, []), (1, 0, []), (256, FLAG_NULL_LAST, [(250, MAGIC)]),
    ]
    for length, flags, placed in cases:
        builder.add(length, stream.below(SLICES), placed=placed, flags=flags, idle=stream.between(0, 2))

    # A zero-length packet in every slice, and packets with idle cycles between
    # their beats, so the prefilter and the engines catch up with the write
    # pointer before the packet closes, with a null last beat or with one that
    # carries bytes.
    for slice_number in range(SLICES):
        builder.add(0, slice_number, idle=1)
        builder.add(192, slice_number, placed=[(stream.between(0, 120), MAGIC)],
                    flags=FLAG_GAPS | FLAG_NULL_LAST, idle=14)
        builder.add(230, slice_number, placed=[(10, b"POST /gap HTTP/1.1\r\n"), (stream.between(130, 220), POST_END)],
                    flags=FLAG_GAPS | FLAG_HOLE, idle=14)

    retire_cases(builder)

    # Oversize packets: ingress cuts each at its 256th beat, back to back and
    # with a gap before every beat. Only the first match lies before the cut.
    cut = LONGEST_PACKET
    builder.add(17000, 3, placed=[(900, b"exec ls;"), (cut - len(MAGIC), MAGIC), (cut + 100, MAGIC)])
    builder.add(16900, 6, placed=[(3000, MAGIC), (cut - len(MAGIC) + 1, MAGIC), (cut + 60, b"exec ls;")],
                flags=FLAG_GAPS | FLAG_HOLE, idle=1)

    # A forward phase that starts in the last byte of the first beat and
    # reaches the written end long before the second beat arrives.
    builder.add(2 * BEAT_BYTES, 0, placed=[(BEAT_BYTES - 5, b"POST /"), (100, POST_END)], flags=FLAG_GAPS, idle=40)
    return builder.run


def build_repeat():
    builder = Builder("repeat", ["main", "repeat"])
    slice_number = 0                    # the instance that the slice-level bench checks
    builder.random_traffic(3, 200, 800, percent=100)
    for _ in range(6):
        builder.add(4096, slice_number, placed=[(0, b"A" * 4096)])
    builder.add(4096, slice_number, placed=[(0, b"A" * 4064), (4070, b"GET /end HTTP/1.1")])
    builder.random_traffic(3, 200, 800, percent=100)

    # Second phase: random payload, all on the same slice, whose beats the
    # top sends as soon as the slice returns row credits
    for index in range(SCAN_PACKETS):
        builder.add(SCAN_LENGTH, slice_number, flags=FLAG_MARKER if index == 0 else 0)

    # Third phase: eight-beat packets on the same slice
    for _ in range(BURST_PACKETS):
        builder.add(BURST_LENGTH, slice_number)

    # Fourth phase, once the block has drained: one packet that fills the
    # whole window
    builder.add(LONGEST_PACKET, slice_number)
    return builder.run


# TABLE SWEEPS
SWEEP_RULES = (30, 31)
SWEEP_BYTE = 0x05
SWEEP_FRAGMENT = bytes([SWEEP_BYTE] * 4)
HIDDEN_FIRST = 80
HIDDEN_LETTERS = b"acdeiklnopstuw"      # bytes that the first class map of the words keeps apart
FILTER_FILL = 355                       # fragments that set about half of each bitmap
FILTER_WORDS = 16


def shuffled(stream, items):
    items = list(items)
    for index in range(len(items) - 1, 0, -1):
        other = stream.below(index + 1)
        items[index], items[other] = items[other], items[index]
    return items


def byte_text(values):
    return "".join(f"\\x{value:02x}" for value in values)


def sweep_splits():
    """Class splits of the two sweep maps, and their complements.

    Byte j below 16 is the lowest member of class j, so the compiler numbers
    the classes as drawn here. Every byte from 16 up goes to one of fourteen
    classes at random, and in the complement to the class whose number is the
    bitwise inverse. The fragment byte and its inverse are classes of one byte.
    """
    stream = Stream(zlib.crc32(b"sweep"))
    spread = [k for k in range(16) if k not in (SWEEP_BYTE, 15 - SWEEP_BYTE)]
    splits = []
    for _ in SWEEP_RULES:
        drawn = list(range(256))
        for number, value in enumerate(shuffled(stream, range(16, 256))):
            drawn[value] = spread[number % len(spread)]
        splits.append(drawn)
    orders = [(shuffled(stream, spread + [15 - SWEEP_BYTE]), shuffled(stream, spread + [15 - SWEEP_BYTE]))
              for _ in SWEEP_RULES]
    return splits, orders


class Sweep:
    """A rule that takes one byte of every other class of its own map in each phase.

    A wrong class for any byte that the rule takes ends its job without a match.
    """

    def __init__(self, ident, classes, before, after):
        self.ident = ident
        self.members = [[value for value in range(256) if classes[value] == k] for k in range(16)]
        self.before = before
        self.after = after
        self.turns = {}

    def text(self):
        prefix = "".join(f"[{byte_text(self.members[k])}]" for k in self.before)
        suffix = "".join(f"[{byte_text(self.members[k])}]" for k in self.after)
        return f"{self.ident} {prefix}<{byte_text(SWEEP_FRAGMENT)}>{suffix}\n"

    def member(self, slice_number, k):
        # each slice steps through the members of each class in turn
        turn = self.turns.get((slice_number, k), 0)
        self.turns[slice_number, k] = turn + 1
        members = self.members[k]
        return members[(turn + 3 * slice_number) % len(members)]

    def hit(self, slice_number):
        return (bytes(self.member(slice_number, k) for k in self.before) + SWEEP_FRAGMENT
                + bytes(self.member(slice_number, k) for k in self.after))


def sweeps(inverse):
    splits, orders = sweep_splits()
    result = []
    for ident, split, (before, after) in zip(SWEEP_RULES, splits, orders):
        classes = [k if value < 16 or not inverse else 15 - k for value, k in enumerate(split)]
        result.append(Sweep(ident, classes, before, after))
    return result


def add_sweep_round(builder, rules, hits=20):
    # 0 to 7 bytes between the hits, so that the fragment falls in every lane
    stream = builder.stream
    for slice_number in range(SLICES):
        placed = []
        offset = 0
        for number in range(hits):
            offset += stream.below(8)
            placed.append((offset, rules[number % len(rules)].hit(slice_number)))
            offset += len(placed[-1][1])
        builder.add(offset + stream.below(8), slice_number, placed=placed)


def hidden_rules(stream, visible):
    """Letter fragments for rules left out of one filter bitmap each, one in every word of every bitmap.

    A word whose write never happens then shows. The fragments begin with two
    letters in common, so their rules share the states of those letters. No
    other fragment may share a left-out bit, and the literal index of each
    stays clear of the chains of the others.
    """
    chosen = []
    indices = {literal_key(int.from_bytes(fragment, "big"))[0] for fragment in visible}
    clear = [set(), set(), set()]
    while len(chosen) < 3 * FILTER_WORDS:
        head = bytes(stream.choice(HIDDEN_LETTERS) for _ in range(2))
        for tail in shuffled(stream, [bytes([x, y]) for x in HIDDEN_LETTERS for y in HIDDEN_LETTERS]):
            fragment = head + tail
            index = literal_key(int.from_bytes(fragment, "big"))[0]
            bits = filter_indices(int.from_bytes(fragment, "big"))
            if {(index + step) % 256 for step in (-1, 0, 1)} & indices:
                continue
            if any(bits[bank] in clear[bank] for bank in range(3)):
                continue
            others = list(visible) + [other for other, _ in chosen]
            for bank in range(3):
                if any(bits[bank] // 32 == bit // 32 for bit in clear[bank]):
                    continue
                if any(bits[bank] == filter_indices(int.from_bytes(other, "big"))[bank] for other in others):
                    continue
                chosen.append((fragment, bank))
                indices.add(index)
                clear[bank].add(bits[bank])
                break
    return chosen, clear


def filter_fill(stream, clear):
    lines = []
    while len(lines) < FILTER_FILL:
        fragment = bytes(stream.below(256) for _ in range(4))
        bits = filter_indices(int.from_bytes(fragment, "big"))
        if all(bits[bank] not in clear[bank] for bank in range(3)):
            lines.append(f"filter {byte_text(fragment)}\n")
    return "".join(lines)


def build_shared():
    builder = Builder("shared", ["words"])
    stream = builder.stream

    # The two sweep rules share one fragment, a chain of two entries, and take
    # the two class maps that the words leave free. Hidden rules and a filter
    # about half full check that a lookup needs all three filter bits.
    rules = sweeps(inverse=False)
    hidden, clear = hidden_rules(stream, [word[:4] for word in WORDS] + [SWEEP_FRAGMENT])
    text = "".join(rule.text() for rule in rules)
    for number, (fragment, bank) in enumerate(hidden):
        text += f"{HIDDEN_FIRST + number} <{fragment.decode()}> hide={'ABC'[bank]}\n"
    builder.run.rule_text = text + filter_fill(stream, clear)

    for index in range(30):
        pieces = [stream.choice(WORDS) for _ in range(stream.between(1, 3))]
        if stream.chance(40):
            pieces.append(stream.choice(NEAR_WORDS))
        if index < 5:
            pieces = [WORDS[index], NEAR_WORDS[index]]
        builder.add(stream.between(64, 700), scattered=pieces, idle=stream.between(0, 2))
    builder.add(64, placed=[(0, b"attackselectunionpasswdchmod")])
    for _ in range(4):
        add_sweep_round(builder, rules)

    # each hidden fragment in every lane of every slice, twelve bytes apart
    for lane in range(8):
        for slice_number in range(SLICES):
            placed = []
            for slot, number in enumerate(shuffled(stream, range(len(hidden)))):
                anchor = 12 * slot + 3
                anchor += (lane - anchor) % 8
                placed.append((anchor - 3, hidden[number][0]))
            builder.add(12 * len(hidden), slice_number, placed=placed)
    return builder.run


def build_backpressure():
    builder = Builder("backpressure", ["main"], text_first=True)
    stream = builder.stream
    rules = sweeps(inverse=False)
    builder.run.rule_text = "".join(rule.text() for rule in rules)

    # Half the packets take one beat, so the last packet that fills a slice's
    # slots is often a single beat. Rounds of sweep hits, every one a match,
    # take the first two class maps and back the events up quickly.
    for index in range(96):
        if index % 32 == 0:
            add_sweep_round(builder, rules)
        slice_number = stream.choice([0, 0, 5, 5, None])
        length = stream.between(32, 64) if stream.chance(50) else stream.between(65, 256)
        pieces = [short_pieces(stream) for _ in range(stream.between(1, 3 if length >= 160 else 1))]
        builder.add(length, slice_number, scattered=pieces)
    return builder.run


HOLD_LONG_SLICES = (0, 2, 4, 6)
HOLD_SHORT_PACKETS = 200


def held_pieces(fragment, tag, job):
    # four bytes in the reverse phase, the rest up to the blank line's last byte
    anchor = tag + 3
    return [(tag, fragment), (anchor + job - 4 - 3, b"\r\n\r\n")]


def build_hold():
    builder = Builder("hold", ["main", "hold"])
    stream = builder.stream

    def held(length, slice_number, fragment, tag, job):
        builder.add(length, slice_number, placed=held_pieces(fragment, tag, job))

    for _ in range(4):
        for slice_number in range(SLICES):
            held(1500, slice_number, b"HOLD", stream.between(100, 600), 750)
        for _ in range(4):
            for slice_number in range(SLICES):
                held(375, slice_number, b"hold", stream.between(20, 150), 187)

    # Second phase, after the first has drained: one long job, then short
    # packets without a job dealt to every slice in turn, which all wait for
    # the long job's packet at the collector.
    for round_number, slice_number in enumerate(HOLD_LONG_SLICES):
        builder.add(1500, slice_number, placed=held_pieces(b"HOLD", stream.between(100, 600), 750),
                    flags=FLAG_MARKER if round_number == 0 else 0)
        for index in range(HOLD_SHORT_PACKETS):
            builder.add(BEAT_BYTES, (slice_number + 1 + index) % SLICES, jobs=0)
    return builder.run


BUILDERS = {
    "workload": build_workload,
    "reset_clk": lambda: build_reset("reset_clk", True),
    "reset_axil": lambda: build_reset("reset_axil", False),
    "reset_pulse": lambda: build_reset("reset_pulse", True),
    "order": build_order,
    "burst": build_burst,
    "table_write": build_table_write,
    "keep": build_keep,
    "repeat": build_repeat,
    "shared": build_shared,
    "backpressure": build_backpressure,
    "hold": build_hold,
}


# EXPECTED RESULTS
@dataclass
class Outcome:
    run: Run
    files: dict
    results: list
    programs: list


def evaluate(run, slice_table=DEFAULT_SLICE_TABLE):
    programs = [run_program(run)]
    writes = [programs[0].writes()]
    if run.update_files:
        programs.append(compile_rules(load_rules(rule_paths(run.update_files))))
        writes.append(programs[1].writes())

    # The simulators see the tables as the configuration writes leave them.
    tables = Tables.from_writes(writes[0] + [hexfiles.CONTROL_RUN])
    simulators = [Simulator(tables)]
    if run.update_files:
        simulators.append(Simulator(Tables.from_writes(writes[1] + [hexfiles.CONTROL_RUN], tables)))

    marker = run.marker()
    results = []
    for index, packet in enumerate(run.packets):
        after = marker is not None and index >= marker
        simulator = simulators[-1] if after else simulators[0]
        sequence = index - marker if after and run.restart else index
        results.append(packet_result(simulator, packet, sequence & 0xFFFF, slice_table))

    files = {
        "config.hex": hexfiles.config_lines(writes[0]),
        "packets.hex": hexfiles.packet_lines(run.packets),
        "inserts.hex": hexfiles.insert_lines(run.packets),
        "events.hex": hexfiles.event_lines(result.events for result in results),
    }
    if run.update_files:
        files["config2.hex"] = hexfiles.config_lines(writes[1])
    return Outcome(run, files, results, programs)


def work_summary(outcome, last=None):
    """Engine bytes (both phases of every job) against payload bytes, per slice, of the packets before last."""
    work = [0] * SLICES
    payload_bytes = [0] * SLICES
    for result in outcome.results[:last]:
        work[result.slice] += result.work
        payload_bytes[result.slice] += result.length
    return work, payload_bytes


# SELF-CHECKS OF THE WORKLOADS
SWEPT_MAPS = {"shared": [2, 3], "order": [2, 3], "backpressure": [0, 1]}


def check_sweeps(outcome, inverse, maps):
    program = outcome.programs[0]
    for rule in sweeps(inverse):
        number = program.rule_maps[rule.ident]
        drawn = [next(k for k in range(16) if value in rule.members[k]) for value in range(256)]
        if program.class_maps[number] != drawn:
            raise AssertionError(f"{outcome.run.name}: class map {number} is not the drawn split")
    if sorted(program.rule_maps[ident] for ident in SWEEP_RULES) != maps:
        raise AssertionError(f"{outcome.run.name}: sweep rules are not on class maps {maps}")
    counts = {}
    for result in outcome.results:
        for job in result.jobs:
            if job.rule in SWEEP_RULES and job.matched:
                counts[result.slice, job.rule] = counts.get((result.slice, job.rule), 0) + 1
    if len(counts) != SLICES * len(SWEEP_RULES) or min(counts.values()) < 20:
        raise AssertionError(f"{outcome.run.name}: too few sweep matches in some slice")


def check_matches(outcome, first, last, low, high):
    """Every fragment of packets first to last - 1 gives one 40-byte match, and jobs cover low to high of their payload."""
    run = outcome.run
    indices = [literal_key(int.from_bytes(fragment, "big"))[0] for fragment in MATCH_FRAGMENTS]
    if len(set(indices)) != len(MATCH_FRAGMENTS):
        raise AssertionError("match fragments share a literal index")
    covered = 0
    length = 0
    for index in range(first, last):
        packet = run.packets[index]
        jobs = outcome.results[index].jobs
        if len(jobs) != len(packet.inserts) or any(not job.matched or job.work != MATCH_SPAN for job in jobs):
            raise AssertionError(f"{run.name} packet {index} has a job that is not a 40-byte match")
        covered += sum(job.work for job in jobs)
        length += packet.length
    if not low < covered / length < high:
        raise AssertionError(f"{run.name} jobs cover {covered / length:.3f} of the payload")


def check_outcome(outcome):
    run = outcome.run
    results = outcome.results
    if run.name in ("reset_clk", "reset_axil", "reset_pulse", "table_write") and run.marker() is None:
        raise AssertionError(f"{run.name}: no marker packet")
    if run.name == "workload":
        second = run.marker()
        if second is None:
            raise AssertionError("workload: no marker at the second phase")
        work, payload_bytes = work_summary(outcome, second)
        for slice_number in range(SLICES):
            if not payload_bytes[slice_number]:
                raise AssertionError("workload first phase leaves a slice without packets")
            if 2 * work[slice_number] >= payload_bytes[slice_number]:
                raise AssertionError(f"workload first phase jobs cover half of slice {slice_number}")
        if any(packet.idle for packet in run.packets):
            raise AssertionError("workload has idle cycles")
        third = second + len(MATCH_SEQUENCES) * MATCH_PACKETS
        fourth = third + len(LONG_LENGTHS) * LONG_PACKETS
        if len(run.packets) != fourth + MIXED_PACKETS:
            raise AssertionError(f"workload has {len(run.packets) - third} packets after its second phase, "
                                 f"not {len(LONG_LENGTHS) * LONG_PACKETS + MIXED_PACKETS}")
        for first in range(second, third, MATCH_PACKETS):
            if {result.slice for result in results[first:first + MATCH_PACKETS]} != set(range(SLICES)):
                raise AssertionError("workload second phase leaves a slice without packets")
            check_matches(outcome, first, first + MATCH_PACKETS, 0.45, 0.5)
        for index in range(third, fourth):
            if run.packets[index].length != LONG_LENGTHS[(index - third) // LONG_PACKETS]:
                raise AssertionError(f"workload third phase packet {index} of {run.packets[index].length} bytes")
            if results[index].slice != (index - third) % SLICES or results[index].jobs:
                raise AssertionError(f"workload third phase packet {index} is out of turn or has a job")
        for index in range(fourth, len(run.packets)):
            if not MIXED_LENGTHS[0] <= run.packets[index].length <= MIXED_LENGTHS[1]:
                raise AssertionError(f"workload fourth phase packet {index} of {run.packets[index].length} bytes")
            if results[index].slice != (index - fourth) % SLICES:
                raise AssertionError(f"workload fourth phase packet {index} is out of turn")
        mixed = [run.packets[index].length for index in range(fourth, len(run.packets))]
        if max(mixed) - min(mixed) < (MIXED_LENGTHS[1] - MIXED_LENGTHS[0]) // 2:
            raise AssertionError(f"workload fourth phase lengths span only {min(mixed)} to {max(mixed)} bytes")
        mixed_work = sum(job.work for result in results[fourth:] for job in result.jobs)
        if mixed_work >= MIXED_WORK * sum(mixed):
            raise AssertionError(f"workload fourth phase jobs cover {mixed_work} of {sum(mixed)} bytes")
    if run.name == "keep":
        if outcome.programs[0].longest_reverse_span != RETIRE_SPAN:
            raise AssertionError(f"keep run's longest reverse span is {outcome.programs[0].longest_reverse_span}, "
                                 f"not {RETIRE_SPAN}")
        pairs = [index for index in range(len(run.packets) - 1)
                 if run.packets[index].length == RETIRE_FIRST and run.packets[index + 1].length == RETIRE_SECOND
                 and results[index].slice == results[index + 1].slice]
        if len(pairs) != len(RETIRE_CASES):
            raise AssertionError(f"keep run has {len(pairs)} retire cases, not {len(RETIRE_CASES)}")
        for index, (slice_number, _, word) in zip(pairs, RETIRE_CASES):
            if results[index].slice != slice_number:
                raise AssertionError(f"keep retire case {index} is on slice {results[index].slice}")
            jobs = results[index].jobs
            bound = (16 * word - RETIRE_SPAN) // BEAT_BYTES
            if len(jobs) != 1 or jobs[0].rule != 63 or not jobs[0].matched or jobs[0].anchor // 16 != word \
                    or jobs[0].start // BEAT_BYTES != bound or jobs[0].anchor - jobs[0].start != RETIRE_SPAN - 1:
                raise AssertionError(f"keep retire case {index} does not start its job at row {bound}: {jobs}")
            if results[index + 1].jobs:
                raise AssertionError(f"keep retire case {index} has a job in its second packet")
    if run.name == "hold":
        second = run.marker()
        if second is None:
            raise AssertionError("hold: no marker at the second phase")
        for index, (packet, result) in enumerate(zip(run.packets, results)):
            if packet.length == 1500:
                expected = [750]
            elif index < second:
                expected = [187]
            else:
                expected = []
            if [job.work for job in result.jobs] != expected:
                raise AssertionError(f"hold job of {[job.work for job in result.jobs]} bytes")
            if index >= second and packet.length not in (1500, BEAT_BYTES):
                raise AssertionError(f"hold packet {index} of {packet.length} bytes in the second phase")
        rounds = [index for index in range(second, len(run.packets)) if run.packets[index].length == 1500]
        if len(rounds) < 2 or any(later - earlier != HOLD_SHORT_PACKETS + 1
                                  for earlier, later in zip(rounds, rounds[1:] + [len(run.packets)])):
            raise AssertionError(f"hold second phase rounds start at {rounds}")
    if run.name == "repeat":
        simulator = Simulator(Tables.from_writes(outcome.programs[0].writes()))
        fragment = int.from_bytes(b"AAAA", "big")
        if not simulator.flagged(fragment) or simulator.lookup(fragment):
            raise AssertionError("repeated fragment must pass the filter and miss the table")
        if outcome.programs[0].literal[literal_key(fragment)[0]] is not None:
            raise AssertionError("repeated fragment's literal index is not empty")
        second = run.marker()
        if second is None:
            raise AssertionError("repeat: no marker at the second phase")
        lengths = [packet.length for packet in run.packets[second:]]
        if lengths != [SCAN_LENGTH] * SCAN_PACKETS + [BURST_LENGTH] * BURST_PACKETS + [LONGEST_PACKET]:
            raise AssertionError(f"repeat: the packets from the marker are not {SCAN_PACKETS} of {SCAN_LENGTH} bytes, "
                                 f"{BURST_PACKETS} of {BURST_LENGTH} and one that fills the window")
        if any(packet.idle for packet in run.packets):
            raise AssertionError("repeat has idle cycles")
        if any(result.slice != 0 or result.jobs for result in results[second:]):
            raise AssertionError("repeat: a packet from the marker on leaves slice 0 or has a job")
    if run.name == "burst":
        longest = max(job.work for result in results for job in result.jobs)
        if longest != 8128:
            raise AssertionError(f"burst longest job is {longest} bytes, not 8128")
    if run.name in SWEPT_MAPS:
        check_sweeps(outcome, inverse=run.name == "order", maps=SWEPT_MAPS[run.name])
    if run.name == "shared":
        rules_seen = {decode_event(event)["rule"] for result in results for event in result.events
                      if decode_event(event)["match"]}
        if not {20, 21, 22, 23, 24} <= rules_seen:
            raise AssertionError(f"shared run matches only rules {sorted(rules_seen)}")
        if len(outcome.programs[0].class_counts) < 2:
            raise AssertionError("shared run fits one class map")
        hidden = [entry for entry in outcome.programs[0].literal if entry and entry.rule >= HIDDEN_FIRST]
        if len(hidden) != 3 * FILTER_WORDS:
            raise AssertionError(f"shared run has {len(hidden)} hidden rules, not {3 * FILTER_WORDS}")
        if any(job.rule >= HIDDEN_FIRST for result in results for job in result.jobs):
            raise AssertionError("a hidden rule gave a job")


def generate(names=None):
    outcomes = []
    for name, builder in BUILDERS.items():
        if names and name not in names:
            continue
        outcome = evaluate(builder())
        check_outcome(outcome)
        outcomes.append(outcome)
    return outcomes


def describe(outcome):
    results = outcome.results
    events = sum(len(result.events) for result in results)
    matches = sum(1 for result in results for job in result.jobs if job.matched)
    jobs = sum(len(result.jobs) for result in results)
    work, payload_bytes = work_summary(outcome)
    ratio = sum(work) / max(1, sum(payload_bytes))
    busiest = max(work[s] / payload_bytes[s] for s in range(SLICES) if payload_bytes[s]) \
        if any(payload_bytes) else 0.0
    return (f"{outcome.run.name:13s} packets {len(results):4d}  bytes {sum(payload_bytes):7d}  "
            f"jobs {jobs:5d}  matches {matches:4d}  events {events:4d}  "
            f"work {ratio:.3f} (busiest slice {busiest:.3f})")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors under tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES, help="folder that holds one folder per run")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args(argv)
    unknown = set(arguments.runs) - set(BUILDERS)
    if unknown:
        parser.error(f"unknown runs: {', '.join(sorted(unknown))}")

    stale = []
    for outcome in generate(arguments.runs):
        folder = arguments.out / outcome.run.name
        for name, text in outcome.files.items():
            path = folder / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path)
                continue
            folder.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        print(describe(outcome))
    if stale:
        for path in stale:
            print(f"differs from the generator: {path}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
