#!/usr/bin/env python3
# Cells of a netlist or DEF by kind (logic, hold, clock, spare, revision), with their area
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader
import spares as spare_rule

KINDS = ("logic", "hold", "clock", "spare", "revision")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|CKBUF)")
MACRO = re.compile(r"^fake")


def hold_patterns(path):
    # Delay cells of the hold repairs, as the flow's settings name them
    text = Path(path).read_text()
    patterns = []
    for name in ("hold_delay_cells", "eco_hold_cells"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if match:
            patterns += [word.split("/")[-1] for word in match.group(1).split()]
    if not patterns:
        raise ValueError(f"{path} sets neither hold_delay_cells nor eco_hold_cells")
    return patterns


def cell_areas(lef_dir):
    areas = {}
    for path in sorted(Path(lef_dir).glob("*.lef")):
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[name] = float(words[1]) * float(words[3])
                name = None
    if not areas:
        raise ValueError(f"no cell sizes in the LEF files of {lef_dir}")
    return areas


def clock_cells(design, clocks):
    # Buffers, inverters and gates reached from the clock ports; every other gate counts too
    users = {}
    for instance in design.instances:
        for pin, bits in instance.pins.items():
            for net in bits:
                users.setdefault(design.aliases.get(net, net), []).append((instance, pin))
    found = {instance.name for instance in design.instances if CLOCK_GATE.match(instance.cell)}
    nets = list(clocks)
    seen = set()
    while nets:
        net = nets.pop()
        net = design.aliases.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in users.get(net, []):
            if CLOCK_GATE.match(instance.cell) and pin == "CLK":
                nets += instance.pins.get("GCLK", [])
            elif CLOCK_PASS.match(instance.cell) and pin == "A":
                found.add(instance.name)
                nets += instance.pins.get("Y", [])
    missing = [clock for clock in clocks if not users.get(clock)]
    if missing:
        raise ValueError(f"no cell on the clock port {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--clocks", default="clk,pclk")
    args = parser.parse_args()

    try:
        design = reader.read_any(args.netlist, connections=True)
        holds = hold_patterns(args.settings)
        areas = cell_areas(args.lef_dir)
        clocks = clock_cells(design, args.clocks.split(","))
    except (reader.NetlistError, OSError, ValueError) as error:
        reader.fail(error)
    spares = spare_rule.classify(design)
    revision = set(spares.revision)

    counts = {kind: 0 for kind in KINDS + ("macro", "physical")}
    area = {kind: 0.0 for kind in counts}
    for instance in design.instances:
        if instance.cell not in areas:
            reader.fail(f"{args.netlist}:{instance.line}: no LEF size for {instance.cell} of {instance.name}")
        if MACRO.match(instance.cell):
            kind = "macro"
        elif PHYSICAL.match(instance.cell):
            kind = "physical"
        elif instance.name in revision:
            kind = "revision"
        elif instance.name in spares.unused:
            kind = "spare"
        elif instance.name in clocks:
            kind = "clock"
        elif any(fnmatch.fnmatchcase(instance.cell, pattern) for pattern in holds):
            kind = "hold"
        else:
            kind = "logic"
        counts[kind] += 1
        area[kind] += areas[instance.cell]

    cells = sum(counts[kind] for kind in KINDS)
    cell_area = sum(area[kind] for kind in KINDS)
    print(f"{'Kind':10s} {'Cells':>8s} {'Area um2':>11s} {'Cells %':>8s} {'Area %':>7s}")
    for kind in KINDS:
        print(f"{kind:10s} {counts[kind]:8d} {area[kind]:11.1f} {100.0 * counts[kind] / cells:8.2f} "
              f"{100.0 * area[kind] / cell_area:7.2f}")
    print(f"{'cells':10s} {cells:8d} {cell_area:11.1f}")
    print(f"left out: {counts['macro']} macros of {area['macro']:.1f} um2, "
          f"{counts['physical']} tap, fill and decap of {area['physical']:.1f} um2")
    print(f"spares: {spares.summary()}; those in use count as logic")
    print(f"hold cells by the settings' patterns {' '.join(holds)}")
    for kind in KINDS:
        print(f"FIGURE cells_{kind} {counts[kind]}")

    faults = []
    if not spares.unused:
        faults.append("no unused spare cell")
    if len(revision) != 2 * spare_rule.REVISION_BITS:
        faults.append(f"{len(revision)} revision ties, {2 * spare_rule.REVISION_BITS} wanted")
    for fault in faults:
        print(f"ERROR: {fault}")
    print("FAIL cell split" if faults else "PASS cell split")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
