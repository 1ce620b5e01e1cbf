import re
import shutil

import pytest

from model import gen_vectors, hexfiles
from model.hashing import fragment_word
from model.payload import (FLAG_GAPS, FLAG_HOLE, FLAG_KEEP_ERROR, FLAG_MARKER, FLAG_NULL_LAST,
                           LONGEST_PACKET, payload)
from model.sim import DEFAULT_SLICE_TABLE, Simulator, decode_event
from model.tables import Tables

CASES = gen_vectors.CASES
RUNS = list(gen_vectors.BUILDERS)
RESTARTING = {"reset_clk", "reset_pulse"}
MARKED = {"reset_clk", "reset_axil", "reset_pulse", "table_write", "hold", "workload", "repeat"}


@pytest.fixture(scope="module")
def outcomes():
    return {outcome.run.name: outcome for outcome in gen_vectors.generate()}


def read_run(name):
    folder = CASES / name
    packets = hexfiles.read_packets((folder / "packets.hex").read_text(), (folder / "inserts.hex").read_text())
    configs = [hexfiles.read_config((folder / "config.hex").read_text())]
    if (folder / "config2.hex").exists():
        configs.append(hexfiles.read_config((folder / "config2.hex").read_text()))
    return packets, configs, hexfiles.read_events((folder / "events.hex").read_text())


# REPRODUCTION
@pytest.mark.parametrize("name", RUNS)
def test_files_reproduce(outcomes, name):
    for file_name, text in outcomes[name].files.items():
        assert (CASES / name / file_name).read_bytes() == text.encode("ascii"), file_name


def test_check_option_finds_a_changed_file(tmp_path):
    shutil.copytree(CASES / "keep", tmp_path / "keep")
    assert gen_vectors.main(["keep", "--check", "--out", str(tmp_path)]) == 0
    path = tmp_path / "keep" / "events.hex"
    text = path.read_text()
    path.write_text(text.replace("0", "1", 1))
    assert gen_vectors.main(["keep", "--check", "--out", str(tmp_path)]) == 1


def test_generator_is_deterministic():
    first = gen_vectors.evaluate(gen_vectors.BUILDERS["order"]())
    second = gen_vectors.evaluate(gen_vectors.BUILDERS["order"]())
    assert first.files == second.files


# EXPECTED EVENTS FROM THE FILES ALONE
@pytest.mark.parametrize("name", RUNS)
def test_events_follow_from_files(name):
    packets, configs, events = read_run(name)
    tables = [Tables.from_writes(configs[0])]
    if len(configs) > 1:
        tables.append(Tables.from_writes(configs[1], tables[0]))
    markers = [index for index, packet in enumerate(packets) if packet.flags & FLAG_MARKER]
    assert len(markers) == (1 if name in MARKED else 0)
    assert (len(configs) == 2) == (name == "table_write")
    simulators = [Simulator(table) for table in tables]

    expected = []
    for index, packet in enumerate(packets):
        after = bool(markers) and index >= markers[0]
        sequence = index - markers[0] if after and name in RESTARTING else index
        simulator = simulators[-1] if after else simulators[0]
        result = simulator.packet(payload(packet), sequence, DEFAULT_SLICE_TABLE[packet.tuser & 63])
        expected.extend((index, event) for event in result.events)
    assert events == expected


@pytest.mark.parametrize("name", RUNS)
def test_event_lists_keep_the_contract(name):
    packets, _, events = read_run(name)
    by_packet = {}
    for index, event in events:
        by_packet.setdefault(index, []).append(decode_event(event))
    assert [index for index, _ in events] == sorted(index for index, _ in events)
    assert sorted(by_packet) == list(range(len(packets)))
    for index, packet in enumerate(packets):
        fields = by_packet[index]
        assert [field["last"] for field in fields] == [0] * (len(fields) - 1) + [1]
        assert all(field["slice"] == (packet.tuser & 63) % 8 and field["zero"] == 0 for field in fields)
        if not fields[0]["match"]:
            assert len(fields) == 1
            assert (fields[0]["rule"], fields[0]["start"], fields[0]["end"]) == (0, packet.kept_length(), 0)
        else:
            assert all(field["match"] and field["start"] <= field["end"] < packet.kept_length() for field in fields)


def test_wrong_event_fails_the_comparison():
    packets, configs, events = read_run("order")
    simulator = Simulator(Tables.from_writes(configs[0]))
    index, event = events[0]
    result = simulator.packet(payload(packets[index]), index, DEFAULT_SLICE_TABLE[packets[index].tuser & 63])
    assert event in result.events
    assert event ^ 1 << 19 not in result.events


# RUN CONTENTS
def test_workload_shape(outcomes):
    outcome = outcomes["workload"]
    packets = outcome.run.packets
    second = outcome.run.marker()
    third = second + len(gen_vectors.MATCH_SEQUENCES) * gen_vectors.MATCH_PACKETS
    assert second == 320
    fourth = third + len(gen_vectors.LONG_LENGTHS) * gen_vectors.LONG_PACKETS
    assert len(packets) - fourth == gen_vectors.MIXED_PACKETS
    assert all(64 <= packet.length <= 1518 for packet in packets[:third])
    assert [packet.length for packet in packets[third:fourth]] == \
        [length for length in gen_vectors.LONG_LENGTHS for _ in range(gen_vectors.LONG_PACKETS)]
    mixed = [packet.length for packet in packets[fourth:]]
    assert all(4096 <= length <= LONGEST_PACKET for length in mixed)
    assert len(set(mixed)) > gen_vectors.MIXED_PACKETS // 2
    assert min(mixed) < 6000 and max(mixed) > 14000
    assert gen_vectors.LONG_LENGTHS[-1] == LONGEST_PACKET
    assert all(packet.idle == 0 for packet in packets)
    assert {packet.tuser & 7 for packet in packets[:second]} == set(range(8))
    for first in range(second, third, gen_vectors.MATCH_PACKETS):
        assert {packet.tuser & 7 for packet in packets[first:first + gen_vectors.MATCH_PACKETS]} == set(range(8))
    assert [packet.tuser & 7 for packet in packets[third:fourth]] == \
        [index % 8 for _ in gen_vectors.LONG_LENGTHS for index in range(gen_vectors.LONG_PACKETS)]
    assert [packet.tuser & 7 for packet in packets[fourth:]] == [index % 8 for index in range(gen_vectors.MIXED_PACKETS)]
    work, payload_bytes = gen_vectors.work_summary(outcome, second)
    assert 2 * sum(work) < sum(payload_bytes)


def test_workload_second_phase_matches(outcomes):
    outcome = outcomes["workload"]
    second = outcome.run.marker()
    third = second + len(gen_vectors.MATCH_SEQUENCES) * gen_vectors.MATCH_PACKETS
    for packet in outcome.run.packets[second:third]:
        ends = [offset + len(value) for offset, value in packet.inserts]
        assert all(value in gen_vectors.MATCH_FRAGMENTS for _, value in packet.inserts)
        assert not ends or 40 <= ends[0] <= 80
        assert all(70 <= later - earlier <= 90 for earlier, later in zip(ends, ends[1:]))
    results = outcome.results[second:third]
    assert all(job.matched and job.work == gen_vectors.MATCH_SPAN for result in results for job in result.jobs)
    assert not any(result.jobs for result in outcome.results[third:])
    share = sum(result.work for result in results) / sum(result.length for result in results)
    assert 0.45 < share < 0.5


def test_keep_run_covers_every_flag(outcomes):
    packets = outcomes["keep"].run.packets
    for flag in (FLAG_HOLE, FLAG_NULL_LAST, FLAG_KEEP_ERROR, FLAG_GAPS):
        assert any(packet.flags & flag for packet in packets)
    assert {packet.tuser & 7 for packet in packets if packet.length == 0} == set(range(8))
    # seven holes and six non-last beats with a zero, two packets having both,
    # a hole in each of the eight gap packets that carry bytes in their last
    # beat, and one in the dropped last beat of an oversize packet
    assert sum(packet.keep_errors() for packet in packets) == 22


def test_keep_run_has_gaps_and_cuts(outcomes):
    packets = outcomes["keep"].run.packets
    gapped = [packet for packet in packets if packet.flags & FLAG_GAPS]
    assert {packet.tuser & 7 for packet in gapped if packet.flags & FLAG_NULL_LAST} == set(range(8))
    assert all(packet.idle >= 8 for packet in gapped if packet.length < 1000)
    oversize = [packet for packet in packets if packet.length > LONGEST_PACKET and packet.inserts]
    assert len(oversize) == 2 and sum(bool(packet.flags & FLAG_GAPS) for packet in oversize) == 1
    for packet in oversize:
        data = payload(packet)
        anchors = [anchor for anchor in range(3, len(data))
                   if fragment_word(data, anchor) == int.from_bytes(b"\xca\xfe\xba\xbe", "big")]
        assert any(anchor < LONGEST_PACKET for anchor in anchors)
        assert any(anchor >= LONGEST_PACKET for anchor in anchors)


def test_order_run_has_lone_last_jobs_first(outcomes):
    outcome = outcomes["order"]
    lone = outcome.results[:16 * 8]
    assert all(len(result.jobs) == 1 and result.jobs[0].matched for result in lone)
    assert all(result.jobs[0].anchor >= result.length - 8 for result in lone)
    assert [result.slice for result in lone] == list(range(8)) * 16


def test_order_run_fills_the_job_fifo_in_every_slice(outcomes):
    full = {result.slice for result in outcomes["order"].results
            if len(result.jobs) >= 40 and all(job.rule == 62 for job in result.jobs)}
    assert full == set(range(8))


def test_burst_fills_every_window(outcomes):
    rows = [0] * 8
    for result in outcomes["burst"].results:
        rows[result.slice] += max(1, -(-result.length // 64))
    assert all(count > 256 for count in rows)


def test_sweeps_use_inverse_classes(outcomes):
    shared, order = (outcomes[name].programs[0].class_maps for name in ("shared", "order"))
    for number in (2, 3):
        assert len(set(shared[number])) == 16
        assert all(order[number][value] == 15 - shared[number][value] for value in range(16, 256))
        assert all(shared[number][value] == order[number][value] == value for value in range(16))
    assert outcomes["backpressure"].programs[0].class_maps[:2] == shared[2:]


def test_self_check_catches_a_sweep_on_the_wrong_maps():
    run = gen_vectors.BUILDERS["order"]()
    run.text_first = True
    with pytest.raises(AssertionError, match="not on class maps"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_repeat_phases_after_the_marker(outcomes):
    outcome = outcomes["repeat"]
    second = outcome.run.marker()
    packets = outcome.run.packets[second:]
    burst_first = gen_vectors.SCAN_PACKETS
    window = burst_first + gen_vectors.BURST_PACKETS
    assert len(packets) == window + 1
    assert all(packet.length == gen_vectors.SCAN_LENGTH for packet in packets[:burst_first])
    assert all(packet.length == gen_vectors.BURST_LENGTH for packet in packets[burst_first:window])
    assert packets[window].length == LONGEST_PACKET and packets[window].beats() == gen_vectors.WINDOW_ROWS
    assert all(packet.idle == 0 and not packet.inserts for packet in packets)
    assert all(result.slice == 0 and not result.jobs for result in outcome.results[second:])
    # the 32 slots of the burst phase hold the window at most
    assert 32 * packets[burst_first].beats() <= gen_vectors.WINDOW_ROWS


def test_bench_phase_counts_follow_the_generator():
    text = (gen_vectors.ROOT / "tb" / "chemung_rex_tb.sv").read_text()
    for name in ("SCAN_PACKETS", "BURST_PACKETS", "MATCH_PACKETS", "LONG_PACKETS", "MIXED_PACKETS"):
        found = re.search(rf"localparam int\s+{name}\s*=\s*(\d+);", text)
        assert found, name
        assert int(found.group(1)) == getattr(gen_vectors, name), name
    for name, value in (("MATCH_SEQUENCES", len(gen_vectors.MATCH_SEQUENCES)), ("LONG_GROUPS", len(gen_vectors.LONG_LENGTHS))):
        found = re.search(rf"localparam int\s+{name}\s*=\s*(\d+);", text)
        assert found and int(found.group(1)) == value, name


def test_repeat_run_has_long_repeated_payloads(outcomes):
    repeated = [packet for packet in outcomes["repeat"].run.packets
                if len(set(payload(packet)[:4064])) == 1 and packet.length >= 4064]
    assert len(repeated) >= 6
    assert len({packet.tuser & 7 for packet in repeated}) == 1


def test_self_check_catches_a_short_hold_job():
    run = gen_vectors.BUILDERS["hold"]()
    offset, value = run.packets[0].inserts[1]
    run.packets[0].inserts[1] = (offset - 1, value)
    with pytest.raises(AssertionError, match="hold job"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_hold_second_phase_rounds(outcomes):
    outcome = outcomes["hold"]
    second = outcome.run.marker()
    packets = outcome.run.packets[second:]
    results = outcome.results[second:]
    size = gen_vectors.HOLD_SHORT_PACKETS + 1
    assert len(packets) == size * len(gen_vectors.HOLD_LONG_SLICES)
    for number, slice_number in enumerate(gen_vectors.HOLD_LONG_SLICES):
        long_result = results[number * size]
        assert (packets[number * size].length, long_result.slice) == (1500, slice_number)
        assert [job.work for job in long_result.jobs] == [750] and long_result.jobs[0].matched
        short = results[number * size + 1:(number + 1) * size]
        assert all(result.length == 64 and not result.jobs for result in short)
        assert [sum(result.slice == s for result in short) for s in range(8)] == [25] * 8
    # about 5% of the payload is job
    share = sum(result.work for result in results) / sum(result.length for result in results)
    assert 0.04 < share < 0.06


def test_self_check_catches_a_short_hold_round():
    run = gen_vectors.BUILDERS["hold"]()
    del run.packets[run.marker() + 5]
    with pytest.raises(AssertionError, match="rounds"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_hold_job_in_the_second_phase():
    run = gen_vectors.BUILDERS["hold"]()
    run.packets[run.marker() + 1].inserts = [(10, b"hold"), (40, b"\r\n\r\n")]
    with pytest.raises(AssertionError, match="hold job"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_order_run_has_a_zero_forward_span(outcomes):
    outcome = outcomes["order"]
    entries = [entry for entry in outcome.programs[0].literal
               if entry and entry.rule == gen_vectors.ZERO_FORWARD_RULE]
    assert len(entries) == 1
    assert entries[0].forward_span == 0 and entries[0].forward_start != 255
    jobs = [job for result in outcome.results for job in result.jobs if job.rule == gen_vectors.ZERO_FORWARD_RULE]
    assert jobs and all(job.reverse_bytes == 4 and job.forward_bytes == 0 and not job.matched for job in jobs)
    # the packet of that job comes just before the pool phase, on slice 0
    spot = len(outcome.results) - gen_vectors.SLOTS * 8 - 1
    assert outcome.results[spot].slice == 0
    assert [job.rule for job in outcome.results[spot].jobs] == [gen_vectors.ZERO_FORWARD_RULE]

    # with the span the compiler gives, the byte after the anchor completes the rule
    run = gen_vectors.BUILDERS["order"]()
    run.zero_forward = ()
    result = gen_vectors.evaluate(run).results[spot]
    assert [job.matched for job in result.jobs] == [True]


def test_keep_run_has_jobs_at_the_retire_bound(outcomes):
    outcome = outcomes["keep"]
    packets = outcome.run.packets
    firsts = [index for index, packet in enumerate(packets) if packet.length == gen_vectors.RETIRE_FIRST]
    assert len(firsts) == len(gen_vectors.RETIRE_CASES)
    for index, (slice_number, idle, word) in zip(firsts, gen_vectors.RETIRE_CASES):
        second = packets[index + 1]
        assert second.length == gen_vectors.RETIRE_SECOND > LONGEST_PACKET and second.idle == idle
        assert outcome.results[index].slice == outcome.results[index + 1].slice == slice_number
        data = payload(packets[index])
        anchor = 16 * word + 3
        assert data[anchor - 3:anchor + 1] == b"MIDL"
        assert data[anchor - gen_vectors.RETIRE_SPAN + 1:anchor - gen_vectors.RETIRE_SPAN + 5] == b"HEAD"
    # the residues of the words to scan at the stop cover all four
    assert {word % 4 for _, _, word in gen_vectors.RETIRE_CASES} == {0, 1, 2, 3}
    # the first oversize packet's slice takes no retire case, so its beats go back to back
    assert 3 not in {slice_number for slice_number, _, _ in gen_vectors.RETIRE_CASES}


def test_self_check_catches_a_retire_job_off_its_bound():
    run = gen_vectors.BUILDERS["keep"]()
    first = next(index for index, packet in enumerate(run.packets) if packet.length == gen_vectors.RETIRE_FIRST)
    run.packets[first].inserts = [(offset - 64 if value == b"HEAD" else offset, value)
                                  for offset, value in run.packets[first].inserts]
    with pytest.raises(AssertionError, match="does not start its job"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_keep_run_has_a_forward_phase_ahead_of_the_beats(outcomes):
    packet = outcomes["keep"].run.packets[-1]
    result = outcomes["keep"].results[-1]
    assert packet.flags & FLAG_GAPS and packet.idle >= 30 and result.slice == 0
    assert [(62 <= job.anchor < 64, job.end >= 64) for job in result.jobs] == [(True, True)]


def test_self_check_catches_a_heavy_workload():
    run = gen_vectors.BUILDERS["workload"]()
    for packet in run.packets:
        packet.inserts = [(0, b"POST /form HTTP/1.1\r\n")]
    with pytest.raises(AssertionError, match="cover half"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_job_in_the_burst_phase():
    run = gen_vectors.BUILDERS["repeat"]()
    run.packets[run.marker() + gen_vectors.SCAN_PACKETS + 40].inserts = [(100, b"exec ls;")]
    with pytest.raises(AssertionError, match="has a job"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_short_window_packet():
    run = gen_vectors.BUILDERS["repeat"]()
    run.packets[-1].length -= 64
    with pytest.raises(AssertionError, match="fills the window"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_short_match():
    run = gen_vectors.BUILDERS["workload"]()
    packet = next(packet for packet in run.packets[run.marker():] if packet.inserts)
    packet.inserts[0] = (10, packet.inserts[0][1])
    with pytest.raises(AssertionError, match="not a 40-byte match"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_sparse_matches():
    run = gen_vectors.BUILDERS["workload"]()
    for packet in run.packets[run.marker():]:
        packet.inserts = packet.inserts[::2]
    with pytest.raises(AssertionError, match=r"jobs cover 0\.\d+ of the payload"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_long_packet_out_of_turn():
    run = gen_vectors.BUILDERS["workload"]()
    run.packets[-1 - gen_vectors.MIXED_PACKETS].tuser ^= 1
    with pytest.raises(AssertionError, match="third phase packet .* out of turn"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_short_long_packet():
    run = gen_vectors.BUILDERS["workload"]()
    run.packets[-1 - gen_vectors.MIXED_PACKETS].length -= 64
    with pytest.raises(AssertionError, match="third phase packet"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_mixed_packet_out_of_range():
    run = gen_vectors.BUILDERS["workload"]()
    run.packets[-1].length = 4000
    with pytest.raises(AssertionError, match="fourth phase packet"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_self_check_catches_a_mixed_packet_out_of_turn():
    run = gen_vectors.BUILDERS["workload"]()
    run.packets[-1].tuser ^= 1
    with pytest.raises(AssertionError, match="fourth phase packet .* out of turn"):
        gen_vectors.check_outcome(gen_vectors.evaluate(run))


def test_order_run_fills_every_pool_behind_a_busy_head(outcomes):
    outcome = outcomes["order"]
    heads = len(outcome.results) - gen_vectors.SLOTS * 8
    for slice_number in range(8):
        head = outcome.results[heads + slice_number]
        assert head.slice == slice_number
        assert sorted(job.work for job in head.jobs)[-1] > 1400 and all(job.matched for job in head.jobs)
        behind = [result for result in outcome.results[heads + 8:] if result.slice == slice_number]
        assert len(behind) == gen_vectors.SLOTS - 1
        # every packet behind keeps one match held and queues the rest
        assert sum(len(result.jobs) - 1 for result in behind) > 96
