#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SWITCHED = 4
SWITCHED_PIPES = [f"u_pipe{index}" for index in range(4, 8)]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: netlist_bench.py TOP_NETLIST PIPE_NETLIST RTL_TOP WRAPPER_BODY OUT_DIR")
    netlist, pipe_netlist, rtl, body, out = (Path(arg) for arg in sys.argv[1:])
    out.mkdir(parents=True, exist_ok=True)

    # the netlist under another name, behind a wrapper with the RTL's ports

    text = netlist.read_text()
    renamed, count = re.subn(r"^module ovl_top \(", "module ovl_top_netlist (", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no module ovl_top in {netlist}")
    (out / "ovl_top_netlist.v").write_text(renamed)

    header = re.search(r"^module ovl_top\b.*?^\);", rtl.read_text(), re.S | re.M)
    if not header:
        sys.exit(f"no port list of ovl_top in {rtl}")
    (out / "ovl_top_wrapper.sv").write_text(header.group(0) + "\n\n" + body.read_text())

    # two clamp registers for each switched pipe, the results' and the spine's
    names = {}
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\u_power_seq\.clamp\[(\d+)\]\S*)\s", text, re.M):
        names[int(match.group(2))] = match.group(1)
    if sorted(names) != list(range(2 * SWITCHED)):
        sys.exit(f"clamp registers found: {sorted(names)}, expected 0 to {2 * SWITCHED - 1}")
    paths = ", ".join(f"ovl_tb.dut.netlist.{names[index]} .QN" for index in sorted(names, reverse=True))
    (out / "clamp_state.svh").write_text(f"`define CLAMP_STATE {{{paths}}}\n")

    # Every flop of a switched partition loads an unknown value while its rail is off; D nets lie
    # inside the partition, never on its ports.
    flops = re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(", pipe_netlist.read_text(), re.M)
    if not flops:
        sys.exit(f"no scan flops in {pipe_netlist}")
    lines = ["task automatic force_switched_state();"]
    lines += [f"  force ovl_tb.dut.netlist.{pipe}.{flop} .D = 1'bx;" for pipe in SWITCHED_PIPES for flop in flops]
    lines += ["endtask", "", "task automatic release_switched_state();"]
    lines += [f"  release ovl_tb.dut.netlist.{pipe}.{flop} .D;" for pipe in SWITCHED_PIPES for flop in flops]
    lines += ["endtask", "", f"`define SWITCHED_SAMPLE ovl_tb.dut.netlist.{SWITCHED_PIPES[0]}.{flops[0]} .QN"]
    (out / "switched_state.svh").write_text("\n".join(lines) + "\n")
    print(f"netlist bench: {len(names)} clamp registers, {len(flops)} flops in each switched partition")


if __name__ == "__main__":
    main()
