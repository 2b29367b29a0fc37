#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt

NET_COLOURS = {"VDD": "#d62728", "VDD_SW": "#ff7f0e", "VSS": "#1f77b4"}


def fail(message):
    sys.exit(f"{sys.argv[0]}: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no block macro with a size in {' '.join(lef_paths)}")
    return sizes


def read_layout(def_path, lef_paths):
    """Die area and partition outlines, in microns, from a DEF and the partitions' LEF."""
    sizes = block_sizes(lef_paths) if lef_paths else {}
    text = read_text(def_path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        fail(f"{def_path} has no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    partitions = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not placed:
            fail(f"{def_path}: partition {words[1]} is not placed")
        width, height = sizes[words[2]]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(placed.group(1)) / scale, int(placed.group(2)) / scale
        partitions.append((words[1], x0, y0, x0 + width, y0 + height))
    if sizes and not partitions:
        fail(f"{def_path} places none of {' '.join(sorted(sizes))}")
    return die_box, sorted(partitions)


def draw_layout(axes, die_box, partitions):
    x0, y0, x1, y1 = die_box
    axes.add_patch(patches.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=1.2))
    for name, px0, py0, px1, py1 in partitions:
        axes.add_patch(patches.Rectangle((px0, py0), px1 - px0, py1 - py0, fill=False, edgecolor="dimgray",
                                         linewidth=1.0))
        axes.text(px0 + 3, py1 - 3, name, ha="left", va="top", fontsize=9, color="dimgray")
    axes.set_xlim(x0 - 5, x1 + 5)
    axes.set_ylim(y0 - 5, y1 + 5)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")


def read_bumps(path):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"{path} lists no bumps")
    bumps = []
    for number, row in enumerate(rows, start=2):
        try:
            bumps.append((row["site"], float(row["x_um"]), float(row["y_um"]), row["net"], row["region"]))
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: cannot read row {number}: {row}")
    return bumps


def main():
    parser = argparse.ArgumentParser(description="Draw the top's bumps over its partition outlines.")
    parser.add_argument("--table", required=True, help="bump table written by the bump step")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the partitions")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in microns")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    bumps = read_bumps(arguments.table)
    die_box, partitions = read_layout(arguments.def_path, arguments.lef)
    counts = collections.Counter(bump[3] for bump in bumps)

    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]
    figure, axes = plt.subplots(figsize=(12, 12 * height / width + 1.2))
    draw_layout(axes, die_box, partitions)
    half = arguments.pad / 2
    spare = iter(plt.get_cmap("tab10").colors[3:])
    colours = {net: NET_COLOURS.get(net) or next(spare) for net in sorted(counts)}
    for site, x, y, net, region in bumps:
        axes.add_patch(patches.Rectangle((x - half, y - half), 2 * half, 2 * half, facecolor=colours[net],
                                         edgecolor="black", linewidth=0.4))
        axes.text(x, y, site, ha="center", va="center", fontsize=5, color="white")
    handles = [patches.Patch(facecolor=colours[net], edgecolor="black", label=f"{net} ({counts[net]})")
               for net in sorted(counts)]
    axes.legend(handles=handles, loc="upper left", bbox_to_anchor=(1.01, 1.0), fontsize=9)
    axes.set_title(f"ovl_top bumps: {len(bumps)} sites, {arguments.pad:g} um pads")
    figure.tight_layout()
    figure.savefig(arguments.out, dpi=150, bbox_inches="tight",
                   metadata={"Description": f"Generated by scripts/bump_picture.py from {arguments.table}"})

    for net in sorted(counts):
        print(f"bumps: {net:<7} {counts[net]:4d}")
    print(f"bumps: {len(bumps)} sites drawn in {arguments.out}")


if __name__ == "__main__":
    main()
