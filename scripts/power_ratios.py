#!/usr/bin/env python3
# Standard-cell power of the idle and two-port runs against full load
import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader
import saif

ROOT = Path(__file__).resolve().parent.parent
RUNS = ("idle", "two_port", "workload")
LIMITS_PCT = {"idle": 15.0, "two_port": 45.0}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")
# Below this share of annotated pins the figure would rest on default activity
MIN_ANNOTATED_PCT = 95.0


class PowerError(Exception):
    pass


def pin_activity(design, saif_in, saif_out, scope):
    # sta takes activity on pins and ports, and the simulator gives it on nets, so each pin gets its net's
    header, nets = saif.read(saif_in)
    scope_nets = {name: counts for (where, name), counts in nets.items() if where == scope}
    if not scope_nets:
        raise PowerError(f"{saif_in} has no nets under {scope}")
    found = missing = 0
    pins = {}
    for instance in design.instances:
        activity = {}
        for pin, bits in instance.pins.items():
            for index, net in enumerate(bits):
                if "'" in net:
                    continue
                counts = scope_nets.get(design.aliases.get(net, net))
                if counts is None:
                    missing += 1
                    continue
                found += 1
                activity[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = counts
        if activity:
            pins[instance.name] = activity
    ports = {port: scope_nets[port] for port in sorted(design.inputs | design.outputs) if port in scope_nets}
    if found == 0 or missing > 0.05 * (found + missing):
        raise PowerError(f"{saif_in} gives {found} pins their activity and misses {missing}")
    saif.write_pins(saif_out, header, scope, ports, pins)
    return found, missing


def read_report(path):
    groups = {}
    annotated = unannotated = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "saif" and len(words) == 2:
            annotated = int(words[1])
        elif words[0] == "unannotated" and len(words) == 2:
            unannotated = int(words[1])
        elif words[0] in ALL_GROUPS:
            if len(words) != 6 or not words[5].endswith("%"):
                raise PowerError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                groups[words[0]] = [float(value) for value in words[1:5]]
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot parse '{line.strip()}'")
    missing = [group for group in ALL_GROUPS if group not in groups]
    if missing:
        raise PowerError(f"{path} has no power line for {', '.join(missing)}")
    if annotated is None or unannotated is None:
        raise PowerError(f"{path} has no activity annotation counts")
    return groups, 100.0 * annotated / (annotated + unannotated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--activity", required=True, help="folder with idle.saif, two_port.saif and workload.saif")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--scope", default="xsw_tb/dut")
    parser.add_argument("--reports-only", action="store_true", help="judge the reports of an earlier run")
    args = parser.parse_args()

    activity = Path(args.activity)
    reports = {run: activity / f"{run}.power.rpt" for run in RUNS}
    cell_mw = {}
    try:
        # One sta session a run, side by side
        if not args.reports_only:
            design = reader.read_verilog(args.netlist)
            sessions = {}
            for run in RUNS:
                simulated = activity / f"{run}.saif"
                if not simulated.is_file() or simulated.stat().st_size == 0:
                    raise PowerError(f"{simulated} is missing or empty")
                annotated = activity / f"{run}.pins.saif"
                found, missing = pin_activity(design, simulated, annotated, args.scope)
                print(f"{run:9s} {found} pins take their net's activity, {missing} nets not in the dump")
                environment = {**os.environ, "POWER_NETLIST": args.netlist, "POWER_SAIF": str(annotated),
                               "POWER_SDC": args.sdc, "POWER_SCOPE": args.scope}
                sessions[run] = subprocess.Popen(
                    ["sta", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "power_ratios.tcl")],
                    env=environment, stdout=open(reports[run], "w"), stderr=subprocess.STDOUT)
            for run, session in sessions.items():
                if session.wait(timeout=1800) != 0:
                    raise PowerError(f"sta ended with code {session.returncode}, see {reports[run]}")

        for run in RUNS:
            groups, annotated_pct = read_report(reports[run])
            cells = sum(groups[group][3] for group in CELL_GROUPS) * 1e3
            macros = groups["Macro"][3] * 1e3
            cell_mw[run] = cells
            print(f"{run:9s} cells {cells:8.3f} mW (sequential {groups['Sequential'][3] * 1e3:.3f}, "
                  f"combinational {groups['Combinational'][3] * 1e3:.3f}, clock {groups['Clock'][3] * 1e3:.3f}), "
                  f"macros left out {macros:.3f} mW, pins annotated {annotated_pct:.1f}%")
            if annotated_pct < MIN_ANNOTATED_PCT:
                raise PowerError(f"only {annotated_pct:.1f}% of the pins of {run} have activity from the run")
    except (PowerError, reader.NetlistError, saif.SaifError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 2

    full = cell_mw["workload"]
    if full <= 0:
        print("ERROR: no full-load power")
        print("FAIL")
        return 2
    print(f"FIGURE cell_power_full_mw {full:.3f}")
    passed = True
    for run, limit in LIMITS_PCT.items():
        ratio = 100.0 * cell_mw[run] / full
        print(f"FIGURE power_{run}_pct {ratio:.2f}")
        verdict = ratio <= limit
        passed &= verdict
        print(f"{'PASS' if verdict else 'FAIL'} {run} at {ratio:.2f}% of full load (limit {limit:.0f}%)")
    print(f"Estimate: typical corner, activity of the testbench window on {args.netlist}; "
          "the figures hold for the final netlist only.")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
