import pytest

from model import dfa, regex
from model.hashing import m2
from model.sim import decode_event, event_word
from model.tables import ACCEPT_STATE, DEAD_STATE

from .support import build, only_job


# DFA CONSTRUCTION
def classes_of(text, representatives):
    return [representatives.index(value) if value in representatives else len(representatives) - 1
            for value in text]


def test_plus_then_byte():
    representatives = [ord("a"), ord("b"), ord("z")]
    machine = dfa.build(regex.parse("a+b"), representatives)
    assert machine.next_states == [[1, dfa.DEAD, dfa.DEAD], [1, dfa.ACCEPT, dfa.DEAD]]
    assert machine.run(classes_of(b"aaab", representatives)) == 4
    assert machine.run(classes_of(b"aaz", representatives)) is None


def test_bounded_count_minimizes():
    representatives = [ord("x"), ord("y"), 0]
    assert len(dfa.build(regex.parse("x{0,3}y"), representatives)) == 4
    assert len(dfa.build(regex.parse(".*y"), representatives)) == 1
    assert len(dfa.build(regex.parse("[xy]{3}"), representatives)) == 3


def test_nullable_starts_in_accept():
    machine = dfa.build(regex.parse("a?b*"), [ord("a"), ord("b"), 0])
    assert machine.start == dfa.ACCEPT and len(machine) == 0


# MATCH SEMANTICS
def test_nearest_start():
    _, simulator = build("1 X.*<MARK> rspan=100")
    job = only_job(simulator, b"aXbbXccMARKdd")
    assert (job.anchor, job.start, job.end) == (10, 4, 10)
    assert (job.reverse_bytes, job.forward_bytes) == (7, 0)


def test_optional_prefix_accepts_at_fragment():
    _, simulator = build("1 [a-z]?<MARK>")
    assert only_job(simulator, b"abMARK").start == 2


def test_first_end():
    _, simulator = build("2 <MARK>.*Y fspan=100")
    job = only_job(simulator, b"MARKabYcY")
    assert (job.start, job.end, job.forward_bytes) == (0, 6, 3)


def test_dead_state():
    _, simulator = build("3 <MARK>[0-9]+; fspan=20")
    job = only_job(simulator, b"MARK12x;")
    assert not job.matched and job.forward_bytes == 3
    assert only_job(simulator, b"MARK12;").end == 6


@pytest.mark.parametrize("data, matched", [(b"X...MARK", True), (b"X....MARK", False)])
def test_reverse_span_bound(data, matched):
    _, simulator = build("4 X.*<MARK> rspan=8")
    job = only_job(simulator, data)
    assert job.matched == matched
    assert job.reverse_bytes == 8
    if matched:
        assert job.start == 0


@pytest.mark.parametrize("data, matched", [(b"MARKabcdY", True), (b"MARKabcdeY", False)])
def test_forward_span_bound(data, matched):
    _, simulator = build("5 <MARK>.*Y fspan=5")
    job = only_job(simulator, data)
    assert job.matched == matched
    assert job.forward_bytes == 5


def test_packet_start_ends_reverse_phase():
    _, simulator = build("4 X.*<MARK> rspan=100")
    job = only_job(simulator, b"bbMARK")
    assert not job.matched and job.reverse_bytes == 6


@pytest.mark.parametrize("data, taken", [(b"MARKab", 2), (b"MARK", 0)])
def test_packet_end_ends_forward_phase(data, taken):
    _, simulator = build("5 <MARK>.*Y fspan=100")
    job = only_job(simulator, data)
    assert not job.matched and job.forward_bytes == taken


def test_empty_forward_part():
    program, simulator = build("6 ab<MARK>\n7 <MRKS>x?")
    entries = [entry for entry in program.literal if entry is not None]
    assert [entry.forward_start for entry in entries] == [ACCEPT_STATE, ACCEPT_STATE]
    assert all(entry.reverse_start not in (DEAD_STATE, ACCEPT_STATE) for entry in entries)
    job = only_job(simulator, b"zabMARKz")
    assert (job.start, job.end, job.forward_bytes) == (1, 6, 0)


def test_equal_matches_both_reported():
    _, simulator = build("7 \\{.*<DATA>.*\\} rspan=100 fspan=100")
    result = simulator.packet(b"{DATADATA}", 3, 2)
    assert [decode_event(event)["start"] for event in result.events] == [0, 0]
    assert [decode_event(event)["end"] for event in result.events] == [9, 9]
    assert [decode_event(event)["last"] for event in result.events] == [0, 1]


def test_fingerprint_twin_is_rejected_by_the_dfa():
    # 0x4423 is in the kernel of m2[19:0], so MA\x16h has the index and fingerprint of MARK
    assert m2(0x4423) & 0xFFFFF == 0
    _, simulator = build("8 <MARK>\nfilter MA\\x16h")
    hits = simulator.hits(b"..MA\x16h..")
    assert len(hits) == 1
    assert not simulator.job(b"..MA\x16h..", *hits[0]).matched


# EVENTS
def test_zero_length_packet():
    _, simulator = build("1 <MARK>")
    result = simulator.packet(b"", 7, 3)
    assert result.events == [event_word(7, True, False, 3, start=0)]
    assert decode_event(result.events[0])["last"] == 1


def test_no_match_record_carries_length():
    _, simulator = build("1 <MARK>y")
    result = simulator.packet(b"xxMARKx", 9, 1)
    assert len(result.jobs) == 1
    assert result.events == [event_word(9, True, False, 1, start=7)]


def test_bytes_past_the_cut_are_not_scanned():
    _, simulator = build("1 <MARK>")
    data = bytearray(20000)
    data[16379:16383] = b"MARK"
    data[16380 + 64:16384 + 64] = b"MARK"
    result = simulator.packet(bytes(data), 2, 0)
    assert [(job.start, job.end) for job in result.jobs] == [(16379, 16382)]
    data[16379:16384] = b"xMARK"
    result = simulator.packet(bytes(data), 2, 0)
    assert result.jobs == []
    assert result.events == [event_word(2, True, False, 0, start=16383)]


def test_event_layout():
    assert event_word(0x1234, True, True, 5, 0xAB, 0x0102, 0x0304) == 0x1234ED5808101820
    assert event_word(0x1234, False, True, 5, 0xAB, 0x0102, 0x0304) != 0x1234ED5808101820
