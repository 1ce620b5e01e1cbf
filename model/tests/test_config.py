from pathlib import Path

import pytest

from model import hexfiles
from model.compiler import compile_rules
from model.rules import load_rules
from model.tables import LiteralEntry, TableError, Tables, table_address

RULES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "rules"


@pytest.fixture(scope="module")
def program():
    return compile_rules(load_rules([RULES / "main.rules", RULES / "words.rules"]))


def test_addresses_by_hand():
    assert table_address(0x0400 + 4 * 5 + 3) == 0x905C      # state 5, word 3
    assert table_address(2 * 3 + 1) == 0x801C               # literal entry 3, word 1
    assert table_address(0x0800 + 32 * 2 + 4) == 0xA110     # class map 2, bytes 32 to 39
    assert table_address(0x0890) == 0xA240                 # filter B, word 0
    assert table_address(0x08C0) == 0xA300                  # longest reverse span


def test_literal_entry_layout():
    entry = LiteralEntry(True, False, 2, 0xAB, 0x12, 0xFF, 0x345, 0xFFF, 0x001)
    assert entry.encode() == 0xA_AB_12_FF_345_FFF_001
    assert LiteralEntry.decode(entry.encode()) == entry
    assert LiteralEntry.decode(entry.encode() ^ 1 << 62) != entry


def test_round_trip(program):
    tables = Tables.from_writes(program.writes())
    for index, entry in enumerate(program.literal):
        decoded = tables.entry(index)
        if entry is None:
            # the low word of an empty entry is whatever was staged last
            assert not decoded.valid and not decoded.continuation
        else:
            assert decoded == entry
    for state in range(256):
        assert tables.transitions[state] == program.rows.get(state)
    for number, values in enumerate(program.class_maps):
        assert tables.class_maps[number] == (values if values is not None else [None] * 256)
    assert tables.filter_bitmaps() == program.filters
    assert tables.longest_reverse_span == program.longest_reverse_span == 2000


def test_round_trip_sees_a_changed_word(program):
    writes = program.writes()
    position = next(index for index, (address, _) in enumerate(writes) if address == table_address(0x0800))
    address, data = writes[position]
    writes[position] = (address, data ^ 0x1)
    tables = Tables.from_writes(writes)
    assert tables.class_maps[0] != program.class_maps[0]


def test_config_file_lines(program):
    text = hexfiles.config_lines(program.writes())
    lines = text.split()
    assert lines[-2:] == ["000000000001", "FFFFFFFFFFFF"]
    assert all(len(line) == 12 for line in lines)
    writes = hexfiles.read_config(text)
    assert writes[:-1] == program.writes()
    assert all(0x8000 <= address <= 0xFFFC and address % 4 == 0 for address, _ in writes[:-1])


def test_high_word_alone_leaves_entry_unknown():
    tables = Tables()
    tables.write(table_address(7), 0x80000000)
    with pytest.raises(TableError):
        tables.entry(3)
    tables.write(table_address(9), 0x00000000)
    assert not tables.entry(4).valid


def test_row_written_on_last_word():
    tables = Tables()
    for part, data in enumerate([0x04030201, 0x08070605, 0x0C0B0A09]):
        tables.write(table_address(0x0400 + 4 * 9 + part), data)
    assert tables.transitions[9] is None
    tables.write(table_address(0x0400 + 4 * 9 + 3), 0x100F0E0D)
    assert tables.transitions[9] == list(range(1, 17))


def test_unwritten_tables_refuse_reads():
    tables = Tables()
    with pytest.raises(TableError):
        tables.filter_bitmaps()
    with pytest.raises(TableError):
        tables.next_state(1, 0)
    with pytest.raises(TableError):
        tables.byte_class(0, 0)
