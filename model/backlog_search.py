#!/usr/bin/env python3
"""Exhaustive search of the staging FIFO backlog of one xsw ingress port."""

import argparse
import collections
import sys

SLOTS = 112
HISTORY = 13
MASK = (1 << HISTORY) - 1


def ones(value):
    return bin(value).count("1")


class Rules:
    def __init__(self, arrival_pair=True, arrival_window=5, read_triple=2, read_window=9):
        self.arrival_pair = arrival_pair
        self.arrival_window = arrival_window
        self.read_triple = read_triple
        self.read_window = read_window

    def arrival_allowed(self, history):
        if self.arrival_pair and history & 1:
            return False
        return self.arrival_window is None or ones(history) + 1 <= self.arrival_window

    def read_allowed(self, history):
        if self.read_triple is not None and ones(history & 3) + 1 > self.read_triple:
            return False
        return self.read_window is None or ones(history) + 1 <= self.read_window


def step(state, arrival, read, depth):
    """One clk edge. The state after an edge is (arrivals, reads, staged): the last
    13 transfer and reservation flags, newest in bit 0, and the beats in the FIFO.
    Every staged beat entered at an earlier edge, so it may be written now unless
    the edge is reserved. The beat transferred at the previous edge enters now.
    A beat transferred now is dropped if depth beats are staged after the edge."""
    arrivals, reads, staged = state
    if staged > 0 and not read:
        staged -= 1
    staged += arrivals & 1
    overflow = arrival and staged >= depth
    next_state = (((arrivals << 1) | (arrival and not overflow)) & MASK,
                  ((reads << 1) | read) & MASK,
                  staged)
    return next_state, overflow


def search(rules, depth):
    """Breadth-first search over every legal sequence of transfers and reservations
    from an empty port. Returns the largest backlog, a shortest path to it, and a
    shortest path to an overflow if there is one."""
    start = (0, 0, 0)
    parent = {start: None}
    queue = collections.deque([start])
    best = start
    overflow_path = None
    while queue:
        state = queue.popleft()
        if state[2] > best[2]:
            best = state
        for arrival in (0, 1):
            if arrival and not rules.arrival_allowed(state[0]):
                continue
            for read in (0, 1):
                if read and not rules.read_allowed(state[1]):
                    continue
                following, overflow = step(state, arrival, read, depth)
                if overflow and overflow_path is None:
                    overflow_path = path_to(parent, state) + [(arrival, read)]
                if following not in parent:
                    parent[following] = (state, arrival, read)
                    queue.append(following)
    return best[2], path_to(parent, best), overflow_path, len(parent)


def path_to(parent, state):
    moves = []
    while parent[state] is not None:
        state, arrival, read = parent[state]
        moves.append((arrival, read))
    return moves[::-1]


def replay(moves, depth):
    state = (0, 0, 0)
    trace = []
    for arrival, read in moves:
        state, overflow = step(state, arrival, read, depth)
        trace.append(state[2])
    return trace


def table_ok(flags, rules):
    """A table's reservations for one ingress, judged cyclically, plus the 40 count."""
    if sum(flags) > 40:
        return False
    doubled = flags + flags[:14]
    for start in range(SLOTS):
        if rules.read_triple is not None and sum(doubled[start:start + 3]) > rules.read_triple:
            return False
        if rules.read_window is not None and sum(doubled[start:start + 14]) > rules.read_window:
            return False
    return True


def realize(moves, rules):
    """Lays the reservations of a path into two tables, A (the frame that holds the
    path's start) and B (the frame after it). Both are legal on their own, across
    their seam, and with at most 40 reservations each, or None is returned."""
    reads = [read for _, read in moves]
    length = len(reads)
    for offset in range(SLOTS):
        padded = [0] * offset + reads
        padded += [0] * (2 * SLOTS - len(padded))
        if len(padded) > 2 * SLOTS:
            continue
        first, second = padded[:SLOTS], padded[SLOTS:]
        if not (table_ok(first, rules) and table_ok(second, rules)):
            continue
        seam = first[-13:] + second[:13] + first[:13]
        if any(sum(seam[k:k + 3]) > 2 for k in range(len(seam) - 2)):
            continue
        if any(sum(seam[k:k + 14]) > 9 for k in range(len(seam) - 13)):
            continue
        return offset, first, second, length
    return None


def flags_text(flags):
    return "".join("1" if flag else "0" for flag in flags)


def report(name, rules, depth):
    backlog, best_path, overflow_path, states = search(rules, depth)
    print(f"{name}")
    print(f"  states reached: {states}")
    print(f"  worst staged occupancy after an edge: {backlog} beats")
    if overflow_path is None:
        print(f"  no transfer ever finds {depth} beats staged: a depth of {depth} holds")
        arrivals = flags_text([a for a, _ in best_path])
        reads = flags_text([r for _, r in best_path])
        print(f"  shortest path to the worst case, {len(best_path)} edges:")
        print(f"    transfers    {arrivals}")
        print(f"    reservations {reads}")
        print(f"    staged       {''.join(str(c) for c in replay(best_path, depth))}")
        placed = realize(best_path, rules)
        if placed is None:
            print("  the path does not fit two legal tables")
        else:
            offset, first, second, _ = placed
            print(f"  the path fits two legal tables of at most 40 reservations each"
                  f" (starting at slot {offset}, {sum(first)} + {sum(second)} reservations)")
    else:
        arrivals = flags_text([a for a, _ in overflow_path])
        reads = flags_text([r for _, r in overflow_path])
        print(f"  overflow of a {depth}-entry FIFO after {len(overflow_path)} edges:")
        print(f"    transfers    {arrivals}")
        print(f"    reservations {reads}")
        print(f"    staged       {''.join(str(c) for c in replay(overflow_path[:-1], depth))}")
    return backlog, overflow_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    legal, overflow = report("legal rules (1 in 2 and 5 in 14 transfers, 2 in 3 and 9 in 14 reads)",
                             Rules(), args.depth)
    print()
    _, broken = report("reads without the 9 in 14 rule", Rules(read_window=None), args.depth)
    print()
    if overflow is not None:
        print(f"FAIL: the legal rules overflow a depth of {args.depth}")
        return 1
    if broken is None:
        print("FAIL: the search finds no overflow with the 9 in 14 rule dropped")
        return 1
    print(f"PASS: worst backlog {legal} beats, depth {args.depth} holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
