#!/usr/bin/env python3
"""Writes the TopMetal2 spacing cases: two wide straps 4 um apart (bad) and 6 um apart (good)."""

import sys

import klayout.db as db


def write(path, gap_um):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    cell.shapes(layer).insert(db.DBox(0, 0, 10, 80))
    cell.shapes(layer).insert(db.DBox(10 + gap_um, 0, 20 + gap_um, 80))
    cell.shapes(layer).insert(db.DBox(40, 0, 42, 80))
    cell.shapes(layer).insert(db.DBox(44, 0, 46, 80))
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/bad.gds", 4.0)
write(f"{folder}/good.gds", 6.0)
