#!/usr/bin/env python3
"""Lists the nets whose routing differs between an ECO's start DEF and its final DEF, and sorts them by cause:
nets that the patch stage touched (its list patch.nets), nets on a pin of a cell that the start does not hold
(the repair rounds' cells), and the rest, with the distance from each of the rest to the nearest new cell or wire point of a new or
patched net."""
import argparse
import bisect
import math
import re
import sys


def fail(message):
    sys.exit(f"eco_nets: FAIL: {message}")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{path} lacks UNITS, COMPONENTS or NETS")
    scale = int(units.group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        place = re.search(r"\( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    routing = {}
    pins = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
        name, body = match.groups()
        split = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", body, maxsplit=1)
        pins[name] = re.findall(r"\( (\S+) \S+ \)", split[0])
        routing[name] = " ".join(split[1].split()) if len(split) > 1 else ""
        points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", routing[name])]
        routing[name] = (routing[name], points)
    return cells, routing, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch-nets", required=True)
    args = parser.parse_args()

    start_cells, start_routing, _ = read_def(args.start)
    final_cells, final_routing, final_pins = read_def(args.final)
    try:
        touched = {line.strip().replace("\\", "") for line in open(args.patch_nets) if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.patch_nets}: {error}")
    new_cells = {name for name, (master, _, _) in final_cells.items()
                 if name not in start_cells and not master.startswith("sg13g2_fill")}
    spots = [(x, y) for name in new_cells for _, x, y in [final_cells[name]]]

    def nearest(points):
        best = math.inf
        for px, py in points:
            low = bisect.bisect_left(xs, px - best)
            high = bisect.bisect_right(xs, px + best)
            for x, y in spots[low:high]:
                best = min(best, abs(x - px) + abs(y - py))
        return best

    rerouted = [name for name in final_routing if name in start_routing
                and final_routing[name][0] != start_routing[name][0]]
    new_nets = [name for name in final_routing if name not in start_routing]
    by_patch, by_repair, others = [], [], []
    for name in rerouted:
        if name.replace("\\", "") in touched:
            by_patch.append(name)
        elif any(pin in new_cells for pin in final_pins[name]):
            by_repair.append(name)
        else:
            others.append(name)
    # the new cells and every wire point of the new and the patched nets, which the router had to clear
    for name in new_nets + by_patch:
        spots += final_routing[name][1]
    spots.sort()
    xs = [x for x, _ in spots]
    print(f"nets rerouted {len(rerouted)}, new nets {len(new_nets)}, removed nets "
          f"{sum(1 for name in start_routing if name not in final_routing)}")
    print(f"  touched by the patch stage   {len(by_patch)}")
    print(f"  on a pin of a new cell       {len(by_repair)}")
    print(f"  neither                      {len(others)}")
    if others:
        distances = sorted(nearest(final_routing[name][1] + start_routing[name][1]) for name in others)
        for bound in (10, 20, 50, 100):
            print(f"    with a wire point within {bound:3d} um of a new cell or wire  {sum(d <= bound for d in distances)}")
        print(f"    farthest                              {distances[-1]:.1f} um")
    print(f"FIGURE eco_nets_rerouted {len(rerouted)}")
    print(f"FIGURE eco_nets_rerouted_untouched {len(others)}")


if __name__ == "__main__":
    main()
