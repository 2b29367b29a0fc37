#!/usr/bin/env python3
"""Counts the cells of a flat netlist of ovl_top or ovl_pipe by unit."""

import argparse
import collections
import glob
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

SWITCHED = ("u_pipe4", "u_pipe5", "u_pipe6", "u_pipe7")
SPLIT = ("u_table_ctrl",)
PARTITION_LEF = ("build/ovl_pipe/views/ovl_pipe.lef", "build/ovl_pipe/abstract/ovl_pipe.lef")

# registers and cells that stand at a level's own scope, by what they hold
GROUPS = [
    (re.compile(r"^u_clock_gate\d+\."), "partition clock gates"),
    (re.compile(r"^u_(stage\d+|result)_gate\."), "stage clock gates"),
    (re.compile(r"^u_(core|hclk)_reset_sync\."), "reset synchronizers"),
    (re.compile(r"^u_mac\.u_pending\."), "u_mac.u_pending"),
    (re.compile(r"^(source_ip|destination_ip|udp_port|vni|destination_mac|source_mac|flow_hash|stage0_valid)(\[|$)"),
     "descriptor register"),
    (re.compile(r"^res_(data|valid)(\[|$)"), "result register"),
    (re.compile(r"^message(_valid)?(\[|$)"), "broadcast input register"),
    (re.compile(r"^stage\d+_(destination|source)_part\["), "hash (stage 1 and 2 registers)"),
    (re.compile(r"^(stage\d+_\w+|bist_start|rst_n)(\[|$)"), "stage registers"),
]

# instance names given by the layout steps
ADDED = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts|sram_clock)")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|wire|split|max_length|max_cap|place|gate_sizing|ANTENNA)\d*")),
    ("repair buffers", re.compile(r"^\w+_port\d+$")),
    ("logic", re.compile(r"^(remap|clone)\d+$")),
]
EXCLUDED = [
    ("fill", re.compile(r"^FILLER")),
    ("decap", re.compile(r"^DECAP")),
    ("tap", re.compile(r"^TAPCELL")),
]
ANONYMOUS = re.compile(r"^_\d+_$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read LEF {path}: {error}")
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "pins": {}, "clocked": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                masters[name]["clocked"] = True
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
                    pin = None
    return masters


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    tokens = TOKEN.findall(modules[0])
    top = unescape(tokens[0])
    ports = {}
    widths = {}
    assigns = []
    instances = []
    position = tokens.index(";") + 1
    while position < len(tokens):
        statement = []
        while position < len(tokens) and tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
        if position == len(tokens):
            raise NetlistError(f"{path}: statement without its semicolon: {' '.join(statement[:6])}")
        position += 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            bits, names = declaration(statement)
            for name in names:
                widths[name] = bits
                if keyword != "wire":
                    ports[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            assigns.append((nets(statement[1:equal], widths), nets(statement[equal + 1:], widths)))
        else:
            try:
                instances.append(instance(statement, widths, path))
            except (IndexError, ValueError):
                raise NetlistError(f"{path}: cannot parse statement starting {' '.join(statement[:6])}")
    if not instances:
        raise NetlistError(f"{path}: no cells in module {top}")
    return top, ports, widths, assigns, instances


def declaration(statement):
    bits = None
    rest = statement[1:]
    if rest and rest[0] == "[":
        close = rest.index("]")
        high, low = int(rest[1]), int(rest[3])
        bits = range(min(high, low), max(high, low) + 1)
        rest = rest[close + 1:]
    names = [unescape(token) for token in rest if token != ","]
    return bits, names


def nets(tokens, widths):
    result = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"^\d+'", token) or token.isdigit():
            index += 1
            continue
        name = unescape(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            select = tokens[index + 2:close]
            if len(select) == 1:
                result.append(f"{name}[{select[0]}]")
            else:
                high, low = int(select[0]), int(select[2])
                result.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            index = close + 1
            continue
        bits = widths.get(name)
        if bits is None:
            result.append(name)
        else:
            result.extend(f"{name}[{bit}]" for bit in bits)
        index += 1
    return result


def instance(statement, widths, path):
    if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: cannot parse statement starting {' '.join(statement[:6])}")
    master = statement[0]
    name = unescape(statement[1])
    pins = []
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"{path}: cannot parse a pin of {name}")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins.append((pin, nets(body[index + 3:end], widths)))
        index = end + 1
    return master, name, pins


def classify(name, master, info):
    for label, pattern in EXCLUDED:
        if pattern.match(master):
            return "excluded", label
    if info["class"].startswith(("CORE SPACER", "CORE WELLTAP")):
        return "excluded", "fill" if "SPACER" in info["class"] else "tap"
    if info["clocked"] or info["class"].startswith("BLOCK"):
        return "sequential", None
    if ANONYMOUS.match(name):
        return "logic", None
    for label, pattern in ADDED:
        if pattern.match(name):
            return ("logic", None) if label == "logic" else ("added", label)
    if "." in name or "$" in name:
        return "logic", None
    return "added", "other added"


def unit_of(name):
    path = re.sub(r"\$.*$", "", name)
    for pattern, label in GROUPS:
        if pattern.match(path):
            return label
    parts = path.split(".")
    first = re.sub(r"\[\d+\]$", "", parts[0])
    if not first.startswith("u_") or len(parts) == 1:
        return "own registers"
    if first in SPLIT and len(parts) > 2:
        return first + "." + re.sub(r"\[.*$", "", parts[1])
    if first in SPLIT:
        return f"{first} (own)"
    return first


def count(path, masters, switched):
    top, ports, widths, assigns, instances = parse_netlist(path)

    # alias nets joined by assign
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in assigns:
        if len(left) != len(right):
            raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            a, b = find(target), find(source)
            if a != b:
                alias[a] = b

    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    excluded = collections.Counter()
    for master, name, pins in instances:
        info = masters.get(master)
        if info is None:
            raise NetlistError(f"{path}: no LEF macro for {master} ({name})")
        kind, label = classify(name, master, info)
        if kind == "excluded":
            excluded[label] += 1
            continue
        block = info["class"].startswith("BLOCK")
        cells[name] = {"master": master, "kind": kind, "label": label, "block": block,
                       "sequential": kind == "sequential", "inputs": [], "outputs": []}
        for pin, connected in pins:
            direction = info["pins"].get(pin)
            if direction is None:
                raise NetlistError(f"{path}: {master} has no pin {pin} in its LEF ({name})")
            for net in connected:
                net = find(net)
                if direction == "output":
                    drivers[net] = (name, pin)
                    cells[name]["outputs"].append(net)
                elif direction == "input":
                    loads[net].append((name, pin))
                    cells[name]["inputs"].append(net)

    port_bits = set()
    for port, direction in ports.items():
        bits = widths.get(port)
        names = [port] if bits is None else [f"{port}[{bit}]" for bit in bits]
        for net in names:
            port_bits.add(find(net))
            if direction == "input":
                drivers.setdefault(find(net), ("port", port))

    def endpoint_unit(name):
        cell = cells[name]
        if cell["block"] and not cell["master"].startswith("fakeram"):
            return "partition pins"
        return unit_of(name)

    # forward: units of the registers, macros and pins each net reaches
    sinks = {}

    def reach(net):
        if net in sinks:
            return sinks[net]
        sinks[net] = frozenset()
        found = set()
        if net in port_bits and ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
            found.add("ports")
        for name, _ in loads[net]:
            cell = cells[name]
            if cell["sequential"]:
                found.add(endpoint_unit(name))
            else:
                for output in cell["outputs"]:
                    found |= reach(output)
        sinks[net] = frozenset(found)
        return sinks[net]

    # a clamp gate has two inputs, one an output of a switched partition through buffers and inverters
    # only; where synthesis merged a clamp into the cell after it, that cell counts with its unit
    def from_switched(net, depth=0):
        driver = drivers.get(net)
        if driver is None or driver[0] == "port" or depth > 8:
            return False
        cell = cells[driver[0]]
        if driver[0] in switched:
            return True
        if cell["sequential"] or len(cell["inputs"]) != 1:
            return False
        return from_switched(cell["inputs"][0], depth + 1)

    clamps = {name for name, cell in cells.items()
              if cell["kind"] == "logic" and len(cell["inputs"]) == 2 and any(from_switched(net) for net in cell["inputs"])}

    # backward: units of the registers, macros and pins each net comes from
    sources = {}

    def origin(net):
        if net in sources:
            return sources[net]
        sources[net] = frozenset()
        driver = drivers.get(net)
        found = set()
        if driver is None:
            pass
        elif driver[0] == "port":
            found.add("ports")
        else:
            cell = cells[driver[0]]
            if cell["sequential"]:
                found.add(endpoint_unit(driver[0]))
            elif driver[0] in clamps:
                found.add("clamps")
            else:
                for net_in in cell["inputs"]:
                    found |= origin(net_in)
        sources[net] = frozenset(found)
        return sources[net]

    table = collections.defaultdict(collections.Counter)
    pin_units = {"ports", "partition pins", "clamps"}
    for name, cell in cells.items():
        if cell["block"]:
            excluded["macros" if cell["master"].startswith("fakeram") else "partitions"] += 1
            continue
        if cell["sequential"]:
            column = "flops" if cell["master"].startswith(("DFF", "SDF")) else "clock gates"
            table[unit_of(name)][column] += 1
            continue
        column = "logic" if cell["kind"] == "logic" else cell["label"]
        if name in clamps:
            table["clamps"][column] += 1
            continue
        forward = set()
        for net in cell["outputs"]:
            forward |= reach(net)
        backward = set()
        for net in cell["inputs"]:
            backward |= origin(net)
        table[attribute(forward, backward, pin_units)][column] += 1
    return top, table, excluded


def attribute(forward, backward, pin_units):
    units = forward - pin_units
    if not units:
        units = backward - pin_units
    if not units:
        return "port feedthroughs"
    if len(units) == 1:
        return next(iter(units))
    origins = backward - pin_units
    if len(origins) == 1:
        return next(iter(origins))
    both = units & backward
    if len(both) == 1:
        return next(iter(both))
    prefixes = {unit.split(".")[0] for unit in units}
    if len(prefixes) == 1:
        return f"{prefixes.pop()} (shared)"
    return "shared between units"


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
    if not paths:
        raise NetlistError(f"no ASAP7 LEF under {flow_home}/platforms/asap7/lef")
    for candidate in PARTITION_LEF:
        if (ROOT / candidate).is_file():
            paths.append(str(ROOT / candidate))
            break
    return paths


def main():
    sys.setrecursionlimit(1000000)
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--lef", action="append",
                        help="LEF with the masters' pin directions (default: the kit's and the partition's)")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or default_lefs())
        for path in args.netlist:
            top, table, excluded = count(path, masters, SWITCHED)
            report(path, top, table, excluded)
    except NetlistError as error:
        sys.exit(f"unit_cells: {error}")


def report(path, top, table, excluded):
    columns = ["flops", "clock gates", "logic"]
    added = sorted({key for row in table.values() for key in row} - set(columns))
    columns += added
    width = max(len(unit) for unit in table) + 2
    print(f"{path} ({top})")
    print("unit".ljust(width) + "".join(f"{column:>16}" for column in columns) + f"{'total':>10}")
    totals = collections.Counter()
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        totals.update(row)
        print(unit.ljust(width) + "".join(f"{row[column]:>16,}" for column in columns) + f"{sum(row.values()):>10,}")
    print("total".ljust(width) + "".join(f"{totals[column]:>16,}" for column in columns) + f"{sum(totals.values()):>10,}")
    if excluded:
        print("not counted: " + ", ".join(f"{label} {number:,}" for label, number in sorted(excluded.items())))
    print()


if __name__ == "__main__":
    main()
