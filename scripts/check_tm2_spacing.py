#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines on a GDS (the kit's TM2.bR, measured here)."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    parser.add_argument("--limit", type=int, default=20, help="violations to print")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"check_tm2_spacing: FAIL, cannot read {arguments.gds}: {error}")
        return 1
    if arguments.top:
        cell = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        cell = tops[0] if len(tops) == 1 else None
    if cell is None:
        print("check_tm2_spacing: FAIL, no single top cell; name one with --top")
        return 1

    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"check_tm2_spacing: FAIL, {arguments.gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 1
    metal = db.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))

    # WIDE PARTS
    # Opening by half the width keeps only the parts wider than 5 um.
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()

    # SPACING WITH A LONG RUN
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                              None, int(round(RUN_UM / dbu)), None)
    violations = []
    for pair in pairs.each():
        first = db.Edges([pair.first])
        second = db.Edges([pair.second])
        if first.interacting(wide_edges).is_empty() and second.interacting(wide_edges).is_empty():
            continue
        violations.append(pair)

    print(f"check_tm2_spacing: {cell.name}: {metal.count()} TopMetal2 shapes, {wide.count()} wide parts")
    for pair in violations[: arguments.limit]:
        box = pair.bbox()
        print(f"  FAIL spacing {pair.distance() * dbu:.2f} um over a run of "
              f"{max(pair.first.length(), pair.second.length()) * dbu:.1f} um at "
              f"({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f})")
    if violations:
        print(f"check_tm2_spacing: FAIL, {len(violations)} places under {SPACE_UM} um beside a line wider than {WIDE_UM} um")
        return 1
    print("check_tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
