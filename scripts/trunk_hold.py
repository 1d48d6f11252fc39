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
regular wiring back from TRUNK_ODB, where it was routed, unchanged.
"""
import sys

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


def hold(trunk_path, held_path):
    db, block = read(trunk_path)
    nets = segments = vias = rects = 0
    for net in trunk_nets(block):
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


def release(routed_path, trunk_path, out_path):
    db, block = read(routed_path)
    _, source = read(trunk_path)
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
        wire = odb.dbWire.create(net)
        wire.append(wired.getWire())
        if (wire.length(), wire.getLength()) != (wired.getWire().length(), wired.getWire().getLength()):
            raise SystemExit(f"trunk_hold: the wiring of {net.getName()} did not copy whole")
        nets += 1
    if nets == 0:
        raise SystemExit(f"trunk_hold: no net has the {RULE} rule")
    odb.write_db(db, out_path)
    print(f"trunk_hold: released {nets} trunk nets with their routed wiring")


def main(argv):
    if len(argv) == 3 and argv[0] == "hold":
        hold(*argv[1:])
    elif len(argv) == 4 and argv[0] == "release":
        release(*argv[1:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
