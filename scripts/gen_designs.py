#!/usr/bin/env python3
"""Writes designs/bbm_top.json and designs/bbm_channel.json from the file lists, and their _timeout versions,
whose partition files are those of the time-out ECO's patched copy under build/eco/timeout/rtl/."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
ECO_COPY = "build/eco/timeout"


def read_list(name):
    path = root / name
    if not path.exists():
        if name.startswith(ECO_COPY):
            sys.exit(f"gen_designs: {name} is missing; make the copy with "
                     f"scripts/eco_copy.py --eco timeout --out {ECO_COPY}")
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


bench_files = read_list("tb/files.f") if (root / "tb/files.f").exists() else []
plusargs = []
if (root / "tb/runs.txt").exists():
    plusargs = [line.strip() for line in (root / "tb/runs.txt").read_text().splitlines()
                if line.strip() and not line.startswith("#")]

macros_channel = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
macros_top = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "bbm_channel"] + macros_channel

fl_reset = {"port": "rst_fl_n", "active": "low", "sync": False}
pclk_reset = {"port": "presetn", "active": "low", "sync": False}
core_reset = {"port": "rst_core_n", "active": "low", "sync": False}
lineage = {"kind": "own", "documents": []}


def describe(channel_files, top_files):
    all_rtl = channel_files + [f for f in top_files if f not in channel_files]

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
    return top, channel


channel_files = read_list("rtl/files_channel.f")
top_files = [f for f in read_list("rtl/files_top.f") if f not in channel_files]
designs = dict(zip(("bbm_top", "bbm_channel"), describe(channel_files, top_files)))

# The ECO patches only the partition, so the top's own files are named from rtl/ and must equal their copies.
copy_channel = read_list(f"{ECO_COPY}/rtl/files_channel.f")
copy_top = []
for entry in read_list(f"{ECO_COPY}/rtl/files_top.f"):
    if entry in copy_channel:
        continue
    original = entry.replace(f"{ECO_COPY}/", "", 1)
    if not (root / original).exists() or (root / original).read_bytes() != (root / entry).read_bytes():
        sys.exit(f"gen_designs: {entry} differs from {original}, but the top's own files are taken from rtl/")
    copy_top.append(original)
designs.update(zip(("bbm_top_timeout", "bbm_channel_timeout"), describe(copy_channel, copy_top)))

(root / "designs").mkdir(exist_ok=True)
for name, design in designs.items():
    text = json.dumps(design, indent=2) + "\n"
    target = root / "designs" / f"{name}.json"
    if "--check" in sys.argv:
        if not target.exists() or target.read_text() != text:
            sys.exit(f"gen_designs: {target.relative_to(root)} is out of date; run scripts/gen_designs.py")
    else:
        target.write_text(text)
