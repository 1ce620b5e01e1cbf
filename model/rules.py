r"""Rule files.

A rule file holds one rule a line. Blank lines and lines whose first
non-blank character is ``#`` are skipped. A line is one of::

    ID  PATTERN  [rspan=N]  [fspan=N]  [hide=A|B|C]
    filter  FRAGMENT

ID is the rule number (0 to 255). PATTERN is ``P<F>S``, where F is the
4-byte fragment that anchors the rule and P and S are small regular
expressions over bytes. An expression is a sequence of atoms, each with at
most one quantifier. There are no groups and no alternation.

* atoms: a printable ASCII character, ``\xHH``, ``\n``, ``\r``, ``\t``,
  a backslash before a punctuation character, ``.`` (any byte), a class
  such as ``[a-z0-9_]`` or its complement ``[^\r\n]``;
* quantifiers: ``?``, ``*``, ``+``, ``{m}``, ``{m,}`` and ``{m,n}``.

A pattern holds no whitespace, so a space is written ``\x20``, and ``<``
and ``>`` are written escaped outside the fragment marks. F is 4 plain
bytes without quantifiers.

The reverse span is the longest match of P F and the forward span the
longest match of S. A part that can repeat without bound (``*``, ``+`` or
``{m,}``) needs its span given with ``rspan=`` or ``fspan=``, and a given
span overrides the computed one. The reverse span is 4 to 4,095 bytes, the
forward span 0 to 4,095 bytes and both together at most 8,128 bytes.

``filter FRAGMENT`` sets the first-stage filter bits of a 4-byte fragment
that has no literal table entry.

``hide=A`` (or B or C) leaves the rule's bit in that filter bitmap clear,
so the rule's literal table entry is never reached. Such a rule checks that
the filter really stops a lookup, and the compiler rejects a rule set in
which any other fragment sets the same bit.
"""

from dataclasses import dataclass
from pathlib import Path

from . import regex

FRAGMENT_BYTES = 4
LONGEST_REVERSE = 4095
LONGEST_FORWARD = 4095
LONGEST_JOB = 8128
BITMAPS = "ABC"


class RuleError(ValueError):
    pass


@dataclass(frozen=True)
class Rule:
    ident: int
    prefix: tuple
    fragment: bytes
    suffix: tuple
    reverse_span: int
    forward_span: int
    text: str
    where: str
    hidden: str = ""               # filter bitmaps that leave the fragment out

    def reverse_atoms(self):
        fragment = tuple(regex.Atom(regex.byte_mask(value), 1, 1) for value in self.fragment)
        return tuple(reversed(self.prefix + fragment))

    def forward_atoms(self):
        return self.suffix


@dataclass
class RuleSet:
    rules: list
    filter_fragments: list


def _split(pattern):
    marks = []
    position = 0
    while position < len(pattern):
        character = pattern[position]
        if character == "\\":
            position += 2
            continue
        if character in "<>":
            marks.append((character, position))
        position += 1
    if [mark for mark, _ in marks] != ["<", ">"]:
        raise RuleError(f"pattern {pattern!r} needs exactly one <fragment>")
    opening, closing = marks[0][1], marks[1][1]
    return pattern[:opening], pattern[opening + 1:closing], pattern[closing + 1:]


def _fragment(text):
    atoms = regex.parse(text)
    value = regex.literal_bytes(atoms)
    if value is None or len(value) != FRAGMENT_BYTES:
        raise RuleError(f"fragment {text!r} is not {FRAGMENT_BYTES} plain bytes")
    return value


def _span(given, atoms, extra, name, lowest, highest):
    longest = regex.max_length(atoms)
    shortest = regex.min_length(atoms) + extra
    if given is None:
        if longest is None:
            raise RuleError(f"unbounded part needs {name}=")
        given = longest + extra
    if not lowest <= given <= highest:
        raise RuleError(f"{name} {given} outside {lowest} to {highest}")
    if given < shortest:
        raise RuleError(f"{name} {given} is shorter than the shortest match ({shortest})")
    return given


def parse_line(line, where):
    fields = line.split()
    if fields[0] == "filter":
        if len(fields) != 2:
            raise RuleError(f"{where}: filter takes one fragment")
        return None, _fragment(fields[1])
    try:
        ident = int(fields[0])
    except ValueError:
        raise RuleError(f"{where}: rule number expected, not {fields[0]!r}") from None
    if not 0 <= ident <= 255:
        raise RuleError(f"{where}: rule number {ident} outside 0 to 255")
    if len(fields) < 2:
        raise RuleError(f"{where}: pattern missing")
    options = {}
    for field in fields[2:]:
        name, _, value = field.partition("=")
        if name in options:
            raise RuleError(f"{where}: bad option {field!r}")
        if name in ("rspan", "fspan") and value.isdigit():
            options[name] = int(value)
        elif name == "hide" and len(value) == 1 and value in BITMAPS:
            options[name] = value
        else:
            raise RuleError(f"{where}: bad option {field!r}")
    try:
        prefix_text, fragment_text, suffix_text = _split(fields[1])
        prefix = tuple(regex.parse(prefix_text))
        fragment = _fragment(fragment_text)
        suffix = tuple(regex.parse(suffix_text))
        reverse_span = _span(options.get("rspan"), prefix, FRAGMENT_BYTES, "rspan",
                             FRAGMENT_BYTES, LONGEST_REVERSE)
        forward_span = _span(options.get("fspan"), suffix, 0, "fspan", 0, LONGEST_FORWARD)
    except (regex.PatternError, RuleError) as error:
        raise RuleError(f"{where}: {error}") from None
    if reverse_span + forward_span > LONGEST_JOB:
        raise RuleError(f"{where}: spans add up to more than {LONGEST_JOB}")
    rule = Rule(ident, prefix, fragment, suffix, reverse_span, forward_span, fields[1], where,
                options.get("hide", ""))
    return rule, None


def parse_rules(text, source="<text>"):
    rules = []
    filter_fragments = []
    seen = {}
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        rule, fragment = parse_line(stripped, f"{source}:{number}")
        if fragment is not None:
            filter_fragments.append(fragment)
            continue
        if rule.ident in seen:
            raise RuleError(f"{rule.where}: rule {rule.ident} already defined at {seen[rule.ident]}")
        seen[rule.ident] = rule.where
        rules.append(rule)
    return RuleSet(rules, filter_fragments)


def load_rules(paths):
    merged = RuleSet([], [])
    seen = {}
    for path in paths:
        part = parse_rules(Path(path).read_text(encoding="ascii"), Path(path).name)
        for rule in part.rules:
            if rule.ident in seen:
                raise RuleError(f"{rule.where}: rule {rule.ident} already defined at {seen[rule.ident]}")
            seen[rule.ident] = rule.where
        merged.rules.extend(part.rules)
        merged.filter_fragments.extend(part.filter_fragments)
    return merged
