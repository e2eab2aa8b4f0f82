#!/usr/bin/env python3
# Judges the log of the four-state reset simulation (tests/reset_x)
import argparse
import re
import sys

PHASES = ("in_reset", "released", "core_reset", "apb_reset")
LINE = re.compile(r"^XCHECK (\w+) (\S+) (\d+) (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()

    unknown = {}
    totals = {}
    done = False
    try:
        with open(args.log) as log:
            for number, line in enumerate(log, 1):
                line = line.strip()
                if not line.startswith("XCHECK"):
                    continue
                if line == "XCHECK done":
                    done = True
                    continue
                match = LINE.match(line)
                if not match:
                    raise ValueError(f"{args.log}:{number}: cannot parse '{line}'")
                phase, name, count, samples = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if name == "all":
                    totals[phase] = (count, samples)
                else:
                    unknown[(phase, name)] = (count, samples)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 2

    missing = [phase for phase in PHASES if phase not in totals or totals[phase][1] == 0]
    if not done or missing:
        print(f"ERROR: {args.log} is incomplete (missing phases: {', '.join(missing) or 'none'}, "
              f"end mark {'seen' if done else 'missing'})")
        print("FAIL")
        return 2

    for phase, (count, samples) in totals.items():
        print(f"{phase:11s} {samples:4d} samples, {count} unknown")
    for (phase, name), (count, samples) in sorted(unknown.items()):
        print(f"  {phase}: {name} unknown in {count} of {samples} samples")
    total = sum(count for count, _ in totals.values())
    print(f"FIGURE reset_x_unknown_samples {total}")
    print(f"{'PASS' if total == 0 else 'FAIL'} unknown control outputs after reset {total} (target 0)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
