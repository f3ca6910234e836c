import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# the kit's TM2.bR
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

# range of the closest-pair figure
SEARCH_UM = 40.0

LAYER_NAMES = ["TopMetal2.drawing", "TopMetal2.filler", "TopMetal1.drawing", "IND.drawing"]


class Unreadable(Exception):
    pass


def kit_layers():
    path = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not path.is_file():
        raise Unreadable(f"cannot read the kit's layer map {path}")
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name in LAYER_NAMES and source:
            number, datatype = source.split("@")[0].split("/")
            layers[name] = (int(number), int(datatype))
    missing = [name for name in LAYER_NAMES if name not in layers]
    if missing:
        raise Unreadable(f"{path} names no layer for {', '.join(missing)}")
    return layers


def load(path, layers, top_name):
    if not Path(path).is_file():
        raise Unreadable(f"cannot read {path}")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, name in enumerate(LAYER_NAMES):
        options.layer_map.map(db.LayerInfo(*layers[name]), index)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if top_name:
        tops = [cell for cell in tops if cell.name == top_name]
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise Unreadable(f"{path} has top cells {names}, expected one{' named ' + top_name if top_name else ''}")
    return layout, tops[0]


def region(layout, top, layer):
    index = layout.find_layer(db.LayerInfo(*layer))
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Shielding is off, because each wide part lies on the shape that it came from and shields every pair. Below
# 5 um nothing fits between two shapes (2 um of width and two spaces of 2 um), so the rule loses nothing, but
# the closest pair within the wider search range may be measured across a third shape.
def wide_pairs(metal, wide, distance, dbu):
    run = round(RUN_UM / dbu) + 1
    pairs = metal.separation_check(wide, round(distance / dbu), False, db.Metrics.Euclidian, None, run, None, False)
    unique = {}
    for pair in pairs.each():
        unique.setdefault(pair.bbox().to_s(), pair)
    return [unique[key] for key in sorted(unique)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="", help="top cell, if the file has several")
    parser.add_argument("--report", required=True)
    parser.add_argument("--without-tm2", action="store_true",
                        help="the design routes below TopMetal2: an empty TopMetal2 is reported, and TopMetal1 must hold shapes")
    arguments = parser.parse_args()

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    lines = []
    misses = []

    def say(line):
        lines.append(line)
        print(line)

    def miss(item):
        misses.append(item)
        say(f"FAIL: {item}")

    try:
        layers = kit_layers()
        layout, top = load(arguments.gds, layers, arguments.top)
    except Unreadable as error:
        miss(str(error))
        say("result FAIL")
        Path(arguments.report).write_text("\n".join(lines) + "\n")
        return 1

    dbu = layout.dbu
    name = top.name

    def figure(label, value):
        say(f"FIGURE {name}_{label} {value}")

    say(f"gds {arguments.gds}, top cell {name}, database unit {dbu} um")
    say("layers " + ", ".join(f"{layer} {number}/{datatype}" for layer, (number, datatype) in layers.items()))

    metal = region(layout, top, layers["TopMetal2.drawing"]) - region(layout, top, layers["IND.drawing"])
    metal.merge()
    fill = region(layout, top, layers["TopMetal2.filler"])
    lower = region(layout, top, layers["TopMetal1.drawing"])
    say(f"TopMetal2 shapes {metal.count()}, TopMetal2 fill shapes {fill.count()} (not part of the rule), TopMetal1 shapes {lower.count()}")
    figure("tm2_shapes", metal.count())

    if metal.is_empty():
        if not arguments.without_tm2:
            miss(f"{name} has no TopMetal2 shape on {layers['TopMetal2.drawing'][0]}/{layers['TopMetal2.drawing'][1]}")
        elif lower.is_empty():
            miss(f"{name} has neither TopMetal2 nor TopMetal1 shapes, so the file was not read as a routed layout")
        else:
            say(f"{name} routes below TopMetal2, so no pair is measured")
    else:
        # Opening by half the width keeps only the parts wider than 5 um. A part exactly 5 um wide closes to
        # nothing and counts as narrow.
        half = round(WIDE_UM / 2 / dbu)
        wide = metal.sized(-half).sized(half)
        figure("tm2_wide_parts", wide.count())

        near = wide_pairs(metal, wide, SEARCH_UM, dbu)
        closest = min((pair.distance() * dbu for pair in near), default=None)
        figure("tm2_closest_wide_space_um", "none" if closest is None else f"{closest:.3f}")
        if closest is None:
            say(f"no pair within {SEARCH_UM} um runs beside a wide part for over {RUN_UM} um")

        faults = wide_pairs(metal, wide, SPACE_UM, dbu)
        figure("tm2_br_violations", len(faults))
        for pair in sorted(faults, key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
            box = pair.bbox()
            run = min(pair.first.length(), pair.second.length()) * dbu
            miss(f"TopMetal2 {pair.distance() * dbu:.3f} um from a wide part over {run:.1f} um at "
                 f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")

    say(f"result {'FAIL, ' + str(len(misses)) + ' items' if misses else 'PASS'}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
