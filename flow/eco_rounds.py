# Rounds go on until no miss is left, and stop after two rounds in a row without a new fewest or after eight
# (release 2.0's top trial reached none in its fifth round, under the release bars). The round with
# the fewest becomes eco.odb with its list of misses, eco.misses, which the stage prints. Misses left after the
# rounds do not stop the build: the final stage, the views and sign-off go on, and the own check eco_misses
# (make measure-eco), which make signoff runs, fails on each unless signoff/pending lists it. A round that cannot
# run fails the stage. A round whose inputs' content is unchanged is taken from its earlier run.
import hashlib
import os
import shutil
import subprocess
import sys

ROUNDS = 8
PATIENCE = 2
CORNERS = ("slow", "typ", "fast")
SCRIPTS = ("flow/eco.tcl", "flow/extract.tcl", "flow/parasitics.tcl", "flow/common.tcl", "flow/kit.tcl",
           "flow/scan.tcl")


def run(out, log, script, **extra):
    env = dict(os.environ, **extra)
    path = os.path.join(out, log)
    with open(path, "w") as handle:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", script], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        with open(path) as handle:
            sys.stdout.write("".join(handle.readlines()[-30:]))
        sys.exit(f"eco: {script} failed, see {path}")


def digest(paths, settings):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            content = handle.read()
        if path.endswith(".spef"):
            # the extraction's time of day is no input
            content = b"".join(line for line in content.splitlines(keepends=True) if not line.startswith(b"*DATE "))
        hasher.update(hashlib.sha256(content).digest())
    for setting in settings:
        hasher.update(setting.encode() + b"\0")
    return hasher.hexdigest()


def round_stamp(out, previous):
    """The content of everything that a round reads: its scripts and the level's own, constraints, the stage before it with its
    parasitics, the partitions' views and the thread count."""
    design = os.environ["DESIGN"]
    paths = list(SCRIPTS) + [f"constraints/{design}.func.sdc", os.path.join(out, f"{previous}.odb")]
    # the level's own steps and constraint file, where it has them
    for path in (f"flow/{design}/eco.tcl", f"flow/{design}/func.sdc.tcl"):
        if os.path.exists(path):
            paths.append(path)
    paths += [os.path.join(out, f"{previous}.{corner}.spef") for corner in CORNERS]
    views = os.environ.get("PARTITION_VIEWS", "")
    if views:
        paths += sorted(os.path.join(views, name) for name in os.listdir(views)
                        if name.endswith((".lib", ".lef", ".latency.tcl")))
    return digest(paths, [f"THREADS={os.environ.get('THREADS', '')}"])


def reusable(out, stage, stamp):
    files = [f"{stage}.odb", f"{stage}.misses", f"{stage}.stamp"] + [f"{stage}.{corner}.spef" for corner in CORNERS]
    if not all(os.path.exists(os.path.join(out, name)) for name in files):
        return False
    with open(os.path.join(out, f"{stage}.stamp")) as handle:
        return handle.read().strip() == stamp


def misses(out, stage):
    path = os.path.join(out, f"{stage}.misses")
    if not os.path.exists(path):
        sys.exit(f"eco: no list of misses {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def summary(found):
    kinds = {}
    for line in found:
        kind = line.split()[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    return f"{len(found)} misses" + (f" ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})" if kinds else "")


def main():
    out = os.environ["OUT"]
    if not os.path.exists(os.path.join(out, "route.misses")):
        sys.exit("eco: the routed stage has no list of misses; run flow/extract.tcl with STAGE=route first")
    found = {"route": misses(out, "route")}
    print(f"eco: route, {summary(found['route'])}", flush=True)
    previous = "route"
    best = None
    stale = 0
    for k in range(1, ROUNDS + 1):
        stage = f"eco{k}"
        stamp = round_stamp(out, previous)
        if reusable(out, stage, stamp):
            taken = "taken from its earlier run"
        else:
            if os.path.exists(os.path.join(out, f"{stage}.stamp")):
                os.remove(os.path.join(out, f"{stage}.stamp"))
            run(out, f"{stage}.log", "flow/eco.tcl", ECO_IN=previous, ECO_OUT=stage)
            run(out, f"{stage}_extract.log", "flow/extract.tcl", STAGE=stage)
            with open(os.path.join(out, f"{stage}.stamp"), "w") as handle:
                handle.write(stamp + "\n")
            taken = "run"
        found[stage] = misses(out, stage)
        print(f"eco: round {k} ({taken}), {summary(found[stage])}", flush=True)
        if best is None or len(found[stage]) < len(found[best]):
            best = stage
            stale = 0
        else:
            stale += 1
        if not found[stage] or stale >= PATIENCE:
            break
        previous = stage
    shutil.copyfile(os.path.join(out, f"{best}.odb"), os.path.join(out, "eco.odb.part"))
    for corner in CORNERS:
        shutil.copyfile(os.path.join(out, f"{best}.{corner}.spef"), os.path.join(out, f"eco.{corner}.spef"))
    shutil.copyfile(os.path.join(out, f"{best}.misses"), os.path.join(out, "eco.misses"))
    with open(os.path.join(out, "eco.rounds"), "w") as handle:
        for stage, lines in found.items():
            handle.write(f"{stage} {len(lines)}{' chosen' if stage == best else ''}\n")
    print(f"eco: {best} chosen, {summary(found[best])}")
    left = found[best]
    if left:
        for line in left[:50]:
            print(f"  {line}")
        print(f"eco: {len(left)} misses left after the rounds, listed in {out}/eco.misses and passed on to the final "
              "stage; make measure-eco fails on them")
    os.replace(os.path.join(out, "eco.odb.part"), os.path.join(out, "eco.odb"))


if __name__ == "__main__":
    main()
