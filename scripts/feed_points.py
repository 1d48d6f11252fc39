import argparse
import sys
from pathlib import Path

import odb


def straps(block, net_name, layer_name):
    """Supply wires of a net on one layer, as boxes in microns."""
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for swire in block.findNet(net_name).getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == layer_name:
                boxes.append((wire.xMin() / dbu, wire.yMin() / dbu, wire.xMax() / dbu, wire.yMax() / dbu))
    return boxes


def pins(block, net_name, layer_name):
    """Boxes of a block's supply pins on one layer, in microns."""
    dbu = block.getDbUnitsPerMicron()
    bterm = block.findBTerm(net_name)
    if bterm is None:
        raise SystemExit(f"feed_points: the partition has no {net_name} pin")
    return [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getName() == layer_name]


def main():
    parser = argparse.ArgumentParser(description="Write a partition's supply feed points where the top's straps cross its pins.")
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--instance", required=True, help="the copy whose feed points are written")
    parser.add_argument("--pin-layer", default="TopMetal1")
    parser.add_argument("--strap-layer", default="TopMetal2")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    databases = {}
    for name, path in (("top", args.top_odb), ("partition", args.partition_odb)):
        if not path.is_file():
            raise SystemExit(f"feed_points: {path} not found")
        databases[name] = odb.dbDatabase.create()
        odb.read_db(databases[name], str(path))
    top = databases["top"].getChip().getBlock()
    partition = databases["partition"].getChip().getBlock()
    inst = top.findInst(args.instance)
    if inst is None:
        raise SystemExit(f"feed_points: no instance {args.instance} in the top")
    if inst.getOrient() != "R0":
        raise SystemExit(f"feed_points: {args.instance} is placed {inst.getOrient()}, only R0 is handled")
    dbu = top.getDbUnitsPerMicron()
    origin_x, origin_y = (value / dbu for value in inst.getLocation())

    lines = [f"# Written by scripts/feed_points.py: where the top's {args.strap_layer} straps cross",
             f"# {args.instance}'s {args.pin_layer} supply pins, in the partition's coordinates.",
             "[power]"]
    for net_name in ("VDD", "VSS"):
        points = []
        for px0, py0, px1, py1 in pins(partition, net_name, args.pin_layer):
            for sx0, sy0, sx1, sy1 in straps(top, net_name, args.strap_layer):
                x = (px0 + px1) / 2
                y = (sy0 + sy1) / 2 - origin_y
                if sx0 - origin_x <= px0 and px1 <= sx1 - origin_x and py0 <= y <= py1:
                    points.append((x, y))
        if not points:
            raise SystemExit(f"feed_points: no {args.strap_layer} strap of {net_name} crosses {args.instance}")
        body = ", ".join(f'["{args.pin_layer}", {x:.2f}, {y:.2f}]' for x, y in sorted(points))
        lines.append(f"sources.{net_name} = [{body}]")
        print(f"feed_points: {len(points)} {net_name} feed points")
    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
