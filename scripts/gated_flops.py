#!/usr/bin/env python3
# Share of flops behind a clock gate in a mapped ASAP7 netlist
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader
import spares as spare_rule

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L")
TARGET_PCT = 95.0


def synchronizer_instances(design_path, modules):
    # Instance names of the synchronizer wrappers, read from the RTL
    root = Path(design_path).resolve().parent
    design = json.loads(Path(design_path).read_text())
    pattern = re.compile(r"^\s*(%s)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(" % "|".join(modules), re.M | re.S)
    names = set()
    for file in design["files"]:
        names.update(match.group(2) for match in pattern.finditer((root / file).read_text()))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sync-modules", default="xsw_sync,xsw_reset_sync")
    parser.add_argument("--list", action="store_true", help="print every flop that is not gated")
    args = parser.parse_args()

    try:
        design = reader.read_verilog(args.netlist)
        sync_names = synchronizer_instances(args.design, args.sync_modules.split(","))
    except (reader.NetlistError, OSError, KeyError, ValueError) as error:
        reader.fail(error)
    if not sync_names:
        reader.fail(f"no instance of {args.sync_modules} found in the RTL of {args.design}")

    # Drivers of every net
    drivers = {}
    for instance in design.instances:
        for pin in OUTPUT_PINS:
            for net in instance.pins.get(pin, []):
                drivers[net] = instance

    # Unused spare flops sit on the ungated trunk and hold nothing, so they are set apart
    spares = spare_rule.classify(design)
    flops = [instance for instance in design.instances
             if FLOP.match(instance.cell) and instance.name not in spares.unused_flops]
    if not flops:
        reader.fail(f"no flop in {args.netlist}")

    # Clock source of each flop
    gated = []
    synchronizers = []
    from_port = []
    unknown = []
    for flop in flops:
        clock = flop.pins.get("CLK")
        if not clock or len(clock) != 1:
            reader.fail(f"{args.netlist}:{flop.line}: flop {flop.name} has no single CLK connection")
        net = clock[0]
        source = None
        for _ in range(1000):
            net = design.aliases.get(net, net)
            if net in design.inputs:
                source = "port"
                break
            driver = drivers.get(net)
            if driver is None:
                break
            if CLOCK_GATE.match(driver.cell):
                source = "gate"
                break
            if not (BUFFER.match(driver.cell) or INVERTER.match(driver.cell)) or "A" not in driver.pins:
                break
            net = driver.pins["A"][0]
        parts = flop.name.split(".")[:-1]
        if any(part in sync_names for part in parts):
            synchronizers.append(flop)
        elif source == "gate":
            gated.append(flop)
        elif source == "port":
            from_port.append((flop, net))
        else:
            unknown.append((flop, net))

    total = len(flops)
    share = 100.0 * len(gated) / total
    print(f"flops {total}")
    print(f"unused spare flops set apart {len(spares.unused_flops)}")
    print(f"spare flops in use (counted) {len(spares.used_flops)}")
    print(f"behind a clock gate {len(gated)}")
    print(f"synchronizers (never gated) {len(synchronizers)}")
    print(f"straight from a clock port {len(from_port)}")
    print(f"clock from other logic {len(unknown)}")
    ports = {}
    for flop, net in from_port:
        ports[net] = ports.get(net, 0) + 1
    for net, count in sorted(ports.items()):
        print(f"  port {net}: {count} ungated flops")
    if args.list:
        for flop in synchronizers:
            print(f"  synchronizer {flop.name}")
        for flop, net in from_port + unknown:
            print(f"  ungated {flop.name} ({net})")
    print(f"FIGURE gated_flop_pct {share:.2f}")
    if unknown:
        print(f"ERROR: {len(unknown)} flops have a clock that is neither a gate nor a port, "
              f"first {unknown[0][0].name} on {unknown[0][1]}")
        print("FAIL")
        return 1
    passed = share >= TARGET_PCT
    print(f"{'PASS' if passed else 'FAIL'} gated flops {share:.2f}% (target at least {TARGET_PCT:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
