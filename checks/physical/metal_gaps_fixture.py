"""Two small layouts for the metal gap deck: a line end 12 nm from a wire on
each of M1 to M3 (three markers), and the same at 18 nm (none)."""

import sys

import klayout.db as db

folder = sys.argv[1]
for name, gap in (("short_gap", 0.012), ("legal_gap", 0.018)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps")
    for row, number in enumerate((19, 20, 30)):
        shapes = top.shapes(layout.layer(number, 0))
        y = 2.0 * row
        shapes.insert(db.DBox(0, y, 0.018, y + 1.0))
        shapes.insert(db.DBox(0.018 + gap, y + 0.4, 0.2, y + 0.418))
    layout.write(f"{folder}/{name}.gds")
