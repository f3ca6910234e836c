# Rounds go on while the misses fall. The round with the fewest becomes eco.odb, and the stage fails with its
# list unless ECO_ALLOW_MISSES=1 is given, which is for diagnosis and is said in the log.
import os
import shutil
import subprocess
import sys

ROUNDS = 4
CORNERS = ("slow", "typ", "fast")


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
    for k in range(1, ROUNDS + 1):
        stage = f"eco{k}"
        run(out, f"{stage}.log", "flow/eco.tcl", ECO_IN=previous, ECO_OUT=stage)
        run(out, f"{stage}_extract.log", "flow/extract.tcl", STAGE=stage)
        found[stage] = misses(out, stage)
        print(f"eco: round {k}, {summary(found[stage])}", flush=True)
        if best is None or len(found[stage]) <= len(found[best]):
            best = stage
        if not found[stage] or len(found[stage]) >= len(found[previous]):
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
        if os.environ.get("ECO_ALLOW_MISSES") == "1":
            print(f"eco: {len(left)} misses left, passed on only because ECO_ALLOW_MISSES=1 was given")
        else:
            os.remove(os.path.join(out, "eco.odb.part"))
            sys.exit(f"eco: {len(left)} misses left after the rounds, listed in {out}/eco.misses")
    os.replace(os.path.join(out, "eco.odb.part"), os.path.join(out, "eco.odb"))


if __name__ == "__main__":
    main()
