#!/usr/bin/env python3
"""Static IR map at full load, from the pin voltages of a whole sign-off run."""
import argparse
import csv
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 4.8


def fail(text):
    print(f"IR MAP FAIL: {text}")
    sys.exit(1)


def read_rail(path, rail, supply):
    pins = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != HEADER:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(HEADER):
                    fail(f"{path}:{number}: {len(row)} fields")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: unreadable number in {row}")
                drop = supply - volts if rail == "VDD" else volts
                if drop < -1e-6 or drop > supply:
                    fail(f"{path}:{number}: {volts} V is outside the rail")
                pins.append((x, y, drop, row[0]))
    except FileNotFoundError:
        fail(f"{path} is missing")
    if not pins:
        fail(f"{path} holds no pin")
    return pins


# Blue through green and yellow to red
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a whole sign-off run (its ir/ holds NET.voltage.csv)")
    parser.add_argument("png", help="map to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit in percent of the supply")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    args = parser.parse_args()

    rails = {rail: read_rail(f"{args.run}/ir/{rail}.voltage.csv", rail, args.supply) for rail in ("VDD", "VSS")}
    width_um = max(x for pins in rails.values() for x, _, _, _ in pins)
    height_um = max(y for pins in rails.values() for _, y, _, _ in pins)
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    full_scale = args.limit / 100 * args.supply

    # Worst drop in each bin, one panel a rail, side by side with a gap
    gap = 2
    panels = []
    failed = False
    for rail, pins in rails.items():
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop, _ in pins:
            row, column = int(y / BIN_UM), int(x / BIN_UM)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        worst = max(pins, key=lambda pin: pin[2])
        percent = 100 * worst[2] / args.supply
        over = sum(1 for pin in pins if pin[2] > full_scale)
        print(f"{rail}: {len(pins)} pins, worst drop {1000 * worst[2]:.2f} mV ({percent:.2f}% of "
              f"{args.supply} V) at ({worst[0]:.1f}, {worst[1]:.1f}) um on {worst[3]}, "
              f"{over} pins over {args.limit}%")
        failed |= over > 0
        panels.append(grid)

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for index, grid in enumerate(panels):
            if index:
                line.extend([(255, 255, 255)] * gap)
            for column in range(columns):
                drop = grid[row][column]
                line.append((230, 230, 230) if drop is None else colour(drop / full_scale))
        scaled = [rgb for rgb in line for _ in range(args.scale)]
        pixels.extend([scaled] * args.scale)
    write_png(args.png, len(pixels[0]), len(pixels), pixels)
    print(f"map: {args.png}, VDD left and VSS right, {BIN_UM} um bins over {width_um:.1f} x {height_um:.1f} um, "
          f"blue 0 to red {1000 * full_scale:.1f} mV ({args.limit}%), grey without pins")
    print("IR MAP FAIL" if failed else "IR MAP DONE")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
