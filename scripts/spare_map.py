#!/usr/bin/env python3
"""Spare-cell groups over the placement density of a layout, as a PNG."""
import argparse
import sys
from collections import defaultdict

import congestion_map
from congestion_map import BIN_UM, np, plt, read_def, read_sizes, Rectangle
from matplotlib.patches import Circle


def fail(text):
    print(f"SPARE MAP FAIL: {text}")
    sys.exit(1)


# The DEF and LEF readers report in this script's name
congestion_map.fail = fail


def read_spares(path):
    groups = defaultdict(list)
    dense = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[5] not in ("yes", "no"):
            fail(f"{path}: unparsed line '{line}'")
        name, master, x, y, group, in_dense = fields
        groups[group].append((float(x), float(y)))
        dense[group] = in_dense == "yes"
    if not groups:
        fail(f"{path}: no spare cells")
    return groups, dense


def final_places(path, groups):
    """Places of the spare cells in the final DEF, by group."""
    import re
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no units")
    dbu = float(units.group(1))
    placed = defaultdict(list)
    for group, x, y in re.findall(r"-\s+spare_(g\d+)_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", text):
        placed[group].append((int(x) / dbu, int(y) / dbu))
    missing = sorted(set(groups) - set(placed))
    if missing:
        fail(f"{path}: no placed spare cells of group {missing[0]}")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def", help="a DEF without fillers, for the cell density")
    parser.add_argument("final_def", help="the final DEF, for the places of the spares")
    parser.add_argument("spares")
    parser.add_argument("out")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--keepout", required=True)
    parser.add_argument("--reach", type=float, nargs=2, default=(25.0, 12.5), metavar=("PLAIN", "DENSE"))
    parser.add_argument("--title", default="")
    parser.add_argument("--used", help="a change's mapping (function | spare cells | group | distance), "
                        "whose groups are labelled with the cells they gave")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    die, cells, macros, blockages = read_def(args.placed_def, sizes)
    groups, dense = read_spares(args.spares)
    groups = final_places(args.final_def, groups)

    # Density of standard cells
    x0, y0, x1, y1 = die
    columns = int(np.ceil((x1 - x0) / BIN_UM))
    rows = int(np.ceil((y1 - y0) / BIN_UM))
    density = np.zeros((rows, columns))
    for x, y, width, height in cells:
        column = min(int((x + width / 2 - x0) / BIN_UM), columns - 1)
        row = min(int((y + height / 2 - y0) / BIN_UM), rows - 1)
        density[row, column] += width * height
    density /= BIN_UM * BIN_UM

    figure, axes = plt.subplots(figsize=(5.2, 9.2), dpi=110)
    image = axes.imshow(density, origin="lower", extent=(x0, x1, y0, y1), cmap="Greys", vmin=0, vmax=1.0)
    for x, y, width, height in macros:
        axes.add_patch(Rectangle((x, y), width, height, fill=True, facecolor="#cfe0f5", edgecolor="#3060a0", lw=0.8))
    try:
        kx0, ky0, kx1, ky1 = (float(value) for value in open(args.keepout).read().split())
    except (OSError, ValueError):
        fail(f"{args.keepout}: unreadable keep-out")
    axes.add_patch(Rectangle((kx0, ky0), kx1 - kx0, ky1 - ky0, fill=False, edgecolor="black", lw=1.2))

    # Spares that a change has put to use, by group
    used = defaultdict(int)
    if args.used:
        try:
            lines = open(args.used).read().splitlines()
        except OSError as error:
            fail(f"{args.used}: {error.strerror}")
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) == 2:
                continue
            if len(fields) != 4 or fields[2] not in groups:
                fail(f"{args.used}: unparsed line '{line}'")
            used[fields[2]] += len(fields[1].split())
        if not used:
            fail(f"{args.used}: no spare in use")

    # Groups at the mean of their cells, with their reach
    for group, places in sorted(groups.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        colour = "#d04010" if dense[group] else "#1060d0"
        reach = args.reach[1] if dense[group] else args.reach[0]
        axes.add_patch(Circle((x, y), reach, fill=False, edgecolor=colour, lw=0.4, alpha=0.5))
        axes.plot(x, y, marker="^" if dense[group] else "o", markersize=3.5, color=colour, ls="none")
        if used[group]:
            axes.plot(x, y, marker="s", markersize=6, markerfacecolor="none", color="#10a040", ls="none")
            axes.annotate(str(used[group]), (x, y), xytext=(3, 3), textcoords="offset points", fontsize=5,
                          color="#10a040")
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    count = sum(dense.values())
    groups_used = sum(1 for count in used.values() if count)
    in_use = f", {sum(used.values())} cells in use in {groups_used} groups" if groups_used else ""
    axes.set_title(f"{args.title}\n{len(groups)} spare groups, {count} of them dense{in_use}", fontsize=9)
    bar = figure.colorbar(image, ax=axes, fraction=0.05, pad=0.02)
    bar.set_label(f"cell area per {BIN_UM:g} um bin")
    figure.text(0.01, 0.005, "scripts/spare_map.py: groups blue (reach 25 um), dense groups red (12.5 um), "
                "macros blue, keep-out black" + (", in use green" if args.used else ""), fontsize=5.5)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"SPARE MAP: {args.out}, {len(groups)} groups, {count} dense, {len(cells)} cells")


if __name__ == "__main__":
    sys.exit(main())
