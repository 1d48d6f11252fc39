"""Writes the abstract LEF of a level from its final database.

    openroad -python -exit -no_init scripts/handoff_lef.py ODB OUT_LEF

write_abstract_lef bloats each occupied layer to the bounding box of the
die, which covers the notch of a rectilinear outline. The obstructions are
cut back to the die, and a rectilinear outline is written as a polygon on
the OVERLAP layer, since a LEF macro's SIZE can only give a rectangle.
"""
import os
import re
import sys

from openroad import Design, Tech

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def slabs(points):
    """A rectilinear polygon as rectangles, one for each run of x between two vertex heights."""
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0] and a[1] != b[1]]
    heights = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            rectangles.append((left, low, right, high))

    # Slabs of the same width on top of each other are joined.
    joined = []
    for rectangle in rectangles:
        for index, other in enumerate(joined):
            if other[0] == rectangle[0] and other[2] == rectangle[2] and other[3] == rectangle[1]:
                joined[index] = (other[0], other[1], other[2], rectangle[3])
                break
        else:
            joined.append(rectangle)
    return joined


def clip(box, pieces):
    for x0, y0, x1, y1 in pieces:
        cut = (max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1))
        if cut[0] < cut[2] and cut[1] < cut[3]:
            yield cut


def main():
    odb_path, out_path = sys.argv[1:3]
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    raw_path = out_path + ".raw"
    design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw_path}")
    with open(raw_path) as file:
        lines = file.read().splitlines()
    os.remove(raw_path)

    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    pieces = slabs(points)
    if not pieces:
        sys.exit(f"handoff_lef: no die area in {odb_path}")

    def microns(value):
        return f"{value / dbu:.3f}".rstrip("0").rstrip(".")

    # OBSTRUCTIONS
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit("handoff_lef: write_abstract_lef wrote no OBS")
    end = next(index for index in range(start + 1, len(lines)) if lines[index].strip() == "END")
    obstructions = ["  OBS"]
    if len(pieces) > 1:
        obstructions += ["    LAYER OVERLAP ;", "     POLYGON " + " ".join(f"{microns(x)} {microns(y)}" for x, y in points) + " ;"]
    layers = 0
    for line in lines[start + 1:end]:
        layer = LAYER.match(line)
        rect = RECT.match(line)
        if layer:
            obstructions.append(line)
            layers += 1
        elif rect:
            box = tuple(int(round(float(value) * dbu)) for value in rect.groups())
            for cut in clip(box, pieces):
                obstructions.append("     RECT  " + " ".join(microns(value) for value in cut) + " ;")
        else:
            sys.exit(f"handoff_lef: cannot read the obstruction line '{line.strip()}'")
    obstructions.append("  END")

    with open(out_path, "w") as file:
        file.write("\n".join(lines[:start] + obstructions + lines[end + 1:]) + "\n")
    outline = "rectangle" if len(pieces) == 1 else f"{len(points)}-sided outline on OVERLAP"
    print(f"handoff_lef: wrote {out_path}, {layers} obstructed layers, {outline}")


if __name__ == "__main__":
    main()
