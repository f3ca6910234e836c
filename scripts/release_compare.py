#!/usr/bin/env python3
"""The before-and-after table of two release builds, as reStructuredText.

Reads each build folder's sign-off reports (signoff/<level>/report.json), its flat clock report at the slow
corner in the functional mode (flat/clock.func.slow.rpt, from `make clock-tree`) and the output of
scripts/cell_census.py for it. Every figure that the table names must be found: a missing file, key or line
stops the script with an error, so that no cell of the table is left blank or zero."""

import argparse
import json
import os
import re
import sys

LEVELS = ["bbm_channel", "bbm_top"]

# sign-off figures of each level, in the table's order: (label, key, format)
FIGURES = [
    ("die area, um2", "die_area_um2", "{:,.0f}"),
    ("die, um", None, None),
    ("core utilization, %", "utilisation_pct", "{:.1f}"),
    ("placed cells (sign-off, diodes included)", "placed_cells", "{:,.0f}"),
    ("cell area, um2", "cell_area_um2", "{:,.0f}"),
    ("wire length, um", "wire_length_um", "{:,.0f}"),
    ("worst setup, ns", "setup_slack_ns", "{:+.3f}"),
    ("worst hold, ns", "hold_slack_ns", "{:+.3f}"),
    ("power, mW", "power_mw", "{:.2f}"),
    ("  internal, mW", "internal_power_mw", "{:.2f}"),
    ("  switching, mW", "switching_power_mw", "{:.2f}"),
    ("  leakage, mW", "leakage_power_mw", "{:.4f}"),
    ("  clock, mW", "clock_power_mw", "{:.2f}"),
    ("  sequential, mW", "sequential_power_mw", "{:.2f}"),
    ("  combinational, mW", "combinational_power_mw", "{:.2f}"),
    ("  macros, mW", "macro_power_mw", "{:.2f}"),
    ("workload energy, nJ", "workload_energy_nj", "{:,.0f}"),
    ("IR drop, %", "ir_drop_pct", "{:.3f}"),
]

CATEGORIES = [
    "synthesis", "tie", "placement repair", "tree stage repair", "routing repair", "ECO rounds' repair",
    "weak-driver buffering", "clock tree and trunk", "hold", "antenna", "placed cells", "without antenna diodes",
]


def fail(message):
    sys.exit("release_compare: " + message)


def read_report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        fail(f"{path} has no figures")
    return report


def figure(report, key, path):
    if key not in report["figures"]:
        fail(f"{path}: figure {key} is missing")
    return report["figures"][key]


def read_census(path):
    """Category counts of each level and of both levels from cell_census.py's output."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    counts, section = {}, None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^(bbm_channel|bbm_top): stages", line)
            if heading:
                section = heading.group(1)
                continue
            if line.startswith("both levels"):
                section = "both"
                continue
            row = re.match(r"^  (\S.*?)\s{2,}(\d+)\s*$", line)
            if row and section:
                counts.setdefault(section, {})[row.group(1)] = int(row.group(2))
    for section in LEVELS + ["both"]:
        for category in CATEGORIES:
            if section == "both" and category == "without antenna diodes":
                continue
            if category not in counts.get(section, {}):
                fail(f"{path}: no count of '{category}' for {section}")
    both = counts["both"]
    both["without antenna diodes"] = both["placed cells"] - both["antenna"]
    return counts


CLOCK_LINES = {
    "CLK_CORE insertion, ns": r"^CLK_CORE insertion\s+all\s+([\d.]+)",
    "CLK_CORE skew, ns": r"^CLK_CORE skew\s+all\s+([\d.]+)",
    "CLK_FL insertion, ns": r"^CLK_FL insertion\s+all\s+([\d.]+)",
    "CLK_FL skew in a partition, ns (largest)": r"^CLK_FL skew\s+u_chan\d\s+([\d.]+)",
    "trunk spread at the regional gates, ns": r"^trunk spread\s+gates\s+([\d.]+)",
    "gated CLK_CORE share, %": r"^gated CLK_CORE\s+share\s+([\d.]+)",
}


def read_clock(build):
    path = os.path.join(build, "flat", "clock.func.slow.rpt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    values = {}
    for label, pattern in CLOCK_LINES.items():
        found = [float(value) for value in re.findall(pattern, text, re.M)]
        if not found:
            fail(f"{path}: no line for {label}")
        values[label] = max(found)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="build folder of the earlier release")
    parser.add_argument("--after", required=True, help="build folder of the later release")
    parser.add_argument("--census-before", required=True, help="cell_census.py output of the earlier build")
    parser.add_argument("--census-after", required=True, help="cell_census.py output of the later build")
    parser.add_argument("--names", default="before,after", help="column names, comma-separated")
    args = parser.parse_args()
    names = args.names.split(",")
    if len(names) != 2:
        fail("--names needs two names")

    rows = []
    builds = [args.before, args.after]
    reports = {level: [read_report(build, level) for build in builds] for level in LEVELS}
    for level in LEVELS:
        for label, key, form in FIGURES:
            if key is None:
                cells = []
                for report in reports[level]:
                    width = figure(report, "die_width_um", level)
                    height = figure(report, "die_height_um", level)
                    cells.append(f"{width:,.0f} x {height:,.0f}")
            else:
                cells = [form.format(figure(report, key, level)) for report in reports[level]]
            rows.append((f"{level}: {label.strip()}" if not label.startswith("  ") else f"{level}:   {label.strip()}",
                         cells))
    census = [read_census(args.census_before), read_census(args.census_after)]
    for section, title in (("bbm_channel", "bbm_channel"), ("bbm_top", "bbm_top"),
                           ("both", "both levels, the partition four times")):
        for category in CATEGORIES:
            rows.append((f"cells, {title}: {category}", [f"{c[section][category]:,}" for c in census]))
    clocks = [read_clock(build) for build in builds]
    for label in CLOCK_LINES:
        form = "{:.1f}" if label.endswith("%") else "{:.3f}"
        rows.append((f"flat, slow corner: {label}", [form.format(c[label]) for c in clocks]))

    header = ["figure"] + names
    widths = [max(len(header[0]), max(len(r[0]) for r in rows))]
    for column in range(2):
        widths.append(max(len(header[column + 1]), max(len(r[1][column]) for r in rows)))
    rule = "  ".join("=" * w for w in widths)
    print(".. Generated by scripts/release_compare.py; do not edit by hand.")
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for label, cells in rows:
        print("  ".join([label.ljust(widths[0])] + [c.rjust(w) for c, w in zip(cells, widths[1:])]).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
