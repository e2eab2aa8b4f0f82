#!/usr/bin/env python3
# Gcell edges over capacity in the router's congestion reports: congestion_count.py REPORT... --max-edges N
import argparse
import re
import sys


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


def read_overflow(path):
    edges = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not any(line.strip() for line in lines):
        fail(f"{path}: empty report")
    # The layout's global-route stage writes this one line when the router wrote no report
    if [line.strip() for line in lines] == ["no violation: the router wrote no congestion report"]:
        return edges
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if line.startswith("bbox"):
            found = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not found:
                fail(f"{path}:{number}: unreadable box: {line}")
            edges.append(tuple(float(value) for value in found.groups()))
        elif line and not line.startswith(("violation type", "srcs:", "comment:")):
            fail(f"{path}:{number}: unexpected line: {line}")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--max-edges", type=int, required=True, help="fail above this many edges in any report")
    args = parser.parse_args()
    worst = 0
    for path in args.reports:
        edges = read_overflow(path)
        print(f"CONGESTION: {path}: {len(edges)} gcell edges over capacity")
        worst = max(worst, len(edges))
    if worst > args.max_edges:
        fail(f"{worst} gcell edges over capacity, {args.max_edges} allowed")
    print("CONGESTION PASS")


if __name__ == "__main__":
    main()
