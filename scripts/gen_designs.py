#!/usr/bin/env python3
"""Writes designs/ovl_top.json and designs/ovl_pipe.json from the RTL file lists."""

import argparse
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_RUNS = ["workload", "learning", "flood", "ecmp", "ahb", "resets", "power", "service", "mbist", "crossing"]
# runs of the top's own logic, after the run named, which the partition's sign-off leaves out
TOP_RUNS = {"power": ["timeout"], "mbist": ["rejoin"]}
MACROS = ["fakeram7_256x34", "fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64"]


def file_list(name):
    lines = (ROOT / name).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith(("#", "//"))]


def design(top, files, clocks, reset, more_resets, bench, macros):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "tb/ovl_ref_pkg.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/setup.tcl", "sdc": [f"constraints/{top}.func.sdc"]},
        "goal": {"figure": "bench_lookups_per_us", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "designs"))
    out = pathlib.Path(parser.parse_args().out)
    bench_files = [path for path in file_list("tb/bench.f") if not path.startswith("-")]
    pipe_files = file_list("rtl/ovl_pipe.f")
    top_files = file_list("rtl/ovl_top.f")
    rest = [path for path in top_files if path not in pipe_files]
    packages = [path for path in pipe_files if path.endswith("_pkg.sv")]
    core_clk = {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
    hclk = {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
    plusargs = [f"+test={run}" for run in BENCH_RUNS]
    top_plusargs = [f"+test={name}" for run in BENCH_RUNS for name in [run] + TOP_RUNS.get(run, [])]

    top = design(
        "ovl_top",
        top_files,
        [core_clk, hclk],
        {"port": "core_rst_n", "active": "low", "sync": False},
        [{"port": "hresetn", "active": "low", "sync": False}],
        {"top": "ovl_tb", "files": bench_files, "inc": [], "data": [], "seconds": 40, "plusargs": top_plusargs},
        MACROS + ["ovl_pipe"],
    )
    pipe = design(
        "ovl_pipe",
        pipe_files,
        [core_clk],
        {"port": "pipe_rst_n", "active": "low", "sync": True},
        [],
        {
            "top": "ovl_tb",
            "files": packages + rest + bench_files,
            "inc": [],
            "data": [],
            "seconds": 40,
            "instance": "dut.u_pipe0",
            "plusargs": plusargs,
        },
        MACROS,
    )
    for name, body in (("ovl_top", top), ("ovl_pipe", pipe)):
        path = out / f"{name}.json"
        path.write_text(json.dumps(body, indent=2) + "\n")


if __name__ == "__main__":
    main()
