#!/usr/bin/env python3
"""Runs the bench with the redirect latency monitor over every run of tb/runs.txt."""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--binary", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--logs", required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--only", help="the one run to make, named as in the runs file")
parser.add_argument("plusargs", nargs="*")
args = parser.parse_args()

binary = pathlib.Path(args.binary)
if not binary.is_file():
    sys.exit(f"latency: {binary} is missing")
runs = [line.strip() for line in pathlib.Path(args.runs).read_text().splitlines()
        if line.strip() and not line.startswith("#")]
if args.only:
    runs = [run for run in runs if run == args.only]
if not runs:
    sys.exit(f"latency: {args.runs} lists no such run")
logs = pathlib.Path(args.logs)
logs.mkdir(parents=True, exist_ok=True)


def run(plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = logs / f"{name}.log"
    command = [str(binary), *plusargs.split(), *args.plusargs, "+period_ns=10"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                stdin=subprocess.DEVNULL, timeout=args.timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text, code = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n", -1
    log.write_text(text)

    problems = []
    if code != 0:
        problems.append(f"exit code {code}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("the bench did not pass")
    errors = [line for line in text.splitlines() if line.startswith("%Error") or "latency monitor:" in line]
    problems += errors[:3]
    summary = re.search(r"^- redirect latency: (\d+) uncontended, (\d+) contended", text, re.M)
    if not summary:
        problems.append("no summary line from the monitor")
    figure = re.search(r"^FIGURE redirect_latency_cycles (\d+)$", text, re.M)
    worst = re.search(r"^- redirect latency: (\d+) cycles at most over every fail$", text, re.M)
    return name, problems, summary, figure, worst


failed = 0
figures = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for name, problems, summary, figure, worst in pool.map(run, runs):
        counts = f"{summary.group(1)} uncontended, {summary.group(2)} contended" if summary else "no count"
        measured = f"{figure.group(1)} cycles" if figure else "none uncontended"
        overall = f", {worst.group(1)} over every fail" if worst else ""
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}")
        else:
            print(f"pass  {name}: {counts}, {measured}{overall}")
        if figure:
            figures.append(int(figure.group(1)))

if not figures:
    print("FAIL  no run measured an uncontended fail")
    failed += 1
else:
    print(f"FIGURE redirect_latency_cycles {max(figures)}")
print(f"{failed} failing runs")
sys.exit(1 if failed else 0)
