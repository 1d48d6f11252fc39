import argparse
import sys
from pathlib import Path

import odb

NAME = "check_clock_trunks"
LOWEST = "Metal4"
RULE = "clock_double"
# The top's feed into a partition's Metal4 clock pin ends in a default-width
# stub of about 2 um outside the pin, because the double-width wire keeps its
# double spacing from the partition's edge. Where the wide wire arrives off
# the pin's access point, the stub bends, so pin access is every shape that
# reaches a pin through shapes inside the reach.
REACH_UM = 2.5
THROUGH = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y", "sg13g2_slgcp_": "GCLK", "sg13g2_lgcp_": "GCLK"}
RECT_OPCODE = 14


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


def pin_shapes(net):
    shapes = [box for iterm in net.getITerms() for _, box in iterm.getGeometries()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            shapes += [odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    return shapes


def touches(box, other):
    return (box.xMin() <= other.xMax() and box.xMax() >= other.xMin()
            and box.yMin() <= other.yMax() and box.yMax() >= other.yMin())


def near(box, shape, reach):
    return (box.xMin() >= shape.xMin() - reach and box.yMin() >= shape.yMin() - reach
            and box.xMax() <= shape.xMax() + reach and box.yMax() <= shape.yMax() + reach)


def pin_access(loose, shapes, reach):
    """The indices of the loose shapes that reach a pin shape through loose shapes on a shared layer,
    each inside that pin shape grown by reach."""
    reached = set()
    for pin in shapes:
        chain = [index for index, (_, layers, box, _) in enumerate(loose)
                 if index not in reached and near(box, pin, reach)]
        found = {index for index in chain if touches(loose[index][2], pin)}
        grown = True
        while grown:
            grown = False
            for index in chain:
                if index in found:
                    continue
                _, layers, box, _ = loose[index]
                if any(layers & loose[other][1] and touches(box, loose[other][2]) for other in found):
                    found.add(index)
                    grown = True
        reached |= found
    return reached


def measure(net, lowest, units):
    """Wire length of one trunk net, overall and below the lowest layer, and its problems."""
    wire = net.getWire()
    if wire is None:
        return 0.0, 0.0, ["no detailed wiring"]
    shapes = pin_shapes(net)
    reach = round(REACH_UM * units)
    total = below = 0.0
    away, away_vias, away_patches, narrow, layers = {}, {}, {}, {}, set()
    # (tally, layers, box, amount) of each shape below the lowest layer or at
    # default width, judged once every shape of the net is known
    loose = []

    # Wires and vias
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        start = (path.point.getX(), path.point.getY())
        while paths.getNextShape(shape):
            box, end = shape.shape, (shape.point.getX(), shape.point.getY())
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                bottom = via.getBottomLayer()
                if bottom.getRoutingLevel() < lowest:
                    loose.append(((away_vias, bottom.getName()), {bottom.getName(), via.getTopLayer().getName()},
                                  box.getBox(), 1))
                start = end
                continue
            layer = shape.layer
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
            width = (box.getDY() if end[1] == start[1] else box.getDX()) / units
            start = end
            total += length
            if layer.getRoutingLevel() < lowest:
                below += length
                loose.append(((away, layer.getName()), {layer.getName()}, box.getBox(), length))
            elif length > 0:
                layers.add(layer)
                if width < 2 * layer.getWidth() / units - 1e-3:
                    loose.append(((narrow, layer.getName()), {layer.getName()}, box.getBox(), length))

    # Patches
    for layer, box in patches(wire):
        if layer.getRoutingLevel() < lowest:
            loose.append(((away_patches, layer.getName()), {layer.getName()}, box, 1))

    # Pin access
    access = pin_access(loose, shapes, reach)
    for index, ((tally, name), _, _, amount) in enumerate(loose):
        if index not in access:
            tally[name] = tally.get(name, 0) + amount

    problems = []
    rule = net.getNonDefaultRule()
    if rule is None:
        problems.append("no non-default rule")
    elif rule.getName() != RULE:
        problems.append(f"rule {rule.getName()} instead of {RULE}")
    else:
        for layer in sorted(layers, key=lambda layer: layer.getRoutingLevel()):
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None or layer_rule.getWidth() < 2 * layer.getWidth():
                problems.append(f"rule {rule.getName()} is not double width on {layer.getName()}")
    problems += [f"{length:.1f} um on {name} away from its pins" for name, length in sorted(away.items())]
    problems += [f"{count} via{'s' if count > 1 else ''} from {name} away from its pins" for name, count in sorted(away_vias.items())]
    problems += [f"{count} patch{'es' if count > 1 else ''} on {name} away from its pins" for name, count in sorted(away_patches.items())]
    problems += [f"{length:.1f} um at default width on {name}" for name, length in sorted(narrow.items())]
    return total, below, problems


def main():
    parser = argparse.ArgumentParser(description="Trunk report: clock trunk nets, their wire below Metal4 and their width.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--partition-pins", nargs="*", default=[], metavar="MASTER/PIN",
                        help="clock pins of the partitions, where the trunk runs on")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not args.odb.is_file():
            raise CannotRun(f"{args.odb} not found")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(args.odb))
        block = database.getChip().getBlock()
        technology = database.getTech()
        lowest = technology.findLayer(LOWEST).getRoutingLevel()
        units = technology.getDbUnitsPerMicron()

        partition_pins = set()
        for entry in args.partition_pins:
            master_name, _, pin_name = entry.partition("/")
            master = database.findMaster(master_name)
            if master is None or master.findMTerm(pin_name) is None:
                raise CannotRun(f"no partition pin {entry} in the database")
            partition_pins.add((master_name, pin_name))

        rows, reached = [], set()
        for port in args.clocks:
            nets = trunk_nets(block, port, partition_pins, reached)
            if not nets:
                raise CannotRun(f"no trunk below {port}: the clock tree is not built")
            if all(net.getWire() is None for net in nets):
                raise CannotRun(f"no trunk net below {port} has detailed wiring: the database is not routed")
            print(f"  {port}: {len(nets)} trunk nets")
            for net in sorted(nets, key=lambda net: net.getName()):
                rule = net.getNonDefaultRule()
                rows.append((port, net.getName(), rule.getName() if rule else "-", *measure(net, lowest, units)))
        if partition_pins and not reached:
            raise CannotRun("no trunk net feeds a partition clock pin")
    except Exception as error:
        print(f"{NAME}: {args.odb} cannot run: {error}")
        return 2

    # Trunk report
    failed = [row for row in rows if row[5]]
    total = sum(row[3] for row in rows)
    below = sum(row[4] for row in rows)
    if failed:
        summary = (f"{NAME}: {block.getName()} FAIL, {len(failed)} of {len(rows)} trunk nets below {LOWEST} "
                   f"away from their pins or not at double width, listed in {args.report}")
    else:
        summary = (f"{NAME}: {block.getName()} PASS, {len(rows)} trunk nets on {LOWEST} and above at double width "
                   f"apart from pin access, in {args.odb}")
    figures = f"{NAME}: {block.getName()} {total:.1f} um of trunk wire, {below:.1f} um of it below {LOWEST}"
    if partition_pins:
        figures += f", {len(reached)} partition clock pins fed"
    figures += f", pin access reaching a pin shape within {REACH_UM} um of it"
    width = max(len(row[1]) for row in rows)
    lines = [f"{'port':8} {'net':{width}} {'rule':14} {'total_um':>10} {'below_' + LOWEST + '_um':>16}  result"]
    for port, name, rule, length, low, problems in rows:
        result = "FAIL " + "; ".join(problems) if problems else "ok"
        lines.append(f"{port:8} {name:{width}} {rule:14} {length:10.1f} {low:16.1f}  {result}")
    lines += [figures, summary]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("".join(line + "\n" for line in lines))

    for port, name, _, _, _, problems in failed:
        print(f"  {block.getName()} {port} {name}: {'; '.join(problems)}")
    print(figures)
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
