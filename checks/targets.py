#!/usr/bin/env python3
import argparse
import glob
import hashlib
import gzip
import json
import re
import sys
from pathlib import Path

UTILIZATION_BAND = (52.0, 56.0)
SLVT_MAX_PCT = 28.0
CHANNEL_MAX_UM = 12.0
KEEP_OUT_UM = 30.0
KEEP_OUT_LAYERS = {f"M{level}" for level in range(1, 7)}
KEEP_OUT_VIAS = {f"V{level}" for level in range(1, 6)}
IR_LIMIT_PCT = {"ovl_top": 2.0, "ovl_pipe": 0.4}
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
TAP = re.compile(r"^TAPCELL")


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = Path(name).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        if not place:
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(place.group(2)) / units, float(place.group(3)) / units
        components.append((name, master, (x, y, x + width, y + height)))
    return text, units, die, components


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def routing_in(text, units, area, net_section):
    hits = 0
    body = section(text, net_section)
    for statement in body.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = None
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens):
                layer = tokens[index + 1]
                previous = None
                index += 2
                continue
            if token == "(" and layer is not None and index + 2 < len(tokens):
                x_text, y_text = tokens[index + 1], tokens[index + 2]
                if previous is None and (x_text == "*" or y_text == "*"):
                    index += 3
                    continue
                x = previous[0] if x_text == "*" else float(x_text) / units
                y = previous[1] if y_text == "*" else float(y_text) / units
                if previous is not None and layer in KEEP_OUT_LAYERS:
                    segment = (min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1]))
                    if overlaps((segment[0] - 0.05, segment[1] - 0.05, segment[2] + 0.05, segment[3] + 0.05), area):
                        hits += 1
                previous = (x, y)
                index += 3
                continue
            if token == "RECT":
                index += 6
                continue
            if previous is not None and re.match(r"^(V\d|M\d_M\d|VIA)", token, re.I):
                digits = re.findall(r"\d", token)[:2]
                if digits and f"V{min(digits)}" in KEEP_OUT_VIAS and overlaps((previous[0], previous[1], previous[0], previous[1]), area):
                    hits += 1
            index += 1
    return hits


def flow_setting(setup, name):
    match = re.search(rf"^set {name} (.+)$", Path(setup).read_text(), re.M)
    if not match:
        raise ValueError(f"no setting {name} in {setup}")
    return match.group(1).strip()


def transform(rect, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
            "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def pin_faults(text, units, die, setup, levels):
    # signal pins on their edge and layer, supply pins on theirs, as the flow's settings ask
    sides = re.findall(r"\{([^{}\s]+)\}\s+(north|south|east|west)", flow_setting(setup, "pin_sides"))
    top_layer = levels[flow_setting(setup, "top_layer")]
    supply_layer = flow_setting(setup, "supply_pin_layer")
    faults = []
    pins = 0
    for statement in section(text, "PINS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", statement) is not None
        ports = re.findall(r"LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\).*?(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
        if not ports:
            faults.append(f"{name} is not placed")
            continue
        pins += 1
        for layer, x1, y1, x2, y2, x, y, orient in ports:
            if supply:
                if layer != supply_layer:
                    faults.append(f"supply pin {name} on {layer}")
                continue
            if levels.get(layer, 99) > top_layer:
                faults.append(f"{name} on {layer}")
            box = transform([float(v) / units for v in (x1, y1, x2, y2)], orient)
            box = (box[0] + float(x) / units, box[1] + float(y) / units, box[2] + float(x) / units, box[3] + float(y) / units)
            edges = [edge for edge, touches in (("west", box[0] <= die[0] + 0.001), ("east", box[2] >= die[2] - 0.001),
                                                  ("south", box[1] <= die[1] + 0.001), ("north", box[3] >= die[3] - 0.001)) if touches]
            wanted = next((edge for pattern, edge in sides if re.search(pattern, name)), None)
            if edges != [wanted]:
                faults.append(f"{name} on {'/'.join(edges) or 'no'} edge, wanted {wanted}")
    return pins, faults


def latest_ir(design, reports, layout_hash):
    found = []
    for path in reports:
        try:
            report = json.loads(Path(path).read_text())
        except (OSError, ValueError):
            continue
        if report.get("name") != design:
            continue
        figures = {key: value for key, value in (report.get("figures") or {}).items()
                   if key.startswith("ir_drop") and key.endswith("_pct")}
        # only a run on this very layout counts
        inputs = report.get("inputs") or {}
        same_layout = any(name.endswith(".def") and value == layout_hash for name, value in inputs.items())
        if figures:
            found.append((same_layout, Path(path).stat().st_mtime, path, figures))
    return max(found) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--reports", default="build/signoff/*/report.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    failures = []

    def row(target, value, limit, passed):
        rows.append((args.design, target, value, limit, "pass" if passed else "FAIL"))
        if not passed:
            failures.append(f"{target} {value} (limit {limit})")

    for name in [args.def_file, args.setup] + args.lef:
        if not Path(name).is_file():
            print(f"{args.design}: missing {name}")
            return 1
    try:
        sizes = read_sizes(args.lef)
        text, units, die, components = read_def(args.def_file, sizes)
    except (ValueError, AttributeError) as error:
        print(f"{args.design}: {error}")
        return 1

    try:
        levels = {f"M{level}": level for level in range(1, 10)}
        pins, faults = pin_faults(text, units, die, args.setup, levels)
    except ValueError as error:
        print(f"{args.design}: {error}")
        return 1
    for fault in faults[:10]:
        print(f"  pin fault: {fault}")
    row("pins_off_side_or_layer", str(len(faults)), f"0 of {pins}", pins > 0 and not faults)

    # threshold flavour share among logic cells
    logic = [master for _, master, _ in components if not PHYSICAL.match(master) and master in sizes
             and "ASAP7" in master]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic) if logic else 100.0
    row("slvt_pct", f"{share:.2f}", f"<= {SLVT_MAX_PCT}", bool(logic) and share <= SLVT_MAX_PCT)

    if args.design == "ovl_pipe":
        core = re.search(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)", text, re.M)
        rows_found = [(float(x) / units, float(y) / units) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)", text, re.M)]
        if not core or not rows_found:
            print(f"{args.design}: no rows in the DEF")
            return 1
        row_width = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)", text, re.M)
        x0 = min(float(r[1]) for r in row_width) / units
        x1 = max(float(r[1]) + int(r[3]) * float(r[5]) for r in row_width) / units
        y0 = min(y for _, y in rows_found)
        site_height = sizes.get(row_width[0][0], (0, 0))[1] or 0.27
        y1 = max(y for _, y in rows_found) + site_height
        core_area = (x1 - x0) * (y1 - y0)
        used = 0.0
        for _, master, box in components:
            if PHYSICAL.match(master) and not TAP.match(master):
                continue
            used += (box[2] - box[0]) * (box[3] - box[1])
        utilization = 100.0 * used / core_area
        row("utilization_pct", f"{utilization:.2f}", f"{UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]}",
            UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1])

    if args.design == "ovl_top":
        partitions = sorted((box for _, master, box in components if master == "ovl_pipe"), key=lambda b: (b[1], b[0]))
        if len(partitions) != 8:
            print(f"{args.design}: {len(partitions)} partitions placed, expected 8")
            return 1
        widest = 0.0
        for first, second in zip(partitions, partitions[1:]):
            if abs(first[1] - second[1]) > 1.0:
                continue
            gap = second[0] - first[2]
            widest = max(widest, gap)
            if gap < 0:
                failures.append(f"partitions overlap by {-gap:.2f} um")
        row("channel_max_um", f"{widest:.2f}", f"<= {CHANNEL_MAX_UM}", 0.0 < widest <= CHANNEL_MAX_UM)

        # keep-out centred vertically, a third of the die from the west edge, less half a micron
        # on each side for the site grid the floorplan rounds to
        width, height = die[2] - die[0], die[3] - die[1]
        half = KEEP_OUT_UM / 2 - 0.5
        area = (die[0] + width / 3 - half, die[1] + height / 2 - half, die[0] + width / 3 + half, die[1] + height / 2 + half)
        inside = [name for name, master, box in components if overlaps(box, area)]
        row("keep_out_cells", str(len(inside)), "0", not inside)
        wires = routing_in(text, units, area, "NETS")
        row("keep_out_signal_shapes_M1_M6", str(wires), "0", wires == 0)
        straps = routing_in(text, units, area, "SPECIALNETS")
        row("keep_out_supply_shapes_M1_M6", str(straps), "0", straps == 0)

    layout_hash = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    ir = latest_ir(args.design, sorted(glob.glob(args.reports)), layout_hash)
    if ir is None:
        row("ir_drop_pct", "not measured", f"<= {IR_LIMIT_PCT[args.design]}", False)
    elif not ir[0]:
        row("ir_drop_pct", f"not measured on this layout ({ir[2]})", f"<= {IR_LIMIT_PCT[args.design]}", False)
    else:
        _, _, path, figures = ir
        for key, value in sorted(figures.items()):
            row(key, f"{value}", f"<= {IR_LIMIT_PCT[args.design]}", float(value) <= IR_LIMIT_PCT[args.design])

    with open(args.out, "w") as out:
        out.write("design\ttarget\tvalue\tlimit\tresult\n")
        for entry in rows:
            out.write("\t".join(entry) + "\n")
    for entry in rows:
        print("  " + "  ".join(entry))
    if failures:
        print(f"{args.design}: missed " + "; ".join(failures))
        return 1
    print(f"{args.design}: {len(rows)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
