#!/usr/bin/env python3
"""Landing checks: runs each step, prints its verdict and a closing count."""
import json
import os
import pathlib
import re
import resource
import signal
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
os.chdir(root)
logs = root / "build" / "ci"


class Step:
    def __init__(self, name, command, timeout, cores=1, after=None, report=None):
        self.name = name
        self.command = command
        self.timeout = timeout
        self.cores = cores
        self.after = after
        self.report = report
        self.log = logs / (re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log")
        self.passed = None
        self.cause = ""
        self.start = None
        self.end = None
        self.cpu = 0.0


def clock(seconds):
    return time.strftime("%H:%M:%S", time.localtime(seconds))


def read_verdict(report):
    # a partial run exits 0, so the verdict of each check it ran is read back
    path = pathlib.Path(report) / "report.json"
    if not path.exists():
        return False, f"{path} is missing"
    try:
        data = json.loads(path.read_text())
    except ValueError as error:
        return False, f"{path} is not readable: {error}"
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


def judge(step, returncode):
    if returncode is None:
        step.passed = False
    elif returncode < 0:
        step.passed = False
        step.cause = f"killed by signal {-returncode}"
    else:
        step.passed = returncode == 0
        step.cause = f"exit {returncode}"
    if step.report is not None and returncode is not None and returncode >= 0:
        verdict, cause = read_verdict(step.report)
        step.cause = cause if returncode == 0 else f"{step.cause}, {cause}"
        step.passed = step.passed and verdict


def finish(step):
    verdict = "PASS" if step.passed else "FAIL"
    seconds = step.end - step.start
    print(f"== {step.name}: {verdict} ({step.cause}, {clock(step.start)} to {clock(step.end)}, {seconds:.0f} s, "
          f"cpu {step.cpu:.0f} s)", flush=True)


def run_in_order(step):
    step.start = time.time()
    before = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"== {step.name}: {' '.join(step.command)}", flush=True)
    try:
        done = subprocess.run(step.command, timeout=step.timeout)
        judge(step, done.returncode)
    except subprocess.TimeoutExpired:
        judge(step, None)
        step.cause = f"time-out after {step.timeout} s"
    except OSError as error:
        judge(step, None)
        step.cause = str(error)
    step.end = time.time()
    after = resource.getrusage(resource.RUSAGE_CHILDREN)
    step.cpu = after.ru_utime + after.ru_stime - before.ru_utime - before.ru_stime
    finish(step)


def start(step, cpus):
    step.start = time.time()
    cores = f"{len(cpus)} core" + ("s" if len(cpus) > 1 else "")
    print(f"== {step.name}: started at {clock(step.start)} on {cores}, output in "
          f"{step.log.relative_to(root)}: {' '.join(step.command)}", flush=True)
    output = step.log.open("w")
    try:
        # Each step is pinned to cores of its own, because the flow and the proof start threads of their own
        # whatever -j says, and its own session lets a time-out stop every process that it started.
        process = subprocess.Popen(step.command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True, preexec_fn=lambda: os.sched_setaffinity(0, cpus))
    except OSError as error:
        output.close()
        step.end = time.time()
        judge(step, None)
        step.cause = str(error)
        return None
    output.close()
    return process


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run_side_by_side(steps, cpus):
    waiting = list(steps)
    running = {}
    free = list(cpus)
    try:
        while waiting or running:
            for step in list(waiting):
                if (step.after is not None and step.after.end is None) or step.cores > len(free):
                    continue
                waiting.remove(step)
                taken, free = free[:step.cores], free[step.cores:]
                process = start(step, taken)
                if process is None:
                    free += taken
                    finish(step)
                else:
                    running[process.pid] = (step, process, taken)

            time.sleep(1)
            for pid, (step, process, taken) in list(running.items()):
                late = time.time() - step.start > step.timeout
                if late:
                    stop(process)
                    _, status, usage = os.wait4(pid, 0)
                else:
                    done, status, usage = os.wait4(pid, os.WNOHANG)
                    if done == 0:
                        continue
                step.end = time.time()
                step.cpu = usage.ru_utime + usage.ru_stime
                process.returncode = os.waitstatus_to_exitcode(status)
                if late:
                    judge(step, None)
                    step.cause = f"time-out after {step.timeout} s"
                else:
                    judge(step, process.returncode)
                del running[pid]
                free += taken
                print(f"== {step.name}: output", flush=True)
                print(step.log.read_text(errors="replace"), end="", flush=True)
                finish(step)
    finally:
        for step, process, _ in running.values():
            stop(process)


def signoff(level, only, label, cores, timeout=3600):
    out = f"build/signoff/ci_{level}_{label}"
    return Step(f"signoff {level} {only}",
                ["signoff", "run", f"signoff/{level}.toml", "--only", only, "--out", out, "-j", str(cores)],
                timeout, cores, report=out)


def early(level, database, after, cores, settings=()):
    out = f"build/signoff/ci_{level}_early"
    return Step(f"signoff {level} --early",
                ["signoff", "run", f"signoff/{level}.toml", "--early", database, *settings, "--out", out,
                 "-j", str(cores)],
                3600, cores, after, out)


def main():
    # a stopped run must not leave its steps running in their own sessions
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"stopped by signal {number}"))
    threads = int(os.environ.get("CI_THREADS", "8"))
    cpus = sorted(os.sched_getaffinity(0))
    if threads < 1:
        print(f"CI_THREADS={threads}: at least one core is needed")
        return 1
    if threads > len(cpus):
        print(f"CI_THREADS={threads}, but only {len(cpus)} cores are allowed here, so {len(cpus)} are used")
        threads = len(cpus)
    logs.mkdir(parents=True, exist_ok=True)
    begin = time.time()

    # checks in order
    serial = [
        Step("lock", ["signoff", "lock"], 120),
        Step("design descriptions", [sys.executable, "scripts/gen_designs.py", "--check"], 60),
        Step("testbench case files", ["make", "-C", "tb", "check-cases"], 300),
        Step("reset-domain crossings", ["make", "measure-resets"], 600),
        Step("ECO misses check on its cases", ["make", "measure-eco-cases"], 60),
    ]
    for step in serial:
        run_in_order(step)

    # The two mutant checks take most of the time, so each gets half the cores and the other steps share what
    # is left. The proof gets as many as the flow, since on one core it takes over three minutes. A step that reads another's output starts when that step ends, even when it failed, so that the
    # flow's own checks hide no verdict of the early checks.
    long_share = max(1, threads // 2)
    flow_share = max(1, threads // 4)
    flow = Step("flow of bbm_channel through global placement", ["make", "ci-flow"], 3600, flow_share)
    top_synth = Step("synthesis of bbm_top on partition views from its floorplan",
                     ["make", "top-synth", "ABSTRACT_STAGE=floorplan"], 1800, flow_share, flow)
    parallel = [
        signoff("bbm_top", "mutants", "mutants", long_share, 7200),
        signoff("bbm_channel", "mutants", "mutants", long_share, 7200),
        flow,
        Step("time-out proof", ["make", "proof"], 900, flow_share),
        early("bbm_channel", "build/bbm_channel/place.odb", flow, 1),
        top_synth,
        early("bbm_top", "build/bbm_top/synth.v", top_synth, 1, ["-D", "views=build/bbm_channel/abstract_plan"]),
        signoff("bbm_channel", "coverage", "coverage", 1),
        signoff("bbm_top", "lock,design,bench", "function", 1),
        signoff("bbm_channel", "lock,design,bench", "function", 1),
        signoff("bbm_top", "coverage", "coverage", 1),
    ]
    run_side_by_side(parallel, cpus[:threads])

    results = serial + parallel
    passed = sum(1 for step in results if step.passed)
    failed = len(results) - passed
    for step in results:
        print(f"{'PASS' if step.passed else 'FAIL'}  {step.name}  {clock(step.start)} to {clock(step.end)}, "
              f"{step.end - step.start:.0f} s")
    print(f"{passed} passed, {failed} failed, {time.time() - begin:.0f} s on {threads} cores")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
