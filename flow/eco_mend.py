# The top's mend after its ECO rounds (flow/eco_mend.tcl), run by the top's ECO stage after flow/eco_rounds.py.
# Where the chosen round left slew or capacitance misses, their nets are mended at their drivers alone, and the
# result is extracted and judged like a round: with fewer misses it becomes eco.odb, with its parasitics and
# eco.misses, and stands in eco.rounds as "mend N chosen" right after the round that it started from, so that the
# rounds before it are its line; with as many or more, eco.odb stands and the mend is listed after the rounds.
# Misses of other kinds are left to the list that the stage passes on. A step that cannot run fails the stage.
import os
import shutil
import sys

from eco_rounds import CORNERS, misses, run, summary

ELECTRICAL = ("slew", "capacitance")


def main():
    out = os.environ["OUT"]
    left = misses(out, "eco")
    mendable = [line for line in left if line.split()[0] in ELECTRICAL]
    if not mendable:
        print(f"eco_mend: no slew or capacitance miss left ({summary(left)}), eco.odb stands")
        return
    rounds_path = os.path.join(out, "eco.rounds")
    with open(rounds_path) as handle:
        rounds = [line.rstrip("\n") for line in handle if line.strip()]
    chosen = [k for k, line in enumerate(rounds) if line.split()[-1] == "chosen"]
    if len(chosen) != 1:
        sys.exit(f"eco_mend: {rounds_path} names {len(chosen)} chosen rounds")
    print(f"eco_mend: {len(mendable)} of {summary(left)} are of slew or capacitance", flush=True)
    run(out, "mend.log", "flow/eco_mend.tcl", ECO_IN="eco", ECO_OUT="mend")
    run(out, "mend_extract.log", "flow/extract.tcl", STAGE="mend")
    found = misses(out, "mend")
    print(f"eco_mend: mend, {summary(found)}")
    if len(found) < len(left):
        for corner in CORNERS:
            shutil.copyfile(os.path.join(out, f"mend.{corner}.spef"), os.path.join(out, f"eco.{corner}.spef.part"))
        shutil.copyfile(os.path.join(out, "mend.misses"), os.path.join(out, "eco.misses.part"))
        shutil.copyfile(os.path.join(out, "mend.odb"), os.path.join(out, "eco.odb.part"))
        k = chosen[0]
        rounds[k] = rounds[k][: -len(" chosen")]
        rounds.insert(k + 1, f"mend {len(found)} chosen")
        for corner in CORNERS:
            os.replace(os.path.join(out, f"eco.{corner}.spef.part"), os.path.join(out, f"eco.{corner}.spef"))
        os.replace(os.path.join(out, "eco.misses.part"), os.path.join(out, "eco.misses"))
        taken = "chosen"
    else:
        rounds.append(f"mend {len(found)}")
        taken = "not taken; the chosen round stands"
    with open(rounds_path, "w") as handle:
        handle.write("".join(f"{line}\n" for line in rounds))
    print(f"eco_mend: mend {taken}, {summary(misses(out, 'eco'))}")
    for line in misses(out, "eco")[:50]:
        print(f"  {line}")
    if taken == "chosen":
        os.replace(os.path.join(out, "eco.odb.part"), os.path.join(out, "eco.odb"))


if __name__ == "__main__":
    main()
