#!/usr/bin/env python3
"""Landing checks: runs each step, prints its verdict and a closing count."""
import json
import os
import pathlib
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
os.chdir(root)
threads = os.environ.get("CI_THREADS", "8")
results = []


def step(name, command, timeout, report=None):
    start = time.time()
    print(f"== {name}: {' '.join(command)}", flush=True)
    try:
        done = subprocess.run(command, timeout=timeout)
        passed = done.returncode == 0
        cause = f"exit {done.returncode}"
    except subprocess.TimeoutExpired:
        passed = False
        cause = f"time-out after {timeout} s"
    except FileNotFoundError as error:
        passed = False
        cause = str(error)
    if passed and report is not None:
        passed, cause = read_verdict(report)
    seconds = time.time() - start
    verdict = "PASS" if passed else "FAIL"
    print(f"== {name}: {verdict} ({cause}, {seconds:.0f} s)", flush=True)
    results.append((name, passed))


def read_verdict(report):
    # a partial run exits 0, so the verdict of each check it ran is read back
    path = pathlib.Path(report) / "report.json"
    if not path.exists():
        return False, f"{path} is missing"
    data = json.loads(path.read_text())
    checks = data.get("checks")
    if not checks:
        return False, "report.json lists no checks"
    failed = []
    for name, check in checks.items():
        status = str(check.get("status", "")).lower()
        if status not in ("pass", "n/a", "open"):
            failed.append(f"{name}={status}")
    if failed:
        return False, "failed " + ", ".join(failed)
    return True, "verdicts read from report.json"


def signoff(level, only, label):
    out = f"build/signoff/ci_{level}_{label}"
    step(f"signoff {level} {only}",
         ["signoff", "run", f"signoff/{level}.toml", "--only", only, "--out", out, "-j", threads],
         3600, report=out)


def early(level, database):
    out = f"build/signoff/ci_{level}_early"
    step(f"signoff {level} --early",
         ["signoff", "run", f"signoff/{level}.toml", "--early", database, "--out", out, "-j", threads],
         3600, report=out)


step("lock", ["signoff", "lock"], 120)
# Release 1.3's partition is the time-out ECO, whose RTL is a patched copy under the build folder. Its function
# checks stand in for release 1.2's, which read the same bench on the frozen RTL.
step("patched RTL copy", [sys.executable, "scripts/eco_copy.py", "--eco", "timeout", "--out", "build/eco/timeout"], 60)
step("design descriptions", [sys.executable, "scripts/gen_designs.py", "--check"], 60)
step("testbench case files", ["make", "-C", "tb", "check-cases"], 300)
step("time-out proof on the patched and the frozen RTL", ["make", "proof"], 600)
signoff("bbm_channel_timeout", "lock,design,bench", "function")
signoff("bbm_top_timeout", "lock,design,bench", "function")
signoff("bbm_channel_timeout", "coverage", "coverage")
signoff("bbm_top_timeout", "coverage", "coverage")
signoff("bbm_channel_timeout", "mutants", "mutants")
signoff("bbm_top_timeout", "mutants", "mutants")
step("flow of bbm_channel through global placement", ["make", "ci-flow"], 3600)
early("bbm_channel", "build/bbm_channel/place.odb")
step("synthesis of bbm_top on partition views from its floorplan", ["make", "top-synth", "ABSTRACT_STAGE=floorplan"], 1800)
early("bbm_top", "build/bbm_top/synth.v")

passed = sum(1 for _, ok in results if ok)
failed = len(results) - passed
for name, ok in results:
    print(f"{'PASS' if ok else 'FAIL'}  {name}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
