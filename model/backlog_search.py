#!/usr/bin/env python3
"""Worst-case staging FIFO occupancy of one buffer, by exhaustive search.

Arrivals and read reservations are chosen adversarially, cycle by cycle, under the
traffic rules of the interface specification. A beat transferred at edge t enters the
FIFO at t+1 and can be written at any edge from t+2 on that no read reserves. The
search runs over unbounded sequences that keep the local rules, so it covers every
seam between two tables; leaving out the count of 40 reads per table only adds
sequences, so the bound it finds holds for legal tables.
"""
import argparse
import sys

WINDOW = 14


def arrivals_legal(history):
    if history[-1] and history[-2]:
        return False
    return sum(history[-WINDOW:]) <= 5


def reads_legal(history, nine_in_fourteen):
    if sum(history[-3:]) > 2:
        return False
    return not nine_in_fourteen or sum(history[-WINDOW:]) <= 9


def search(depth, nine_in_fourteen):
    # state: last 13 arrivals, last 13 reservations, writable beats, beat entering now
    start = ((0,) * (WINDOW - 1), (0,) * (WINDOW - 1), 0, 0)
    seen = {start}
    frontier = [start]
    worst = 0
    while frontier:
        following = []
        for arrivals, reads, writable, entering in frontier:
            for read in (0, 1):
                read_history = reads + (read,)
                if not reads_legal(read_history, nine_in_fourteen):
                    continue
                for arrival in (0, 1):
                    arrival_history = arrivals + (arrival,)
                    if not arrivals_legal(arrival_history):
                        continue
                    staged = writable
                    if staged and not read:
                        staged -= 1
                    staged += entering
                    worst = max(worst, staged)
                    if staged >= depth and arrival:
                        return worst, False
                    state = (arrival_history[1:], read_history[1:], staged, arrival)
                    if state not in seen:
                        seen.add(state)
                        following.append(state)
        frontier = following
    return worst, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--without-nine-in-fourteen", action="store_true",
                        help="drop the rule of nine reads in 14 slots (an illegal rule set)")
    args = parser.parse_args()
    worst, holds = search(args.depth, not args.without_nine_in_fourteen)
    print(f"FIGURE backlog_worst_staged {worst}")
    if holds:
        print(f"PASS a staging FIFO of {args.depth} entries never overflows")
        return 0
    print(f"FAIL a beat finds {args.depth} beats staged and is dropped")
    return 1


if __name__ == "__main__":
    sys.exit(main())
