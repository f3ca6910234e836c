#!/usr/bin/env python3
"""Proves the sequencer's time-out rule and poll bound on rtl/, and shows release 1.2's sequencer failing the rule
with a trace through the wrap of the die's count. Fails on any other outcome."""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent

TASKS = ("fixed", "release_1_2", "polls", "reset", "reset_polls", "cover", "cases", "turns")
RULE = "dead_after_late_poll"
RULE_ASSERTS = {
    RULE, "dead_stays",
    "bus_follows_state", "choices_hold", "restart_shown_on_bus", "die_state_follows", "answer_window_follows",
    "count_follows_wait", "armed_only_in_poll", "armed_keeps_margin", "expired_after_timeout",
}
BOUND_ASSERTS = {
    "poll_decided_in_time", "polls_in_time",
    "bound_bus_follows_state", "bound_choices_hold", "flag_follows_op", "data_in_pairs", "poll_choice_in_turn",
    "poll_wait_follows", "turns_cover_wait",
}
# this one states the held flag, so it fails on release 1.2 alongside the rule
HELD = {"expired_after_timeout"}
COVERS = {
    "cover": {"dead_by_late_poll"},
    "cases": {"ardy_alone_after_program", "rdy_alone_after_reset", "rdy_alone_on_array_page",
              "no_answer_after_program"},
    "turns": {"poll_after_skip", "poll_after_wait"},
}
COUNT_MAX = 0xFFFFFF
TIME_LIMIT = 600

failures = []


def fail(message):
    failures.append(message)
    print(f"run_proof: FAIL: {message}")


def release_copy(sequencer, patch, out):
    """Writes release 1.2's sequencer under out/release_1_2/ from rtl/ and the patch, or fails."""
    copy = out / "release_1_2"
    shutil.rmtree(copy, ignore_errors=True)
    target = copy / "rtl" / "channel" / "sequencer.sv"
    target.parent.mkdir(parents=True)
    shutil.copyfile(sequencer, target)
    if not patch.is_file():
        fail(f"{patch} does not exist")
        return None
    # --forward, no fuzz and no offset, so that a patch that applied before or only nearly applies fails
    done = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(copy),
                           "-i", str(patch)], capture_output=True, text=True)
    if done.returncode or "offset" in done.stdout:
        fail(f"{patch.name} does not apply exactly to {sequencer}:\n{done.stdout}{done.stderr}")
        return None
    left = list(copy.rglob("*.rej")) + list(copy.rglob("*.orig"))
    if left:
        fail(f"{patch.name} left {', '.join(str(path.relative_to(copy)) for path in left)}")
        return None
    if target.read_bytes() == sequencer.read_bytes():
        fail(f"{patch.name} changes nothing in {sequencer}")
        return None
    return target


def write_config(out, sequencer, release):
    lines = []
    section = None
    for line in (here / "timeout.sby").read_text().splitlines():
        if line.startswith("["):
            section = line
        elif section == "[files]" and line.strip():
            tag, _, entry = line.rpartition(":") if ":" in line else ("", "", line)
            words = entry.split()
            if tag.strip() == "rtl":
                source = sequencer
            elif tag.strip() == "old":
                source = release
            else:
                source = (here / words[-1]).resolve()
            line = f"{tag + ': ' if tag else ''}{words[0]} {source}"
            if not source.is_file():
                fail(f"{source} does not exist")
        lines.append(line)
    config = out / "timeout.sby"
    config.write_text("\n".join(lines) + "\n")
    return config


def add_margin(config, margin):
    text = config.read_text().replace("read_slang --top", f"read_slang -G MARGIN={margin} --top")
    config.write_text(text)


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
                  "poll_start", "command", "progress", "die_dead", "waits_reset", "waits_ready", "pages"]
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
    if any(row["command"] or row["progress"] for row in rows[wrap:]):
        fail(f"{trace.name}: die {watch} gets a command or shows progress after the wrap")
    polls = [i for i, row in enumerate(rows) if row["poll_start"]]
    answers = [i for i, value in enumerate(answered) if value]
    if not polls:
        fail(f"{trace.name}: no poll of die {watch}")
    if not (last["armed"] and not last["selected"] and not (last["die_dead"] >> watch) & 1):
        fail(f"{trace.name}: the last step is not die {watch} deselected after a late poll and still alive")
    if not answers or answers[-1] < drop:
        fail(f"{trace.name}: no answer taken after the expired flag drops")
    if last["waits_reset"]:
        owed = "RDY and ARDY"
    elif last["waits_ready"]:
        owed = "RDY"
    elif last["pages"]:
        owed = "ARDY"
    else:
        owed = "nothing"
    return {
        "die": watch,
        "owed": owed,
        "wrap": (wrap, rows[wrap]["since"], rows[wrap + 1]["since"]),
        "drop": drop,
        "polls": polls,
        "answer": answers[-1] if answers else None,
        "check": len(rows) - 1,
    }


def check_proof(task, results, expected):
    status, _, found = results[task]
    if status != "PASS":
        fail(f"{task} gives {status}, not PASS")
    asserts = {name: value for name, value in found.items() if value[0] == "ASSERT"}
    if status == "PASS" and set(asserts) != expected:
        fail(f"{task}: assertions {sorted(set(asserts) ^ expected)} missing or unknown")
    for name, (_, outcome, _) in asserts.items():
        if outcome != "passed":
            fail(f"{task}: {name} {outcome}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sequencer", default="rtl/channel/sequencer.sv", help="the sequencer, which must pass")
    parser.add_argument("--patch", default="formal/timeout/release_1_2.patch",
                        help="the change from the sequencer to release 1.2's, which must fail")
    parser.add_argument("--out", default="build/formal/timeout")
    parser.add_argument("--margin", type=int, default=0, help="cycles below CH_TIMEOUT at which a poll counts as late")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    out = (root / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sequencer = (root / args.sequencer).resolve()
    if not sequencer.is_file():
        fail(f"{sequencer} does not exist")
        return 1
    release = release_copy(sequencer, (root / args.patch).resolve(), out)
    if release is None:
        return 1
    config = write_config(out, sequencer, release)
    if args.margin:
        add_margin(config, args.margin)
    if failures:
        return 1

    # every task in one run on the given jobs, with no make jobserver so that -j holds
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = ["sby", "-f", "-j", str(args.jobs), "--prefix", str(out / "timeout"), str(config), *TASKS]
    start = time.monotonic()
    try:
        done = subprocess.run(command, cwd=out, env=environment, capture_output=True, text=True, timeout=TIME_LIMIT)
    except FileNotFoundError:
        fail("sby is not installed")
        return 1
    except subprocess.TimeoutExpired:
        fail(f"the proof ran past {TIME_LIMIT} s")
        return 1
    wall = time.monotonic() - start
    (out / "sby.log").write_text(done.stdout + done.stderr)
    for task in TASKS:
        if not re.search(rf"\[\S*timeout_{task}\] DONE \((PASS|FAIL|UNKNOWN|ERROR), rc=\d+\)", done.stdout):
            fail(f"{task} ended without a result, see {out / 'sby.log'}")

    results = {}
    for task in TASKS:
        folder = out / f"timeout_{task}"
        status = task_status(folder)
        seconds = None
        match = re.search(rf"\[\S*timeout_{task}\] summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)",
                          done.stdout)
        if match:
            seconds = int(match.group(1))
        results[task] = (status, seconds, properties(folder, task) if status in ("PASS", "FAIL") else {})

    # rtl/ proves the rule and the bound
    check_proof("fixed", results, RULE_ASSERTS)
    check_proof("polls", results, BOUND_ASSERTS)

    # release 1.2 fails at the rule, and otherwise only where the flag has to stay set
    status, _, found = results["release_1_2"]
    key_cycles = None
    if status != "FAIL":
        fail(f"release 1.2's sequencer gives {status}, not FAIL")
    else:
        failed = {name for name, (kind, outcome, _) in found.items() if kind == "ASSERT" and outcome == "failed"}
        if RULE not in failed:
            fail(f"release_1_2: the rule {RULE} does not fail, only {sorted(failed)}")
        if failed - HELD - {RULE}:
            fail(f"release_1_2: {sorted(failed - HELD - {RULE})} fail as well")
        trace = found.get(RULE, (None, None, None))[2]
        if RULE in failed:
            if not trace:
                fail(f"release_1_2: {RULE} has no trace")
            else:
                key_cycles = check_wrap(out / "timeout_release_1_2" / pathlib.Path(trace).with_suffix(".vcd"))

    # every invariant holds from reset on, and each cover is reached
    for task, expected in (("reset", RULE_ASSERTS), ("reset_polls", BOUND_ASSERTS)):
        check_proof(task, results, expected)
    for task, wanted in COVERS.items():
        status, _, found = results[task]
        reached = {name for name, (kind, outcome, _) in found.items() if kind == "COVER" and outcome == "passed"}
        if status != "PASS" or reached != wanted:
            fail(f"{task} gives {status}, reached {sorted(reached)} of {sorted(wanted)}")

    print(f"{'task':<12} {'result':<8} {'seconds':>7}   on {args.jobs} jobs, margin {args.margin}")
    for task in TASKS:
        seconds = results[task][1]
        print(f"{task:<12} {results[task][0]:<8} {'-' if seconds is None else seconds:>7}")
    print(f"{'all':<12} {'':<8} {wall:>7.1f}")
    if key_cycles:
        wrap, since_before, since_after = key_cycles["wrap"]
        print(f"release 1.2 counterexample on die {key_cycles['die']}, owing {key_cycles['owed']}: elapsed FFFFFFh at "
              f"step {wrap} and 0 at step {wrap + 1} (cycles since the restart {since_before:X}h, {since_after:X}h), "
              f"expired clear from step {key_cycles['drop']}, 78h at steps {key_cycles['polls']}, answer taken at "
              f"step {key_cycles['answer']}, die_dead low when the die is deselected at step {key_cycles['check']}")
    if failures:
        print(f"run_proof: {len(failures)} failure(s)")
        return 1
    print("run_proof: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
