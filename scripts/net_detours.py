"""Signal nets of a routed database that go round: run as `openroad -python scripts/net_detours.py DB [DB ...]`.

For each database it prints the signal nets with routed wire, those whose global routing guides reach the
south strip (within SOUTH um of the die's south edge) while their lowest pin stands more than PIN_HEIGHT um
above it, which at the top means a route down the channels between the partitions, and those whose wire is
longer than twice their half perimeter plus SLACK um, with the wire that they add over the half perimeter.
A database that cannot be read, or that holds no routed signal net, stops the script with an error."""

import sys

import odb
from openroad import Design, Tech

SOUTH = 100.0
PIN_HEIGHT = 500.0
SLACK = 300.0
LISTED = 10


def detours(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        sys.exit(f"net_detours: {path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    south_edge = block.getDieArea().yMin() / dbu
    routed, south, long = 0, [], []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        points = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                points.append((x / dbu, y / dbu))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
        if len(points) < 2:
            continue
        routed += 1
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        length = wire.getLength() / dbu
        guides = [guide.getBox().yMin() / dbu for guide in net.getGuides()]
        if guides and min(guides) - south_edge < SOUTH and min(ys) - south_edge > PIN_HEIGHT:
            south.append((net.getName(), length, half_perimeter, min(ys)))
        if length > 2 * half_perimeter + SLACK:
            long.append((net.getName(), length, half_perimeter))
    if routed == 0:
        sys.exit(f"net_detours: {path} holds no routed signal net")
    print(f"{path}: {routed} routed signal nets")
    print(f"  guides to the south strip from pins over {PIN_HEIGHT:.0f} um above it: {len(south)}")
    for name, length, half_perimeter, lowest in sorted(south, key=lambda r: r[2] - r[1])[:LISTED]:
        print(f"    {name}: {length:.0f} um of wire, half perimeter {half_perimeter:.0f} um, lowest pin {lowest:.0f} um")
    excess = sum(length - half_perimeter for _, length, half_perimeter in long)
    print(f"  wire over twice the half perimeter plus {SLACK:.0f} um: {len(long)} nets, {excess:,.0f} um over their half perimeters")
    for name, length, half_perimeter in sorted(long, key=lambda r: r[2] - r[1])[:LISTED]:
        print(f"    {name}: {length:.0f} um of wire, half perimeter {half_perimeter:.0f} um")


def main():
    paths = [arg for arg in sys.argv[1:] if not arg.startswith("-")]
    if not paths:
        sys.exit("net_detours: name one or more databases")
    for path in paths:
        detours(path)


if __name__ == "__main__":
    main()
