#!/usr/bin/env python3
"""Writes the cases of the strict antenna check from the kit's cells.

    make_cases.py FOLDER

Each case is a top cell antenna_case with an sg13g2_inv_1 at the origin.
- good.gds: the inverter alone.
- diode_below.gds: a 300 um Metal1 wire on the inverter's input that runs
  into the pin of an sg13g2_antennanp on Metal1. It must pass.
- long_wire.gds: the same wire without the diode. It must fail.
- diode_above.gds: the same wire, with the diode joined to its far end only
  through Metal2. It must fail, since Metal1 alone collects the charge.
"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"


def write(path, wire_from=None, diode=False, bridge=False):
    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], CELLS))
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(0, 0)))
    if diode:
        # The diode's pin A has a Metal1 strip at x 0.38 to 0.63, y 1.13 to 2.68.
        top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(-310.0, 0)))
    metal1 = layout.layer(*METAL1)
    if wire_from is not None:
        # The inverter's pin A is a Metal1 shape at x 0.31 to 0.625, y 1.52 to 1.85.
        top.shapes(metal1).insert(db.DBox(wire_from, 1.52, 0.4, 1.85))
    if bridge:
        via1 = layout.layer(*VIA1)
        top.shapes(via1).insert(db.DBox(-309.595, 1.59, -309.405, 1.78))
        top.shapes(via1).insert(db.DBox(-304.9, 1.59, -304.71, 1.78))
        top.shapes(layout.layer(*METAL2)).insert(db.DBox(-309.7, 1.5, -304.6, 1.9))
    # Only the case's cells are written.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/good.gds")
write(f"{folder}/diode_below.gds", wire_from=-309.6, diode=True)
write(f"{folder}/long_wire.gds", wire_from=-300.0)
write(f"{folder}/diode_above.gds", wire_from=-305.0, diode=True, bridge=True)
