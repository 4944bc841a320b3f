#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import freed_pairs, hole_rounds  # noqa: E402


class Allocator:
    """The allocator's prefix over a table of the given size."""

    def __init__(self, sections):
        self.sections = sections
        self.spans = [span for span in (1, 2, 4, 8, 16, 32, 64) if span < sections]
        self.merges = [(index, span) for span in self.spans for index in range(span, sections)]
        self.all = (1 << sections) - 1

    def allocate(self, free, lost=None):
        """Room for one and for two records, and the first and second free entries, as bit vectors."""
        top = self.sections - 1
        one = free
        two = 0
        for span in self.spans:
            upper = self.all & ~((1 << span) - 1)
            term = one & (one << span) & upper
            if lost is not None and lost[1] == span:
                term &= ~(1 << lost[0])
            two = (two | ((two << span) & upper) | term) & self.all
            one = (one | ((one << span) & upper)) & self.all
        first = free & ~(one << 1)
        second = free & (one << 1) & ~(two << 1) & self.all
        room_one = one >> top & 1
        room_two = (two >> top & 1) if room_one else room_one
        return room_one, room_two, first, second

    def refill(self, free):
        """The free sets met while as many records as free entries arrive two a beat, with whether a pair arrives."""
        left = bin(free).count("1")
        while left:
            pair = left >= 2
            yield free, pair
            _, _, first, second = self.allocate(free)
            taken = first | (second if pair else 0)
            free &= ~taken
            left -= bin(taken).count("1")

    # A merge is reached when a free set of the case, refilled at two records a beat, is allocated otherwise once
    # the merge loses its term (one free entry in each of its two blocks).
    def reached(self, free):
        found = set()
        for state, pair in self.refill(free):
            good = self.allocate(state)
            for merge in self.merges:
                bad = self.allocate(state, merge)
                if bad[0] != good[0] or bad[2] != good[2] or (pair and (bad[1] != good[1] or bad[3] != good[3])):
                    found.add(merge)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sections", type=int, default=48, help="section-table entries, 48 to 96")
    sections = parser.parse_args().sections
    allocator = Allocator(sections)
    rounds = hole_rounds(sections)
    pairs = freed_pairs(sections)
    total = allocator.reached(allocator.all)
    for free in rounds + pairs:
        total |= allocator.reached(sum(1 << entry for entry in free))
    print(f"{len(total)} of {len(allocator.merges)} merges reached by {len(rounds)} hole patterns, {len(pairs)} freed "
          "pairs and a fill from empty")
    missed = sorted(set(allocator.merges) - total, key=lambda merge: (merge[1], merge[0]))
    if missed:
        print("not reached: " + ", ".join(f"{index}/{span}" for index, span in missed))


if __name__ == "__main__":
    main()
