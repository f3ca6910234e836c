#!/usr/bin/env python3
"""Writes the [frozen] table of an ECO's sign-off configuration from the patch stage's list of the start cells
that it removed (flow/patch.tcl), or checks the committed table against that list with --check."""
import argparse
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"eco_frozen: FAIL: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the patch stage's list, patch.cells")
    parser.add_argument("--start", required=True, help="the start database, as the configuration names it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    path = root / args.cells
    if not path.exists():
        fail(f"{args.cells} is missing")
    removed = []
    added = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["added"] and len(words) >= 2:
            added = int(words[1])
        elif words[:1] == ["removed"] and len(words) == 3:
            removed.append((words[1], words[2]))
        elif words:
            fail(f"{args.cells}: unread line '{line}'")
    if added is None:
        fail(f"{args.cells} gives no count of added cells")

    # sign-off's placement check passes over antenna diodes, and an except name that matches no change fails
    diodes = [name for name, master in removed if master == "sg13g2_antennanp"]
    gates = sorted(name for name, master in removed if master != "sg13g2_antennanp")
    names = ", ".join(f'"{name}"' for name in gates)
    text = (f"# written by scripts/eco_frozen.py from {args.cells}\n"
            "[frozen]\n"
            f'start = "{args.start}"\n'
            'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n'
            f"except = [{names}]\n"
            f'reason = "the {len(gates)} cells under except are gates of the changed registers\' old cones, '
            "which nothing reads once the patch has copied the new cones in, and the patch removes "
            f'{len(diodes)} antenna diodes of those gates as well; it adds {added} cells and no flop"\n')
    target = root / args.out
    if args.check:
        if not target.exists() or target.read_text() != text:
            fail(f"{args.out} does not match {args.cells}; run scripts/eco_frozen.py")
        print(f"eco_frozen: {args.out} lists the {len(gates)} removed gates of {args.cells}")
        return
    target.write_text(text)
    print(f"eco_frozen: {args.out} written, {len(gates)} removed gates listed, {len(diodes)} removed diodes not")


if __name__ == "__main__":
    main()
