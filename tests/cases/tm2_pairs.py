import sys
from pathlib import Path

import klayout.db as db

TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(Path(path).stem)
    for layer, x0, y0, x1, y1 in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(path))


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# two 10 um straps 4 um apart over 60 um
write(out / "tm2_straps_4um.gds", [
    (TOP_METAL2, 0, 0, 60, 10),
    (TOP_METAL2, 0, 14, 60, 24),
])

# The same straps 5 um apart, with two pairs that are legal at 4 um: a 2 um line beside a strap over 40 um,
# and two 4 um lines over 60 um, neither wider than 5 um.
write(out / "tm2_straps_5um.gds", [
    (TOP_METAL2, 0, 0, 60, 10),
    (TOP_METAL2, 0, 15, 60, 25),
    (TOP_METAL2, 100, 0, 160, 10),
    (TOP_METAL2, 110, 14, 150, 16),
    (TOP_METAL2, 200, 0, 260, 4),
    (TOP_METAL2, 200, 8, 260, 12),
])

# a grid on TopMetal1 only
write(out / "tm2_none.gds", [
    (TOP_METAL1, 0, 0, 60, 3.2),
    (TOP_METAL1, 0, 50, 60, 53.2),
])
