#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt


def fail(message):
    sys.exit(f"{sys.argv[0]}: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="spare cell clusters over the layout's macros")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = read_text(args.def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        fail(f"{args.def_path} has no units, die area or components")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    sizes = macro_sizes(args.lef)

    blocks = []
    spares = collections.defaultdict(list)
    pattern = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(components.group(1)):
        x, y = int(x) / scale, int(y) / scale
        if name.startswith("spare"):
            kind = master.split("_")[0]
            spares[kind].append((x, y))
        elif master.startswith(("fakeram", "ovl_pipe")):
            if master not in sizes:
                fail(f"no size for {master} in the LEFs")
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            blocks.append((x, y, width, height))
    if not spares:
        fail(f"no spare cells in {args.def_path}")

    figure, axes = plt.subplots(figsize=(10, 10 * (die[3] - die[1]) / (die[2] - die[0]) + 0.8))
    axes.add_patch(patches.Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
    for x, y, width, height in blocks:
        axes.add_patch(patches.Rectangle((x, y), width, height, color="#cccccc"))
    colours = plt.get_cmap("tab20")
    for index, kind in enumerate(sorted(spares)):
        points = spares[kind]
        axes.scatter([p[0] for p in points], [p[1] for p in points], s=6, color=colours(index % 20),
                     label=f"{kind} ({len(points)})")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("um")
    total = sum(len(points) for points in spares.values())
    axes.set_title(f"{args.title}: {total} spare cells")
    axes.legend(loc="upper left", bbox_to_anchor=(1.01, 1.0), fontsize=7)
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print(f"{args.out}: {total} spare cells, {len(blocks)} macros")


if __name__ == "__main__":
    main()
