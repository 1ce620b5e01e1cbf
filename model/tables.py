from dataclasses import dataclass

MASK32 = 0xFFFFFFFF

# REGISTER AND TABLE ADDRESSES
CONTROL = 0x0000
TABLES_BASE = 0x8000

LITERAL_BASE = 0x0000
TRANSITION_BASE = 0x0400
CLASS_MAP_BASE = 0x0800
FILTER_BASES = (0x0880, 0x0890, 0x08A0)
SPAN_ADDRESS = 0x08C0

# SIZES
LITERAL_ENTRIES = 256
STATES = 256
CLASSES = 16
CLASS_MAPS = 4
FILTER_BITS = 512
FILTER_WORDS = FILTER_BITS // 32
DEAD_STATE = 0
ACCEPT_STATE = 255


class TableError(RuntimeError):
    pass


def table_address(word_address):
    return TABLES_BASE + 4 * word_address


@dataclass(frozen=True)
class LiteralEntry:
    valid: bool = False
    continuation: bool = False
    class_map: int = 0
    rule: int = 0
    reverse_start: int = 0
    forward_start: int = 0
    fingerprint: int = 0
    reverse_span: int = 0
    forward_span: int = 0

    def encode(self):
        return (int(self.valid) << 63 | int(self.continuation) << 62 | self.class_map << 60
                | self.rule << 52 | self.reverse_start << 44 | self.forward_start << 36
                | self.fingerprint << 24 | self.reverse_span << 12 | self.forward_span)

    @classmethod
    def decode(cls, value):
        return cls(bool(value >> 63 & 1), bool(value >> 62 & 1), value >> 60 & 0x3,
                   value >> 52 & 0xFF, value >> 44 & 0xFF, value >> 36 & 0xFF,
                   value >> 24 & 0xFFF, value >> 12 & 0xFFF, value & 0xFFF)


class Tables:
    """Contents of one slice's tables, built from configuration writes as the slice stages them.

    Anything never written is None, and reading it raises TableError, because
    the hardware leaves it unknown.
    """

    def __init__(self):
        self.literal = [None] * LITERAL_ENTRIES
        self.transitions = [None] * STATES
        self.class_maps = [[None] * 256 for _ in range(CLASS_MAPS)]
        self.filter_words = [[None] * FILTER_WORDS for _ in FILTER_BASES]
        self.longest_reverse_span = None
        self.literal_staged = None
        self.transition_staged = [None] * 3
        self.control = 0

    @classmethod
    def from_writes(cls, writes, base=None):
        tables = cls() if base is None else base.copy()
        for address, data in writes:
            tables.write(address, data)
        return tables

    def copy(self):
        other = Tables()
        other.literal = list(self.literal)
        other.transitions = [None if row is None else list(row) for row in self.transitions]
        other.class_maps = [list(values) for values in self.class_maps]
        other.filter_words = [list(words) for words in self.filter_words]
        other.longest_reverse_span = self.longest_reverse_span
        other.literal_staged = self.literal_staged
        other.transition_staged = list(self.transition_staged)
        other.control = self.control
        return other

    def write(self, address, data):
        if address == CONTROL:
            self.control = data
            return
        if not TABLES_BASE <= address <= 0xFFFC or address % 4:
            raise TableError(f"configuration writes no register at 0x{address:04X}")
        self.write_word((address - TABLES_BASE) // 4, data & MASK32)

    def write_word(self, word, data):
        if LITERAL_BASE <= word < LITERAL_BASE + 2 * LITERAL_ENTRIES:
            offset = word - LITERAL_BASE
            if offset & 1 == 0:
                self.literal_staged = data
                return
            low = self.literal_staged
            entry = data << 32 | (low or 0)
            if low is None and entry >> 63:
                entry = None
            self.literal[offset >> 1] = entry
        elif TRANSITION_BASE <= word < TRANSITION_BASE + 4 * STATES:
            offset = word - TRANSITION_BASE
            part = offset & 3
            if part < 3:
                self.transition_staged[part] = data
                return
            parts = self.transition_staged + [data]
            if None in parts:
                self.transitions[offset >> 2] = None
                return
            row = 0
            for index, value in enumerate(parts):
                row |= value << 32 * index
            self.transitions[offset >> 2] = [row >> 8 * k & 0xFF for k in range(CLASSES)]
        elif CLASS_MAP_BASE <= word < CLASS_MAP_BASE + 32 * CLASS_MAPS:
            offset = word - CLASS_MAP_BASE
            values = self.class_maps[offset >> 5]
            for j in range(8):
                values[8 * (offset & 31) + j] = data >> 4 * j & 0xF
        elif FILTER_BASES[0] <= word < FILTER_BASES[-1] + FILTER_WORDS:
            offset = word - FILTER_BASES[0]
            self.filter_words[offset // FILTER_WORDS][offset % FILTER_WORDS] = data
        elif word == SPAN_ADDRESS:
            self.longest_reverse_span = data & 0xFFF

    # READS
    def entry(self, index):
        value = self.literal[index]
        if value is None:
            raise TableError(f"literal entry {index} read but never written")
        return LiteralEntry.decode(value)

    def next_state(self, state, byte_class):
        row = self.transitions[state]
        if row is None:
            raise TableError(f"transition row {state} read but never written")
        return row[byte_class]

    def byte_class(self, class_map, value):
        result = self.class_maps[class_map][value]
        if result is None:
            raise TableError(f"class map {class_map} byte {value} read but never written")
        return result

    def filter_bitmaps(self):
        bitmaps = []
        for bank, words in enumerate(self.filter_words):
            if None in words:
                raise TableError(f"filter bitmap {'ABC'[bank]} not fully written")
            bitmap = 0
            for index, word in enumerate(words):
                bitmap |= word << 32 * index
            bitmaps.append(bitmap)
        return bitmaps
