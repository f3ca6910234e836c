# The functional patch's repair rounds, on patch.odb and its extraction, as flow/eco_rounds.py runs them after
# routing: until no miss is left, and no more than two rounds in a row without a new fewest. The stage with the
# fewest misses, the patch itself included, becomes eco.odb, and the stage fails when any is left.
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_rounds  # noqa: E402

SCRIPTS = eco_rounds.SCRIPTS + ("flow/patch_round.tcl", "flow/patch_lock.tcl")


def round_stamp(out, previous):
    design = os.environ["DESIGN"]
    paths = list(SCRIPTS) + [f"constraints/{design}.func.sdc", os.path.join(out, f"{previous}.odb"),
                             os.environ["START_CELLS"]]
    # the level's own steps and constraint file, where it has them
    paths += [path for path in (f"flow/{design}/eco.tcl", f"flow/{design}/func.sdc.tcl") if os.path.exists(path)]
    paths += [os.path.join(out, f"{previous}.{corner}.spef") for corner in eco_rounds.CORNERS]
    return eco_rounds.digest(paths, [f"THREADS={os.environ.get('THREADS', '')}"])


def main():
    out = os.environ["OUT"]
    found = {"patch": eco_rounds.misses(out, "patch")}
    print(f"patch: {eco_rounds.summary(found['patch'])} after the patch", flush=True)
    previous = best = "patch"
    stale = 0
    for k in range(1, eco_rounds.ROUNDS + 1):
        if not found[best]:
            break
        stage = f"round{k}"
        stamp = round_stamp(out, previous)
        if eco_rounds.reusable(out, stage, stamp):
            taken = "taken from its earlier run"
        else:
            if os.path.exists(os.path.join(out, f"{stage}.stamp")):
                os.remove(os.path.join(out, f"{stage}.stamp"))
            eco_rounds.run(out, f"{stage}.log", "flow/patch_round.tcl", ECO_IN=previous, ECO_OUT=stage)
            eco_rounds.run(out, f"{stage}_extract.log", "flow/extract.tcl", STAGE=stage)
            with open(os.path.join(out, f"{stage}.stamp"), "w") as handle:
                handle.write(stamp + "\n")
            taken = "run"
        found[stage] = eco_rounds.misses(out, stage)
        print(f"patch: round {k} ({taken}), {eco_rounds.summary(found[stage])}", flush=True)
        if len(found[stage]) < len(found[best]):
            best = stage
            stale = 0
        else:
            stale += 1
        if not found[stage] or stale >= eco_rounds.PATIENCE:
            break
        previous = stage
    shutil.copyfile(os.path.join(out, f"{best}.odb"), os.path.join(out, "eco.odb.part"))
    for corner in eco_rounds.CORNERS:
        shutil.copyfile(os.path.join(out, f"{best}.{corner}.spef"), os.path.join(out, f"eco.{corner}.spef"))
    shutil.copyfile(os.path.join(out, f"{best}.misses"), os.path.join(out, "eco.misses"))
    with open(os.path.join(out, "eco.rounds"), "w") as handle:
        for stage, lines in found.items():
            handle.write(f"{stage} {len(lines)}{' chosen' if stage == best else ''}\n")
    print(f"patch: {best} chosen, {eco_rounds.summary(found[best])}")
    if found[best]:
        for line in found[best][:50]:
            print(f"  {line}")
        os.remove(os.path.join(out, "eco.odb.part"))
        sys.exit(f"patch: {len(found[best])} misses left after the rounds, listed in {out}/eco.misses")
    os.replace(os.path.join(out, "eco.odb.part"), os.path.join(out, "eco.odb"))


if __name__ == "__main__":
    main()
