from collections import deque
from dataclasses import dataclass

DEAD = -1
ACCEPT = -2

ONE, OPTIONAL, STAR = range(3)
LARGEST_SUBSET_COUNT = 4096


class StateError(ValueError):
    pass


@dataclass
class Dfa:
    start: int            # local state, DEAD or ACCEPT
    next_states: list     # next_states[state][class] is a local state, DEAD or ACCEPT

    def __len__(self):
        return len(self.next_states)

    def run(self, classes):
        """First-accept walk; returns the count of classes taken at accept, or None."""
        state = self.start
        if state == ACCEPT:
            return 0
        for count, value in enumerate(classes, 1):
            state = self.next_states[state][value]
            if state == ACCEPT:
                return count
            if state == DEAD:
                return None
        return None


def expand(atoms):
    items = []
    for atom in atoms:
        items.extend([(atom.mask, ONE)] * atom.low)
        if atom.high is None:
            items.append((atom.mask, STAR))
        else:
            items.extend([(atom.mask, OPTIONAL)] * (atom.high - atom.low))
    return items


def build(atoms, representatives):
    """Subset construction over byte classes; accept absorbs, so the DFA stops at the first accept."""
    items = expand(atoms)
    final = len(items)

    def closure(positions):
        result = set(positions)
        pending = list(positions)
        while pending:
            position = pending.pop()
            if position < final and items[position][1] != ONE and position + 1 not in result:
                result.add(position + 1)
                pending.append(position + 1)
        return frozenset(result)

    def label(subset):
        if not subset:
            return DEAD
        if final in subset:
            return ACCEPT
        if subset not in numbers:
            if len(numbers) >= LARGEST_SUBSET_COUNT:
                raise StateError(f"more than {LARGEST_SUBSET_COUNT} states before minimization")
            numbers[subset] = len(numbers)
            order.append(subset)
        return numbers[subset]

    numbers = {}
    order = []
    start = label(closure({0}))
    next_states = []
    index = 0
    while index < len(order):
        subset = order[index]
        row = []
        for byte in representatives:
            moved = set()
            for position in subset:
                if position < final and items[position][0] >> byte & 1:
                    moved.add(position if items[position][1] == STAR else position + 1)
            row.append(label(closure(moved)))
        next_states.append(row)
        index += 1
    return minimize(Dfa(start, next_states))


def minimize(dfa):
    count = len(dfa.next_states)
    if count == 0:
        return dfa
    block = [0] * count
    blocks = 1
    while True:
        keys = {}
        refined = []
        for state, row in enumerate(dfa.next_states):
            key = (block[state], tuple(block[target] if target >= 0 else target for target in row))
            refined.append(keys.setdefault(key, len(keys)))
        block = refined
        if len(keys) == blocks:
            break
        blocks = len(keys)

    # RENUMBER IN BREADTH-FIRST ORDER
    numbers = {}
    representative = {}
    for state in range(count):
        representative.setdefault(block[state], state)
    queue = deque([block[dfa.start]])
    numbers[block[dfa.start]] = 0
    while queue:
        current = queue.popleft()
        for target in dfa.next_states[representative[current]]:
            if target >= 0 and block[target] not in numbers:
                numbers[block[target]] = len(numbers)
                queue.append(block[target])
    next_states = [None] * len(numbers)
    for current, number in numbers.items():
        row = dfa.next_states[representative[current]]
        next_states[number] = [numbers[block[target]] if target >= 0 else target for target in row]
    return Dfa(0, next_states)
