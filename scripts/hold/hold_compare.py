#!/usr/bin/env python3
# Hold cells of two layouts side by side, with the slack of their endpoints before each repair
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

csv.field_size_limit(1 << 30)
CALL = re.compile(r"^(?P<stage>[a-z_]+)_(?P<call>\d+)_(?P<kind>setup|hold)_cells\.tsv$")
INDEX = re.compile(r"\[\d+\]")


def family(name):
    return INDEX.sub("[*]", name)


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text)]


def unit(instance):
    if instance.startswith("spare_"):
        return "spares"
    parts = instance.split(".")
    if len(parts) == 1:
        return "top"
    if re.match(r"g_\w+\[\d+\]$", parts[0]):
        return ".".join(parts[:2])
    return parts[0]


def split_pin(pin):
    if "/" not in pin:
        return "", pin
    return pin.rsplit("/", 1)


class Layout:
    def __init__(self, label, build):
        self.label = label
        self.build = Path(build)
        self.branches = {row["pin"]: row for row in read_table(self.build / "cells" / "eco_branches.tsv")}
        self.cells = read_table(self.build / "cells" / "eco_cells.tsv")

    def clock_pin(self, instance):
        for name in ("CLK", "clk", "wclk", "rclk"):
            if f"{instance}/{name}" in self.branches:
                return f"{instance}/{name}"
        return None

    def endpoint_unit(self, pin):
        instance, name = split_pin(pin)
        if not instance:
            return "ports " + family(re.sub(r"\d", "N", name.split("[")[0]) if name.startswith(("ing", "egr")) else name)
        bus = re.sub(r"\[\d+\]$", "", name)
        if instance.endswith(".u_ram"):
            return f"{family(instance.rsplit('.', 1)[0])} {bus}"
        return f"{family(unit(instance))} {bus}"

    def endpoint_branch(self, pin):
        instance, name = split_pin(pin)
        if not instance:
            return "port"
        clock_pin = self.clock_pin(instance)
        if clock_pin is None:
            return "no clock"
        row = self.branches[clock_pin]
        if row["branch"] == "macro":
            return f"{row['clock']} macro"
        if row["branch"] in ("gated", "behind_root"):
            return f"{row['clock']} {row['branch']} {family(row['gate'])}"
        return f"{row['clock']} {row['branch']}"


def delay_cell(row):
    return row["master"].startswith("HB")


def share_by(cells, key, only_delay):
    shares = collections.Counter()
    for row in cells:
        if only_delay and not delay_cell(row):
            continue
        sinks = tcl_list(row["sinks"]) or ["(no load)"]
        for sink in sinks:
            shares[key(sink)] += 1.0 / len(sinks)
    return shares


def print_side_by_side(title, left, right, labels, limit):
    keys = sorted(set(left) | set(right), key=lambda key: (-round(abs(right.get(key, 0) - left.get(key, 0)), 6), key))
    width = max([len(key) for key in keys[:limit]] + [len(title)])
    print(f"\n{title:<{width}}  {labels[0]:>9}  {labels[1]:>9}  {'change':>8}")
    shown = collections.Counter()
    for key in keys[:limit]:
        shown[0] += left.get(key, 0)
        shown[1] += right.get(key, 0)
        print(f"{key:<{width}}  {left.get(key, 0):9.0f}  {right.get(key, 0):9.0f}  {right.get(key, 0) - left.get(key, 0):+8.0f}")
    rest = (sum(left.values()) - shown[0], sum(right.values()) - shown[1])
    print(f"{'other groups':<{width}}  {rest[0]:9.0f}  {rest[1]:9.0f}  {rest[1] - rest[0]:+8.0f}")
    print(f"{'all':<{width}}  {sum(left.values()):9.0f}  {sum(right.values()):9.0f}  {sum(right.values()) - sum(left.values()):+8.0f}")


def repair_calls(layout):
    calls = []
    for probe in sorted(layout.build.glob("probe_*")):
        for path in sorted((probe / "tables").glob("*_cells.tsv")):
            match = CALL.match(path.name)
            if not match:
                continue
            label = path.name[: -len("_cells.tsv")]
            cells = read_table(path)
            violators = read_table(probe / "tables" / f"{label}_violators.tsv")
            calls.append((match["stage"], int(match["call"]), match["kind"], label, cells, violators))
    order = {"cts": 0, "global_route": 1, "detail_route": 2, "eco": 3}
    return sorted(calls, key=lambda call: (order.get(call[0], 9), call[1]))


def worst_by_endpoint(violators):
    worst = {}
    for row in violators:
        slack = float(row["slack_ps"])
        if row["endpoint"] not in worst or slack < float(worst[row["endpoint"]]["slack_ps"]):
            worst[row["endpoint"]] = row
    return worst


def print_calls(layouts):
    print("\nRepair calls: endpoints below the call's margin before it, and the cells it added")
    print(f"{'layout':<8} {'call':<22} {'endpoints':>9} {'fast':>6} {'slow':>6} {'worst':>8} {'added':>6} {'HB':>6} {'resized':>7}")
    for layout in layouts:
        for stage, call, kind, label, cells, violators in repair_calls(layout):
            worst = worst_by_endpoint(violators)
            corners = collections.Counter(row["corner"] for row in worst.values())
            lowest = min((float(row["slack_ps"]) for row in worst.values()), default=float("nan"))
            added = [row for row in cells if row["change"] == "added"]
            resized = [row for row in cells if row["change"] == "resized"]
            print(f"{layout.label:<8} {label:<22} {len(worst):9d} {corners['fast']:6d} {corners['slow']:6d} {lowest:8.1f} "
                  f"{len(added):6d} {sum(delay_cell(row) for row in added):6d} {len(resized):7d}")


def print_slack_before(layouts, label, key):
    print(f"\nSlack before {label} of the endpoints it gave cells, by group (ps, worst corner)")
    print(f"{'layout':<8} {'group':<60} {'ends':>5} {'cells':>6} {'worst':>7} {'mean':>7} {'fast':>5} {'slow':>5}")
    for layout in layouts:
        found = [call for call in repair_calls(layout) if call[3] == label]
        if not found:
            continue
        cells, violators = found[0][4], found[0][5]
        worst = worst_by_endpoint(violators)
        groups = collections.defaultdict(lambda: {"ends": set(), "cells": 0.0})
        for row in cells:
            if row["change"] != "added":
                continue
            sinks = tcl_list(row["sinks"]) or ["(no load)"]
            for sink in sinks:
                group = groups[key(layout, sink)]
                group["cells"] += 1.0 / len(sinks)
                if sink in worst:
                    group["ends"].add(sink)
        for name, group in sorted(groups.items(), key=lambda item: (-item[1]["cells"], item[0]))[:14]:
            slacks = [float(worst[end]["slack_ps"]) for end in group["ends"]]
            corners = collections.Counter(worst[end]["corner"] for end in group["ends"])
            if slacks:
                print(f"{layout.label:<8} {name:<60} {len(slacks):5d} {group['cells']:6.0f} {min(slacks):7.1f} "
                      f"{sum(slacks) / len(slacks):7.1f} {corners['fast']:5d} {corners['slow']:5d}")
            else:
                print(f"{layout.label:<8} {name:<60} {0:5d} {group['cells']:6.0f}")


def print_macros(layouts):
    print("\nDelay cells at each SRAM's inputs, and its clock at the clock-tree stage before hold repair"
          " (FF, midway between early and late, ps)")
    columns = []
    for layout in layouts:
        shares = collections.Counter()
        for row in layout.cells:
            if not delay_cell(row):
                continue
            sinks = tcl_list(row["sinks"]) or ["(no load)"]
            for sink in sinks:
                instance, _ = split_pin(sink)
                if instance.endswith(".u_ram"):
                    shares[instance] += 1.0 / len(sinks)
        arrivals = {}
        registers = []
        for row in read_table(layout.build / "probe_cts" / "tables" / "cts_2_hold_arrivals.tsv"):
            if not row["fast_early"]:
                continue
            middle = (float(row["fast_early"]) + float(row["fast_late"])) / 2
            instance, _ = split_pin(row["pin"])
            if row["branch"] == "macro":
                arrivals[instance] = max(arrivals.get(instance, 0.0), middle)
            elif row["clock"] == "clk" and row["branch"] in ("ungated", "gated", "behind_root", "root_enable"):
                registers.append(middle)
        columns.append((shares, arrivals, sum(registers) / len(registers)))
    print(f"{'macro':<36}" + "".join(f"  {layout.label + ' cells':>12}  {'clock':>6}" for layout in layouts))
    names = sorted(set(columns[0][1]) | set(columns[1][1]))
    for name in names:
        line = f"{name:<36}"
        for shares, arrivals, _ in columns:
            line += f"  {shares.get(name, 0):12.0f}  {arrivals.get(name, float('nan')):6.1f}"
        print(line)
    print(f"{'clk registers, mean':<36}" + "".join(f"  {'':>12}  {mean:6.1f}" for _, _, mean in columns))


def start_group(layout, startpoint, branches):
    instance, _ = split_pin(startpoint)
    if not instance:
        return "port " + (re.sub(r"\d", "N", startpoint.split("[")[0]) if startpoint.startswith(("ing", "egr")) else startpoint.split("[")[0])
    clock_pin = next((f"{instance}/{name}" for name in ("CLK", "clk", "wclk", "rclk") if f"{instance}/{name}" in branches), None)
    if clock_pin is None:
        return f"{family(unit(instance))} / no clock"
    row = branches[clock_pin]
    if instance.startswith("u_read_ctrl.flight_q"):
        return f"u_read_ctrl.flight_q / {row['clock']} {row['branch']}"
    where = family(instance.rsplit(".", 1)[0]) if instance.endswith(".u_ram") else family(unit(instance))
    branch = f"{row['branch']} {family(row['gate'])}" if row["branch"] in ("gated", "behind_root") else row["branch"]
    return f"{where} / {row['clock']} {branch}"


def print_starts(layouts, rows):
    # Every added cell goes to the start point of its endpoint's worst path before the call
    columns = []
    for layout in layouts:
        shares = collections.Counter()
        for stage, call, kind, label, cells, violators in repair_calls(layout):
            worst = worst_by_endpoint(violators)
            arrivals = layout.build / f"probe_{stage}" / "tables" / f"{label}_arrivals.tsv"
            table = arrivals if arrivals.exists() else layout.build / "cells" / "eco_branches.tsv"
            branches = {row["pin"]: row for row in read_table(table)}
            for row in cells:
                if row["change"] != "added" or not delay_cell(row):
                    continue
                sinks = tcl_list(row["sinks"]) or ["(no load)"]
                for sink in sinks:
                    group = start_group(layout, worst[sink]["startpoint"], branches) if sink in worst else "(endpoint not below the margin)"
                    shares[group] += 1.0 / len(sinks)
        columns.append(shares)
    print_side_by_side("Added delay cells by start point of the endpoint's worst path", columns[0], columns[1],
                       [layout.label for layout in layouts], rows)


def print_branches(layouts):
    print("\nClock branches at the clock-tree stage before hold repair, midway between early and late"
          " (ps, estimated wires)")
    order = ("ungated", "root_enable", "spare", "gate_pin", "gated", "behind_root", "macro", "registers")
    print(f"{'layout':<8} {'clock':<5} {'branch':<12} {'sinks':>6}  {'SS min':>7} {'max':>7} {'mean':>7} {'skew':>6}"
          f"  {'FF min':>7} {'max':>7} {'mean':>7} {'skew':>6}")
    for layout in layouts:
        groups = collections.defaultdict(lambda: collections.defaultdict(list))
        for row in read_table(layout.build / "probe_cts" / "tables" / "cts_2_hold_arrivals.tsv"):
            if row["branch"] == "port" or not row["slow_early"]:
                continue
            for corner, early, late in (("SS", "slow_early", "slow_late"), ("FF", "fast_early", "fast_late")):
                middle = (float(row[early]) + float(row[late])) / 2
                groups[(row["clock"], row["branch"])][corner].append(middle)
                if row["branch"] in ("ungated", "root_enable", "gated", "behind_root"):
                    groups[(row["clock"], "registers")][corner].append(middle)
        for clock in ("clk", "pclk"):
            for branch in order:
                if (clock, branch) not in groups:
                    continue
                times = groups[(clock, branch)]
                line = f"{layout.label:<8} {clock:<5} {branch:<12} {len(times['SS']):6d}"
                for corner in ("SS", "FF"):
                    values = times[corner]
                    line += f"  {min(values):7.1f} {max(values):7.1f} {sum(values) / len(values):7.1f} {max(values) - min(values):6.1f}"
                print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("builds", nargs=2, help="build folders with cells/ and probe_*/ of the two layouts")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()

    try:
        layouts = [Layout(label, build) for label, build in zip(args.labels, args.builds)]
    except OSError as error:
        print(f"HOLD COMPARE FAIL: {error}")
        sys.exit(1)
    left, right = layouts

    for layout in layouts:
        delay = sum(delay_cell(row) for row in layout.cells)
        print(f"{layout.label}: {len(layout.cells)} cells of the hold repair in the final stage, {delay} delay cells (HB)")

    def by_unit(layout):
        return lambda sink: layout.endpoint_unit(sink)

    def by_branch(layout):
        return lambda sink: layout.endpoint_branch(sink)

    for title, key in (("Delay cells by endpoint unit and pin", by_unit), ("Delay cells by capture branch", by_branch)):
        print_side_by_side(title, share_by(left.cells, key(left), True), share_by(right.cells, key(right), True),
                           args.labels, args.rows)

    print_branches(layouts)
    print_macros(layouts)
    print_starts(layouts, args.rows)
    print_calls(layouts)
    for label in ("cts_2_hold", "global_route_2_hold"):
        print_slack_before(layouts, label, lambda layout, sink: f"{layout.endpoint_unit(sink)} / {layout.endpoint_branch(sink)}")


if __name__ == "__main__":
    main()
