from dataclasses import dataclass, field, replace

from . import dfa as dfa_module
from . import hashing, regex
from .tables import (ACCEPT_STATE, CLASS_MAP_BASE, CLASS_MAPS, CLASSES, DEAD_STATE, FILTER_BASES,
                     FILTER_WORDS, LITERAL_BASE, LITERAL_ENTRIES, SPAN_ADDRESS, TRANSITION_BASE,
                     LiteralEntry, table_address)

FIRST_STATE = 1
LAST_STATE = 254


class CompileError(ValueError):
    pass


# BYTE CLASSES
def rule_masks(rule):
    masks = {atom.mask for atom in rule.prefix + rule.suffix}
    masks.update(regex.byte_mask(value) for value in rule.fragment)
    return masks


def partition(masks):
    """Coarsest byte classes that separate every pair of bytes some mask tells apart."""
    ordered = sorted(masks)
    classes = {}
    for value in range(256):
        signature = tuple(mask >> value & 1 for mask in ordered)
        classes[signature] = classes.get(signature, 0) | regex.byte_mask(value)
    return sorted(classes.values(), key=lambda mask: (mask & -mask).bit_length())


def group_rules(rules, maps=CLASS_MAPS):
    """First-fit grouping of rules onto class maps; returns the map of each rule and each map's masks."""
    groups = []
    placement = []
    for rule in rules:
        needed = rule_masks(rule)
        if len(partition(needed)) > CLASSES:
            raise CompileError(f"{rule.where}: rule {rule.ident} alone needs "
                               f"{len(partition(needed))} byte classes")
        for index, masks in enumerate(groups):
            if len(partition(masks | needed)) <= CLASSES:
                masks |= needed
                placement.append(index)
                break
        else:
            if len(groups) == maps:
                raise CompileError(f"{rule.where}: rule {rule.ident} fits none of the {maps} class maps")
            groups.append(set(needed))
            placement.append(len(groups) - 1)
    return placement, groups


# LITERAL TABLE
def place_chains(keyed_entries):
    """Place (index, entry) pairs so that each index's chain starts at that index."""
    chains = {}
    for index, entry in keyed_entries:
        chains.setdefault(index, []).append(entry)
    table = [None] * LITERAL_ENTRIES
    owner = [None] * LITERAL_ENTRIES
    for index in sorted(chains):
        chain = chains[index]
        for step, entry in enumerate(chain):
            slot = (index + step) % LITERAL_ENTRIES
            if owner[slot] is not None:
                raise CompileError(f"chain at literal index {index} meets the chain at index "
                                   f"{owner[slot]} in entry {slot}")
            owner[slot] = index
            table[slot] = replace(entry, valid=True, continuation=step + 1 < len(chain))
    return table


# SHARED STATES
def merge_states(rows, starts):
    """Merge states whose rows are equal, until none are, and number the rest from FIRST_STATE.

    Rules on one fragment, or on fragments that end alike, then share the
    states of their common part. A row holds next states only, so two states
    with equal rows act alike under any class map.
    """
    fixed = (DEAD_STATE, ACCEPT_STATE)
    while True:
        seen = {}
        renamed = {}
        for state in sorted(rows):
            key = tuple(rows[state])
            if state not in fixed and key in seen:
                renamed[state] = seen[key]
            elif state not in fixed:
                seen[key] = state
        if not renamed:
            break
        rows = {state: [renamed.get(target, target) for target in row]
                for state, row in rows.items() if state not in renamed}
        starts = [tuple(renamed.get(state, state) for state in pair) for pair in starts]

    if len(rows) - len(fixed) > LAST_STATE - FIRST_STATE + 1:
        raise CompileError(f"rule set needs {len(rows) - len(fixed)} states, the table holds "
                           f"{LAST_STATE - FIRST_STATE + 1}")
    numbers = {state: state for state in fixed}
    for state in sorted(rows):
        if state not in fixed:
            numbers[state] = FIRST_STATE + len(numbers) - len(fixed)
    rows = {numbers[state]: [numbers[target] for target in row] for state, row in rows.items()}
    starts = [tuple(numbers[state] for state in pair) for pair in starts]
    return rows, starts


@dataclass
class Program:
    literal: list                                   # LiteralEntry or None per index
    rows: dict                                      # state -> 16 next states
    class_maps: list                                # 256 classes per map, None when unused
    filters: list                                   # bitmaps A, B and C as integers
    longest_reverse_span: int
    rule_maps: dict = field(default_factory=dict)   # rule -> class map
    class_counts: list = field(default_factory=list)

    def states_used(self):
        return len(self.rows) - 2

    def writes(self):
        """Table writes in configuration order, as (byte address, data)."""
        words = []

        # CLASS MAPS IN USE
        for number, values in enumerate(self.class_maps):
            if values is None:
                continue
            for offset in range(32):
                data = 0
                for j in range(8):
                    data |= values[8 * offset + j] << 4 * j
                words.append((CLASS_MAP_BASE + 32 * number + offset, data))

        # FILTER AND SPAN
        for base, bitmap in zip(FILTER_BASES, self.filters):
            for offset in range(FILTER_WORDS):
                words.append((base + offset, bitmap >> 32 * offset & 0xFFFFFFFF))
        words.append((SPAN_ADDRESS, self.longest_reverse_span))

        # TRANSITION ROWS IN USE
        for state in sorted(self.rows):
            row = self.rows[state]
            for part in range(4):
                data = 0
                for j in range(4):
                    data |= row[4 * part + j] << 8 * j
                words.append((TRANSITION_BASE + 4 * state + part, data))

        # An empty entry is written on its high word alone, which clears the
        # valid and continuation bits whatever the staged low word holds.
        for index, entry in enumerate(self.literal):
            value = 0 if entry is None else entry.encode()
            if entry is not None:
                words.append((LITERAL_BASE + 2 * index, value & 0xFFFFFFFF))
            words.append((LITERAL_BASE + 2 * index + 1, value >> 32))
        return [(table_address(word), data) for word, data in words]


def compile_rules(ruleset, maps=CLASS_MAPS):
    rules = ruleset.rules
    if not rules:
        raise CompileError("rule set is empty")
    placement, groups = group_rules(rules, maps)

    # CLASS MAPS
    class_maps = [None] * CLASS_MAPS
    representatives = []
    class_counts = []
    for number, masks in enumerate(groups):
        classes = partition(masks)
        values = [0] * 256
        for class_number, mask in enumerate(classes):
            for value in regex.mask_bytes(mask):
                values[value] = class_number
        class_maps[number] = values
        representatives.append([(mask & -mask).bit_length() - 1 for mask in classes])
        class_counts.append(len(classes))

    # DFAS
    machines = []
    for rule, map_number in zip(rules, placement):
        try:
            machines.append((dfa_module.build(rule.reverse_atoms(), representatives[map_number]),
                             dfa_module.build(rule.forward_atoms(), representatives[map_number])))
        except dfa_module.StateError as error:
            raise CompileError(f"{rule.where}: rule {rule.ident}: {error}") from None

    # TRANSITION TABLE
    # Machines are first numbered above the table and then merged and packed.
    rows = {DEAD_STATE: [DEAD_STATE] * CLASSES, ACCEPT_STATE: [ACCEPT_STATE] * CLASSES}
    next_free = ACCEPT_STATE + 1

    def allocate(machine):
        nonlocal next_free
        if machine.start == dfa_module.ACCEPT:
            return ACCEPT_STATE
        base = next_free
        next_free += len(machine)

        def number(target):
            if target == dfa_module.DEAD:
                return DEAD_STATE
            if target == dfa_module.ACCEPT:
                return ACCEPT_STATE
            return base + target

        for local, row in enumerate(machine.next_states):
            rows[base + local] = [number(target) for target in row] + [DEAD_STATE] * (CLASSES - len(row))
        return number(machine.start)

    starts = [(allocate(reverse), allocate(forward)) for reverse, forward in machines]
    rows, starts = merge_states(rows, starts)

    # LITERAL ENTRIES
    keyed = []
    for rule, map_number, (reverse_start, forward_start) in zip(rules, placement, starts):
        index, fingerprint = hashing.literal_key(int.from_bytes(rule.fragment, "big"))
        keyed.append((index, LiteralEntry(
            class_map=map_number, rule=rule.ident, reverse_start=reverse_start,
            forward_start=forward_start, fingerprint=fingerprint,
            reverse_span=rule.reverse_span, forward_span=rule.forward_span)))
    literal = place_chains(keyed)

    # FIRST-STAGE FILTER
    setters = {}
    hiders = {}
    users = [(rule.fragment, rule) for rule in rules] + [(fragment, None) for fragment in ruleset.filter_fragments]
    for fragment, rule in users:
        for bank, bit in enumerate(hashing.filter_indices(int.from_bytes(fragment, "big"))):
            hidden = rule is not None and "ABC"[bank] in rule.hidden
            (hiders if hidden else setters).setdefault((bank, bit), []).append(rule)
    for (bank, bit), rules_hiding in hiders.items():
        if (bank, bit) in setters:
            raise CompileError(f"{rules_hiding[0].where}: bit {bit} of filter bitmap {'ABC'[bank]} "
                               f"is also set by another fragment")
    filters = [0, 0, 0]
    for bank, bit in setters:
        filters[bank] |= 1 << bit

    return Program(
        literal=literal, rows=rows, class_maps=class_maps, filters=filters,
        longest_reverse_span=max(rule.reverse_span for rule in rules),
        rule_maps={rule.ident: number for rule, number in zip(rules, placement)},
        class_counts=class_counts)

