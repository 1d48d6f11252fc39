"""Sets the rules of the clock trunk nets for the trunk route.

    openroad -python -exit -no_init scripts/trunk_port_nets.py IN_ODB OUT_ODB

The trunk route (flow/trunk_route.tcl) takes only the nets with the
clock_double rule. A trunk wire routed there from a pin on Metal3 climbs to
Metal4 and Metal5 in front of the neighbouring pins, which lie on alternate
Metal3 and Metal5 tracks, and blocks their way out. Such a net gets
clock_double_pin, a copy of clock_double with the same widths and spacings,
so that it is routed with the other nets.

A leaf net that the global route stage split behind a buffer of its own
(clk_split_*) feeds only that buffer and is a trunk net from then on, but
the clock builder gave it no rule. It gets clock_double.
"""
import sys

import odb

from check_clock_trunks import trunk_nets

RULE = "clock_double"
PIN_RULE = "clock_double_pin"
LOWEST = "Metal4"
CLOCK_PORTS = ("clk", "reg_clk")


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    lowest = db.getTech().findLayer(LOWEST).getRoutingLevel()
    rule = block.findNonDefaultRule(RULE)
    if rule is None:
        raise SystemExit(f"trunk_port_nets: no rule {RULE}")
    marked = []
    for port in CLOCK_PORTS:
        for net in trunk_nets(block, port):
            if net.getNonDefaultRule() is None:
                net.setNonDefaultRule(rule)
                marked.append(net)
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
    print(f"trunk_port_nets: {len(marked)} trunk nets without a rule take {RULE}: "
          + ", ".join(net.getName() for net in marked))
    print(f"trunk_port_nets: {len(moved)} trunk nets from pins below {LOWEST} take {PIN_RULE}: "
          + ", ".join(net.getName() for net in moved))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
