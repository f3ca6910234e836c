import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

# partition targets
UTILIZATION_PCT = 52.0
REGISTER_CHANNEL_UM = (80.0, 100.0)
WEST_CHANNEL_UM = 19.2
PHY_ORDER = ["phy_ce_n", "phy_cle", "phy_ale", "phy_we", "phy_re", "phy_dq_out", "phy_dq_in", "phy_dq_valid", "phy_phase"]
TOP_FACING = ["page_", "fail_", "spare_", "redir_", "rf_", "cmt_", "cfg_", "busy", "rst_", "clk_core"]
SOUTH_TEST = ["scan_", "test_mode", "clk_fl"]

# top targets
# the process monitor's site given to the chip, about 4% of the outline (4.0% of release 1.0's, 4.1% of 7.14 mm2)
KEEPOUT_SITE_UM = (869.76, 340.0)
KEEPOUT_PCT = (3.9, 4.6)
KEEPOUT_EAST_OF_CENTRE_UM = (140.0, 160.0)
KEEPOUT_HALO_UM = 20.0
PARTITION_Y_UM = 60.0
PARTITION_GAP_UM = 40.0
TRUNK_CORRIDOR_UM = 40.0
CLOCK_ENTRY_UM = 50.0
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# the kit's TM2.bR: wide TopMetal2 running alongside other TopMetal2
TM2_WIDE_UM = 5.0
TM2_RUN_UM = 50.0
TM2_SPACE_UM = 5.0

SLACK_UM = 0.5

# scan
SCAN_CHAIN_MAX = {"bbm_channel": 300, "bbm_top": 600}


@dataclass
class Layout:
    design: str = ""
    die: tuple = ()
    core: tuple = ()
    routing: tuple = ()
    macros: list = field(default_factory=list)
    cells: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    obstructions: list = field(default_factory=list)
    straps: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    wired_nets: int = -1


def numbers(words):
    return tuple(float(word) for word in words)


def read_layout(path):
    layout = Layout()
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        kind, rest = words[0], words[1:]
        try:
            if kind == "design" and len(rest) == 1:
                layout.design = rest[0]
            elif kind in ("die", "core") and len(rest) == 5:
                setattr(layout, kind, numbers(rest[1:]))
            elif kind == "routing_layers" and len(rest) == 2:
                layout.routing = tuple(rest)
            elif kind == "macro" and len(rest) == 8:
                name, master, orient, side = rest[:4]
                layout.macros.append((name.replace("\\", ""), master, orient, side, numbers(rest[4:])))
            elif kind == "cell" and len(rest) == 5:
                layout.cells.append((rest[0], numbers(rest[1:])))
            elif kind == "pin" and len(rest) == 7:
                name = rest[0].replace("\\", "")
                layout.pins.setdefault(name, []).append((rest[1], rest[2], numbers(rest[3:])))
            elif kind == "placement_blockage" and len(rest) == 5:
                layout.blockages.append(numbers(rest[1:]))
            elif kind == "obstruction" and len(rest) == 5:
                layout.obstructions.append((rest[0], numbers(rest[1:])))
            elif kind == "strap" and len(rest) == 5:
                net, layer = rest[0].rsplit(":", 1)
                layout.straps.append((net, layer, numbers(rest[1:])))
            elif kind == "row" and len(rest) == 5:
                layout.rows.append(numbers(rest[1:]))
            elif kind == "wired_nets" and len(rest) == 1:
                layout.wired_nets = int(rest[0])
            elif kind == "end" and not rest:
                ended = True
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"check_floorplan: {path}:{number}: unreadable line: {line}")
    if not ended:
        sys.exit(f"check_floorplan: {path} ends early, without its end line")
    if not (layout.design and layout.die and layout.core and layout.routing) or layout.wired_nets < 0:
        sys.exit(f"check_floorplan: {path} lacks a design, die, core, routing or wired_nets line")
    return layout


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlaps(a, b):
    return area(intersection(a, b)) > 0


def grown(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found[1]) if found else 0


def side(die, box):
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= SLACK_UM else "inside"


class Checks:
    def __init__(self):
        self.counts = {"passed": 0, "failed": 0, "skipped": 0}

    def judge(self, name, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}")
        self.counts["passed" if ok else "failed"] += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")
        self.counts["skipped"] += 1


def signal_pins(layout):
    return {name: shapes for name, shapes in layout.pins.items() if shapes[0][0] not in ("POWER", "GROUND")}


def pin_sides(layout, prefixes, wanted, checks, label):
    wrong = []
    matched = 0
    for name, shapes in signal_pins(layout).items():
        if any(name.startswith(prefix) for prefix in prefixes):
            matched += 1
            sides = {side(layout.die, box) for _, _, box in shapes}
            if sides != {wanted}:
                wrong.append(f"{name} on {'/'.join(sorted(sides))}")
    checks.judge(label, matched > 0 and not wrong, f"{matched} pins on the {wanted} edge" if matched and not wrong
                 else f"{len(wrong)} of {matched} pins off the {wanted} edge: {wrong[:5]}")


def pin_order(layout, prefix, checks, label, span=None):
    pins = signal_pins(layout)
    order = []
    for group in PHY_ORDER:
        bits = sorted((name for name in pins if base(name) == prefix + group[len("phy_"):]), key=index)
        if not bits:
            checks.judge(label, False, f"no pin {prefix}{group[len('phy_'):]}")
            return
        order += bits
    xs = [pins[name][0][2][0] for name in order]
    ascending = all(a < b for a, b in zip(xs, xs[1:]))
    inside = span is None or all(span[0] <= x <= span[1] for x in xs)
    checks.judge(label, ascending and inside,
                 f"{len(order)} pins west to east from x = {xs[0]:.2f} to {xs[-1]:.2f} um" if ascending and inside
                 else f"{len(order)} pins not in the partition pin order or outside x {span}: {xs[:6]}")


def layers(layout, limits, checks):
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    if not top or not supply:
        checks.judge("routing layers", False, "the limits give no [routing] top_layer and top_supply_layer")
        return
    checks.judge("routing layers", layout.routing[1] == top, f"signals routed {layout.routing[0]} to {layout.routing[1]}, "
                 f"the limit {top}")
    ceiling = ROUTING_LAYERS.index(top)
    high = sorted({f"{name} on {layer}" for name, shapes in signal_pins(layout).items() for _, layer, _ in shapes
                   if layer not in ROUTING_LAYERS or ROUTING_LAYERS.index(layer) > ceiling})
    checks.judge("signal pin layers", not high, f"every signal pin at or below {top}" if not high else f"above {top}: {high[:5]}")
    supplies = [(name, layer) for name, shapes in layout.pins.items() for kind, layer, _ in shapes if kind in ("POWER", "GROUND")]
    wrong = sorted({f"{name} on {layer}" for name, layer in supplies if layer != supply})
    checks.judge("supply pin layer", supplies and not wrong, f"{len(supplies)} supply pin shapes on {supply}" if supplies and not wrong
                 else f"supply pins off {supply}: {wrong[:5] or 'none found'}")
    if layout.wired_nets:
        checks.judge("wire layers", False, f"{layout.wired_nets} nets have wires, whose layers this script does not judge yet")
    else:
        checks.skip("wire layers", "no net is routed yet")


def utilization(layout):
    cell_area = sum(area(box) for _, box in layout.cells)
    macro_area = sum(area(intersection(box, layout.core)) for *_, box in layout.macros)
    return 100.0 * cell_area / (area(layout.core) - macro_area)


def chains(layout, checks, path):
    scan = {name.split(":")[0] for name, _ in layout.cells if ":sg13g2_sdf" in name}
    # spare flops stay out of the chains, since their outputs drive nothing
    spares = {name for name in scan if re.fullmatch(r"spare_cell_\d+_flop", name)}
    scan -= spares
    if not scan:
        checks.skip("scan chains", "no scan flop is placed yet, so there is no chain to hold to the targets")
        return
    if not path.exists():
        checks.judge("scan chains", False, f"{len(scan)} scan flops are placed, but {path} is missing")
        return
    lengths, clocks, members, ends, faults = {}, {}, [], {}, []
    chain = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain" and len(words) == 6 and words[2] == "clock" and words[4] == "length":
            chain = int(words[1])
            lengths[chain] = int(words[5])
            clocks[chain] = words[3]
            count = 0
        elif line.startswith("  ") and len(words) == 1 and chain is not None:
            members.append(words[0])
            ends[chain] = words[0]
            count += 1
        else:
            faults.append(f"unread line '{line}'")
    for index, length in lengths.items():
        if length > SCAN_CHAIN_MAX[layout.design]:
            faults.append(f"chain {index} has {length} flops, over {SCAN_CHAIN_MAX[layout.design]}")
        if re.search(r"stage\\?\[0\\?\]|sync\.d\$|_sync_n\$", ends.get(index, "")):
            faults.append(f"chain {index} ends on the synchronizer stage {ends[index]}")
    if sum(lengths.values()) != len(members):
        faults.append(f"chain lengths add up to {sum(lengths.values())}, {len(members)} flops listed")
    names = {name.replace("\\", "") for name in members}
    placed = {name.replace("\\", "") for name in scan}
    if names & spares:
        faults.append(f"{len(names & spares)} spare flops in a chain")
    if names != placed or len(members) != len(names):
        faults.append(f"{len(placed - names)} placed scan flops in no chain, {len(names - placed)} listed flops not placed, "
                      f"{len(members) - len(names)} listed twice")
    checks.judge("scan chains", not faults,
                 f"{len(lengths)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops, "
                 f"clocks {sorted(set(clocks.values()))}, {len(spares)} spare flops outside them" if not faults
                 else "; ".join(faults[:5]))


def check_channel(layout, checks):
    percent = utilization(layout)
    checks.judge("utilization", percent <= UTILIZATION_PCT, f"{percent:.1f}% of the core less macros, target {UTILIZATION_PCT}%")

    halves = sorted((m for m in layout.macros if m[1].startswith("RM_IHPSG13_2P_512x32")), key=lambda m: -m[4][1])
    if len(halves) != 2:
        checks.judge("staging halves", False, f"{len(halves)} found, 2 planned")
        return
    north, south = halves
    gap = north[4][1] - south[4][3]
    flush = all(-SLACK_UM <= m[4][0] - layout.core[0] <= WEST_CHANNEL_UM + SLACK_UM for m in halves) \
        and abs(north[4][3] - layout.core[3]) <= SLACK_UM
    facing = north[2:4] == ("R0", "south") and south[2:4] == ("MX", "north")
    checks.judge("staging halves", flush and facing and REGISTER_CHANNEL_UM[0] <= gap <= REGISTER_CHANNEL_UM[1],
                 f"north {north[2]} pins {north[3]}, south {south[2]} pins {south[3]}, register channel {gap:.1f} um, "
                 f"{'at' if flush else 'away from'} the west edge, within a {WEST_CHANNEL_UM} um routing channel, and flush with the north core edge")

    east_edge = max(m[4][2] for m in halves)
    pools = [m for m in layout.macros if m[1].startswith("RM_IHPSG13_1P_512x16")]
    if len(pools) != 1:
        checks.judge("spare pool SRAM", False, f"{len(pools)} found, 1 planned")
    else:
        _, _, orient, facing_side, box = pools[0]
        clearance = {"north": layout.core[3] - box[3], "south": box[1] - layout.core[1],
                     "east": layout.core[2] - box[2], "west": box[0] - layout.core[0]}[facing_side]
        checks.judge("spare pool SRAM", box[0] >= east_edge and clearance > SLACK_UM,
                     f"{orient} at x = {box[0]:.1f} um (east column from {east_edge:.1f}), pins {facing_side}, "
                     f"{clearance:.1f} um from the core edge that they face")

    pin_sides(layout, ["phy_"] + SOUTH_TEST, "south", checks, "PHY, clk_fl and scan pins")
    pin_order(layout, "phy_", checks, "partition pin order")
    pin_sides(layout, TOP_FACING, "north", checks, "top-facing pins")
    west = [name for name, shapes in signal_pins(layout).items() if any(name.startswith(p) for p in TOP_FACING)
            and shapes[0][2][0] < east_edge]
    checks.judge("top-facing pins east of the halves", not west, "all of them" if not west else f"over the halves: {west[:5]}")


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_top(layout, checks):
    # the keep-out is the box obstructed on every layer; the TopMetal2 clearance round it is a box of its own
    layers_of = {}
    for layer, box in layout.obstructions:
        layers_of.setdefault(box, set()).add(layer)
    keepouts = [box for box, layers in layers_of.items() if layers >= set(ROUTING_LAYERS)]
    if len(keepouts) != 1:
        found = {box: sorted(layers) for box, layers in layers_of.items()}
        checks.judge("keep-out", False, f"expected one box obstructed on {ROUTING_LAYERS}, found {found}")
        return
    keepout = keepouts[0]
    others = [box for box in layers_of if box != keepout and not (layers_of[box] <= {"TopMetal2"} and contains(box, keepout))]
    checks.judge("keep-out clearance", not others, "only a TopMetal2 box round the keep-out besides it" if not others
                 else f"other obstructions: {others[:3]}")
    percent = 100.0 * area(keepout) / area(layout.die)
    centre_x = (keepout[0] + keepout[2]) / 2 - (layout.die[0] + layout.die[2]) / 2
    north = (keepout[1] + keepout[3]) / 2 > (layout.die[1] + layout.die[3]) / 2
    size = (keepout[2] - keepout[0], keepout[3] - keepout[1])
    site = all(abs(a - b) <= SLACK_UM for a, b in zip(size, KEEPOUT_SITE_UM))
    checks.judge("keep-out", site and KEEPOUT_PCT[0] <= percent <= KEEPOUT_PCT[1] and KEEPOUT_EAST_OF_CENTRE_UM[0]
                 <= centre_x <= KEEPOUT_EAST_OF_CENTRE_UM[1] and north,
                 f"{size[0]:.2f} x {size[1]:.2f} um, {percent:.2f}% of the outline, centre {centre_x:.1f} um east of "
                 f"the die centre, in the {'north' if north else 'south'} half")
    halo = grown(keepout, KEEPOUT_HALO_UM)
    halo_ok = any(all(abs(a - b) <= SLACK_UM for a, b in zip(blockage, halo)) for blockage in layout.blockages)
    checks.judge("keep-out halo", halo_ok, f"placement blockage {KEEPOUT_HALO_UM} um around it" if halo_ok else "no placement blockage matches it")
    inside = [name for name, box in layout.cells if overlaps(box, halo)] + [m[0] for m in layout.macros if overlaps(m[4], halo)]
    checks.judge("nothing placed in the keep-out", not inside, "no cell or macro" if not inside else f"{len(inside)}: {inside[:5]}")
    straps = [f"{net} {layer}" for net, layer, box in layout.straps if overlaps(box, keepout)]
    rows = [box for box in layout.rows if overlaps(box, halo)]
    checks.judge("no strap or row in the keep-out", not straps and not rows,
                 "none" if not straps and not rows else f"{len(straps)} straps, {len(rows)} rows: {straps[:3]}")

    partitions = sorted((m for m in layout.macros if m[1] == "bbm_channel"), key=lambda m: m[4][0])
    names = [m[0] for m in partitions]
    gaps = [b[4][0] - a[4][2] for a, b in zip(partitions, partitions[1:])]
    placed = (len(partitions) == 4 and names == [f"u_chan{n}" for n in range(4)] and all(m[2] == "R0" for m in partitions)
              and all(abs(m[4][1] - PARTITION_Y_UM) <= SLACK_UM for m in partitions) and all(g <= PARTITION_GAP_UM + 1e-6 for g in gaps))
    checks.judge("partitions", placed, f"{names} west to east at y = {[m[4][1] for m in partitions]}, channels {gaps} um")

    srams = [m for m in layout.macros if m[1].startswith(("RM_IHPSG13_1P_1024x32", "RM_IHPSG13_1P_256x32"))]
    east = max((m[4][2] for m in srams), default=0.0)
    facing = all(m[2:4] == ("R0", "south") for m in srams)
    checks.judge("map region", len(srams) == 3 and facing and east <= halo[0] - TRUNK_CORRIDOR_UM,
                 f"{len(srams)} SRAMs, pins {'south' if facing else 'not all south'}, "
                 f"trunk corridor {halo[0] - east:.1f} um to the keep-out halo")

    pin_sides(layout, ["dma_", "apb_", "rst_core_n", "rst_fl_n", "presetn"], "west", checks, "DMA, APB and reset pins")
    middle = (layout.die[0] + layout.die[2]) / 2
    pins = signal_pins(layout)
    for names_, edge in ((("clk_core", "pclk"), "north"), (("clk_fl",), "south")):
        where = [(side(layout.die, pins[n][0][2]), pins[n][0][2][0]) for n in names_ if n in pins]
        ok = len(where) == len(names_) and all(s == edge and abs(x - middle) <= CLOCK_ENTRY_UM for s, x in where)
        checks.judge(f"{'/'.join(names_)} entry", ok, f"{where}, the middle at x = {middle:.1f} um")
    pin_sides(layout, ["phy"], "south", checks, "PHY pins")
    for n, partition in enumerate(partitions):
        pin_order(layout, f"phy{n}_", checks, f"phy{n} pins below u_chan{n}", (partition[4][0], partition[4][2]))

    tm2 = [(net, box) for net, layer, box in layout.straps if layer == "TopMetal2"]
    close = []
    for i, (net_a, a) in enumerate(tm2):
        for net_b, b in tm2[i + 1:]:
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= TM2_WIDE_UM:
                continue
            run_x, run_y = min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1])
            space = max(-run_x, -run_y)
            if space <= 0 and net_a == net_b:
                continue
            if max(run_x, run_y) > TM2_RUN_UM and space < TM2_SPACE_UM:
                close.append(f"{net_a}/{net_b} {space:.2f} um at {a[:2]}")
    checks.judge("TopMetal2 spacing", tm2 and not close, f"{len(tm2)} TopMetal2 shapes, wide ones {TM2_SPACE_UM} um apart or more"
                 if tm2 and not close else f"{len(close) or 'no shapes'}: {close[:3]}")
    print(f"INFO top cell density: {utilization(layout):.1f}% of the core less macros")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bbm_channel", "bbm_top"):
        sys.exit("usage: check_floorplan.py bbm_channel|bbm_top LAYOUT_REPORT")
    level, report = sys.argv[1:]
    layout = read_layout(report)
    if layout.design != level:
        sys.exit(f"check_floorplan: {report} is of {layout.design}, not {level}")
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    checks = Checks()
    check_channel(layout, checks) if level == "bbm_channel" else check_top(layout, checks)
    layers(layout, limits, checks)
    chains(layout, checks, Path(report).parent / "scan.chains")
    print("floorplan: {passed} passed, {failed} failed, {skipped} skipped".format(**checks.counts))
    sys.exit(1 if checks.counts["failed"] else 0)


if __name__ == "__main__":
    main()
