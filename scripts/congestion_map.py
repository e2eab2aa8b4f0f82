#!/usr/bin/env python3
"""Global-route overflow over the placement density of a stage, as a PNG."""
import argparse
import glob
import os
import re
import sys

from congestion_count import read_overflow

try:
    import matplotlib
    import numpy as np
except ImportError as error:
    print(f"CONGESTION MAP FAIL: the drawing needs matplotlib and numpy (make python-env installs them; {error})")
    sys.exit(1)

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

BIN_UM = 2.0
MACROS = ("fakeram7_256x256", "fakeram7_256x34", "fakeregfile_128x64")


def fail(text):
    print(f"CONGESTION MAP FAIL: {text}")
    sys.exit(1)


def read_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + \
        [os.path.join(lef_dir, f"{name}.lef") for name in MACROS]
    for path in files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"no cell sizes in {lef_dir}")
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and die and section):
        fail(f"{path}: no units, die area or complete COMPONENTS section")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    cells, macros, blockages = [], [], []
    for entry in section.group(2).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"{path}: no size for master {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / dbu, int(y) / dbu, width, height)
        (macros if master in MACROS else cells).append(box)
    placed = int(section.group(1))
    if len(cells) + len(macros) < 0.9 * placed:
        fail(f"{path}: {len(cells) + len(macros)} of {placed} components are placed")
    blocks = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blocks:
        for entry in blocks.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if found:
                x0, y0, x1, y1 = (int(value) / dbu for value in found.groups())
                blockages.append((x0, y0, x1 - x0, y1 - y0, "SOFT" in entry))
    return die, cells, macros, blockages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--keepout")
    parser.add_argument("--title", default="")
    parser.add_argument("--max-edges", type=int, help="fail above this many overflow edges")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    die, cells, macros, blockages = read_def(args.def_file, sizes)
    edges = read_overflow(args.report)

    # Density of standard cells in bins of BIN_UM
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
    for x, y, width, height, soft in blockages:
        axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="#20a040", lw=0.8,
                                 ls="--" if soft else "-"))
    if args.keepout:
        try:
            kx0, ky0, kx1, ky1 = (float(value) for value in open(args.keepout).read().split())
        except (OSError, ValueError):
            fail(f"{args.keepout}: unreadable keep-out")
        axes.add_patch(Rectangle((kx0, ky0), kx1 - kx0, ky1 - ky0, fill=False, edgecolor="black", lw=1.2))
    for ex0, ey0, ex1, ey1 in edges:
        axes.add_patch(Rectangle((ex0 - 1.0, ey0 - 1.0), ex1 - ex0 + 2.0, ey1 - ey0 + 2.0,
                                 fill=True, facecolor="red", edgecolor="red", lw=0.5))
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{args.title}\n{len(edges)} gcell edges over capacity (red)", fontsize=9)
    bar = figure.colorbar(image, ax=axes, fraction=0.05, pad=0.02)
    bar.set_label(f"cell area per {BIN_UM:g} um bin")
    figure.text(0.01, 0.005, "scripts/congestion_map.py: macros blue, placement blockages green, keep-out black",
                fontsize=6)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"CONGESTION MAP: {args.out}, {len(edges)} overflow edges, {len(cells)} cells, {len(macros)} macros")
    if args.max_edges is not None and len(edges) > args.max_edges:
        fail(f"{len(edges)} gcell edges over capacity, {args.max_edges} allowed")


if __name__ == "__main__":
    main()
