#!/usr/bin/env python3
"""Functional ECO: the logic that a new synthesis of the RTL changes against the base netlist.

Both netlists come from the same synthesis script, so logic that the RTL change does not reach
maps to the same cells. Every endpoint (a register's data pin, a clock gate's enable, a
partition's input pin, an output port) gets a structural signature of its fan-in cone, down to
registers, ports and partition outputs. Endpoints whose signature differs, and new registers,
are the patch: their cones are copied from the new netlist as they stand, named afresh, and
joined to the base layout by register, port and partition pin names.

Synthesis restructures shared logic (an address decode, a buffer tree) around a change, so a
signature can differ where the function does not. Such endpoints are simulated in both netlists
from the same random values at the cone inputs, 65,536 patterns at once with the cells' Liberty
functions; those that differ are patched, and so are those whose cone reads an input that the
base's does not (a new register, which a rare address may select). Inside a patched cone, a net
whose values equal a net of the base's layout is taken from there, unless it is nearly constant
over the patterns (under 64 ones or zeros), where equal values prove little, or it lies on a path
of the base with little slack (--avoid), which a new load would slow. Simulation can still miss a
change that needs a rare input, so the patched layout is proved equal to the new RTL afterwards.

Writes a Tcl file of lists for the layout's patch stage and a short report.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_net_list(text):
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [clean(part) for part in inner.split(",") if part.strip()]
    return [clean(text)]


class Netlist:
    def __init__(self, path, macro_pins):
        self.insts = {}          # name -> (master, {pin: net})
        self.ports = {}          # bit name -> direction
        self.driver = {}         # net -> ("inst", name, pin) or ("port", name)
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(" + IDENT + r")\s*\((.*?)\);", body, re.M | re.S):
            master, name, conns = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("input", "output", "wire", "module"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:\{[^}]*\})|[^()]*)\)", conns):
                nets = split_net_list(net)
                if len(nets) == 1 and not net.strip().startswith("{"):
                    if nets[0]:
                        pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, bit_net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = bit_net
            self.insts[name] = (master, pins)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.is_output(master, pin, macro_pins):
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers")
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.macro_pins = macro_pins

    @staticmethod
    def is_output(master, pin, macro_pins):
        if master in macro_pins:
            return macro_pins[master].get(pin) == "output"
        return pin in OUTPUT_PINS

    def kind(self, master):
        if master in self.macro_pins:
            return "macro"
        if master.startswith("DFF") or master.startswith("SDF"):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        return "logic"


def liberty_functions(paths):
    """Each cell's output functions as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell + "/" + pin, "eval")
    return functions


class Simulator:
    """Bit-parallel values of every net, from shared random values at the cone inputs."""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}

    def source_value(self, label):
        generator = random.Random(f"{self.seed}:{label}")
        return generator.getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = self.source_value("undriven:" + current)
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = self.source_value("P:" + source[1])
                stack.pop()
                continue
            _, name, pin = source
            master, pins = self.netlist.insts[name]
            kind = self.netlist.kind(master)
            if kind == "register":
                self.values[current] = self.source_value(f"R:{register_key(name)}:{pin}")
                stack.pop()
                continue
            if kind in ("macro", "gate"):
                self.values[current] = self.source_value(f"{kind}:{name}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"no Liberty function for {master}/{pin}")
            v = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(function, {}, {"v": v}) & self.mask
            stack.pop()
        return self.values[net]


def support(netlist, net):
    """The registers, ports and partition pins that a net's cone reads."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None:
            found.add("undriven")
        elif source[0] == "port":
            found.add("P:" + source[1])
        else:
            _, name, pin = source
            master, pins = netlist.insts[name]
            kind = netlist.kind(master)
            if kind == "register":
                found.add(f"R:{register_key(name)}:{pin}")
            elif kind in ("macro", "gate"):
                found.add(f"{kind}:{name}:{pin}")
            else:
                stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)
    return found


def register_key(name):
    return name.split("$", 1)[0]


def signatures(netlist):
    """Signature of each net's cone, and the endpoints of the netlist with theirs."""
    memo = {}

    def net_signature(net):
        if net in memo:
            return memo[net]
        memo[net] = "loop"
        source = netlist.driver.get(net)
        if source is None:
            value = "undriven"
        elif source[0] == "port":
            value = "P:" + source[1]
        else:
            _, name, pin = source
            master, pins = netlist.insts[name]
            kind = netlist.kind(master)
            if kind == "register":
                value = f"R:{register_key(name)}:{pin}"
            elif kind == "macro":
                value = f"M:{name}:{pin}"
            elif kind == "gate":
                value = f"G:{name}"
            else:
                parts = [master]
                for input_pin in sorted(pins):
                    if input_pin in OUTPUT_PINS:
                        continue
                    parts.append(input_pin + "=" + net_signature(pins[input_pin]))
                value = "C:" + hashlib.sha1("|".join(parts).encode()).hexdigest()
        memo[net] = value
        return value

    endpoints = {}
    for name, (master, pins) in netlist.insts.items():
        kind = netlist.kind(master)
        for pin, net in pins.items():
            if netlist.is_output(master, pin, netlist.macro_pins):
                continue
            if kind == "register" and pin == "D":
                endpoints[("register", register_key(name), pin)] = (net, net_signature(net))
            elif kind == "gate" and pin in ("ENA", "SE"):
                endpoints[("gate", name, pin)] = (net, net_signature(net))
            elif kind == "macro":
                endpoints[("macro", name, pin)] = (net, net_signature(net))
    for port, direction in netlist.ports.items():
        if direction == "output":
            net = port
            endpoints[("port", port, "")] = (net, net_signature(net))
    return endpoints, net_signature


def macro_directions(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def tcl_list(items):
    out = []
    for item in items:
        text = str(item)
        if re.fullmatch(r"[A-Za-z0-9_.:/\[\]$-]+", text) and "[" not in text and "$" not in text:
            out.append(text)
        else:
            out.append("{" + text + "}")
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF of hardened blocks, for pin directions")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--layout", help="netlist of the base layout: its logic nets are reused where equal")
    parser.add_argument("--avoid", help="nets of the layout that the patch must not load")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macro_pins = macro_directions(args.lef)
    base = Netlist(args.base, macro_pins)
    new = Netlist(args.new, macro_pins)
    base_ends, base_signature = signatures(base)
    new_ends, new_signature = signatures(new)

    # nets of the base's logic that the layout still has, by the signature of their cones
    layout_nets = set()
    if args.layout:
        for net in re.findall(r"\.[A-Za-z0-9_]+\s*\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\)", open(args.layout).read()):
            layout_nets.add(clean(net))
    avoid = set()
    if args.avoid:
        avoid = {line.strip() for line in open(args.avoid) if line.strip() and not line.startswith("#")}
    layout_nets -= avoid
    reusable = {}
    for net, source in base.driver.items():
        if source[0] == "inst" and base.kind(base.insts[source[1]][0]) == "logic" and net in layout_nets:
            reusable.setdefault(base_signature(net), net)

    base_registers = {register_key(n): n for n, (m, _) in base.insts.items() if base.kind(m) == "register"}
    new_registers = {register_key(n): n for n, (m, _) in new.insts.items() if new.kind(m) == "register"}
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    if set(base.ports) != set(new.ports):
        sys.exit("the ports differ: a functional ECO keeps them")
    for key in set(base_ends) - set(new_ends):
        if key[0] != "register":
            sys.exit(f"endpoint {key} is gone from the new netlist")

    functions = liberty_functions(args.lib)
    base_sim = Simulator(base, functions, args.patterns, args.seed)
    new_sim = Simulator(new, functions, args.patterns, args.seed)
    changed = []
    restructured = 0
    wider = 0
    for key, (net, signature) in sorted(new_ends.items()):
        if key not in base_ends:
            if key[0] == "register" and key[1] in added:
                changed.append(key)
                continue
            sys.exit(f"endpoint {key} is new and not on a new register")
        if base_ends[key][1] != signature:
            if base_sim.value(base_ends[key][0]) != new_sim.value(net):
                changed.append(key)
            elif not support(new, net) <= support(base, base_ends[key][0]):
                changed.append(key)
                wider += 1
            else:
                restructured += 1

    # the cones of the changed endpoints in the new netlist, down to registers, ports, partitions
    # base nets by their simulated values, for logic that synthesis built differently
    by_value = {}
    for net, source in base.driver.items():
        if source[0] == "inst" and base.kind(base.insts[source[1]][0]) == "logic" and net in layout_nets:
            by_value.setdefault(hash(base_sim.value(net)), net)
    endpoint_nets = {new_ends[key][0] for key in changed}
    matched_by_value = 0

    cone = set()
    boundary = {}
    stack = [new_ends[key][0] for key in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if reusable.get(new_signature(net)):
            boundary[net] = ("net", reusable[new_signature(net)], "")
            continue
        value = new_sim.value(net)
        ones = bin(value).count("1")
        match = by_value.get(hash(value)) if min(ones, args.patterns - ones) >= 64 else None
        if match and support(base, match) >= support(new, net) and net not in endpoint_nets:
            boundary[net] = ("net", match, "")
            matched_by_value += 1
            continue
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"net {net} in a changed cone has no driver")
        if source[0] == "port":
            boundary[net] = ("port", source[1], "")
            continue
        _, name, pin = source
        master, pins = new.insts[name]
        kind = new.kind(master)
        if kind == "register":
            boundary[net] = ("register", register_key(name), pin)
        elif kind in ("macro", "gate"):
            boundary[net] = (kind, name, pin)
        else:
            cone.add(name)
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS:
                    stack.append(input_net)

    # clock of each new register, as a register of the base that shares it in the new netlist
    clock_peer = {}
    for key in added:
        master, pins = new.insts[new_registers[key]]
        clock = pins["CLK"]
        module = key.split(".")[0]
        peers = [other for other in sorted(new_registers) if other in base_registers
                 and new.insts[new_registers[other]][1]["CLK"] == clock]
        if not peers:
            sys.exit(f"new register {key} shares its clock with no register of the base")
        near = [other for other in peers if other.split(".")[0] == module]
        clock_peer[key] = (near or peers)[0]

    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.base} and {args.new}\n")
        out.write("set eco_added {\n")
        for key in added:
            master, pins = new.insts[new_registers[key]]
            out.write(f"  {{{{{new_registers[key]}}} {master} {{{pins['D']}}} {{{pins['QN']}}} {{{clock_peer[key]}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for key in removed:
            out.write(f"  {{{base_registers[key]}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = new.insts[name]
            conns = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{conns}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            out.write(f"  {{{{{net}}} {kind} {{{name}}} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for key in changed:
            kind, name, pin = key
            out.write(f"  {{{kind} {{{name}}} {{{pin}}} {{{new_ends[key][0]}}}}}\n")
        out.write("}\n")

    by_kind = defaultdict(int)
    for key in changed:
        by_kind[key[0]] += 1
    with open(args.report, "w") as out:
        out.write(f"base netlist: {len(base.insts)} cells, {len(base_registers)} registers\n")
        out.write(f"new netlist: {len(new.insts)} cells, {len(new_registers)} registers\n")
        out.write(f"registers added: {len(added)}, removed: {len(removed)}\n")
        out.write("changed endpoints: " + ", ".join(f"{k} {v}" for k, v in sorted(by_kind.items())) + "\n")
        out.write(f"restructured but equal over {args.patterns} random patterns: {restructured}\n")
        out.write(f"equal over the patterns but reading new inputs, patched: {wider}\n")
        out.write(f"cone cells to copy: {len(cone)}, boundary nets: {len(boundary)}, "
                  f"of which logic nets of the base: {sum(1 for b in boundary.values() if b[0] == 'net')}, "
                  f"{matched_by_value} of them equal over the random patterns\n")
        for key in changed:
            out.write("changed " + " ".join(part for part in key if part) + "\n")
    print(open(args.report).read().split("changed ")[0].strip())


if __name__ == "__main__":
    main()
