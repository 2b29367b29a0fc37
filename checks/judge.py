#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ALIGNMENT_LIMIT_PS = 15.0


# A session counts only when its log ends in exit 0, because the files beside the log of a session
# that stopped may be an earlier run's.
def read_log(path, session):
    log = Path(path)
    if not log.is_file():
        raise ValueError(f"no log {path}")
    lines = log.read_text(errors="replace").splitlines()
    ending = lines[-1] if lines else ""
    if not ending.startswith("exit "):
        raise ValueError(f"{session}: no exit line at the end of {path}")
    if ending == "exit 124":
        raise ValueError(f"{session}: timed out, session ended in '{ending}' ({path})")
    if ending != "exit 0":
        raise ValueError(f"{session}: session ended in '{ending}' ({path})")
    return lines


def figures_of(lines):
    found = {}
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def own_lines(lines):
    return [line for line in lines if line and not line.startswith("exit ")]


def judge_scan(args):
    rows, failures = [], []
    for entry in args.log:
        level, path = entry.split("=", 1)
        lines = read_log(path, level)
        figures = figures_of(lines)
        chains = sorted(key for key in figures if re.match(r"scan_chain_\d+_length", key))
        if not chains or "scan_flops" not in figures:
            raise ValueError(f"{level}: no chain figures in {path}")
        for key in chains:
            rows.append((level, key, figures[key]))
        rows.append((level, "scan_flops", figures["scan_flops"]))
        if "scan_spare_flops" not in figures:
            raise ValueError(f"{level}: no spare flop count in {path}")
        rows.append((level, "scan_spare_flops", figures["scan_spare_flops"]))
        verdict = [line for line in own_lines(lines) if line.startswith("SCAN ")]
        if verdict != ["SCAN PASS"]:
            failures.append(f"{level}: " + "; ".join(line for line in own_lines(lines) if line.startswith("chain"))[:300]
                            or f"{level}: no SCAN PASS")
    levels = dict.fromkeys(level for level, _, _ in rows)
    lengths = ", ".join(f"{level} {'/'.join(value for lv, key, value in rows if lv == level and key.startswith('scan_chain'))}"
                        for level in levels)
    spares = ", ".join(f"{level} {value}" for level, key, value in rows if key == "scan_spare_flops")
    return rows, failures, f"chain lengths {lengths}; spare flops off the chains {spares}"


def judge_bench(args):
    rows, failures = [], []
    label, _, path = args.log[0].rpartition("=")
    lines = read_log(path, label or "testbench")
    own = own_lines(lines)
    figures = figures_of(lines)
    for key in ("monitor_samples", "monitor_unknowns", "monitor_rail_off_spans", "monitor_clamp_reset_errors",
                "monitor_unknown_state_spans"):
        if key not in figures:
            raise ValueError(f"no figure {key}")
        rows.append(("ovl_top", key, figures[key]))
    checked = [re.search(r"(\d+) results checked", line) for line in own]
    results = max([int(match.group(1)) for match in checked if match] or [0])
    rows.append(("ovl_top", "bench_results_checked", str(results)))
    if "BENCH PASS" not in own:
        errors = [line for line in own if line.startswith("ERROR")]
        failures.append("testbench: " + (errors[0] if errors else "no BENCH PASS"))
    monitor = [line for line in own if line.startswith("MONITOR ")]
    if monitor != ["MONITOR PASS"]:
        unknown = [line for line in own if line.startswith("UNKNOWN")]
        failures.append((monitor[-1] if monitor else "no monitor verdict") + (f" (first: {unknown[0]})" if unknown else ""))
    if args.min_results and results < args.min_results:
        failures.append(f"only {results} results checked")
    return rows, failures, f"{figures['monitor_samples']} samples, {figures['monitor_unknowns']} unknown, {results} results checked"


def judge_flat(args):
    rows, failures = [], []
    for entry in args.log:
        session, path = entry.split("=", 1)
        figures_file = Path(path).with_suffix(".figures")
        read_log(path, session)
        if not figures_file.is_file():
            raise ValueError(f"{session}: no figures ({figures_file})")
        figures = dict(line.split() for line in figures_file.read_text().splitlines() if line.strip())
        for key, value in figures.items():
            rows.append((session, key, value))
        for kind in ("setup", "hold"):
            key = f"{kind}_wns_ps"
            if key not in figures:
                raise ValueError(f"{session}: no {key}")
            if float(figures[key]) < 0:
                failures.append(f"{session} {kind} WNS {figures[key]} ps")
        if session.endswith("func"):
            for key in ("scan_enable_held", "scan_enable_free"):
                if key not in figures:
                    raise ValueError(f"{session}: no {key}")
            if int(figures["scan_enable_held"]) == 0 or int(figures["scan_enable_free"]) > 0:
                failures.append(f"{session} scan enable free on {figures['scan_enable_free']} scan flops and clock gates")
    worst = {kind: min(float(v) for s, k, v in rows if k == f"{kind}_wns_ps") for kind in ("setup", "hold")}
    return rows, failures, f"worst setup {worst['setup']:.1f} ps, hold {worst['hold']:.1f} ps"


def judge_alignment(args):
    """The spine alignment figure of each flat mission-mode session, against the specification's limit."""
    rows, failures = [], []
    for entry in args.log:
        session, path = entry.split("=", 1)
        figures_file = Path(path).with_suffix(".figures")
        read_log(path, session)
        if not figures_file.is_file():
            raise ValueError(f"{session}: no figures ({figures_file})")
        figures = dict(line.split() for line in figures_file.read_text().splitlines() if line.strip())
        for key in ("spine_ports", "spine_alignment_ps"):
            if key not in figures:
                raise ValueError(f"{session}: no {key}")
            rows.append((session, key, figures[key]))
        if int(figures["spine_ports"]) == 0:
            failures.append(f"{session}: no spine ports measured")
        if float(figures["spine_alignment_ps"]) > ALIGNMENT_LIMIT_PS:
            failures.append(f"{session} spine alignment {figures['spine_alignment_ps']} ps, limit {ALIGNMENT_LIMIT_PS:.0f} ps")
    worst = max(float(v) for s, k, v in rows if k == "spine_alignment_ps")
    return rows, failures, f"worst spine alignment {worst:.1f} ps pair by pair, limit {ALIGNMENT_LIMIT_PS:.0f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan", "bench", "flat", "alignment"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", action="append", required=True, help="LABEL=LOG")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-results", type=int, default=0)
    args = parser.parse_args()
    Path(args.out).unlink(missing_ok=True)
    try:
        rows, failures, summary = {"scan": judge_scan, "bench": judge_bench, "flat": judge_flat, "alignment": judge_alignment}[args.kind](args)
    except (ValueError, OSError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("level\tfigure\tvalue\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    if failures:
        print(f"FAIL {args.name}: " + "; ".join(failures))
        return 1
    print(f"PASS {args.name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
