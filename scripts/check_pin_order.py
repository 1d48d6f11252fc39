"""Compares the pin order file of a level with its LEF.

    check_pin_order.py --design NAME --pins CSV --lef LEF

Every pin shape of the file must be in the LEF macro on the same layer with
the same box, and the reverse, supply pins included. Directions and uses
must agree, and the order column must follow the boxes along each edge.
Exits 1 on any difference.
"""
import argparse
import collections
import csv
import sys

COLUMNS = ["name", "direction", "use", "edge", "layer", "order", "x0", "y0", "x1", "y1"]
USES = {"signal": {"SIGNAL", "CLOCK"}, "clock": {"SIGNAL", "CLOCK"}, "power": {"POWER"}, "ground": {"GROUND"}}
ALONG_X = {"north", "south", "notch_north", "notch_south"}
ALONG_Y = {"east", "west", "notch_east", "notch_west"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Failure(Exception):
    pass


def nanometres(text):
    return int(round(float(text) * 1000))


def read_pins(path):
    with open(path, newline="") as file:
        lines = [line for line in file if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise Failure(f"{path}: header is not {','.join(COLUMNS)}")
    pins = []
    for number, fields in enumerate(rows[1:], start=2):
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}: row {number} has {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        if row["use"] not in USES:
            raise Failure(f"{path}: row {number} has use {row['use']}")
        if row["edge"] not in ALONG_X | ALONG_Y | {"area"}:
            raise Failure(f"{path}: row {number} has edge {row['edge']}")
        if row["layer"] not in LAYERS:
            raise Failure(f"{path}: row {number} has layer {row['layer']}")
        try:
            row["order"] = int(row["order"])
            row["box"] = tuple(nanometres(row[key]) for key in ("x0", "y0", "x1", "y1"))
        except ValueError:
            raise Failure(f"{path}: row {number} has a bad order or box")
        pins.append(row)
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


def read_lef(path, design):
    # Only the statements that a pin of an abstract holds are accepted, so
    # that a shape written in any other form fails instead of being missed.
    macro = None
    pin = None
    in_port = False
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and words[1] == design:
                    macro = design
                continue
            if pin is None:
                if words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                    name = words[1]
                elif words[:2] == ["END", design]:
                    break
                continue
            if words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                pin = None
            elif words[0] == "PORT" and not in_port:
                in_port = True
            elif words[0] == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
            elif words[0] == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                pass
            elif words[0] == "LAYER" and len(words) == 3 and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise Failure(f"{path}:{number}: cannot read {line.strip()}")
                x0, y0, x1, y1 = (nanometres(value) for value in values)
                pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                raise Failure(f"{path}:{number}: cannot read {line.strip()}")
    if macro is None:
        raise Failure(f"{path}: no MACRO {design}")
    if pin is not None:
        raise Failure(f"{path}: PIN {name} is not closed")
    if not pins:
        raise Failure(f"{path}: MACRO {design} has no pins")
    return pins


def show(layer, box):
    return layer + " " + " ".join(f"{value / 1000:.3f}" for value in box)


def compare(rows, lef):
    differences = []
    file_shapes = collections.defaultdict(collections.Counter)
    kinds = {}
    for row in rows:
        file_shapes[row["name"]][(row["layer"], row["box"])] += 1
        kinds.setdefault(row["name"], set()).add((row["direction"], row["use"]))

    # PINS AND SHAPES
    for name in sorted(set(file_shapes) | set(lef)):
        if name not in lef:
            differences.append(f"{name}: in the file, not in the LEF")
            continue
        if name not in file_shapes:
            differences.append(f"{name}: in the LEF, not in the file")
            continue
        ours = file_shapes[name]
        theirs = collections.Counter(lef[name]["shapes"])
        for shape in sorted((ours - theirs).elements()):
            differences.append(f"{name}: {show(*shape)} in the file, not in the LEF")
        for shape in sorted((theirs - ours).elements()):
            differences.append(f"{name}: {show(*shape)} in the LEF, not in the file")

        # DIRECTION AND USE
        if len(kinds[name]) != 1:
            differences.append(f"{name}: rows disagree on direction or use")
            continue
        direction, use = next(iter(kinds[name]))
        if (lef[name]["direction"] or "").lower() != direction:
            differences.append(f"{name}: direction {direction} in the file, {lef[name]['direction']} in the LEF")
        if lef[name]["use"] not in USES[use]:
            differences.append(f"{name}: use {use} in the file, {lef[name]['use']} in the LEF")
    return differences


def check_order(rows):
    differences = []
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["use"] in ("power", "ground"), row["edge"])].append(row)
    for (supply, edge), members in sorted(groups.items()):
        members.sort(key=lambda row: row["order"])
        orders = [row["order"] for row in members]
        if orders != list(range(1, len(members) + 1)):
            differences.append(f"edge {edge}: order is not 1 to {len(members)}")
            continue
        previous = None
        for row in members:
            x0, y0, x1, y1 = row["box"]
            if edge in ALONG_X or (edge == "area" and y1 - y0 > x1 - x0):
                position = x0 + x1
            else:
                position = y0 + y1
            key = (position, LAYERS.index(row["layer"]))
            if previous is not None and key < previous:
                differences.append(f"{row['name']}: order {row['order']} on edge {edge} is out of place")
            previous = key
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    try:
        rows = read_pins(args.pins)
        lef = read_lef(args.lef, args.design)
    except (Failure, OSError) as error:
        print(f"check_pin_order: FAIL {error}")
        return 1
    differences = compare(rows, lef) + check_order(rows)
    for line in differences:
        print(f"check_pin_order: {line}")
    shapes = sum(len(pin["shapes"]) for pin in lef.values())
    verdict = "FAIL" if differences else "PASS"
    print(f"check_pin_order: {verdict} {args.design}, {len(rows)} rows of {args.pins} against "
          f"{len(lef)} pins ({shapes} shapes) of {args.lef}, {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
