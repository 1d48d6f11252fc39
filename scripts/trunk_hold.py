"""Holds the routed clock trunk as fixed wiring while the other nets are routed.

    openroad -python -exit -no_init scripts/trunk_hold.py hold TRUNK_ODB HELD_ODB
    openroad -python -exit -no_init scripts/trunk_hold.py release ROUTED_ODB TRUNK_ODB OUT_ODB

hold: each trunk net (the nets with the clock_double rule) of TRUNK_ODB, as
routed by flow/trunk_route.tcl, gets a special copy of its wiring, shape for
shape, the router's patches included, and becomes a special net without regular wiring or guides. The
detailed router then keeps it as it is and routes the other nets around it.
It would otherwise route it again, and it reads regular double-width wiring
back narrower than it wrote it. The pin access of the first route is dropped,
since the router fails when it meets that of an earlier session.

release: each trunk net of ROUTED_ODB loses its special copy and gets its
regular wiring back from TRUNK_ODB, where it was routed.

In both, a patch that the router drew at default width where a double-width
wire ends on a via stack is widened to the rule's width, when the widened
patch stays within the wire's own width and clear of every other shape by the
rule's spacing. The router writes the patch as a taper, at default width,
although the wire that it extends is at full width.
"""
import sys
from collections import defaultdict

import odb

RULE = "clock_double"


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def trunk_nets(block):
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is not None and rule.getName() == RULE:
            yield net


RECT_OPCODE = 14  # odb's opcode of a RECT, an offset rectangle such as a router's patch


def patches(wire):
    """The RECT shapes of a wire, which the path iterator leaves out, as (layer, box).

    The decoder gives each RECT's layer and the point it is offset from; the
    offsets are read from the wire's data, RECT for RECT in the same order."""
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
                raise SystemExit("trunk_hold: a RECT that can't be placed")
            x1, y1, x2, y2 = offsets[len(found)]
            x, y = point
            found.append((decoder.getLayer(),
                          (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
    if len(found) != len(offsets):
        raise SystemExit("trunk_hold: RECT count differs between the decoder and the wire data")
    return found


# PATCH WIDENING
BIN = 5000  # database units of a bin of the shape index
DECODED = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.RULE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
           odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.RECT, odb.dbWireDecoder.END_DECODE}


def decode(wire):
    """The wire as a list of (opcode, values), RECT offsets read from the wire's data."""
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            offsets.append([wire.getData(index + k) for k in range(4)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        opcode = decoder.next()
        if opcode not in DECODED:
            raise SystemExit(f"trunk_hold: {wire.getNet().getName()} has a wire opcode {opcode} that is not copied")
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            items.append((opcode, [decoder.getLayer().getName(), decoder.getWireType()]))
        elif opcode == odb.dbWireDecoder.RULE:
            items.append((opcode, [decoder.getRule().getLayer().getName()]))
        elif opcode == odb.dbWireDecoder.POINT:
            items.append((opcode, list(decoder.getPoint()[:2])))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append((opcode, list(decoder.getPoint_ext()[:3])))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append((opcode, [decoder.getTechVia().getName()]))
        else:
            items.append((opcode, list(offsets[sum(1 for code, _ in items if code == odb.dbWireDecoder.RECT)])))
    return items


def encode(net, items):
    """A new wire for net from decoded items, in the net's own database. A path and
    the rule after it are one call."""
    technology = net.getBlock().getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for index, (opcode, values) in enumerate(items):
        if opcode == odb.dbWireDecoder.PATH:
            layer = technology.findLayer(values[0])
            following = items[index + 1] if index + 1 < len(items) else (None, None)
            if following[0] == odb.dbWireDecoder.RULE:
                encoder.newPath(layer, values[1], net.getNonDefaultRule().getLayerRule(layer))
            else:
                encoder.newPath(layer, values[1])
        elif opcode == odb.dbWireDecoder.POINT:
            encoder.addPoint(*values)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            encoder.addPoint(*values)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            encoder.addTechVia(technology.findVia(values[0]))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*values)
    encoder.end()
    return wire


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


class ShapeIndex:
    """Shapes on the clock layers by bin, with their net (None for instances)."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, owner):
        for x in range(box[0] // BIN, box[2] // BIN + 1):
            for y in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(layer, x, y)].append((box, owner))

    def clear(self, layer, box, owner, spacing):
        grown = (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
        for x in range(grown[0] // BIN, grown[2] // BIN + 1):
            for y in range(grown[1] // BIN, grown[3] // BIN + 1):
                for other, other_owner in self.bins.get((layer, x, y), ()):
                    if other_owner == owner:
                        continue
                    if other[0] < grown[2] and other[2] > grown[0] and other[1] < grown[3] and other[3] > grown[1]:
                        return False
        return True


def shape_index(block, layers):
    """Every shape on the given layers: trunk wiring, special wiring and the instances' pins and obstructions."""
    index = ShapeIndex()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for vbox in via.getBoxes():
                        if vbox.getTechLayer() is not None and vbox.getTechLayer().getName() in layers:
                            index.add(vbox.getTechLayer().getName(),
                                      (x + vbox.xMin(), y + vbox.yMin(), x + vbox.xMax(), y + vbox.yMax()), net.getName())
                elif sbox.getTechLayer().getName() in layers:
                    index.add(sbox.getTechLayer().getName(), box_of(sbox), net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia()
                    x, y = shape.point.getX(), shape.point.getY()
                    for vbox in via.getBoxes():
                        if vbox.getTechLayer() is not None and vbox.getTechLayer().getName() in layers:
                            index.add(vbox.getTechLayer().getName(),
                                      (x + vbox.xMin(), y + vbox.yMin(), x + vbox.xMax(), y + vbox.yMax()), net.getName())
                elif shape.layer.getName() in layers:
                    index.add(shape.layer.getName(), box_of(box.getBox()), net.getName())
        for layer, box in patches(wire):
            if layer.getName() in layers:
                index.add(layer.getName(), box, net.getName())
    for inst in block.getInsts():
        transform = inst.getTransform()
        for box in inst.getMaster().getObstructions():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in layers:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs, ys = [corner.getX() for corner in corners], [corner.getY() for corner in corners]
            index.add(layer.getName(), (min(xs), min(ys), max(xs), max(ys)), None)
        for iterm in inst.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer.getName() in layers:
                    index.add(layer.getName(), box_of(rect), iterm.getNet().getName() if iterm.getNet() else None)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in layers:
                    index.add(box.getTechLayer().getName(), box_of(box), bterm.getNet().getName() if bterm.getNet() else None)
    return index


def widened(block):
    """Decoded wiring of each trunk net with its default-width patches widened where they can be,
    and the count of patches widened and left."""
    nets = list(trunk_nets(block))
    rule_widths = {}
    for net in nets:
        for layer in block.getTech().getLayers():
            layer_rule = net.getNonDefaultRule().getLayerRule(layer)
            if layer_rule is not None:
                rule_widths[layer.getName()] = (layer_rule.getWidth(), layer_rule.getSpacing())
    index = shape_index(block, set(rule_widths))
    result, count, left = {}, 0, 0
    for net in nets:
        wire = net.getWire()
        if wire is None:
            raise SystemExit(f"trunk_hold: trunk net {net.getName()} has no wiring")
        items = decode(wire)
        # the net's double-width wire pieces, by layer
        wide = defaultdict(list)
        paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                name = None if box.isVia() else shape.layer.getName()
                if name in rule_widths and min(box.getDX(), box.getDY()) >= rule_widths[name][0]:
                    wide[name].append(box_of(box.getBox()))
        layer, ruled, point = None, False, None
        for position, (opcode, values) in enumerate(items):
            if opcode == odb.dbWireDecoder.PATH:
                layer, ruled, point = block.getTech().findLayer(values[0]), False, None
            elif opcode == odb.dbWireDecoder.RULE:
                ruled = True
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = values[:2]
            elif opcode == odb.dbWireDecoder.RECT and not ruled and layer.getName() in rule_widths:
                width, spacing = rule_widths[layer.getName()]
                x1, y1, x2, y2 = values
                box = (point[0] + min(x1, x2), point[1] + min(y1, y2), point[0] + max(x1, x2), point[1] + max(y1, y2))
                across_x = box[2] - box[0] <= box[3] - box[1]
                if min(box[2] - box[0], box[3] - box[1]) >= width:
                    continue
                if across_x:
                    middle = (box[0] + box[2]) // 2
                    new = (middle - width // 2, box[1], middle + width // 2, box[3])
                else:
                    middle = (box[1] + box[3]) // 2
                    new = (box[0], middle - width // 2, box[2], middle + width // 2)
                within = any(
                    (wire_box[0] <= new[0] and new[2] <= wire_box[2] if across_x else wire_box[1] <= new[1] and new[3] <= wire_box[3])
                    and wire_box[0] <= new[2] and new[0] <= wire_box[2] and wire_box[1] <= new[3] and new[1] <= wire_box[3]
                    for wire_box in wide[layer.getName()])
                if within and index.clear(layer.getName(), new, net.getName(), spacing):
                    items[position] = (opcode, [new[0] - point[0], new[1] - point[1], new[2] - point[0], new[3] - point[1]])
                    count += 1
                else:
                    left += 1
        result[net.getName()] = items
    return result, count, left


def same_wiring(wire, items):
    """Whether a wire encodes exactly the items."""
    return decode(wire) == items


def hold(trunk_path, held_path):
    db, block = read(trunk_path)
    wiring, count, left = widened(block)
    nets = segments = vias = rects = 0
    for net in trunk_nets(block):
        original = net.getWire()
        odb.dbWire.destroy(original)
        encode(net, wiring[net.getName()])
        if not same_wiring(net.getWire(), wiring[net.getName()]):
            raise SystemExit(f"trunk_hold: the widened wiring of {net.getName()} did not encode whole")
        wire = net.getWire()
        if wire is None:
            raise SystemExit(f"trunk_hold: trunk net {net.getName()} has no wiring")
        swire = odb.dbSWire.create(net, "ROUTED")
        paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia()
                    if via is None:
                        raise SystemExit(f"trunk_hold: {net.getName()} has a via that is not the kit's")
                    odb.dbSBox.create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                    vias += 1
                else:
                    odb.dbSBox.create(swire, shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                    segments += 1
        for layer, box in patches(wire):
            odb.dbSBox.create(swire, layer, *box, "NONE")
            rects += 1
        odb.dbWire.destroy(wire)
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        net.setSpecial()
        nets += 1
    if nets == 0:
        raise SystemExit(f"trunk_hold: no net has the {RULE} rule")
    patterns = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1
    used = {inst.getMaster().getName() for inst in block.getInsts()}
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for lib in db.getLibs():
        for master in lib.getMasters():
            if master.getName() not in used:
                continue
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for index in range(patterns):
                        mpin.clearPinAccess(index)
    odb.write_db(db, held_path)
    print(f"trunk_hold: held {nets} trunk nets, {segments} wires, {vias} vias and {rects} patches, "
          f"dropped {patterns} pin access patterns")
    print(f"trunk_hold: widened {count} default-width patches to the rule's width, {left} left as they are")


def release(routed_path, trunk_path, out_path):
    db, block = read(routed_path)
    _, source = read(trunk_path)
    wiring, count, left = widened(source)
    nets = 0
    for net in trunk_nets(block):
        if not net.isSpecial():
            raise SystemExit(f"trunk_hold: trunk net {net.getName()} was not held")
        wired = source.findNet(net.getName())
        if wired is None or wired.getWire() is None:
            raise SystemExit(f"trunk_hold: no trunk wiring for {net.getName()}")
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        wire = encode(net, wiring[net.getName()])
        if not same_wiring(wire, wiring[net.getName()]):
            raise SystemExit(f"trunk_hold: the wiring of {net.getName()} did not copy whole")
        nets += 1
    if nets == 0:
        raise SystemExit(f"trunk_hold: no net has the {RULE} rule")
    odb.write_db(db, out_path)
    print(f"trunk_hold: released {nets} trunk nets with their routed wiring, {count} patches widened")


def main(argv):
    if len(argv) == 3 and argv[0] == "hold":
        hold(*argv[1:])
    elif len(argv) == 4 and argv[0] == "release":
        release(*argv[1:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
