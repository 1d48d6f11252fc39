import argparse
import math
import sys
from collections import namedtuple
from pathlib import Path

import odb

NAME = "check_clock_trunks"
LOWEST = "Metal4"
RULE = "clock_double"
THROUGH = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y", "sg13g2_slgcp_": "GCLK", "sg13g2_lgcp_": "GCLK"}
RECT_OPCODE = 14
PIN_KINDS = ("partition pin", "cell pin", "port pin", "none")
COLUMNS = ("level", "port", "net", "layer", "kind", "length_um", "width_um", "nearest_pin", "pin_kind", "distance_um", "note")
Row = namedtuple("Row", "level port net layer kind length width pin pin_kind distance note")


class CannotRun(Exception):
    pass


def through(inst):
    """The output that carries the clock on past an instance, or None where the clock ends."""
    master = inst.getMaster().getName()
    for prefix, pin in THROUGH.items():
        if master.startswith(prefix):
            return inst.findITerm(pin)
    return None


def trunk_nets(block, port, partition_pins=(), reached=None):
    """The nets of the tree below a port that feed only buffers, inverters, clock gates and partition clock pins.

    Antenna diodes are passed over. partition_pins holds (master, pin) pairs;
    each such pin that a trunk net feeds is added to reached."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise CannotRun(f"no net on port {port}")
    trunk, seen, waiting = [], set(), [bterm.getNet()]
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        leaf, entries = False, []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getType() == "CORE_ANTENNACELL":
                continue
            if (inst.getMaster().getName(), iterm.getMTerm().getName()) in partition_pins:
                entries.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                continue
            output = through(inst)
            if output is None:
                leaf = True
            elif output.getNet() is not None:
                waiting.append(output.getNet())
        if not leaf:
            trunk.append(net)
            if reached is not None:
                reached.update(entries)
    return trunk


def patches(wire):
    """The router's patches (RECT) of a wire as (layer, box); the path iterator leaves them out."""
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            offsets.append([wire.getData(index + k) for k in range(4)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found, point = [], None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or len(found) == len(offsets):
                raise CannotRun(f"a patch of {wire.getNet().getName()} can't be placed")
            x1, y1, x2, y2 = offsets[len(found)]
            x, y = point
            found.append((decoder.getLayer(), odb.Rect(x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
    if len(found) != len(offsets):
        raise CannotRun(f"the patches of {wire.getNet().getName()} differ between the decoder and the wire data")
    return found


def pins(net, partition_pins):
    """Every pin shape of a net as (name, kind, box)."""
    shapes = []
    for iterm in net.getITerms():
        inst, mterm = iterm.getInst(), iterm.getMTerm()
        kind = "partition pin" if (inst.getMaster().getName(), mterm.getName()) in partition_pins else "cell pin"
        shapes += [(f"{inst.getName()}/{mterm.getName()}", kind, box) for _, box in iterm.getGeometries()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            shapes += [(bterm.getName(), "port pin", odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                       for box in bpin.getBoxes()]
    return shapes


def overlaps(box, other):
    return (box.xMin() < other.xMax() and box.xMax() > other.xMin()
            and box.yMin() < other.yMax() and box.yMax() > other.yMin())


def encloses(box, other):
    return (box.xMin() <= other.xMin() and box.yMin() <= other.yMin()
            and box.xMax() >= other.xMax() and box.yMax() >= other.yMax())


def gap(box, other):
    dx = max(0, other.xMin() - box.xMax(), box.xMin() - other.xMax())
    dy = max(0, other.yMin() - box.yMax(), box.yMin() - other.yMax())
    return math.hypot(dx, dy)


def nearest(box, shapes, units):
    if not shapes:
        return "-", "none", None
    name, kind, shape = min(shapes, key=lambda item: gap(box, item[2]))
    return name, kind, gap(box, shape) / units


def bound(boxes):
    return odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


class Via:
    """A placed via: its metal and cut on each layer as one box a layer, and whether it is in a stack onto a pin."""

    def __init__(self, via, point):
        x, y = point
        self.name = via.getName()
        self.bottom, self.top = via.getBottomLayer(), via.getTopLayer()
        layers, self.cut = {}, None
        for box in via.getBoxes():
            layer = box.getTechLayer()
            layers.setdefault(layer.getName(), []).append(odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            if layer.getType() == "CUT":
                self.cut = layer.getName()
        if self.cut is None:
            raise CannotRun(f"via {self.name} has no cut")
        self.boxes = {name: bound(boxes) for name, boxes in layers.items()}
        self.box = bound(list(self.boxes.values()))
        self.stack = False


def stacked(vias, shapes):
    """Mark the vias of stacks that drop straight onto a pin: each overlaps a pin shape's footprint or
    sits on such a via directly above or below it."""
    waiting = [via for via in vias if any(overlaps(via.box, shape) for _, _, shape in shapes)]
    for via in waiting:
        via.stack = True
    while waiting:
        via = waiting.pop()
        for other in vias:
            if other.stack:
                continue
            shared = {via.top.getName(), via.bottom.getName()} & {other.top.getName(), other.bottom.getName()}
            if shared and overlaps(via.boxes[shared.pop()], other.box):
                other.stack = True
                waiting.append(other)


def rule_width(rule, layer):
    if rule is not None:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth()
    return 2 * layer.getWidth()


def outside(box, others):
    """The bounding box of the part of box that none of the others covers, or None."""
    xs = sorted({box.xMin(), box.xMax()} | {min(max(x, box.xMin()), box.xMax()) for other in others for x in (other.xMin(), other.xMax())})
    ys = sorted({box.yMin(), box.yMax()} | {min(max(y, box.yMin()), box.yMax()) for other in others for y in (other.yMin(), other.yMax())})
    left = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cell = odb.Rect(x1, y1, x2, y2)
            if x1 < x2 and y1 < y2 and not any(encloses(other, cell) for other in others):
                left.append(cell)
    return bound(left) if left else None


def measure(net, lowest, reference, partition_pins, units):
    """One trunk net's tally of wire length and of the pieces counted instead of listed, and its
    listed pieces as (layer, kind, length, width, nearest pin, pin kind, distance, note)."""
    tally = {"total": 0.0, "below": 0.0, "stack vias": 0, "landings": 0, "covered wires": 0, "covered patches": 0, "wire ends": 0}
    wire = net.getWire()
    if wire is None:
        return tally, [("-", "no wire", None, None, "-", "none", None, "no detailed wiring")]
    if net.getSWires():
        raise CannotRun(f"{net.getName()} has special wiring, which the report does not read")
    shapes = pins(net, partition_pins)
    rule = net.getNonDefaultRule()
    listed, segments, vias, layers = [], [], [], set()

    def add(layer, kind, length, width, box, note=""):
        listed.append((layer, kind, length, width, *nearest(box, shapes, units), note))

    # Wires and vias
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        start = (path.point.getX(), path.point.getY())
        while paths.getNextShape(shape):
            box, end = shape.shape, (shape.point.getX(), shape.point.getY())
            if box.isVia():
                vias.append(Via(box.getTechVia() or box.getVia(), end))
                start = end
                continue
            drawn = box.getBox()
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            if end[1] == start[1] and end[0] != start[0]:
                width, axes = drawn.dy(), "y"
            elif end[0] == start[0] and end[1] != start[1]:
                width, axes = drawn.dx(), "x"
            else:
                width, axes = min(drawn.dx(), drawn.dy()), "xy"
            start = end
            kind = "taper" if rule is not None and path.rule is None else "wire"
            segments.append((shape.layer, drawn, length, width, kind, axes))

    # Segments
    # A narrow piece inside the net's own wider wire adds no metal.
    for layer, drawn, length, width, kind, _ in segments:
        tally["total"] += length / units
        if layer.getRoutingLevel() < lowest:
            tally["below"] += length / units
            add(layer.getName(), kind, length / units, width / units, drawn)
            continue
        layers.add(layer)
        if width >= rule_width(reference, layer):
            continue
        wide = [other for on, other, _, across, _, _ in segments if on == layer and across >= rule_width(reference, layer)]
        if outside(drawn, wide) is None:
            tally["covered wires"] += 1
        else:
            add(layer.getName(), kind, length / units, width / units, drawn)

    # Vias
    stacked(vias, shapes)
    for via in vias:
        if via.bottom.getRoutingLevel() >= lowest:
            continue
        if via.stack:
            tally["stack vias"] += 1
        else:
            box = via.boxes[via.cut]
            add(via.cut, "via", None, min(box.dx(), box.dy()) / units, via.box, via.name)

    # Patches
    # The router pads a stack via's metal to the layer's minimum area with a
    # patch from the via's centre. A patch that overlaps only the metal of
    # stack vias on its layer is such a landing and is counted with the stack.
    # A patch that lengthens a double-width wire beyond its end, across the
    # wire's whole width, leaves the metal at the rule's width.
    for layer, box in patches(wire):
        name = layer.getName()
        touched = [via for via in vias if name in via.boxes and overlaps(box, via.boxes[name])]
        wires = [drawn for on, drawn, _, _, _, _ in segments if on == layer and overlaps(box, drawn)]
        left = outside(box, wires)
        width = rule_width(reference, layer)
        lengthens = left is not None and layer.getRoutingLevel() >= lowest and any(
            across >= width and overlaps(box, drawn)
            and ("x" in axes and left.dx() >= width or "y" in axes and left.dy() >= width)
            for on, drawn, _, across, _, axes in segments if on == layer)
        if left is None:
            tally["covered patches"] += 1
        elif lengthens:
            tally["wire ends"] += 1
        elif touched and all(via.stack for via in touched) and not wires:
            tally["landings"] += 1
        elif layer.getRoutingLevel() < lowest or min(box.dx(), box.dy()) < rule_width(reference, layer):
            notes = ["at a stack via" if any(via.stack for via in touched) else "at a via" if touched else ""]
            if wires:
                notes.append(f"{max(left.dx(), left.dy()) / units:.2f} um beyond the wire")
            add(name, "patch", max(box.dx(), box.dy()) / units, min(box.dx(), box.dy()) / units, box,
                ", ".join(note for note in notes if note))

    # Rule
    problems = []
    if rule is None:
        problems.append("no non-default rule")
    elif rule.getName() != RULE:
        problems.append(f"rule {rule.getName()} instead of {RULE}")
    else:
        for layer in sorted(layers, key=lambda layer: layer.getRoutingLevel()):
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None or layer_rule.getWidth() < 2 * layer.getWidth():
                problems.append(f"rule {rule.getName()} is not double width on {layer.getName()}")
    listed += [("-", "rule", None, None, "-", "none", None, problem) for problem in problems]
    return tally, listed


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}es" if word.endswith("ch") else f"{count} {word}s"


def describe(row):
    """One listed line for the log."""
    if row.kind in ("rule", "no wire"):
        return f"{row.level} {row.port} {row.net}: {row.note}"
    if row.kind == "via":
        shape = f"via {row.note} on {row.layer}, {row.width:.2f} um wide"
    elif row.kind == "patch":
        shape = f"patch on {row.layer}, {row.length:.2f} by {row.width:.2f} um"
    else:
        shape = f"{row.kind} on {row.layer}, {row.length:.2f} um long and {row.width:.2f} um wide"
    where = f"{row.distance:.2f} um from {row.pin_kind} {row.pin}" if row.distance is not None else "the net has no pin"
    note = f", {row.note}" if row.note and row.kind != "via" else ""
    return f"{row.level} {row.port} {row.net}: {shape}, {where}{note}"


def figure(value):
    return "-" if value is None else f"{value:.2f}"


def table(rows):
    """The listed pieces as aligned columns, numbers to the right."""
    cells = [COLUMNS] + [tuple(figure(value) if index in (5, 6, 9) else value for index, value in enumerate(row)) for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(COLUMNS))]
    return ["  ".join(f"{cell:>{width}}" if column in (5, 6, 9) else f"{cell:{width}}"
                      for column, (cell, width) in enumerate(zip(line, widths))).rstrip() for line in cells]


def report(args):
    if not args.odb.is_file():
        raise CannotRun(f"{args.odb} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.odb))
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CannotRun("the database holds no block")
    block = database.getChip().getBlock()
    technology = database.getTech()
    lowest = technology.findLayer(LOWEST).getRoutingLevel()
    units = technology.getDbUnitsPerMicron()
    reference = block.findNonDefaultRule(RULE) or technology.findNonDefaultRule(RULE)
    level = block.getName()

    partition_pins = set()
    for entry in args.partition_pins:
        master_name, _, pin_name = entry.partition("/")
        master = database.findMaster(master_name)
        if master is None or master.findMTerm(pin_name) is None:
            raise CannotRun(f"no partition pin {entry} in the database")
        partition_pins.add((master_name, pin_name))

    # Trunk nets
    rows, reached, nets = [], set(), 0
    tally = {"total": 0.0, "below": 0.0, "stack vias": 0, "landings": 0, "covered wires": 0, "covered patches": 0, "wire ends": 0}
    for port in args.clocks:
        trunk = trunk_nets(block, port, partition_pins, reached)
        if not trunk:
            raise CannotRun(f"no trunk below {port}: the clock tree is not built")
        if all(net.getWire() is None for net in trunk):
            raise CannotRun(f"no trunk net below {port} has detailed wiring: the database is not routed")
        print(f"  {port}: {len(trunk)} trunk nets")
        nets += len(trunk)
        for net in sorted(trunk, key=lambda net: net.getName()):
            counts, listed = measure(net, lowest, reference, partition_pins, units)
            for key in tally:
                tally[key] += counts[key]
            rows += [Row(level, port, net.getName(), *piece) for piece in listed]
    if partition_pins and not reached:
        raise CannotRun("no trunk net feeds a partition clock pin")

    # Summary
    split = ", ".join(f"{kind} {sum(row.pin_kind == kind for row in rows)}" for kind in PIN_KINDS)
    wire = [row for row in rows if row.kind in ("wire", "taper")]
    pieces = (f"{sum(row.length for row in wire):.2f} um of wire in {plural(len(wire), 'piece')}, "
              f"{plural(sum(row.kind == 'patch' for row in rows), 'patch')}, {plural(sum(row.kind == 'via' for row in rows), 'via')}, "
              f"{plural(sum(row.kind in ('rule', 'no wire') for row in rows), 'net problem')}")
    figures = (f"{NAME}: {level} {nets} trunk nets, {tally['total']:.1f} um of trunk wire, {tally['below']:.1f} um of it below {LOWEST}"
               + (f", {len(reached)} partition clock pins fed" if partition_pins else ""))
    counted = (f"{NAME}: {level} counted, not listed: {tally['stack vias']} vias below {LOWEST} in stacks onto pins, "
               f"{tally['landings']} landings (patches that touch only such vias on their layer), "
               f"{tally['covered patches']} patches and {tally['covered wires']} narrow wires inside the net's own wire, "
               f"{plural(tally['wire ends'], 'patch')} that lengthen a wire at its full width")
    if rows:
        summary = f"{NAME}: {level} FAIL, {len(rows)} listed ({split}): {pieces}, in {args.report}"
    else:
        summary = f"{NAME}: {level} PASS, 0 listed, no trunk piece below {LOWEST} or narrower than {RULE}, in {args.odb}"

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("".join(line + "\n" for line in table(rows) + [figures, counted, summary]))
    for row in rows:
        print(f"  {describe(row)}")
    print(figures)
    print(counted)
    print(summary)
    return 1 if rows else 0


def main():
    parser = argparse.ArgumentParser(description="Trunk report: every piece of clock trunk below Metal4 or at default width.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--partition-pins", nargs="*", default=[], metavar="MASTER/PIN",
                        help="clock pins of the partitions, where the trunk runs on")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    # A report left from an earlier run must not stand for this one, and
    # any fault is exit 2, because openroad also exits 1 on an exception.
    args.report.unlink(missing_ok=True)
    try:
        return report(args)
    except Exception as error:
        args.report.unlink(missing_ok=True)
        print(f"{NAME}: {args.odb} cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
