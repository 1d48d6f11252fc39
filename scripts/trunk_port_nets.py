"""Gives a clock trunk net that leaves a port pin below Metal4 a rule of its own.

    openroad -python -exit -no_init scripts/trunk_port_nets.py IN_ODB OUT_ODB

The trunk route (flow/trunk_route.tcl) takes only the nets with the
clock_double rule. A trunk wire routed there from a pin on Metal3 climbs to
Metal4 and Metal5 in front of the neighbouring pins, which lie on alternate
Metal3 and Metal5 tracks, and blocks their way out. Such a net gets
clock_double_pin, a copy of clock_double with the same widths and spacings,
so that it is routed with the other nets.
"""
import sys

import odb

RULE = "clock_double"
PIN_RULE = "clock_double_pin"
LOWEST = "Metal4"


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    lowest = db.getTech().findLayer(LOWEST).getRoutingLevel()
    rule = block.findNonDefaultRule(RULE)
    if rule is None:
        raise SystemExit(f"trunk_port_nets: no rule {RULE}")
    moved = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != RULE:
            continue
        levels = [box.getTechLayer().getRoutingLevel() for pin in bterm.getBPins() for box in pin.getBoxes()]
        if levels and max(levels) < lowest:
            moved.append(net)
    if moved:
        copy = odb.dbTechNonDefaultRule.create(block, PIN_RULE)
        for layer in db.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                continue
            new = odb.dbTechLayerRule.create(copy, layer)
            new.setWidth(layer_rule.getWidth())
            new.setSpacing(layer_rule.getSpacing())
        for net in moved:
            net.setNonDefaultRule(copy)
    odb.write_db(db, target)
    print(f"trunk_port_nets: {len(moved)} trunk nets from pins below {LOWEST} take {PIN_RULE}: "
          + ", ".join(net.getName() for net in moved))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
