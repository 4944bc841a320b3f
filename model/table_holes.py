#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import FREED_PAIRS, HOLE_ROUNDS, SECTIONS  # noqa: E402

SPANS = [span for span in (1, 2, 4, 8, 16, 32, 64) if span < SECTIONS]
MERGES = [(index, span) for span in SPANS for index in range(span, SECTIONS)]
ALL = (1 << SECTIONS) - 1


def allocate(free, lost=None):
    """Room for one and for two records, and the first and second free entries, as bit vectors."""
    one = free
    two = 0
    for span in SPANS:
        upper = ALL & ~((1 << span) - 1)
        term = one & (one << span) & upper
        if lost is not None and lost[1] == span:
            term &= ~(1 << lost[0])
        two = (two | ((two << span) & upper) | term) & ALL
        one = (one | ((one << span) & upper)) & ALL
    first = free & ~(one << 1)
    second = free & (one << 1) & ~(two << 1) & ALL
    room_one = one >> (SECTIONS - 1) & 1
    room_two = (two >> (SECTIONS - 1) & 1) if room_one else room_one
    return room_one, room_two, first, second


def refill(free):
    """The free sets met while as many records as free entries arrive two a beat, with whether a pair arrives."""
    left = bin(free).count("1")
    while left:
        pair = left >= 2
        yield free, pair
        _, _, first, second = allocate(free)
        taken = first | (second if pair else 0)
        free &= ~taken
        left -= bin(taken).count("1")


# A merge is reached when a free set of the case, refilled at two records a beat, is allocated otherwise once the
# merge loses its term (one free entry in each of its two blocks).
def reached(free):
    found = set()
    for state, pair in refill(free):
        good = allocate(state)
        for merge in MERGES:
            bad = allocate(state, merge)
            if bad[0] != good[0] or bad[2] != good[2] or (pair and (bad[1] != good[1] or bad[3] != good[3])):
                found.add(merge)
    return found


def main():
    total = reached(ALL)
    for free in HOLE_ROUNDS + FREED_PAIRS:
        total |= reached(sum(1 << entry for entry in free))
    print(f"{len(total)} of {len(MERGES)} merges reached by {len(HOLE_ROUNDS)} hole patterns, {len(FREED_PAIRS)} freed "
          "pairs and a fill from empty")
    missed = sorted(set(MERGES) - total, key=lambda merge: (merge[1], merge[0]))
    if missed:
        print("not reached: " + ", ".join(f"{index}/{span}" for index, span in missed))


if __name__ == "__main__":
    main()
