#!/usr/bin/env python3
"""Runs the time-out proof of the sequencer on the patched copy and on rtl/, and fails unless the copy passes and
rtl/ fails at the rule with a trace through the wrap of the die's count."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent

TASKS = ("fixed", "frozen", "reset", "cover")
RULE = "dead_after_late_poll"
ASSERTS = {
    RULE, "dead_stays",
    "bus_follows_state", "restart_shown_on_bus", "command_awaits_ready", "count_follows_wait",
    "progress_closes_command", "armed_only_in_poll", "armed_keeps_margin", "expired_after_timeout",
}
# this one states the held flag, so it fails on rtl/ alongside the rule
HELD = {"expired_after_timeout"}
COVERS = {"dead_by_late_poll"}
COUNT_MAX = 0xFFFFFF
TIME_LIMIT = 600

failures = []


def fail(message):
    failures.append(message)
    print(f"run_proof: FAIL: {message}")


def write_config(out, fixed, frozen, margin):
    lines = []
    section = None
    for line in (here / "timeout.sby").read_text().splitlines():
        if line.startswith("["):
            section = line
        elif section == "[files]" and line.strip():
            tag, _, entry = line.rpartition(":") if ":" in line else ("", "", line)
            words = entry.split()
            if words[0] == "sequencer.sv":
                source = fixed if tag.strip() == "patched" else frozen
                line = f"{tag}: sequencer.sv {source}"
            else:
                source = (here / words[-1]).resolve()
                line = f"{tag + ': ' if tag else ''}{words[0]} {source}"
            path = pathlib.Path(line.split()[-1])
            if not path.is_file():
                fail(f"{path} does not exist")
        elif section == "[script]" and "read_slang" in line and margin:
            line = line.replace("read_slang", f"read_slang -G MARGIN={margin}", 1)
        lines.append(line)
    config = out / "timeout.sby"
    config.write_text("\n".join(lines) + "\n")
    return config


def task_status(folder):
    status = folder / "status"
    if not status.is_file():
        fail(f"{folder.name} wrote no status")
        return "MISSING"
    words = status.read_text().split()
    if len(words) != 3 or words[0] not in ("PASS", "FAIL", "UNKNOWN", "ERROR"):
        fail(f"{folder.name}: status file not understood: {' '.join(words)}")
        return "UNPARSED"
    return words[0]


def properties(folder, task):
    report = folder / f"timeout_{task}.xml"
    if not report.is_file():
        fail(f"{task} wrote no {report.name}")
        return {}
    found = {}
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        kind = case.get("type")
        if kind is None:
            continue
        if case.get("id") is None:
            fail(f"{task}: a property in {report.name} has no name")
            continue
        if case.find("failure") is not None:
            outcome = "failed"
        elif case.find("error") is not None:
            outcome = "error"
        elif case.find("skipped") is not None:
            outcome = "undecided"
        else:
            outcome = "passed"
        found[case.get("id")] = (kind, outcome, case.get("tracefile"))
    return found


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    now = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if now is not None and now % 10 == 0:
                steps.append(dict(values))
            now = int(words[0][1:])
        elif words[0].startswith("b"):
            for name in names.get(words[1], []):
                values[name] = words[0][1:]
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in names.get(words[0][1:], []):
                values[name] = words[0][0]
    if now is not None and now % 10 == 0:
        steps.append(dict(values))
    return steps


def number(step, name):
    text = step.get(name)
    if text is None or not set(text) <= {"0", "1"}:
        raise ValueError(f"{name} is missing or unknown")
    return int(text, 2)


def check_wrap(trace):
    """Returns the key cycles of the rule's counterexample, or fails."""
    try:
        summary = json.loads(trace.with_suffix(".json").read_text())
        failing = [item["step"] for item in summary["assertions"] if item["path"] == ["\\" + RULE]]
        if not failing:
            raise ValueError(f"the simulation of the trace does not fail {RULE}")
        steps = read_vcd(trace)[:failing[0] + 1]
        if len(steps) != failing[0] + 1:
            raise ValueError("the trace is shorter than its summary")
        wanted = ["watch", "timeout", "elapsed", "expired", "since", "outstanding", "armed", "selected",
                  "poll_start", "command", "die_dead"]
        rows = [{name: number(step, name) for name in wanted} for step in steps]
        answered = [number(step, "dut.answered") for step in steps]
    except (OSError, KeyError, ValueError) as problem:
        fail(f"{trace}: {problem}")
        return None

    last = rows[-1]
    watch = last["watch"]
    if any(row["timeout"] != COUNT_MAX for row in rows):
        fail(f"{trace.name}: CH_TIMEOUT is not FFFFFFh throughout")
    wraps = [i for i in range(len(rows) - 1)
             if rows[i]["elapsed"] == COUNT_MAX and rows[i + 1]["elapsed"] == 0 and rows[i + 1]["expired"]]
    if not wraps:
        fail(f"{trace.name}: the count of die {watch} never goes from FFFFFFh to 0")
        return None
    wrap = wraps[0]
    drops = [i for i in range(wrap + 1, len(rows)) if not rows[i]["expired"]]
    if not drops:
        fail(f"{trace.name}: the expired flag of die {watch} stays set after the wrap")
        return None
    drop = drops[0]
    if any(row["command"] for row in rows[wrap:]):
        fail(f"{trace.name}: die {watch} gets a command after the wrap")
    polls = [i for i, row in enumerate(rows) if row["poll_start"]]
    answers = [i for i, value in enumerate(answered) if value]
    if not polls and not rows[0]["armed"]:
        fail(f"{trace.name}: no poll of die {watch}")
    if not (last["armed"] and not last["selected"] and not (last["die_dead"] >> watch) & 1):
        fail(f"{trace.name}: the last step is not die {watch} deselected after a late poll and still alive")
    if not answers or answers[-1] < drop:
        fail(f"{trace.name}: no answer taken after the expired flag drops")
    return {
        "die": watch,
        "wrap": (wrap, rows[wrap]["since"], rows[wrap + 1]["since"]),
        "drop": drop,
        "polls": polls,
        "answer": answers[-1] if answers else None,
        "check": len(rows) - 1,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fixed", default="build/eco/timeout/rtl/channel/sequencer.sv",
                        help="the patched sequencer, which must pass")
    parser.add_argument("--frozen", default="rtl/channel/sequencer.sv", help="the unpatched sequencer, which must fail")
    parser.add_argument("--out", default="build/formal/timeout")
    parser.add_argument("--margin", type=int, default=0, help="cycles below CH_TIMEOUT at which a poll counts as late")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    out = (root / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    fixed = (root / args.fixed).resolve()
    frozen = (root / args.frozen).resolve()
    config = write_config(out, fixed, frozen, args.margin)
    if failures:
        return 1

    # one task at a time on the given jobs, with no make jobserver so that -j holds
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    wall = {}
    for task in TASKS:
        command = ["sby", "-f", "-j", str(args.jobs), "--prefix", str(out / "timeout"), str(config), task]
        start = time.monotonic()
        try:
            done = subprocess.run(command, cwd=out, env=environment, capture_output=True, text=True,
                                  timeout=TIME_LIMIT)
        except FileNotFoundError:
            fail("sby is not installed")
            return 1
        except subprocess.TimeoutExpired:
            fail(f"{task} ran past {TIME_LIMIT} s")
            return 1
        wall[task] = time.monotonic() - start
        (out / f"{task}.log").write_text(done.stdout + done.stderr)
        if not re.search(r"DONE \((PASS|FAIL), rc=\d+\)", done.stdout):
            fail(f"{task} ended without a result, see {out / f'{task}.log'}")

    results = {}
    for task in TASKS:
        folder = out / f"timeout_{task}"
        status = task_status(folder)
        results[task] = (status, wall[task], properties(folder, task) if status in ("PASS", "FAIL") else {})

    # the patched copy proves every assertion
    status, _, found = results["fixed"]
    if status != "PASS":
        fail(f"the patched sequencer gives {status}, not PASS")
    asserts = {name: value for name, value in found.items() if value[0] == "ASSERT"}
    if status == "PASS" and set(asserts) != ASSERTS:
        fail(f"fixed: assertions {sorted(set(asserts) ^ ASSERTS)} missing or unknown")
    for name, (_, outcome, _) in asserts.items():
        if outcome != "passed":
            fail(f"fixed: {name} {outcome}")

    # rtl/ fails at the rule, and otherwise only where the flag has to stay set
    status, _, found = results["frozen"]
    key_cycles = None
    if status != "FAIL":
        fail(f"the unpatched sequencer gives {status}, not FAIL")
    else:
        failed = {name for name, (kind, outcome, _) in found.items() if kind == "ASSERT" and outcome == "failed"}
        if RULE not in failed:
            fail(f"frozen: the rule {RULE} does not fail, only {sorted(failed)}")
        if failed - HELD - {RULE}:
            fail(f"frozen: {sorted(failed - HELD - {RULE})} fail as well")
        trace = found.get(RULE, (None, None, None))[2]
        if RULE in failed:
            if not trace:
                fail(f"frozen: {RULE} has no trace")
            else:
                key_cycles = check_wrap(out / "timeout_frozen" / pathlib.Path(trace).with_suffix(".vcd"))

    # every invariant holds from reset on, and a late poll marks a die dead there
    if results["reset"][0] != "PASS":
        fail(f"the run from reset gives {results['reset'][0]}, not PASS")
    status, _, found = results["cover"]
    reached = {name for name, (kind, outcome, _) in found.items() if kind == "COVER" and outcome == "passed"}
    if status != "PASS" or reached != COVERS:
        fail(f"the cover from reset gives {status}, reached {sorted(reached)}")

    print(f"{'task':<8} {'result':<8} {'seconds':>7}   on {args.jobs} jobs, margin {args.margin}")
    for task in TASKS:
        print(f"{task:<8} {results[task][0]:<8} {results[task][1]:>7.1f}")
    if key_cycles:
        wrap, since_before, since_after = key_cycles["wrap"]
        print(f"rtl/ counterexample on die {key_cycles['die']}: elapsed FFFFFFh at step {wrap} and 0 at step {wrap + 1} "
              f"(cycles since the command {since_before:X}h, {since_after:X}h), expired clear from step {key_cycles['drop']}, "
              f"78h at steps {key_cycles['polls']}, answer taken at step {key_cycles['answer']}, "
              f"die_dead low when the die is deselected at step {key_cycles['check']}")
    if failures:
        print(f"run_proof: {len(failures)} failure(s)")
        return 1
    print("run_proof: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
