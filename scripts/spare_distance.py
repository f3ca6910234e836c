#!/usr/bin/env python3
"""Measures, on a level's DEF, how far every flop lies from the nearest complete cluster of spare cells, and what
the clusters take of the level's standard-cell area."""
import argparse
import re
import sys

KINDS = {
    "nand2": r"sg13g2_nand2_\d+",
    "nor2": r"sg13g2_nor2_\d+",
    "xnor2": r"sg13g2_xnor2_\d+",
    "mux2": r"sg13g2_mux2_\d+",
    "inv_a": r"sg13g2_inv_\d+",
    "inv_b": r"sg13g2_inv_\d+",
    "buf": r"sg13g2_buf_\d+",
    "flop": r"sg13g2_sdfrbpq_\d+",
}
SPARE = re.compile(r"^spare_cell_(\d+)_(\w+)$")
FLOP = re.compile(r"^sg13g2_s?df")


def fail(message):
    print(f"spare_distance: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# size, class and pin directions of every macro in the LEF files
def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        found = re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S)
        if not found:
            fail(f"{path} defines no macro")
        for name, body in found:
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)(?: (\w+))? ;", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN (\S+)\s*$.*?^\s*DIRECTION (\w+) ;", body, re.M | re.S)}
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1), kind.group(2), pins)
    return macros


def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not design or not units or not components or not nets:
        fail(f"{path} lacks DESIGN, UNITS, COMPONENTS or NETS")
    scale = int(units.group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(2), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            fail(f"{path}: {name} is not placed")
        cells[name.replace("\\", "")] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale,
                                         place.group(3))
    if len(cells) != int(components.group(1)):
        fail(f"{path}: {len(cells)} components read, the section gives {components.group(1)}")
    # pins of the spare cells that some net reaches
    connected = set()
    for name, pin in re.findall(r"\( (spare_cell_\d+_\w+) (\w+) \)", nets.group(1)):
        connected.add((name.replace("\\", ""), pin))
    return design.group(1), cells, connected


def center(cell, macros):
    master, x, y, orient = cell
    width, height = macros[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell, SRAM and partition in it")
    parser.add_argument("--limit", type=float, default=150.0, help="farthest a flop may lie from a cluster, um")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design, cells, connected = read_def(args.def_file)
    unknown = sorted({master for master, *_ in cells.values() if master not in macros})
    if unknown:
        fail(f"{args.def_file}: no LEF given for {', '.join(unknown[:5])}")

    # Standard-cell area counts every core cell but fill and decap, as sign-off's placement figure does.
    cell_area = 0.0
    clusters = {}
    flops = []
    for name, cell in cells.items():
        master = cell[0]
        width, height, kind, subclass, _ = macros[master]
        if kind != "CORE" or subclass == "SPACER":
            continue
        cell_area += width * height
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(int(spare.group(1)), {})[spare.group(2)] = name
        elif FLOP.match(master):
            flops.append(name)
    if not flops:
        fail(f"{args.def_file} places no flop")
    if not clusters:
        fail(f"{args.def_file} holds no spare cluster")

    # A cluster is complete when it holds every kind on its own master, every output open and every input on a net.
    complete, faults, spare_area = {}, [], 0.0
    for index, members in sorted(clusters.items()):
        problems = [f"no {kind}" for kind in KINDS if kind not in members]
        problems += [f"an unknown kind {kind}" for kind in members if kind not in KINDS]
        for kind, name in members.items():
            master = cells[name][0]
            width, height, _, _, pins = macros[master]
            spare_area += width * height
            if kind in KINDS and not re.fullmatch(KINDS[kind], master):
                problems.append(f"{name} is {master}")
            for pin, direction in pins.items():
                if direction == "OUTPUT" and (name, pin) in connected:
                    problems.append(f"{name}/{pin} drives a net")
                if direction == "INPUT" and (name, pin) not in connected:
                    problems.append(f"{name}/{pin} is left open")
        if problems:
            faults.append(f"cluster {index}: {', '.join(problems)}")
        else:
            complete[index] = [center(cells[name], macros) for name in members.values()]
    if not complete:
        fail(f"{args.def_file}: no cluster is complete ({'; '.join(faults[:3])})")

    # each flop against the farthest cell of a cluster, so that every kind lies within the distance
    worst, worst_flop, worst_cluster = -1.0, None, None
    within = 0
    for name in flops:
        fx, fy = center(cells[name], macros)
        best, best_cluster = None, None
        for index, points in complete.items():
            distance = max(abs(fx - x) + abs(fy - y) for x, y in points)
            if best is None or distance < best:
                best, best_cluster = distance, index
        within += best <= args.limit
        if best > worst:
            worst, worst_flop, worst_cluster = best, name, best_cluster

    share = 100.0 * spare_area / cell_area
    print(f"{design}: {len(clusters)} clusters, {len(complete)} complete, {spare_area:.0f} um2 of spare cells, "
          f"{share:.2f}% of {cell_area:.0f} um2 of standard cells")
    print(f"{design}: {len(flops)} flops, {within} within {args.limit:.0f} um of a complete cluster's farthest cell; "
          f"worst {worst_flop} at {worst:.1f} um from cluster {worst_cluster}")
    print(f"FIGURE spare_clusters_{design} {len(complete)}")
    print(f"FIGURE spare_share_pct_{design} {share:.2f}")
    print(f"FIGURE spare_distance_um_{design} {worst:.1f}")
    for fault in faults:
        print(f"spare_distance: {fault}")
    if faults:
        fail(f"{design}: {len(faults)} clusters are not complete")
    if worst > args.limit:
        fail(f"{design}: {len(flops) - within} flops lie beyond {args.limit:.0f} um of a complete cluster, "
             f"the worst {worst_flop} at {worst:.1f} um")
    print(f"spare_distance: PASS {design}")


if __name__ == "__main__":
    main()
