#!/usr/bin/env python3
# flow against sign-off on one level's final layout
import argparse
import sys

PERIOD_NS = 10.0
SLACK_AIM_PCT = 2.0
LOAD_AIM_PCT = 5.0
COUNT = 20


def read_session(path):
    """The rows that scripts/correlate.tcl writes: kind, pin, value."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            kind, pin, value = words
            table = rows.setdefault(kind, {})
            table[pin] = min(float(value), table.get(pin, float("inf"))) if kind in ("setup", "hold") else \
                max(float(value), table.get(pin, 0.0))
    return rows


def read_signoff_slacks(path, side):
    """Each endpoint's worst slack from sign-off's own facts of one mode and corner."""
    kinds = {"max": ("setup", "recovery"), "min": ("hold", "removal")}[side]
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) < 6:
                sys.exit(f"{path}: unparsed slack row {line!r}")
            if words[1] == side and words[2] in kinds:
                slacks[words[5]] = min(float(words[4]), slacks.get(words[5], float("inf")))
    if not slacks:
        sys.exit(f"{path}: no {side} slack rows")
    return slacks


def table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. csv-table::", "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
    for row in rows:
        lines.append("   " + ", ".join(f'"{cell}"' if index == 0 else cell for index, cell in enumerate(row)))
    lines.append("")
    return lines


def compare_slacks(title, signoff, flow):
    worst = sorted(signoff, key=lambda pin: signoff[pin])[:COUNT]
    rows = []
    spread = 0.0
    for pin in worst:
        if pin not in flow:
            sys.exit(f"{title}: endpoint {pin} missing from the flow's session")
        difference = flow[pin] - signoff[pin]
        spread = max(spread, abs(difference))
        rows.append([f"``{pin}``", f"{signoff[pin]:.3f}", f"{flow[pin]:.3f}", f"{difference:+.3f}",
                     f"{100 * abs(difference) / PERIOD_NS:.2f}"])
    header = ["Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ns)", "Of period (%)"]
    return table(title, header, rows), 100 * spread / PERIOD_NS


def compare_values(title, unit, signoff, flow):
    largest = sorted(signoff, key=lambda pin: -signoff[pin])[:COUNT]
    rows = []
    spread = 0.0
    for pin in largest:
        if pin not in flow:
            sys.exit(f"{title}: pin {pin} missing from the flow's session")
        share = 100 * (flow[pin] - signoff[pin]) / signoff[pin]
        spread = max(spread, abs(share))
        rows.append([f"``{pin}``", f"{signoff[pin]:.4f}", f"{flow[pin]:.4f}", f"{share:+.2f}"])
    header = ["Pin", f"Sign-off ({unit})", f"Flow ({unit})", "Difference (%)"]
    return table(title, header, rows), spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow-slow", required=True, help="flow parasitics, slow corner session")
    parser.add_argument("--flow-fast", required=True, help="flow parasitics, fast corner session")
    parser.add_argument("--signoff-slow", required=True, help="sign-off parasitics, slow corner session")
    parser.add_argument("--signoff-facts-slow", required=True, help="sign-off's sta.tsv, func mode, slow corner")
    parser.add_argument("--signoff-facts-fast", required=True, help="sign-off's sta.tsv, func mode, fast corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flow_slow = read_session(arguments.flow_slow)
    flow_fast = read_session(arguments.flow_fast)
    signoff_slow = read_session(arguments.signoff_slow)
    for name, rows, kinds in (("flow slow", flow_slow, ("setup", "load", "slew")),
                              ("flow fast", flow_fast, ("hold",)),
                              ("sign-off slow", signoff_slow, ("load", "slew"))):
        for kind in kinds:
            if not rows.get(kind):
                sys.exit(f"{name}: no {kind} rows")

    lines = []
    part, setup_pct = compare_slacks(f"{arguments.level}: setup, slow corner",
                                     read_signoff_slacks(arguments.signoff_facts_slow, "max"), flow_slow["setup"])
    lines += part
    part, hold_pct = compare_slacks(f"{arguments.level}: hold, fast corner",
                                    read_signoff_slacks(arguments.signoff_facts_fast, "min"), flow_fast["hold"])
    lines += part
    part, load_pct = compare_values(f"{arguments.level}: loads, slow corner", "pF", signoff_slow["load"],
                                    flow_slow["load"])
    lines += part
    part, slew_pct = compare_values(f"{arguments.level}: slews, slow corner", "ns", signoff_slow["slew"],
                                    flow_slow["slew"])
    lines += part
    verdict = setup_pct <= SLACK_AIM_PCT and hold_pct <= SLACK_AIM_PCT and load_pct <= LOAD_AIM_PCT
    summary = (f"{arguments.level}: slack within {max(setup_pct, hold_pct):.2f}% of the period (aim {SLACK_AIM_PCT}%), "
               f"loads within {load_pct:.2f}% (aim {LOAD_AIM_PCT}%), slews within {slew_pct:.2f}%: "
               f"{'PASS' if verdict else 'FAIL'}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines + [summary, ""]))
    print(summary)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
