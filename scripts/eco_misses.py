#!/usr/bin/env python3
"""Lists the misses that each level's ECO stage left after its rounds (LEVEL/eco.misses under the build folder, one
line a miss: its kind, the pin or endpoint, and its slack: setup and hold in ns, a miss under the flow's release bar
of +0.25 ns or +0.020 ns; slew in ns, capacitance in pF and fanout in loads, a miss under zero) and fails when any
is left. The ECO stage passes such misses on to the final stage and sign-off; this check keeps them from passing
unseen. A missing or unreadable list fails too."""
import argparse
import pathlib
import re
import sys

KINDS = ("setup", "hold", "slew", "capacitance", "fanout")
LINE = re.compile(r"^(\w+) (?:\{([^{}]+)\}|([^\s{}]+)) (\S+)$")
UNITS = {"setup": "ns", "hold": "ns", "slew": "ns", "capacitance": "pF", "fanout": "loads"}


def read_misses(path):
    try:
        text = path.read_text()
    except OSError as error:
        print(f"FAIL: cannot read {path}: {error}")
        sys.exit(1)
    misses = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        # the flow writes each miss as a Tcl list, in which a name with brackets or backslashes stands in braces
        match = LINE.match(line.strip())
        if not match or match.group(1) not in KINDS:
            print(f"FAIL: {path}:{number}: unparsed line '{line}'")
            sys.exit(1)
        kind, braced, bare, figure = match.groups()
        where = braced if braced is not None else bare
        try:
            float(figure)
        except ValueError:
            print(f"FAIL: {path}:{number}: no figure in '{line}'")
            sys.exit(1)
        misses.append((kind, where, figure))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path, help="the build folder")
    parser.add_argument("--levels", nargs="+", default=["bbm_channel", "bbm_top"])
    args = parser.parse_args()
    left = 0
    for level in args.levels:
        misses = read_misses(args.build / level / "eco.misses")
        print(f"{level}: {len(misses)} misses left after the ECO rounds")
        for kind, where, figure in misses:
            print(f"FAIL: {level}: {kind} at {where}, slack {figure} {UNITS[kind]}")
        left += len(misses)
    if left:
        sys.exit(1)
    print("PASS: no level has a miss left after its ECO rounds")


if __name__ == "__main__":
    main()
