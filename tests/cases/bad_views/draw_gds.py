#!/usr/bin/env python3
"""Draws the small block of the bad views, with and without its fill cell, into the folder given."""
import sys
from pathlib import Path

import klayout.db as db

# Pin labels by name, in microns, on the layers of the flow's GDS
LABELS = {
    "clk_core": (40, 19.99, 5.01), "dac_i[0]": (40, 19.99, 3.01), "dac_i[1]": (40, 19.99, 2.01),
    "rst_core_n": (40, 0.01, 4.01), "scan_en": (40, 0.01, 6.01),
    "trig_start": (50, 8.01, 9.99), "mark_start": (50, 12.01, 9.99),
    "VDD": (90, 2.5, 9.0), "VSS": (90, 6.5, 9.0),
}


def draw(path, with_fill):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("lancelet")
    top.shapes(layout.layer(235, 5)).insert(db.DBox(0, 0, 20, 10))

    flop = layout.create_cell("DFFHQNx1_ASAP7_75t_R")
    flop.shapes(layout.layer(235, 5)).insert(db.DBox(0, 0, 1.08, 0.27))
    for column in range(3):
        top.insert(db.DCellInstArray(flop.cell_index(), db.DTrans(4.0 + 2 * column, 2.0)))
    if with_fill:
        fill = layout.create_cell("FILLER_ASAP7_75t_R")
        fill.shapes(layout.layer(235, 5)).insert(db.DBox(0, 0, 0.108, 0.27))
        top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(12.0, 2.0)))

    for name, (layer, x, y) in LABELS.items():
        top.shapes(layout.layer(layer, 2)).insert(db.DText(name, db.DTrans(x, y)))
    layout.write(str(path))


folder = Path(sys.argv[1])
draw(folder / "lancelet.gds", True)
draw(folder / "lancelet_nofill.gds", False)
