#!/usr/bin/env python3
"""Placed cells of each level by what made them, read from the stage databases of a build folder.

A cell's category follows its master and name, and otherwise the first stage whose database holds it. Macros,
the partitions at the top, fillers and decaps are not counted, as in sign-off's placement figure."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

DUMP = r"""
read_db $::env(CENSUS_DB)
set handle [open $::env(CENSUS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type NONE
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set type [[$iterm getNet] getSigType]
            break
        }
    }
    puts $handle "[$inst getName]\t[$master getName]\t[$master getType]\t$type"
}
close $handle
puts "census: done"
"""

# the stages that add cells, in flow order, before the ECO rounds
STAGES = ["synth", "place", "cts", "groute", "route"]

CATEGORIES = [
    "synthesis",
    "tie",
    "spare cells",
    "placement repair",
    "tree stage repair",
    "routing repair",
    "ECO rounds' repair",
    "weak-driver buffering",
    "clock tree and trunk",
    "hold",
    "antenna",
]

CLOCK_NAMES = re.compile(
    r"^(clkbuf_|clkload|delaybuf_|trunk_|gate_drive|delay_|clksplit|ecoclkbuf|ecosramclk|ecotrunktrim)")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
SPARE_NAMES = re.compile(r"^spare_cell_\d+_(\w+)$")
REGISTER = re.compile(r"^sg13g2_(sdf|df|dl[hl])")


def fail(message):
    print(f"census: FAIL: {message}")
    sys.exit(1)


def dump(openroad, database):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        out = os.path.join(scratch, "cells.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CENSUS_DB=database, CENSUS_OUT=out)
        run = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", script], env=env,
                             capture_output=True, text=True, timeout=900)
        if run.returncode or "census: done" not in run.stdout or not os.path.exists(out):
            fail(f"{database} could not be read: {run.stdout[-400:]}{run.stderr[-400:]}")
        cells = {}
        with open(out) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"{database}: unparsed line {line!r}")
                cells[fields[0]] = tuple(fields[1:])
        if not cells:
            fail(f"{database} holds no instance")
        return cells


def stage_list(level_dir):
    rounds = os.path.join(level_dir, "eco.rounds")
    if not os.path.exists(rounds):
        fail(f"{rounds} is missing")
    chain = []
    with open(rounds) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "route":
                chain.append(fields[0])
            if fields[-1] == "chosen":
                break
        else:
            fail(f"{rounds} names no chosen round")
    return [stage for stage in STAGES if stage != "groute" or os.path.exists(os.path.join(level_dir, "groute.odb"))] \
        + chain + ["final"]


def classify(name, master, kind, net_type, first):
    """One category and a detail for each placed cell."""
    short = name.split("/")[-1]
    if master == "sg13g2_antennanp":
        return "antenna", first
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie", master
    spare = SPARE_NAMES.match(short)
    if spare:
        return "spare cells", spare.group(1)
    if first == "synth" or REGISTER.match(master):
        return "synthesis", "netlist"
    clock = CLOCK_NAMES.match(short)
    if clock or net_type == "CLOCK":
        return "clock tree and trunk", f"{first} {clock.group(1) if clock else 'clock net'}"
    if short.startswith("hold"):
        return "hold", first
    if short.startswith("ecodrive"):
        return "weak-driver buffering", first
    detail = re.sub(r"\d+$", "", short) if not short.startswith("_") else "netlist cell"
    if first == "place":
        return "placement repair", "port buffer" if PORT_NAMES.match(short) else detail
    if first == "cts":
        return "tree stage repair", detail
    if first in ("groute", "route"):
        return "routing repair", detail
    if first.startswith("eco"):
        return "ECO rounds' repair", f"{first} {detail}"
    fail(f"{name} ({master}) first appears in {first}, which no category takes")


def census(level_dir, openroad, jobs):
    stages = stage_list(level_dir)
    paths = [os.path.join(level_dir, f"{stage}.odb") for stage in stages]
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        dumps = list(pool.map(lambda path: dump(openroad, path), paths))
    final = dumps[-1]
    first_seen = {}
    for stage, cells in zip(stages, dumps):
        for name in cells:
            first_seen.setdefault(name, stage)
    counts = collections.Counter()
    details = collections.Counter()
    area = collections.Counter()
    macros = 0
    for name, (master, kind, net_type) in final.items():
        if kind.startswith("CORE_SPACER") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        if kind == "BLOCK":
            macros += 1
            continue
        category, detail = classify(name, master, kind, net_type, first_seen[name])
        counts[category] += 1
        details[(category, detail)] += 1
    return stages, counts, details, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder holding bbm_channel/ and bbm_top/")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--details", action="store_true", help="list each category's parts too")
    parser.add_argument("--max", type=int, help="fail when both levels place more cells than this without diodes")
    args = parser.parse_args()

    totals = collections.Counter()
    for level, copies in (("bbm_channel", 4), ("bbm_top", 1)):
        level_dir = os.path.join(args.build, level)
        stages, counts, details, macros = census(level_dir, args.openroad, args.jobs)
        print(f"{level}: stages {' '.join(stages)}, {macros} macros and partitions not counted")
        for category in CATEGORIES:
            print(f"  {category:24s} {counts[category]:7d}")
            if args.details:
                for (owner, detail), count in sorted(details.items(), key=lambda item: -item[1]):
                    if owner == category:
                        print(f"      {detail:30s} {count:7d}")
            totals[category] += copies * counts[category]
        unknown = set(counts) - set(CATEGORIES)
        if unknown:
            fail(f"{level}: categories {unknown} not in the table")
        print(f"  {'placed cells':24s} {sum(counts.values()):7d}")
        print(f"  {'without antenna diodes':24s} {sum(counts.values()) - counts['antenna']:7d}")
    print("both levels, the partition four times:")
    for category in CATEGORIES:
        print(f"  {category:24s} {totals[category]:7d}")
    print(f"  {'placed cells':24s} {sum(totals.values()):7d}")
    cells = sum(totals.values()) - totals["antenna"]
    print(f"FIGURE placed_cells_without_antenna {cells}")
    if args.max is not None and cells > args.max:
        fail(f"{cells} placed cells without antenna diodes, over {args.max}")


if __name__ == "__main__":
    main()
