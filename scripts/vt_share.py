#!/usr/bin/env python3
# Threshold-voltage mix of the standard cells in a netlist or DEF
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader
import spares as spare_rule

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SLVT_LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    try:
        design = reader.read_any(args.netlist, connections=True)
        macros = set(json.loads(Path(args.design).read_text())["macros"])
    except (reader.NetlistError, OSError, KeyError, ValueError) as error:
        reader.fail(error)

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    skipped = {"macro": 0, "physical": 0}
    for instance in design.instances:
        match = STANDARD.search(instance.cell)
        if instance.cell in macros:
            skipped["macro"] += 1
        elif match and PHYSICAL.match(instance.cell):
            skipped["physical"] += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            reader.fail(f"{args.netlist}:{instance.line}: cell {instance.cell} of {instance.name} "
                        f"is neither a kit cell nor a macro of {args.design}")

    total = sum(counts.values())
    if total == 0:
        reader.fail(f"no standard cell in {args.netlist}")
    print(f"standard cells {total} (left out: {skipped['macro']} macros, {skipped['physical']} tap, fill and decap)")
    spares = spare_rule.classify(design)
    print(f"spare cells {spares.total} counted among them, {len(spares.unused)} unused")
    for flavour, count in counts.items():
        if count or flavour != "SRAM":
            print(f"  {flavour:5s} {count:7d} {100.0 * count / total:6.2f}%")
    slvt = 100.0 * counts["SLVT"] / total
    print(f"FIGURE slvt_pct {slvt:.2f}")
    print(f"FIGURE lvt_pct {100.0 * counts['LVT'] / total:.2f}")
    print(f"FIGURE rvt_pct {100.0 * counts['RVT'] / total:.2f}")
    passed = slvt <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {slvt:.2f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
