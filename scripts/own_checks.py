#!/usr/bin/env python3
"""Runs the project's own measurements after sign-off and reads their verdicts against signoff/pending."""
import pathlib
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent

# key in signoff/pending, then the command
CHECKS = [
    ("eco_misses", ["make", "measure-eco"]),
    ("utilization", ["make", "measure-layout"]),
    ("tm2_spacing", ["make", "measure-tm2"]),
    ("flat_timing", ["make", "flat-timing"]),
    ("clock_tree", ["make", "clock-tree"]),
    ("redirect_latency", ["make", "-C", "sim", "latency"]),
    ("reset_x", ["make", "-C", "sim", "reset-x-gates", "STAGE=final"]),
    ("scan_shift_bbm_channel", ["make", "-C", "sim", "scan-shift", "DESIGN=bbm_channel", "STAGE=final"]),
    ("scan_shift_bbm_top", ["make", "-C", "sim", "scan-shift", "DESIGN=bbm_top", "STAGE=final"]),
    ("die_area", ["make", "measure-die"]),
    ("keepout_share", ["make", "top-check"]),
    ("placed_cells", ["make", "measure-cells"]),
    ("spare_distance", ["make", "measure-spares"]),
    ("reset_domains", ["make", "measure-resets"]),
]

# checks that read the top's sign-off run, which make signoff starts once that run has ended
AFTER_SIGNOFF = [
    ("top_hold", ["make", "measure-hold"]),
]


def pending_keys():
    path = root / "signoff" / "pending"
    if not path.exists():
        return {}
    keys = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def main():
    pending = pending_keys()
    names = sys.argv[1:]
    if names == ["--after-signoff"]:
        chosen = AFTER_SIGNOFF
    elif names:
        chosen = [(key, command) for key, command in CHECKS + AFTER_SIGNOFF if key in names]
    else:
        chosen = CHECKS
    unknown = set(names) - {key for key, _ in CHECKS + AFTER_SIGNOFF} - {"--after-signoff"}
    if unknown:
        print(f"own checks: no check named {' '.join(sorted(unknown))}")
        return 1
    failed = []
    opened = []
    for key, command in chosen:
        start = time.time()
        print(f"== {key}: {' '.join(command)}", flush=True)
        try:
            done = subprocess.run(command, cwd=root, timeout=3600)
            passed = done.returncode == 0
            cause = f"exit {done.returncode}"
        except subprocess.TimeoutExpired:
            passed = False
            cause = "time-out after 3600 s"
        seconds = time.time() - start
        if passed:
            verdict = "PASS"
            if key in pending:
                failed.append(key)
                verdict = "FAIL (passes, but still stands in signoff/pending)"
        elif key in pending:
            verdict = "OPEN"
            opened.append(key)
        else:
            verdict = "FAIL"
            failed.append(key)
        print(f"== {key}: {verdict} ({cause}, {seconds:.0f} s)", flush=True)
    print(f"own checks: {len(chosen) - len(failed) - len(opened)} passed, {len(opened)} open, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
