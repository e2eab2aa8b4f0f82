#!/usr/bin/env python3
"""Static IR maps of both rails from the pin voltages of a whole sign-off run."""
import argparse
import csv
import os
import re
import sys
import tomllib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
MACRO_MASTERS = ("fakeram7_256x256", "fakeram7_256x34", "fakeregfile_128x64")


def fail(text):
    print(f"IR MAP FAIL: {text}")
    sys.exit(1)


# Pin voltages
def read_rail(path, rail, supply):
    pins = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != HEADER:
                fail(f"{path}: header is {header}, not {HEADER}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(HEADER):
                    fail(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: unreadable number in {row}")
                drop = supply - volts if rail == "VDD" else volts
                if not -1e-6 <= drop <= supply:
                    fail(f"{path}:{number}: {volts} V on {row[0]} is outside the {rail} rail (0 to {supply} V)")
                pins.append((x, y, max(drop, 0.0), row[0]))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except csv.Error as error:
        fail(f"{path}: {error}")
    if not pins:
        fail(f"{path} holds no pin")
    return pins


# Bumps
# Feed points of one bump lie within a pad, and the next bump of the same rail is a
# diagonal step of the bump grid away, so points closer than half the pitch are joined.
def read_bumps(path, pitch):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no [power] sources ({error})")

    bumps = {}
    for rail in RAILS:
        try:
            points = [(float(x), float(y)) for _, x, y in sources.get(rail, [])]
        except (TypeError, ValueError):
            fail(f"{path}: sources.{rail} holds an entry other than [layer, x, y]")
        groups = []
        for point in points:
            near = [group for group in groups
                    if any(abs(point[0] - x) < pitch / 2 and abs(point[1] - y) < pitch / 2 for x, y in group)]
            merged = [point]
            for group in near:
                merged.extend(group)
                groups.remove(group)
            groups.append(merged)
        if not groups:
            fail(f"{path}: no bump for {rail}")
        bumps[rail] = [(min(x for x, _ in group), min(y for _, y in group),
                        max(x for x, _ in group), max(y for _, y in group)) for group in groups]
    return bumps


def read_macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        path = os.path.join(lef_dir, f"{master}.lef")
        try:
            with open(path) as handle:
                match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        if not match:
            fail(f"{path}: no SIZE for {master}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


# Die and macros from the DEF
def read_def(path, sizes):
    units = None
    die = None
    macros = []
    in_components = False
    statement = ""
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not in_components:
                    if words[0] == "UNITS" and len(words) >= 4:
                        units = float(words[3])
                    elif words[0] == "DIEAREA":
                        die = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    elif words[0] == "COMPONENTS":
                        in_components = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) < 3 or parts[0] != "-" or parts[2] not in sizes:
                    continue
                place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(parts))
                if not place:
                    fail(f"{path}: macro {parts[1]} is not placed")
                width, height = sizes[parts[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((int(place.group(1)), int(place.group(2)), width, height))
            else:
                fail(f"{path}: no complete COMPONENTS section")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text DEF")
    if not units or not die or len(die) != 4:
        fail(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA with two corners")
    if not macros:
        fail(f"{path}: no component of {', '.join(sizes)}")
    outline = [value / units for value in die]
    return outline, [(x / units, y / units, width, height) for x, y, width, height in macros]


def read_keepout(path):
    try:
        with open(path) as handle:
            values = [float(word) for word in handle.read().split()]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except ValueError:
        fail(f"{path}: not four numbers")
    if len(values) != 4:
        fail(f"{path}: {len(values)} numbers, not x0 y0 x1 y1")
    return values


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no [limits] ir_drop_pct ({error})")


# Worst drop in each bin
def bin_drops(pins, outline, bin_um, numpy):
    x0, y0, x1, y1 = outline
    columns = int(round((x1 - x0) / bin_um))
    rows = int(round((y1 - y0) / bin_um))
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, drop, _ in pins:
        row = min(max(int((y - y0) / bin_um), 0), rows - 1)
        column = min(max(int((x - x0) / bin_um), 0), columns - 1)
        if not drop <= grid[row, column]:
            grid[row, column] = drop
    return grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a whole sign-off run (its ir/ holds VDD and VSS .voltage.csv)")
    parser.add_argument("png", help="figure to write")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def", help="routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the macro LEFs")
    parser.add_argument("--sources", default="signoff/xsw.power_sources.toml", help="bump feed points")
    parser.add_argument("--keepout", default="build/flow/keepout.txt", help="keep-out corners x0 y0 x1 y1 in um")
    parser.add_argument("--limits", default="signoff/xsw.limits.toml", help="sign-off limits")
    parser.add_argument("--run-name", help="name of the run in the title (the run folder by default)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--overload", type=float, default=1.25, help="load of the second pair of maps")
    parser.add_argument("--bin", type=float, default=1.8, help="bin size in um")
    parser.add_argument("--bump-pitch", type=float, default=48.0, help="bump pitch in um")
    args = parser.parse_args()

    rails = {rail: read_rail(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), rail, args.supply)
             for rail in RAILS}
    bumps = read_bumps(args.sources, args.bump_pitch)
    outline, macros = read_def(args.def_file, read_macro_sizes(args.lef_dir, MACRO_MASTERS))
    keepout = read_keepout(args.keepout)
    limit_pct = read_limit(args.limits)
    run_name = args.run_name or os.path.normpath(args.run)

    x0, y0, x1, y1 = outline
    for rail, pins in rails.items():
        for x, y, _, instance in pins:
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                fail(f"{rail} pin of {instance} at ({x}, {y}) um lies outside the die of {args.def_file}")

    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as pyplot
        from matplotlib.patches import Rectangle
        import numpy
    except ImportError as error:
        fail(f"{error.name} is not installed (make python-env installs it)")

    # Worst pins and the limit check
    supply_mv = 1000 * args.supply
    limit_mv = limit_pct / 100 * supply_mv
    over = 0
    worst = {}
    for rail, pins in rails.items():
        x, y, drop, instance = max(pins, key=lambda pin: pin[2])
        worst[rail] = (x, y, 1000 * drop)
        percent = 100 * drop / args.supply
        count = sum(1 for pin in pins if 100 * pin[2] / args.supply > limit_pct)
        over += count
        print(f"IR WORST {rail}: {1000 * drop:.2f} mV ({percent:.2f}% of {args.supply:.2f} V) at "
              f"({x:.2f}, {y:.2f}) um on {instance}, {args.overload:g}x load {args.overload * 1000 * drop:.2f} mV "
              f"({args.overload * percent:.2f}%), {len(pins)} pins, {count} over {limit_pct:g}%")

    # Figure
    # One banded colour scale for all four maps, from 0 to the limit at the higher load in
    # steps of about 0.25% of the supply, so that a colour means the same drop in every panel and
    # can be read off the scale without guessing a shade.
    top_mv = args.overload * limit_mv
    steps = max(int(round(args.overload * limit_pct / 0.25)), 1)
    levels = numpy.linspace(0, top_mv, steps + 1)
    colours = matplotlib.colormaps["Spectral_r"].resampled(steps).copy()
    colours.set_bad("#bcbcbc")
    colours.set_over("black")
    norm = matplotlib.colors.BoundaryNorm(levels, steps)
    beyond = max(drop_mv for _, _, drop_mv in worst.values()) * args.overload > top_mv
    figure = pyplot.figure(figsize=(15.0, 8.6), dpi=100)
    grid = figure.add_gridspec(1, 5, width_ratios=[1, 1, 0.15, 1, 1], wspace=0.08,
                               left=0.04, right=0.88, top=0.80, bottom=0.17)
    slots = [grid[0, 0], grid[0, 1], grid[0, 3], grid[0, 4]]
    panels = [(load, rail) for load in (1.0, args.overload) for rail in RAILS]
    images = {rail: bin_drops(pins, outline, args.bin, numpy) * 1000 for rail, pins in rails.items()}
    maps = []
    for slot, (load, rail) in zip(slots, panels):
        axes = figure.add_subplot(slot)
        maps.append(axes)
        image = axes.imshow(images[rail] * load, origin="lower", extent=(x0, x1, y0, y1), cmap=colours,
                            norm=norm, interpolation="nearest")

        for x, y, width, height in macros:
            axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="white", linewidth=1.6))
            axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="black", linewidth=0.7))
        kx0, ky0, kx1, ky1 = keepout
        axes.add_patch(Rectangle((kx0, ky0), kx1 - kx0, ky1 - ky0, fill=False, edgecolor="#1f4fd0",
                                 linewidth=1.8, hatch="//"))
        for bx0, by0, bx1, by1 in bumps[rail]:
            axes.add_patch(Rectangle((bx0 - 1, by0 - 1), bx1 - bx0 + 2, by1 - by0 + 2, fill=False,
                                     edgecolor="black", linewidth=1.3, clip_on=False))
            axes.plot((bx0 + bx1) / 2, (by0 + by1) / 2, marker="o", markersize=4.5, color="white",
                      markeredgecolor="black", markeredgewidth=0.8)

        x, y, drop_mv = worst[rail]
        drop_mv *= load
        axes.plot(x, y, marker="x", markersize=11, markeredgewidth=2.6, color="white")
        axes.plot(x, y, marker="x", markersize=10, markeredgewidth=1.4, color="black")
        east = x < (x0 + x1) / 2
        text_x = x + 8 if east else x - 8
        text_y = y + 26 if y < y1 - 40 else y - 26
        axes.annotate(f"{drop_mv:.1f} mV\n{100 * drop_mv / supply_mv:.2f}%", (x, y), (text_x, text_y),
                      ha="left" if east else "right", va="center", fontsize=10, fontweight="bold",
                      bbox=dict(boxstyle="round,pad=0.25", facecolor="white", edgecolor="black", linewidth=0.8),
                      arrowprops=dict(arrowstyle="-", color="black", linewidth=1.0))

        what = "VDD drop" if rail == "VDD" else "VSS bounce"
        axes.set_title(f"{what}\nworst {drop_mv:.2f} mV ({100 * drop_mv / supply_mv:.2f}%)", fontsize=11)
        axes.set_xlim(x0, x1)
        axes.set_ylim(y0, y1)
        axes.set_xticks([0, 48, 96, 144])
        axes.set_yticks(range(0, int(y1) + 1, 48))
        axes.tick_params(labelsize=8)
        axes.set_xlabel("x (um)", fontsize=9)
        if rail == RAILS[0]:
            axes.set_ylabel("y (um)", fontsize=9)
        else:
            axes.tick_params(labelleft=False)

    # Load headings over each pair of maps
    for left, right, text in ((maps[0], maps[1], "Full load"),
                              (maps[2], maps[3], f"{args.overload:g} x full load (each drop x {args.overload:g})")):
        left.apply_aspect()
        right.apply_aspect()
        middle = (left.get_position().x0 + right.get_position().x1) / 2
        figure.text(middle, left.get_position().y1 + 0.065, text, ha="center", fontsize=12, fontweight="bold")

    # Scale in mV with percent of the supply beside it
    axes.apply_aspect()
    box = axes.get_position()
    scale = figure.colorbar(image, cax=figure.add_axes([box.x1 + 0.045, box.y0, 0.014, box.height]),
                            extend="max" if beyond else "neither")
    scale.set_label("drop (mV)", fontsize=10)
    scale.ax.yaxis.set_label_position("left")
    scale.ax.yaxis.set_ticks_position("left")
    scale.set_ticks(levels[::2], labels=[f"{level:.1f}" for level in levels[::2]])
    scale.ax.tick_params(labelsize=9)
    percent_axis = scale.ax.secondary_yaxis("right", functions=(lambda mv: 100 * mv / supply_mv,
                                                                lambda pct: pct * supply_mv / 100))
    percent_axis.set_ylabel(f"% of {args.supply:.2f} V", fontsize=10)
    percent_axis.set_yticks([100 * level / supply_mv for level in levels[::2]])
    percent_axis.tick_params(labelsize=9)
    scale.ax.axhline(limit_mv, color="black", linewidth=3.0)

    figure.suptitle(f"xsw static IR drop of VDD and VSS bounce, {run_name}", fontsize=14, fontweight="bold", y=0.985)
    figure.text(0.5, 0.925,
                f"From the pin voltages at full load in {os.path.normpath(args.run)}/ir. Static IR is linear in "
                f"current, so the {args.overload:g} x maps scale each drop by {args.overload:g}.",
                ha="center", fontsize=10)
    figure.text(0.04, 0.012,
                f"Colour: worst pin in each {args.bin:g} x {args.bin:g} um bin, in bands of "
                f"{100 * levels[1] / supply_mv:.3g}% of the supply ({levels[1]:.2f} mV), grey where no pin lies. "
                f"The black line on the scale is the limit at full load, {limit_pct:g}% ({limit_mv:.1f} mV),\n"
                f"and the top of the scale the same limit at {args.overload:g} x load, "
                f"{args.overload * limit_pct:g}% ({top_mv:.1f} mV). "
                f"Cross: worst pin. Black and white outlines: the {len(macros)} macros. "
                f"Blue hatch: keep-out of the thermal monitor.\n"
                f"Black boxes with a white dot: the feed points of each bump of the panel's rail "
                f"({len(bumps['VDD'])} VDD, {len(bumps['VSS'])} VSS, from {args.sources}).\n"
                f"Drawn by scripts/ir_map.py from {args.def_file} and the run's pin voltages.",
                fontsize=9, va="bottom", linespacing=1.5)

    try:
        figure.savefig(args.png, dpi=100)
    except OSError as error:
        fail(f"{args.png}: {error.strerror}")
    print(f"IR MAP: {args.png}, {len(macros)} macros, bumps {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS, "
          f"scale 0 to {top_mv:.1f} mV")
    if over:
        print(f"IR MAP FAIL: {over} of {sum(len(pins) for pins in rails.values())} pins over {limit_pct:g}% "
              f"at full load")
        return 1
    print("IR MAP DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
