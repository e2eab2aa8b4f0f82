#!/usr/bin/env python3
"""Port slacks of the func timing abstracts in the timer against the flat routed block."""
import csv
import math
import os
import re
import subprocess
import sys

# Abstract minus flat slack, after the flat port's reconvergence credit, for interpolation
# in the abstract's tables (seen within 3.2 ps)
TOLERANCE_PS = 5.0
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DRIVER_LIB = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")


def fail(text):
    print(f"HANDOFF TIMING FAIL: {text}")
    sys.exit(1)


def read_slacks(path, columns=("setup_ps", "hold_ps")):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    slacks = {}
    for row in rows:
        try:
            slacks[row["port"]] = {column: (math.inf if row[column] == "INF" else float(row[column]))
                                   for column in columns}
        except (KeyError, ValueError, TypeError):
            fail(f"{path}: unparsed row {row}")
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


def write_wrapper(netlist, path):
    # A top around the abstract, with the block's own ports, so that the constraints at the
    # pins apply unchanged
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    header = re.search(r"^module xsw \((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"{netlist} has no module xsw")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = dict((name, (kind, width)) for kind, width, name in
                        re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", text, re.M))
    missing = [name for name in names if name not in declarations]
    if missing:
        fail(f"{netlist}: ports without a declaration, such as {missing[:3]}")
    lines = [f"module xsw_top ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for name, (kind, width) in declarations.items()]
    lines.append(f"  xsw u_xsw ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 3:
        fail("usage: check_handoff_timing.py HANDOFF_DIR CORNER...")
    folder, corners = sys.argv[1], sys.argv[2:]
    check = os.path.join(folder, "check")
    os.makedirs(check, exist_ok=True)
    wrapper = os.path.join(check, "xsw_top.v")
    write_wrapper(os.path.join(folder, "xsw.v"), wrapper)

    failed = False
    rows = []
    for corner in corners:
        model = os.path.join(check, f"abstract_func_{corner}.tsv")
        log = os.path.join(check, f"abstract_func_{corner}.log")
        if os.path.exists(model):
            os.remove(model)
        environment = dict(os.environ, CHECK_LIB=os.path.join(folder, f"xsw_func_{corner}.lib"),
                           CHECK_DRIVER_LIB=DRIVER_LIB.format(corner=corner), CHECK_WRAPPER=wrapper,
                           CHECK_SDC=os.path.join(folder, f"xsw_func_{corner}.sdc"), CHECK_OUT=model)
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/handoff_timing.tcl"],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment)
        text = open(log).read()
        if result.returncode != 0 or "HANDOFF TIMING DONE" not in text or "Error" in text:
            fail(f"the timer did not finish on the {corner} abstract (exit {result.returncode}), see {log}")

        flat = read_slacks(os.path.join(check, f"flat_func_{corner}.tsv"),
                           ("setup_ps", "hold_ps", "setup_credit_ps", "hold_credit_ps"))
        abstract = read_slacks(model)
        if set(flat) != set(abstract):
            fail(f"{corner}: ports differ: {sorted(set(flat) ^ set(abstract))[:5]}")

        # Ports that flat timing leaves untimed in this mode (held by case analysis, unread)
        # must stay untimed or be left out; a port that flat timing times must be timed.
        # Flat timing credits the clock tree that a port register shares with the reference
        # register of the port's budget. The abstract can't, so it is that much pessimistic.
        high = (0.0, "none")
        low = (0.0, "none")
        credit_used = 0.0
        untimed = 0
        lost = []
        compared = 0
        for port in sorted(flat):
            for side in ("setup_ps", "hold_ps"):
                reference, value = flat[port][side], abstract[port][side]
                credit = abs(flat[port][side.replace("_ps", "_credit_ps")])
                if math.isinf(reference):
                    untimed += 1
                    continue
                if math.isinf(value):
                    lost.append(f"{port} {side}")
                    continue
                compared += 1
                error = value - reference + credit
                where = f"{port} {side.split('_')[0]}"
                if error > high[0]:
                    high = (error, where)
                if error < low[0]:
                    low = (error, where)
                credit_used = max(credit_used, credit)
        state = "FAIL" if lost or high[0] > TOLERANCE_PS or low[0] < -TOLERANCE_PS else "pass"
        failed |= state == "FAIL"
        rows.append((corner, compared, untimed, len(lost), high, credit_used, low, state))
        if lost:
            print(f"{corner}: {len(lost)} checks timed flat have no arc in the abstract, such as {lost[:3]}")

    print(f"{'Corner':8}{'Compared':>9}{'Untimed':>8}{'Lost':>5}{'Credit (ps)':>13}  {'Optimistic (ps)':30}"
          f"{'Pessimistic (ps)':30}Result")
    for corner, compared, untimed, lost, high, credit, low, state in rows:
        print(f"{corner:8}{compared:>9}{untimed:>8}{lost:>5}{credit:>13.2f}  {f'{high[0]:+.2f} {high[1]}':30}"
              f"{f'{low[0]:+.2f} {low[1]}':30}{state}")
    print(f"Tolerance: {TOLERANCE_PS} ps on every port slack, abstract minus flat after the flat port's "
          f"reconvergence credit")
    if failed:
        fail("the abstracts differ from flat timing")
    print("HANDOFF TIMING PASS")


main()
