#!/usr/bin/env python3
"""Lists every failing hold endpoint of a sign-off run of the top, in every mode and corner, from the files that
the run left, and fails on any that does not start at one of the PHY inputs that sign-off counts from the ideal
CLK_FL edge."""
import argparse
import json
import pathlib
import re
import sys

# The status bits that the sequencer reads (FAIL, FAILC, ARDY, RDY), the valid strobe and the phase of each
# channel. The other bits of phyN_dq_in load nothing, so the partition's view gives them no hold check.
PHY_INPUTS = {
    f"phy{channel}_{pin}"
    for channel in range(4)
    for pin in ("dq_in[0]", "dq_in[1]", "dq_in[5]", "dq_in[6]", "dq_valid", "phase")
}

ITEM = re.compile(r"^hold/([^/]+)/([^/]+)$")
WORST = re.compile(r"^(-?[0-9.]+(?:e-?\d+)?) ns \(at least 0\)")
MISSES = re.compile(r"; (\d+) of (\d+) endpoints miss")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_items(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict) or not isinstance(slack.get("items"), list):
        fail(f"{path} has no slack check with items (not run: {', '.join(report.get('not_run', []))})")
    items = [item for item in slack["items"] if ITEM.match(str(item.get("name", "")))]
    if not items:
        fail(f"{path}: the slack check has no hold/MODE/CORNER item")
    return items


# expected misses, endpoints and worst slack of one item, from its text
def item_figures(item):
    text = str(item.get("text", ""))
    worst = WORST.match(text)
    if not worst:
        fail(f"{item['name']}: unparsed item text '{text}'")
    misses = MISSES.search(text)
    if misses:
        return int(misses.group(1)), int(misses.group(2)), float(worst.group(1))
    if item.get("status") != "pass" or float(worst.group(1)) < 0:
        fail(f"{item['name']}: {item.get('status')} with no count of missing endpoints in '{text}'")
    return 0, None, float(worst.group(1))


# hold rows of the timer's table: slack, endpoint and startpoint
def hold_rows(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            fail(f"{path}:{number}: unparsed slack line '{line}'")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack '{fields[4]}'")
        if fields[1] == "min" and fields[2] == "hold":
            rows.append((slack, fields[5], fields[6]))
    if not rows:
        fail(f"{path} lists no hold endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder of the top")
    args = parser.parse_args()

    faults = []
    total = 0
    worst = None
    items = read_items(args.run)
    for item in items:
        mode, corner = ITEM.match(item["name"]).groups()
        misses, endpoints, item_worst = item_figures(item)
        rows = hold_rows(args.run / "timing" / mode / corner / "sta.tsv")

        # the table must be the one that the item was judged on, with every endpoint in it
        failing = sorted(row for row in rows if row[0] < 0)
        if len(failing) != misses:
            fail(f"{item['name']}: {len(failing)} failing hold endpoints in the timer's table, {misses} in report.json")
        if endpoints is not None and len(rows) != endpoints:
            fail(f"{item['name']}: {len(rows)} hold endpoints in the timer's table, {endpoints} in report.json")
        least = min(row[0] for row in rows)
        if abs(least - item_worst) > 0.0005 + 1e-4 * abs(item_worst):
            fail(f"{item['name']}: worst hold slack {least:.6f} ns in the timer's table, {item_worst} ns in report.json")

        for slack, endpoint, startpoint in failing:
            allowed = startpoint in PHY_INPUTS
            print(f"{item['name']} {slack:.4f} {startpoint} to {endpoint}{'' if allowed else '  NOT A PHY INPUT'}")
            if not allowed:
                faults.append(f"{item['name']}: {startpoint} to {endpoint} misses hold by {slack:.4f} ns")
        total += len(failing)
        if failing and (worst is None or failing[0][0] < worst):
            worst = failing[0][0]

    print(f"FIGURE top_hold_misses {total}")
    print(f"FIGURE top_hold_misses_outside_phy {len(faults)}")
    for fault in faults:
        print(f"FAIL: {fault}, and it does not start at one of the {len(PHY_INPUTS)} PHY inputs")
    if faults:
        return 1
    worst_text = "" if worst is None else f", worst {worst:.4f} ns"
    print(f"hold misses: {total} over {len(items)} mode and corner items, every one from a PHY input{worst_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
