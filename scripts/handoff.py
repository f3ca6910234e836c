"""Copies the hand-off views into one folder and writes its MANIFEST."""
import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--stage", action="append", default=[], metavar="LABEL=FOLDER=STAMP",
                    help="a flow stage, the folder that it writes and its stamp")
parser.add_argument("files", nargs="+", metavar="NAME=SOURCE")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def git(*words):
    done = subprocess.run(["git", *words], cwd=root, capture_output=True, text=True)
    if done.returncode:
        fail(f"git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp_time(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


# every source first, so that one run names all that is missing
files = []
for item in args.files:
    name, _, source = item.partition("=")
    if not name or not source:
        fail(f"'{item}' is not NAME=SOURCE")
    files.append((name, Path(source)))
missing = [str(source) for _, source in files if not source.is_file() or not source.stat().st_size]
if missing:
    fail("missing or empty:\n  " + "\n  ".join(missing))

stages = []
for item in args.stage:
    parts = item.split("=")
    if len(parts) != 3:
        fail(f"'{item}' is not LABEL=FOLDER=STAMP")
    label, folder, stamp = parts[0], Path(os.path.abspath(parts[1])), Path(parts[2])
    if not stamp.is_file():
        fail(f"{label}: no stamp {stamp}")
    stages.append((label, folder, stamp, stamp.read_text().strip()))


# by the folder that the file was found in, not where a link leads
def stage_of(source):
    found = None
    for stage in stages:
        if stage[1] in Path(os.path.abspath(source)).parents:
            if found is None or len(str(stage[1])) > len(str(found[1])):
                found = stage
    return found


commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
tracked = set(git("ls-files").splitlines())

# the folder holds exactly the listed views
if args.out.exists():
    shutil.rmtree(args.out)
args.out.mkdir(parents=True)

rows = []
notes = []
stale = {}
by_hash = {}
for name, source in files:
    target = args.out / name
    shutil.copyfile(source, target)
    digest = sha256(target)
    stage = stage_of(source)
    absolute = Path(os.path.abspath(source))
    relative = os.path.relpath(absolute, root) if absolute.is_relative_to(root) else str(source)
    if stage is not None:
        label, folder, stamp, value = stage
        origin = f"{label} stage, stamp {value[:12]}, {relative} of {stamp_time(source)}"
        # a stamp changes only with the stage's inputs, so a file older than its stamp predates them
        if source.stat().st_mtime < stamp.stat().st_mtime:
            stale.setdefault(label, []).append(name)
    elif relative in tracked:
        origin = f"{relative} as committed" + (" (changed in the working tree)" if any(
            line[3:] == relative for line in changed) else "")
    else:
        fail(f"{source} is neither the output of a listed stage nor a committed file")
    if digest in by_hash:
        notes.append(f"{name} has the same content as {by_hash[digest]}")
    by_hash.setdefault(digest, name)
    rows.append((name, target.stat().st_size, digest, origin))

notes = [f"{', '.join(names)} are older than the stamp of the {label} stage, so they were not made from the "
         f"scripts, settings and inputs of this checkout" for label, names in stale.items()] + notes
width = max(len(name) for name, *_ in rows)
lines = [
    "SNAKEFLY-BBM hand-off views",
    f"commit {commit}, " + ("working tree clean" if not changed else
                           f"working tree with {len(changed)} changed or untracked "
                           f"{'file' if len(changed) == 1 else 'files'}"),
    f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')} by make views",
    "",
    "runs",
]
for label, folder, stamp, value in stages:
    lines.append(f"  {label:<12} stamp {value}, {os.path.relpath(folder, root) if folder.is_relative_to(root) else folder}")
lines += ["", f"{'file':<{width}} {'bytes':>10}  sha256{' ' * 58}  made by"]
for name, size, digest, origin in rows:
    lines.append(f"{name:<{width}} {size:>10}  {digest}  {origin}")
lines += ["", "notes"] + [f"  {note}" for note in notes or ["none"]]
(args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
