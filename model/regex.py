from dataclasses import dataclass

ALL_BYTES = (1 << 256) - 1
LARGEST_COUNT = 4095

SPECIAL = set("\\.[](){}?*+|<>")
PLAIN_ESCAPES = {"n": 0x0A, "r": 0x0D, "t": 0x09}


class PatternError(ValueError):
    pass


@dataclass(frozen=True)
class Atom:
    mask: int          # bit b set when byte b is accepted
    low: int
    high: int | None   # None when unbounded


def byte_mask(value):
    return 1 << value


def mask_bytes(mask):
    return [value for value in range(256) if mask >> value & 1]


class _Reader:
    def __init__(self, text):
        self.text = text
        self.position = 0

    def done(self):
        return self.position >= len(self.text)

    def peek(self):
        return self.text[self.position] if not self.done() else ""

    def take(self):
        if self.done():
            raise PatternError(f"pattern {self.text!r} ends early")
        character = self.text[self.position]
        self.position += 1
        return character

    def fail(self, message):
        raise PatternError(f"{message} at {self.position} in {self.text!r}")


def _escape(reader):
    character = reader.take()
    if character == "x":
        digits = reader.take() + reader.take()
        try:
            return int(digits, 16)
        except ValueError:
            reader.fail(f"bad escape \\x{digits}")
    if character in PLAIN_ESCAPES:
        return PLAIN_ESCAPES[character]
    if character.isascii() and not character.isalnum() and 0x21 <= ord(character) <= 0x7E:
        return ord(character)
    reader.fail(f"unknown escape \\{character}")


def _plain(reader, character):
    if not character.isascii() or not 0x21 <= ord(character) <= 0x7E:
        reader.fail(f"character {character!r} must be written as \\xHH")
    return ord(character)


def _class_member(reader):
    character = reader.take()
    if character == "\\":
        return _escape(reader)
    if character in "[]":
        reader.fail(f"unescaped {character} in a class")
    return _plain(reader, character)


def _class(reader):
    negate = reader.peek() == "^"
    if negate:
        reader.take()
    mask = 0
    while reader.peek() != "]":
        if reader.done():
            reader.fail("unterminated class")
        first = _class_member(reader)
        last = first
        if reader.peek() == "-" and reader.text[reader.position + 1:reader.position + 2] not in ("]", ""):
            reader.take()
            last = _class_member(reader)
            if last < first:
                reader.fail("reversed range")
        for value in range(first, last + 1):
            mask |= byte_mask(value)
    reader.take()
    if negate:
        mask ^= ALL_BYTES
    if mask == 0:
        reader.fail("empty class")
    return mask


def _number(reader):
    digits = ""
    while reader.peek().isdigit():
        digits += reader.take()
    if not digits:
        reader.fail("number expected")
    return int(digits)


def _quantifier(reader):
    character = reader.peek()
    if character == "?":
        reader.take()
        return 0, 1
    if character == "*":
        reader.take()
        return 0, None
    if character == "+":
        reader.take()
        return 1, None
    if character != "{":
        return 1, 1
    reader.take()
    low = _number(reader)
    high = low
    if reader.peek() == ",":
        reader.take()
        high = None if reader.peek() == "}" else _number(reader)
    if reader.take() != "}":
        reader.fail("unterminated count")
    if high is not None and high < low:
        reader.fail("count range reversed")
    if max(low, high or 0) > LARGEST_COUNT:
        reader.fail("count too large")
    return low, high


def parse(text):
    reader = _Reader(text)
    atoms = []
    while not reader.done():
        character = reader.take()
        if character == "\\":
            mask = byte_mask(_escape(reader))
        elif character == ".":
            mask = ALL_BYTES
        elif character == "[":
            mask = _class(reader)
        elif character in SPECIAL:
            reader.fail(f"unexpected {character}")
        else:
            mask = byte_mask(_plain(reader, character))
        low, high = _quantifier(reader)
        if high == 0:
            continue
        atoms.append(Atom(mask, low, high))
    return atoms


def min_length(atoms):
    return sum(atom.low for atom in atoms)


def max_length(atoms):
    if any(atom.high is None for atom in atoms):
        return None
    return sum(atom.high for atom in atoms)


def literal_bytes(atoms):
    """Bytes of a pattern made only of single bytes, or None."""
    values = []
    for atom in atoms:
        if atom.low != 1 or atom.high != 1 or atom.mask & (atom.mask - 1):
            return None
        values.append(atom.mask.bit_length() - 1)
    return bytes(values)
