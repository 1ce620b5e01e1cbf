import itertools
from dataclasses import replace

import pytest

from model import hashing, regex
from model.compiler import CompileError, compile_rules, group_rules, partition, place_chains, rule_masks
from model.hashing import literal_key
from model.rules import RuleError, parse_rules
from model.sim import Simulator
from model.tables import LiteralEntry, Tables

from .support import build

WORDS = """
20 <atta>ck
21 <sele>ct
22 <unio>n
23 <pass>wd
24 <chmo>d
"""


# BYTE CLASSES
def test_partition_by_hand():
    masks = {regex.byte_mask(ord("a")), regex.parse("[a-c]")[0].mask}
    classes = partition(masks)
    assert len(classes) == 3
    assert classes[0] == regex.ALL_BYTES ^ regex.parse("[a-c]")[0].mask
    assert regex.mask_bytes(classes[1]) == [ord("a")]
    assert regex.mask_bytes(classes[2]) == [ord("b"), ord("c")]


def test_five_words_need_seventeen_classes():
    rules = parse_rules(WORDS).rules
    masks = set().union(*(rule_masks(rule) for rule in rules))
    assert len(partition(masks)) == 17


def test_five_words_fail_with_one_map():
    with pytest.raises(CompileError, match="fits none of the 1 class maps"):
        group_rules(parse_rules(WORDS).rules, maps=1)


def test_five_words_fit_with_four_maps():
    placement, groups = group_rules(parse_rules(WORDS).rules, maps=4)
    assert placement == [0, 0, 0, 0, 1]
    assert [len(partition(masks)) for masks in groups] == [15, 6]


def test_each_map_separates_its_rules_bytes():
    program, simulator = build(WORDS)
    for rule in parse_rules(WORDS).rules:
        values = program.class_maps[program.rule_maps[rule.ident]]
        for mask in rule_masks(rule):
            inside = {values[value] for value in regex.mask_bytes(mask)}
            outside = {values[value] for value in regex.mask_bytes(regex.ALL_BYTES ^ mask)}
            assert not inside & outside
    result = simulator.packet(b"..attack.select.union.passwd.chmod..", 0, 0)
    assert sorted(job.rule for job in result.jobs if job.matched) == [20, 21, 22, 23, 24]


def test_rule_with_too_many_classes():
    with pytest.raises(CompileError, match="alone needs 17 byte classes"):
        compile_rules(parse_rules("1 abcdefgh<ijkl>mnop"))


# LITERAL TABLE
def test_shared_fragment_chains():
    program, simulator = build("4 <exec>\\x20[a-z]{1,12};\n5 <exec>ve\\(")
    index, fingerprint = literal_key(int.from_bytes(b"exec", "big"))
    first, second = program.literal[index], program.literal[(index + 1) % 256]
    assert (first.rule, first.continuation, first.fingerprint) == (4, True, fingerprint)
    assert (second.rule, second.continuation, second.fingerprint) == (5, False, fingerprint)
    assert sum(entry is not None for entry in program.literal) == 2
    assert [entry.rule for _, entry in simulator.hits(b"..exec..")] == [4, 5]


def test_broken_chain_loses_a_hit():
    program, _ = build("4 <exec>\\x20[a-z]{1,12};\n5 <exec>ve\\(")
    index, _ = literal_key(int.from_bytes(b"exec", "big"))
    program.literal[index] = replace(program.literal[index], continuation=False)
    simulator = Simulator(Tables.from_writes(program.writes()))
    assert [entry.rule for _, entry in simulator.hits(b"..exec..")] == [4]


def test_chain_wraps_around():
    table = place_chains([(255, LiteralEntry(rule=1)), (255, LiteralEntry(rule=2))])
    assert (table[255].rule, table[255].continuation) == (1, True)
    assert (table[0].rule, table[0].continuation) == (2, False)


def test_chains_that_meet_are_rejected():
    with pytest.raises(CompileError, match="meets the chain"):
        place_chains([(10, LiteralEntry(rule=1)), (10, LiteralEntry(rule=2)), (11, LiteralEntry(rule=3))])
    place_chains([(10, LiteralEntry(rule=1)), (10, LiteralEntry(rule=2)), (12, LiteralEntry(rule=3))])


def neighbour_fragments():
    """A fragment whose literal index follows that of 'exec'."""
    wanted = (literal_key(int.from_bytes(b"exec", "big"))[0] + 1) % 256
    for letters in itertools.product(b"abcdefghijklmnopqrstuvwxyz", repeat=4):
        fragment = bytes(letters)
        if literal_key(int.from_bytes(fragment, "big"))[0] == wanted:
            return fragment.decode()
    raise AssertionError("no neighbour found")


def test_rule_set_that_does_not_fit():
    neighbour = neighbour_fragments()
    with pytest.raises(CompileError, match="meets the chain"):
        compile_rules(parse_rules(f"4 <exec>x\n5 <exec>y\n6 <{neighbour}>z"))
    compile_rules(parse_rules(f"4 <exec>x\n6 <{neighbour}>z"))


def test_filter_bits_cover_every_fragment():
    program, simulator = build("1 <MARK>\nfilter AAAA")
    for fragment in (b"MARK", b"AAAA"):
        assert simulator.flagged(int.from_bytes(fragment, "big"))
    assert bin(program.filters[0]).count("1") == 2
    assert not simulator.lookup(int.from_bytes(b"AAAA", "big"))


def test_hidden_rule_is_never_looked_up():
    program, simulator = build("1 <MARK>\n2 <HIDE> hide=B")
    mark, hide = (hashing.filter_indices(int.from_bytes(fragment, "big")) for fragment in (b"MARK", b"HIDE"))
    assert [bin(bitmap).count("1") for bitmap in program.filters] == [2, 1, 2]
    assert not program.filters[1] >> hide[1] & 1
    assert program.filters[0] >> hide[0] & 1 and program.filters[2] >> hide[2] & 1
    assert simulator.lookup(int.from_bytes(b"HIDE", "big"))
    assert not simulator.flagged(int.from_bytes(b"HIDE", "big"))
    assert [entry.rule for _, entry in simulator.hits(b"..HIDE..MARK..")] == [1]
    assert mark != hide


def test_hidden_bit_set_by_another_fragment_is_rejected():
    with pytest.raises(CompileError, match="bit .* of filter bitmap A is also set"):
        compile_rules(parse_rules("1 <HIDE> hide=A\nfilter HIDE"))
    compile_rules(parse_rules("1 <HIDE> hide=A\n2 <HIDE>x hide=A"))


# STATES AND SPANS
def test_rules_on_one_fragment_share_states():
    program, simulator = build("4 <exec>x\n5 <exec>y")
    assert program.states_used() == 4 + 1 + 1
    entries = [entry for entry in program.literal if entry is not None]
    assert entries[0].reverse_start == entries[1].reverse_start
    assert [job.rule for job in simulator.packet(b"..execx..execy", 0, 0).jobs if job.matched] == [4, 5]


def test_fragments_that_end_alike_share_states():
    # the reverse phase takes the last byte first, so only the first state differs
    program, simulator = build("1 <abcd>\n2 <zbcd>\n3 <abce>")
    assert program.states_used() == 3 + 1 + 1 + 2 + 2
    result = simulator.packet(b"abcd.zbcd.abce.ybcd", 0, 0)
    assert [(job.rule, job.matched) for job in result.jobs] == [(1, True), (2, True), (3, True)]
    assert len(program.rows) == program.states_used() + 2
    assert sorted(program.rows)[1:-1] == list(range(1, program.states_used() + 1))


def test_state_limit():
    with pytest.raises(CompileError, match="states"):
        compile_rules(parse_rules("1 <MARK>[^z]{0,300}z"))
    program = compile_rules(parse_rules("1 <MARK>[^z]*z fspan=301"))
    assert program.states_used() == 5


def test_longest_reverse_span():
    program = compile_rules(parse_rules("1 a{0,20}<MARK>\n2 <SPAN>"))
    assert program.longest_reverse_span == 24


# RULE FILE SYNTAX
@pytest.mark.parametrize("line", [
    "1 MARK", "1 <MAR>", "1 <MARKS>", "1 <M.RK>", "1 <MARK>x*", "256 <MARK>", "1 <MARK> rspan=3",
    "1 <MARK> fspan=4096", "1 .*<MARK>.* rspan=4095 fspan=4034", "1 <MARK>[", "1 <MARK>x{3,2}",
    "1 <MARK>(a)", "1 <MARK>a|b", "1 <MARK>[^\\x00-\\xff]", "1 <MARK> speed=3", "1 <MARK>y{2} fspan=1",
    "1 <MARK> hide=D", "1 <MARK> hide=AB", "1 <MARK> hide=", "1 <MARK> hide=A hide=B", "1 <MARK> rspan=x",
])
def test_rejected_rules(line):
    with pytest.raises(RuleError):
        parse_rules(line)


def test_duplicate_rule_number():
    with pytest.raises(RuleError, match="already defined"):
        parse_rules("1 <MARK>\n1 <SPAN>")


def test_rule_fields():
    rule = parse_rules("# comment\n\n7 ab?<\\x00\\x01\\<z>[0-9]{2,5}\\x20 fspan=9").rules[0]
    assert rule.ident == 7
    assert rule.fragment == b"\x00\x01<z"
    assert (rule.reverse_span, rule.forward_span) == (6, 9)
    assert [atom.low for atom in rule.suffix] == [2, 1]
