import argparse
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

from . import hexfiles
from .compiler import compile_rules
from .hashing import literal_key
from .payload import (FLAG_HOLE, FLAG_KEEP_ERROR, FLAG_MARKER, FLAG_NULL_LAST,
                      LONGEST_INSERT, Packet)
from .rules import load_rules
from .sim import DEFAULT_SLICE_TABLE, Simulator, decode_event, packet_result
from .tables import Tables

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RULES = CASES / "rules"

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
SLICES = 8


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

    def marker(self):
        marked = [index for index, packet in enumerate(self.packets) if packet.flags & FLAG_MARKER]
        if len(marked) > 1:
            raise ValueError(f"{self.name}: more than one marker")
        return marked[0] if marked else None


class Builder:
    def __init__(self, name, rule_files, **options):
        self.stream = Stream(zlib.crc32(name.encode()))
        self.run = Run(name, tuple(rule_files), **options)

    def tuser(self, slice_number=None):
        if slice_number is None:
            return self.stream.next64() & MASK32
        return (self.stream.next64() & MASK32 & ~0x3F) | (SLICES * self.stream.below(8) + slice_number)

    def add(self, length, slice_number=None, placed=(), scattered=(), idle=0, flags=0):
        """Append a packet; placed pieces go at fixed offsets, scattered ones anywhere free."""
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
        self.run.packets.append(packet)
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
def build_workload():
    builder = Builder("workload", ["main"])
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
    return builder.run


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
    builder = Builder("order", ["main"])
    stream = builder.stream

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

    # no matches but jobs, and one of each kind of miss
    for miss in MISSES:
        builder.add(stream.between(64, 300), scattered=[miss], idle=stream.between(0, 2))
    for _ in range(10):
        pieces = [short_pieces(stream) for _ in range(stream.between(2, 4))]
        builder.add(stream.between(300, 1200), stream.below(SLICES), scattered=pieces)
    return builder.run


def build_burst():
    builder = Builder("burst", ["main", "burst"])
    slice_number = 5
    builder.random_traffic(2, 100, 400)

    def tagged(length, head, anchor, end):
        placed = [(anchor - 3, b"MIDL")]
        if head is not None:
            placed.append((head, b"HEAD"))
        if end is not None:
            placed.append((end - 3, b"STOP"))
        builder.add(length, slice_number, placed=placed)

    # reverse span limits: HEAD starts 4,095 and 4,096 bytes back from the anchor
    tagged(4200, 40, 40 + 4094, 40 + 4094 + 16)
    tagged(4300, 40, 40 + 4095, 40 + 4095 + 16)

    # forward span limits: STOP ends 4,033 and 4,034 bytes after the anchor
    tagged(8300, 100, 3003, 3003 + 4033)
    tagged(8300, 100, 3003, 3003 + 4034)

    # longest job, a tag with no head and one with no stop
    tagged(8200, 10, 10 + 4094, 10 + 4094 + 4033)
    tagged(6000, None, 3003, 5003)
    tagged(6000, 500, 2503, None)

    # longest packet, several tags sharing one head
    builder.add(16383, slice_number, placed=[(1000, b"HEAD"), (2000, b"MIDL"), (3000, b"MIDL"),
                                             (4500, b"MIDL"), (6000, b"STOP"), (16379, b"MIDL")])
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


def build_keep():
    builder = Builder("keep", ["main"])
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
    return builder.run


def build_repeat():
    builder = Builder("repeat", ["main", "repeat"])
    slice_number = 6
    builder.random_traffic(3, 200, 800, percent=100)
    for _ in range(6):
        builder.add(4096, slice_number, placed=[(0, b"A" * 4096)])
    builder.add(4096, slice_number, placed=[(0, b"A" * 4064), (4070, b"GET /end HTTP/1.1")])
    builder.random_traffic(3, 200, 800, percent=100)
    return builder.run


def build_shared():
    builder = Builder("shared", ["main", "words"])
    stream = builder.stream
    for index in range(30):
        pieces = [stream.choice(WORDS) for _ in range(stream.between(1, 3))]
        if stream.chance(40):
            pieces.append(stream.choice(NEAR_WORDS))
        if stream.chance(40):
            pieces.append(stream.choice([b"exec ls;", EXECVE, b"exec LS;"]))
        if index < 5:
            pieces = [WORDS[index], NEAR_WORDS[index]]
        builder.add(stream.between(64, 700), scattered=pieces, idle=stream.between(0, 2))
    builder.add(64, placed=[(0, b"attackselectunionpasswdchmod")])
    builder.add(64, placed=[(0, b"exec ls;execve(")])
    return builder.run


def build_backpressure():
    builder = Builder("backpressure", ["main"])
    stream = builder.stream
    for _ in range(96):
        slice_number = stream.choice([0, 0, 5, 5, None])
        length = stream.between(64, 256)
        pieces = [short_pieces(stream) for _ in range(stream.between(1, 3 if length >= 160 else 1))]
        builder.add(length, slice_number, scattered=pieces)
    return builder.run


def build_hold():
    builder = Builder("hold", ["main", "hold"])
    stream = builder.stream

    def held(length, slice_number, fragment, tag, job):
        # four bytes in the reverse phase, the rest up to the blank line's last byte
        anchor = tag + 3
        builder.add(length, slice_number, placed=[(tag, fragment), (anchor + job - 4 - 3, b"\r\n\r\n")])

    for _ in range(4):
        for slice_number in range(SLICES):
            held(1500, slice_number, b"HOLD", stream.between(100, 600), 750)
        for _ in range(4):
            for slice_number in range(SLICES):
                held(375, slice_number, b"hold", stream.between(20, 150), 187)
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


def rule_paths(names):
    return [RULES / f"{name}.rules" for name in names]


def evaluate(run, slice_table=DEFAULT_SLICE_TABLE):
    programs = [compile_rules(load_rules(rule_paths(run.rule_files)))]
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


def work_summary(outcome):
    """Engine bytes (both phases of every job) against payload bytes, per slice and in total."""
    work = [0] * SLICES
    payload_bytes = [0] * SLICES
    for result in outcome.results:
        work[result.slice] += result.work
        payload_bytes[result.slice] += result.length
    return work, payload_bytes


# SELF-CHECKS OF THE WORKLOADS
def check_outcome(outcome):
    run = outcome.run
    results = outcome.results
    if run.name in ("reset_clk", "reset_axil", "reset_pulse", "table_write") and run.marker() is None:
        raise AssertionError(f"{run.name}: no marker packet")
    if run.name == "workload":
        work, payload_bytes = work_summary(outcome)
        for slice_number in range(SLICES):
            if not payload_bytes[slice_number]:
                raise AssertionError("workload leaves a slice without packets")
            if 2 * work[slice_number] >= payload_bytes[slice_number]:
                raise AssertionError(f"workload jobs cover half of slice {slice_number}")
        if any(packet.idle for packet in run.packets):
            raise AssertionError("workload has idle cycles")
    if run.name == "hold":
        for packet, result in zip(run.packets, results):
            expected = 750 if packet.length == 1500 else 187
            if [job.work for job in result.jobs] != [expected]:
                raise AssertionError(f"hold job of {[job.work for job in result.jobs]} bytes")
    if run.name == "repeat":
        simulator = Simulator(Tables.from_writes(outcome.programs[0].writes()))
        fragment = int.from_bytes(b"AAAA", "big")
        if not simulator.flagged(fragment) or simulator.lookup(fragment):
            raise AssertionError("repeated fragment must pass the filter and miss the table")
        if outcome.programs[0].literal[literal_key(fragment)[0]] is not None:
            raise AssertionError("repeated fragment's literal index is not empty")
    if run.name == "burst":
        longest = max(job.work for result in results for job in result.jobs)
        if longest != 8128:
            raise AssertionError(f"burst longest job is {longest} bytes, not 8128")
    if run.name == "shared":
        rules_seen = {decode_event(event)["rule"] for result in results for event in result.events
                      if decode_event(event)["match"]}
        if not {4, 5, 20, 21, 22, 23, 24} <= rules_seen:
            raise AssertionError(f"shared run matches only rules {sorted(rules_seen)}")
        if len(outcome.programs[0].class_counts) < 2:
            raise AssertionError("shared run fits one class map")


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
