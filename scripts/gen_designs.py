#!/usr/bin/env python3
"""Writes designs/bbm_top.json and designs/bbm_channel.json from the file lists."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def read_list(name):
    path = root / name
    if not path.exists():
        sys.exit(f"gen_designs: {name} is missing")
    entries = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line and line not in entries:
            entries.append(line)
    for entry in entries:
        if not (root / entry).exists():
            sys.exit(f"gen_designs: {name} names {entry}, which does not exist")
    return entries


channel_files = read_list("rtl/files_channel.f")
top_files = [f for f in read_list("rtl/files_top.f") if f not in channel_files]
bench_files = read_list("tb/files.f") if (root / "tb/files.f").exists() else []
plusargs = []
if (root / "tb/runs.txt").exists():
    plusargs = [line.strip() for line in (root / "tb/runs.txt").read_text().splitlines()
                if line.strip() and not line.startswith("#")]

all_rtl = channel_files + [f for f in top_files if f not in channel_files]
macros_channel = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
macros_top = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "bbm_channel"] + macros_channel

fl_reset = {"port": "rst_fl_n", "active": "low", "sync": False}
pclk_reset = {"port": "presetn", "active": "low", "sync": False}
core_reset = {"port": "rst_core_n", "active": "low", "sync": False}
lineage = {"kind": "own", "documents": []}

top = {
    "top": "bbm_top",
    "files": all_rtl,
    "inc": [],
    "clocks": [
        {"port": "clk_core", "period_ns": 10, "target_ns": 10},
        {"port": "clk_fl", "period_ns": 10, "target_ns": 10},
        {"port": "pclk", "period_ns": 40, "target_ns": 40},
    ],
    "reset": core_reset,
    "more_resets": [fl_reset, pclk_reset],
    "bench": {
        "top": "bbm_tb",
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": plusargs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/specification.rst",
    "model": "model/reference.py",
    "macros": macros_top,
    "platform": "ihp-sg13g2",
    "flow": {"config": "Makefile",
             "sdc": ["constraints/bbm_top.func.sdc"]},
    "goal": {"figure": "bench_save_rate_pct", "claimed": None},
    "lineage": lineage,
}

channel = {
    "top": "bbm_channel",
    "files": channel_files,
    "inc": [],
    "clocks": [
        {"port": "clk_core", "period_ns": 10, "target_ns": 10},
        {"port": "clk_fl", "period_ns": 10, "target_ns": 10},
    ],
    "reset": core_reset,
    "more_resets": [fl_reset],
    "bench": {
        "top": "bbm_tb",
        "files": top_files + bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "instance": "dut.u_chan0",
        "plusargs": plusargs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/specification.rst",
    "model": "model/reference.py",
    "macros": macros_channel,
    "platform": "ihp-sg13g2",
    "flow": {"config": "Makefile",
             "sdc": ["constraints/bbm_channel.func.sdc"]},
    "goal": {"figure": "bench_save_rate_pct", "claimed": None},
    "lineage": lineage,
}

(root / "designs").mkdir(exist_ok=True)
for name, design in (("bbm_top", top), ("bbm_channel", channel)):
    text = json.dumps(design, indent=2) + "\n"
    target = root / "designs" / f"{name}.json"
    if "--check" in sys.argv:
        if not target.exists() or target.read_text() != text:
            sys.exit(f"gen_designs: {target.relative_to(root)} is out of date; run scripts/gen_designs.py")
    else:
        target.write_text(text)
