#!/usr/bin/env python3
"""Pictures of the part of the spine that the functional ECO changed: the cells of the layout that
the ECO started from, and the same window of the final layout with the ECO's cells in colour
(new logic, buffers on nets of the base, new registers, the new clock leaf). Fill is not drawn.
"""

import argparse
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
FILL = ("DECAP", "FILLER", "TAPCELL")
NEW_REGISTER = re.compile(r"^u_power_seq\.(wait_|timed_out|power_timeout)|^u_regs\.(power_good_timeout|irq_(status|enable)\[4\])")


def sizes(lefs):
    found = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                found[macro] = (float(words[1]), float(words[3]))
    return found


def components(path):
    found = []
    section = False
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = COMPONENT.match(line)
            if match:
                found.append((match.group(1).replace("\\", ""), match.group(2),
                              int(match.group(3)) / units, int(match.group(4)) / units))
    return found


def kind(name):
    if name.startswith("eco_iso_"):
        return "buffer on a net of the base"
    if name.startswith("eco_clock_"):
        return "new clock leaf"
    if name.startswith("eco_") or name.startswith("ECO_"):
        return "new logic"
    if NEW_REGISTER.match(name):
        return "new register"
    return None


COLOURS = {"new logic": "tab:red", "buffer on a net of the base": "tab:orange", "new register": "tab:blue",
           "new clock leaf": "tab:green"}


def draw(cells, size, window, title, out, highlight):
    x0, y0, x1, y1 = window
    figure, axes = plt.subplots(figsize=(9, 9 * (y1 - y0) / (x1 - x0) + 0.8), dpi=110)
    seen = set()
    for name, master, x, y in cells:
        if master.startswith(FILL) or master not in size:
            continue
        width, height = size[master]
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        group = kind(name) if highlight else None
        colour = COLOURS.get(group, "0.75")
        axes.add_patch(Rectangle((x, y), width, height, facecolor=colour, edgecolor="none",
                                 label=group if group and group not in seen else None))
        if group:
            seen.add(group)
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10)
    if seen:
        axes.legend(loc="upper right", fontsize=8)
    figure.tight_layout()
    figure.savefig(out)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out-start", required=True)
    parser.add_argument("--out-final", required=True)
    parser.add_argument("--margin", type=float, default=4.0)
    args = parser.parse_args()

    size = sizes(args.lef)
    final = components(args.final)
    # the window holds the new logic and registers; buffers beside far drivers may fall outside
    placed = [(x, y) for name, master, x, y in final if kind(name) in ("new logic", "new register", "new clock leaf")]
    xs = sorted(x for x, _ in placed)
    ys = sorted(y for _, y in placed)
    trim = len(xs) // 50
    window = (xs[trim] - args.margin, ys[trim] - args.margin, xs[-1 - trim] + args.margin, ys[-1 - trim] + args.margin)
    start = components(args.start)
    draw(start, size, window, "release 1.0, trimmed layout", args.out_start, False)
    draw(final, size, window, "with the power-good time-out (ECO cells in colour)", args.out_final, True)
    print("window %.1f %.1f %.1f %.1f um" % window)


if __name__ == "__main__":
    main()
