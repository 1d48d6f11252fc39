"""Writes the pin order file of a level from its database.

    openroad -python -exit -no_init scripts/pin_order.py ODB SDC CSV

One row is written per pin shape. Ports named by a create_clock of the SDC
are listed with use clock.
"""
import re
import sys

import odb

COLUMNS = ("name", "direction", "use", "edge", "layer", "order", "x0", "y0", "x1", "y1")


def clock_ports(sdc_path):
    with open(sdc_path) as sdc:
        text = sdc.read()
    return set(re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?([\w\[\]]+)\}?\]", text))


def outline(block):
    polygon = block.getDieAreaPolygon()
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) <= y < max(y0, y1) and x < x0:
            crossings += 1
    return crossings % 2 == 1


def edges(block):
    # The bounding box sides are north, south, east and west. Any other side
    # of the outline is named for the side of the notch it forms.
    points = outline(block)
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    bottom = min(y for _, y in points)
    top = max(y for _, y in points)
    found = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            middle = (x0 + x1) // 2
            if y0 == bottom:
                name = "south"
            elif y0 == top:
                name = "north"
            else:
                name = "notch_north" if inside(points, middle, y0 + 1) else "notch_south"
            found.append((name, "x", y0, min(x0, x1), max(x0, x1)))
        else:
            middle = (y0 + y1) // 2
            if x0 == left:
                name = "west"
            elif x0 == right:
                name = "east"
            else:
                name = "notch_east" if inside(points, x0 + 1, middle) else "notch_west"
            found.append((name, "y", x0, min(y0, y1), max(y0, y1)))
    return found


def edge_of(box, sides):
    for name, axis, level, low, high in sides:
        if axis == "x":
            touches = level in (box.yMin(), box.yMax()) and box.xMin() < high and box.xMax() > low
        else:
            touches = level in (box.xMin(), box.xMax()) and box.yMin() < high and box.yMax() > low
        if touches:
            return name, axis
    # Shapes off the outline, such as grid stripes, are area pins.
    return "area", "x" if box.yMax() - box.yMin() > box.xMax() - box.xMin() else "y"


def main(odb_path, sdc_path, csv_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    clocks = clock_ports(sdc_path)
    sides = edges(block)

    # SHAPES
    shapes = []
    for bterm in block.getBTerms():
        kind = bterm.getSigType()
        if kind in ("POWER", "GROUND"):
            use = kind.lower()
        elif kind == "CLOCK" or bterm.getName() in clocks:
            use = "clock"
        else:
            use = "signal"
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise SystemExit(f"pin_order: port {bterm.getName()} has no pin shape")
        for box in boxes:
            edge, axis = edge_of(box, sides)
            layer = box.getTechLayer()
            position = box.xMin() + box.xMax() if axis == "x" else box.yMin() + box.yMax()
            shapes.append({
                "name": bterm.getName(),
                "direction": bterm.getIoType().lower(),
                "use": use,
                "edge": edge,
                "layer": layer.getName(),
                "key": (position, layer.getRoutingLevel(), bterm.getName()),
                "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
            })

    # ORDER ALONG EACH EDGE
    edge_rank = ["north", "east", "south", "west", "notch_north", "notch_east", "notch_south", "notch_west", "area"]
    shapes.sort(key=lambda shape: (shape["use"] in ("power", "ground"), edge_rank.index(shape["edge"]), shape["key"]))
    counts = {}
    for shape in shapes:
        group = (shape["use"] in ("power", "ground"), shape["edge"])
        counts[group] = counts.get(group, 0) + 1
        shape["order"] = counts[group]

    # FILE
    design = block.getName()
    with open(csv_path, "w") as out:
        out.write(f"# Pin order of {design}, first written by scripts/pin_order.py from {odb_path}.\n")
        out.write("# This file is the source of the pin placement and is edited by hand. The floorplan\n")
        out.write("# draws every signal and clock pin from it. Supply pins are made by the power grid\n")
        out.write("# and are listed for the check against the LEF.\n")
        out.write("# Order counts from 1 along each edge, from its west end on north, south and notch_south\n")
        out.write("# edges and from its south end on east, west and notch_west edges, with the lower layer\n")
        out.write("# first at the same position. Supply shapes are counted apart from the others, and\n")
        out.write("# those off the outline (edge area) count from the west if vertical, else from the south.\n")
        out.write("# Boxes are x0 y0 x1 y1 in um.\n")
        out.write(",".join(COLUMNS) + "\n")
        for shape in shapes:
            box = [f"{value / dbu:.3f}" for value in shape["box"]]
            row = [shape["name"], shape["direction"], shape["use"], shape["edge"], shape["layer"], str(shape["order"])]
            out.write(",".join(row + box) + "\n")
    print(f"pin_order: {len(shapes)} pin shapes of {design} written to {csv_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: pin_order.py ODB SDC CSV")
    main(*sys.argv[1:])
