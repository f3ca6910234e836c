#!/usr/bin/env python3
"""Runs the bench with the clock gate and partition busy checks over every run of tb/runs.txt."""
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
args = parser.parse_args()

binary = pathlib.Path(args.binary)
if not binary.is_file():
    sys.exit(f"gates: {binary} is missing")
runs = [line.strip() for line in pathlib.Path(args.runs).read_text().splitlines()
        if line.strip() and not line.startswith("#")]
if args.only:
    runs = [run for run in runs if run == args.only]
if not runs:
    sys.exit(f"gates: {args.runs} lists no such run")
logs = pathlib.Path(args.logs)
logs.mkdir(parents=True, exist_ok=True)

GATE_LINE = re.compile(r"^- gate rules: (.+) had to pass (\d+) edges and to stop at (\d+)$", re.M)
BUSY_LINE = re.compile(r"^- busy rules: (\S+) had to be busy at (\d+) edges$", re.M)


def run(plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = logs / f"{name}.log"
    command = [str(binary), *plusargs.split(), "+period_ns=10"]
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
    problems += [line for line in text.splitlines() if line.startswith("BENCH FAIL") or line.startswith("%Error")][:3]
    gates = GATE_LINE.findall(text)
    busy = BUSY_LINE.findall(text)
    if len(gates) != 9:
        problems.append(f"{len(gates)} gate summaries, 9 expected")
    if len(busy) != 4:
        problems.append(f"{len(busy)} busy summaries, 4 expected")
    return name, problems, gates, busy


failed = 0
opened = {}
stopped = {}
busy_edges = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for name, problems, gates, busy in pool.map(run, runs):
        if problems:
            failed += 1
            print(f"FAIL  {name}: {'; '.join(problems)}")
        else:
            print(f"pass  {name}")
        for gate, passed, stop in gates:
            opened[gate] = opened.get(gate, 0) + int(passed)
            stopped[gate] = stopped.get(gate, 0) + int(stop)
        for where, edges in busy:
            busy_edges[where] = busy_edges.get(where, 0) + int(edges)

# every rule must have been applied somewhere, or the check did not run
for gate in sorted(opened):
    print(f"      {gate}: {opened[gate]} edges had to pass, {stopped[gate]} had to stop")
    if opened[gate] == 0 or stopped[gate] == 0:
        print(f"FAIL  the {gate} was never judged both ways")
        failed += 1
for where in sorted(busy_edges):
    print(f"      {where}: {busy_edges[where]} edges had to be busy")
    if busy_edges[where] == 0:
        print(f"FAIL  the busy of {where} was never judged")
        failed += 1
if not opened or not busy_edges:
    print("FAIL  no summary from the checks")
    failed += 1
print(f"{failed} failures")
sys.exit(1 if failed else 0)
