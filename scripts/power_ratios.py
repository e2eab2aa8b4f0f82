#!/usr/bin/env python3
# Standard-cell power of the idle and two-port runs against full load, on the routed wires
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader
import saif
import spares as spare_rule

ROOT = Path(__file__).resolve().parent.parent
RUNS = ("idle", "two_port", "workload")
LIMITS_PCT = {"idle": 15.0, "two_port": 45.0}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")
# Below this share of annotated pins the figure would rest on default activity
MIN_ANNOTATED_PCT = 99.0
# Share of the driven nets with a load that must carry extracted wires; a net without them
# would count its pin loads only
MIN_PARASITIC_PCT = 99.9


class PowerError(Exception):
    pass


def pin_activity(design, saif_in, saif_out, scope):
    # sta takes activity on pins and ports, and the simulator gives it on nets, so each pin gets its net's
    header, nets = saif.read(saif_in)
    scope_nets = {name: counts for (where, name), counts in nets.items() if where == scope}
    if not scope_nets:
        raise PowerError(f"{saif_in} has no nets under {scope}")
    found = missing = 0
    nets_found = set()
    nets_missing = set()
    pins = {}
    for instance in design.instances:
        activity = {}
        for pin, bits in instance.pins.items():
            for index, net in enumerate(bits):
                if "'" in net:
                    continue
                net = design.aliases.get(net, net)
                counts = scope_nets.get(net)
                if counts is None:
                    missing += 1
                    nets_missing.add(net)
                    continue
                found += 1
                nets_found.add(net)
                activity[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = counts
        if activity:
            pins[instance.name] = activity
    ports = {port: scope_nets[port] for port in sorted(design.inputs | design.outputs) if port in scope_nets}
    if found == 0 or missing > (1 - MIN_ANNOTATED_PCT / 100) * (found + missing):
        raise PowerError(f"{saif_in} gives {found} pins their activity and misses {missing}")
    saif.write_pins(saif_out, header, scope, ports, pins)
    return found, missing, len(nets_found), len(nets_missing)


def spef_design(path):
    try:
        with open(path) as handle:
            for number, line in enumerate(handle):
                if line.startswith("*DESIGN "):
                    return line.split(None, 1)[1].strip().strip('"')
                if number > 50:
                    break
    except OSError as error:
        raise PowerError(f"cannot read the parasitics {path}: {error.strerror}")
    raise PowerError(f"{path} has no *DESIGN line in its header")


def macro_figures(path):
    # Full-access power of each macro, as the flow's settings give it
    text = Path(path).read_text()
    match = re.search(r"^set macro_mw \{([^}]*)\}", text, re.M)
    if not match:
        raise PowerError(f"{path} has no 'set macro_mw {{...}}' line")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise PowerError(f"{path}: cannot parse macro_mw '{match.group(1)}'")
    try:
        return {cell: float(value) for cell, value in zip(words[::2], words[1::2])}
    except ValueError:
        raise PowerError(f"{path}: cannot parse macro_mw '{match.group(1)}'")


def read_report(path):
    groups = {}
    annotated = unannotated = drivers = None
    # Timer's lists of drivers without extracted wires, by kind
    unwired = {}
    listing = None
    dangling = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        found = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if found:
            listing = unwired[found.group(2)] = {"count": int(found.group(1)), "pins": set()}
            continue
        # A partially unannotated driver is followed by its loads without wires, one space deeper
        if listing is not None and line.startswith("  ") and len(words) == 1:
            continue
        if listing is not None and line.startswith(" ") and len(words) == 1:
            listing["pins"].add(words[0].replace("\\", ""))
            continue
        listing = None
        if words[0] == "dangling" and len(words) == 2:
            dangling.add(words[1].replace("\\", ""))
        elif words[0] == "drivers" and len(words) == 2:
            drivers = int(words[1])
        elif words[0] == "saif" and len(words) == 2:
            annotated = int(words[1])
        elif words[0] == "unannotated" and len(words) == 2:
            unannotated = int(words[1])
        elif words[0] in ALL_GROUPS:
            if len(words) != 6 or not words[5].endswith("%"):
                raise PowerError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                groups[words[0]] = [float(value) * 1e3 for value in words[1:5]]
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot parse '{line.strip()}'")
    missing = [group for group in ALL_GROUPS if group not in groups]
    if missing:
        raise PowerError(f"{path} has no power line for {', '.join(missing)}")
    if annotated is None or unannotated is None:
        raise PowerError(f"{path} has no activity annotation counts")
    if not drivers:
        raise PowerError(f"{path} has no driver count")
    unwired_pins = set()
    for kind in ("unannotated", "partially unannotated"):
        if kind not in unwired:
            raise PowerError(f"{path} has no count of {kind} drivers")
        if unwired[kind]["count"] != len(unwired[kind]["pins"]):
            raise PowerError(f"{path} counts {unwired[kind]['count']} {kind} drivers "
                             f"but lists {len(unwired[kind]['pins'])}")
        unwired_pins |= unwired[kind]["pins"]
    wired = drivers - len(dangling)
    if wired <= 0:
        raise PowerError(f"{path}: no driven net has a load")
    parasitics = {"wired": wired, "dangling": len(dangling), "unwired": sorted(unwired_pins - dangling),
                  "dangling_spares": sum(1 for pin in dangling if pin.startswith(spare_rule.PREFIX))}
    return groups, 100.0 * annotated / (annotated + unannotated), parasitics


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--activity", required=True, help="folder with idle.saif, two_port.saif and workload.saif")
    parser.add_argument("--spef", required=True, help="extraction of the routed design")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with macro_mw")
    parser.add_argument("--scope", default="xsw_tb/dut")
    parser.add_argument("--reports-only", action="store_true", help="judge the reports of an earlier run")
    args = parser.parse_args()

    activity = Path(args.activity)
    spef = Path(args.spef)
    reports = {run: activity / f"{run}.power.rpt" for run in RUNS}
    results = {}
    try:
        if not spef.is_file() or spef.stat().st_size == 0:
            raise PowerError(f"the parasitics {spef} are missing or empty")
        design = reader.read_verilog(args.netlist)
        extracted = spef_design(spef)
        if extracted != design.module:
            raise PowerError(f"{spef} is the extraction of {extracted}, not of {design.module}")

        # Spares are cells like any other, and an unused one burns leakage alone
        spares = spare_rule.classify(design)
        print(f"spare cells counted: {spares.summary()}")

        # Macros at the full-access figures of the requirements
        macro_mw = macro_figures(args.settings)
        macros = {}
        for instance in design.instances:
            if instance.cell in macro_mw:
                macros[instance.cell] = macros.get(instance.cell, 0) + 1
        if not macros:
            raise PowerError(f"{args.netlist} has none of the macros of {args.settings}")
        full_access_mw = sum(macro_mw[cell] * count for cell, count in macros.items())
        print("macros at full access: " + ", ".join(f"{count} x {cell} at {macro_mw[cell]} mW"
                                                   for cell, count in sorted(macros.items()))
              + f", {full_access_mw:.3f} mW")

        # One sta session a run, side by side
        if not args.reports_only:
            sessions = {}
            for run in RUNS:
                simulated = activity / f"{run}.saif"
                if not simulated.is_file() or simulated.stat().st_size == 0:
                    raise PowerError(f"{simulated} is missing or empty")
                annotated = activity / f"{run}.pins.saif"
                found, missing, nets_found, nets_missing = pin_activity(design, simulated, annotated, args.scope)
                print(f"{run:9s} activity of the run on {found} of {found + missing} pins and "
                      f"{nets_found} of {nets_found + nets_missing} nets "
                      f"({100.0 * nets_found / (nets_found + nets_missing):.2f}%)")
                environment = {**os.environ, "POWER_NETLIST": args.netlist, "POWER_SAIF": str(annotated),
                               "POWER_SDC": args.sdc, "POWER_SCOPE": args.scope, "POWER_SPEF": str(spef)}
                sessions[run] = subprocess.Popen(
                    ["sta", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "power_ratios.tcl")],
                    env=environment, stdout=open(reports[run], "w"), stderr=subprocess.STDOUT)
            for run, session in sessions.items():
                if session.wait(timeout=3600) != 0:
                    raise PowerError(f"sta ended with code {session.returncode}, see {reports[run]}")

        for run in RUNS:
            groups, annotated_pct, parasitics = read_report(reports[run])
            wired = parasitics["wired"]
            unwired = parasitics["unwired"]
            parasitic_pct = 100.0 * (wired - len(unwired)) / wired
            print(f"{run:9s} extracted wires on {wired - len(unwired)} of {wired} driven nets with a load "
                  f"({parasitic_pct:.2f}%), {parasitics['dangling']} outputs drive nothing "
                  f"({parasitics['dangling_spares']} of them spares); "
                  f"timer's pins annotated from the run {annotated_pct:.2f}%")
            if parasitic_pct < MIN_PARASITIC_PCT:
                raise PowerError(f"only {parasitic_pct:.2f}% of the nets of {run} have extracted wires "
                                 f"(at least {MIN_PARASITIC_PCT}%), first without: {', '.join(unwired[:3])}")
            if annotated_pct < MIN_ANNOTATED_PCT:
                raise PowerError(f"only {annotated_pct:.2f}% of the pins of {run} have activity from the run "
                                 f"(at least {MIN_ANNOTATED_PCT}%)")
            results[run] = groups
    except (PowerError, reader.NetlistError, saif.SaifError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 2

    # Groups of the timer in mW: internal, switching, leakage, total
    print()
    print(f"{'Group (mW)':24s}" + "".join(f"{run:>12s}" for run in RUNS))
    for group, label in (("Clock", "clock tree"), ("Sequential", "registers"), ("Combinational", "combinational")):
        for column, kind in enumerate(("internal", "switching", "leakage")):
            print(f"{label + ' ' + kind:24s}" + "".join(f"{results[run][group][column]:12.3f}" for run in RUNS))
    for column, kind in enumerate(("internal", "switching", "leakage")):
        print(f"{'macros ' + kind:24s}" + "".join(f"{results[run]['Macro'][column]:12.3f}" for run in RUNS))
    print()

    cell_mw = {}
    for run in RUNS:
        groups = results[run]
        dynamic = {group: groups[group][0] + groups[group][1] for group in CELL_GROUPS}
        leakage = sum(groups[group][2] for group in CELL_GROUPS)
        cell_mw[run] = sum(groups[group][3] for group in CELL_GROUPS)
        print(f"{run:9s} cells {cell_mw[run]:8.3f} mW: clock tree {dynamic['Clock']:.3f}, "
              f"registers {dynamic['Sequential']:.3f}, combinational {dynamic['Combinational']:.3f}, "
              f"leakage {leakage:.3f}; macros {groups['Macro'][3]:.3f} mW at Liberty, "
              f"{full_access_mw:.3f} mW at full access")
        print(f"FIGURE cell_power_{'full' if run == 'workload' else run}_mw {cell_mw[run]:.3f}")

    full = cell_mw["workload"]
    if full <= 0:
        print("ERROR: no full-load power")
        print("FAIL")
        return 2
    passed = True
    for run, limit in LIMITS_PCT.items():
        ratio = 100.0 * cell_mw[run] / full
        print(f"FIGURE power_{run}_pct {ratio:.2f}")
        verdict = ratio <= limit
        passed &= verdict
        print(f"{'PASS' if verdict else 'FAIL'} {run} at {ratio:.2f}% of full load (limit {limit:.0f}%)")
    print(f"Estimate: typical corner, wires of {spef}, activity of the testbench windows on {args.netlist}, "
          "SRAMs from typical-only views.")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
