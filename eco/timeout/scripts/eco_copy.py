#!/usr/bin/env python3
"""Makes the patched copy of rtl/ that an ECO's synthesis, benches, proof and design descriptions read.

The copy holds rtl/ with every patch of eco/NAME/ applied in name order, and the file lists with their paths
pointing into the copy. A file is written only where its content changes, so that make's content stamps and
the simulators' dates stay as they were. The script fails when a patch does not apply exactly."""
import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

root = pathlib.Path(__file__).resolve().parent.parent
LISTS = ("files_channel.f", "files_top.f")


def fail(message):
    sys.exit(f"eco_copy: FAIL: {message}")


def write_if_changed(path, content):
    if path.exists() and path.read_bytes() == content:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(content)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="folder name under eco/")
    parser.add_argument("--out", required=True, help="the copy's folder, relative to the project's root")
    args = parser.parse_args()

    patches = sorted((root / "eco" / args.eco).glob("*.patch"))
    if not patches:
        fail(f"eco/{args.eco} holds no patch")
    # the copy is named from the root as given, since the build folder may be a link
    prefix = pathlib.PurePosixPath(args.out).as_posix().rstrip("/")
    if prefix.startswith("/") or ".." in pathlib.PurePosixPath(prefix).parts:
        fail(f"{args.out} is not a folder inside the project")
    out = root / prefix

    with tempfile.TemporaryDirectory() as scratch:
        work = pathlib.Path(scratch)
        shutil.copytree(root / "rtl", work / "rtl")
        for patch in patches:
            # --forward and no fuzz, so that a patch that applied before or only nearly applies fails
            done = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(work),
                                   "-i", str(patch)], capture_output=True, text=True)
            if done.returncode:
                fail(f"{patch.relative_to(root)} does not apply:\n{done.stdout}{done.stderr}")
            rejects = list(work.rglob("*.rej")) + list(work.rglob("*.orig"))
            if rejects:
                fail(f"{patch.relative_to(root)} left {', '.join(str(r.relative_to(work)) for r in rejects)}")

        # the file lists name the copy's files
        for name in LISTS:
            lines = []
            for line in (work / "rtl" / name).read_text().splitlines():
                entry = line.split("#")[0].strip()
                if entry.startswith("rtl/"):
                    line = line.replace(entry, f"{prefix}/{entry}", 1)
                lines.append(line)
            (work / "rtl" / name).write_text("\n".join(lines) + "\n")

        changed = 0
        wanted = set()
        for source in sorted((work / "rtl").rglob("*")):
            if source.is_file():
                relative = source.relative_to(work)
                wanted.add(relative)
                changed += write_if_changed(out / relative, source.read_bytes())
        for stale in sorted((out / "rtl").rglob("*")):
            if stale.is_file() and stale.relative_to(out) not in wanted:
                stale.unlink()
                changed += 1
    print(f"eco_copy: {prefix}/rtl from rtl/ with {len(patches)} patch(es) of eco/{args.eco}, {changed} file(s) written")


if __name__ == "__main__":
    main()
