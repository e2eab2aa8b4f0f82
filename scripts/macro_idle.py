#!/usr/bin/env python3
# Checks that no macro is enabled during the idle window of a simulation dump (VCD or SAIF)
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import saif

# Macro kind: enable pins, read-data pin, its width, and how many the design has
MACROS = {
    "fakeram7_256x256": (("ce_in",), "rd_out", 256, 6),
    "fakeram7_256x34": (("ce_in",), "rd_out", 34, 6),
    "fakeregfile_128x64": (("ren_in", "wen_in"), "rdata_out", 64, 2),
}
UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


class DumpError(Exception):
    pass


def macro_kind(pins):
    # pins: name -> width, of one scope
    for kind, (enables, data, width, _) in MACROS.items():
        if all(pins.get(pin) == 1 for pin in enables) and pins.get(data) == width:
            return kind
    return None


def window_from_log(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (window_start_ns|window_end_ns) (\d+(?:\.\d+)?)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise DumpError(f"{path} does not give FIGURE window_start_ns and window_end_ns")
    return figures["window_start_ns"], figures["window_end_ns"]


def check_vcd(path, start_ns, end_ns):
    scope = []
    pins = {}
    codes = {}
    timescale_fs = None
    header = True
    with open(path) as dump:
        text_iter = iter(enumerate(dump, 1))
        for number, line in text_iter:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                while "$end" not in words:
                    more = next(text_iter)[1].split()
                    words += more
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", "".join(words[1:words.index("$end")]))
                if not match:
                    raise DumpError(f"{path}:{number}: cannot parse the timescale")
                timescale_fs = int(match.group(1)) * UNITS[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if len(words) < 6:
                    raise DumpError(f"{path}:{number}: cannot parse '{line.strip()}'")
                where = ".".join(scope)
                pins.setdefault(where, {})[words[4]] = int(words[2])
                codes.setdefault(words[3], []).append((where, words[4]))
            elif words[0] == "$enddefinitions":
                header = False
                break
            elif not words[0].startswith("$"):
                raise DumpError(f"{path}:{number}: cannot parse '{line.strip()}' in the header")
        if header or timescale_fs is None:
            raise DumpError(f"{path}: no complete VCD header")

        # Enables to watch
        found = {}
        for where, scope_pins in pins.items():
            kind = macro_kind(scope_pins)
            if kind:
                found[where] = kind
        watched = {}
        for code, users in codes.items():
            for where, name in users:
                if where in found and name in MACROS[found[where]][0]:
                    watched.setdefault(code, []).append(f"{where}.{name}")
        start = start_ns * 1e6 / timescale_fs
        end = end_ns * 1e6 / timescale_fs

        value = {code: "x" for code in watched}
        time = 0
        faults = {}
        last_time = None
        for number, line in text_iter:
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                try:
                    time = int(line[1:])
                except ValueError:
                    raise DumpError(f"{path}:{number}: cannot parse '{line}'")
                last_time = time
                if time > end:
                    break
                if time >= start:
                    # Values at the start of the window count too
                    for code, level in value.items():
                        if level != "0":
                            faults.setdefault(code, (time, level))
                continue
            if first in "01xXzZ":
                code = line[1:]
                level = first.lower()
            elif first in "bB":
                parts = line.split()
                if len(parts) != 2:
                    raise DumpError(f"{path}:{number}: cannot parse '{line}'")
                code = parts[1]
                level = parts[0][1:].lower().lstrip("0") or "0"
            elif first in "rR" or line.startswith("$"):
                continue
            else:
                raise DumpError(f"{path}:{number}: cannot parse '{line}'")
            if code in value:
                value[code] = level
                if start <= time <= end and level != "0":
                    faults.setdefault(code, (time, level))
        if last_time is None or last_time < end:
            raise DumpError(f"{path} ends at {0 if last_time is None else last_time * timescale_fs / 1e6:.0f} ns, "
                            f"before the window ends at {end_ns:.0f} ns")
    report = {}
    for code, names in watched.items():
        for name in names:
            fault = faults.get(code)
            report[name] = None if fault is None else f"{fault[1]} at {fault[0] * timescale_fs / 1e6:.1f} ns"
    return found, report


def check_saif(path):
    # The window is the SAIF's own: every enable must hold T1 = TX = TZ = 0
    try:
        _, nets = saif.read(path)
    except saif.SaifError as error:
        raise DumpError(str(error))

    pins = {}
    for (where, name), counts in nets.items():
        match = re.match(r"(\w+)(?:\[(\d+)\])?$", name)
        if match:
            base = match.group(1)
            scope_pins = pins.setdefault(where, {})
            scope_pins[base] = scope_pins.get(base, 0) + 1
    found = {where: macro_kind(scope_pins) for where, scope_pins in pins.items()}
    found = {where: kind for where, kind in found.items() if kind}
    report = {}
    for where, kind in found.items():
        for pin in MACROS[kind][0]:
            counts = nets[(where, pin)]
            bad = counts.get("T1", 0) + counts.get("TX", 0) + counts.get("TZ", 0)
            report[f"{where}.{pin}"] = None if bad == 0 else \
                f"high or unknown for {bad} time units (T1 {counts.get('T1', 0)}, TX {counts.get('TX', 0)})"
    return found, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="VCD of the idle run, or SAIF of its window")
    parser.add_argument("--log", help="run log with FIGURE window_start_ns and window_end_ns (VCD)")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    args = parser.parse_args()

    try:
        if args.dump.endswith(".saif"):
            found, report = check_saif(args.dump)
            window = "the SAIF's window"
        else:
            if args.log:
                start, end = window_from_log(args.log)
            elif args.from_ns is not None and args.to_ns is not None:
                start, end = args.from_ns, args.to_ns
            else:
                raise DumpError("a VCD needs --log or --from-ns and --to-ns")
            if end <= start:
                raise DumpError(f"empty window {start:.0f} to {end:.0f} ns")
            found, report = check_vcd(args.dump, start, end)
            window = f"{start:.0f} to {end:.0f} ns"
    except (DumpError, OSError, StopIteration, IndexError, ValueError) as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 2

    failed = False
    for kind, (enables, _, _, expected) in MACROS.items():
        seen = sorted(where for where, found_kind in found.items() if found_kind == kind)
        print(f"{kind}: {len(seen)} instances (expected {expected})")
        if len(seen) != expected:
            failed = True
    enabled = [(name, fault) for name, fault in sorted(report.items()) if fault]
    for name, fault in enabled:
        print(f"  enabled: {name} {fault}")
    print(f"window {window}, {len(report)} enable pins watched")
    print(f"FIGURE macro_enables_at_idle {len(enabled)}")
    if failed:
        print("ERROR: the dump does not hold the expected macros")
    passed = not failed and not enabled and report
    print(f"{'PASS' if passed else 'FAIL'} macro enables at idle {len(enabled)} (target 0)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
