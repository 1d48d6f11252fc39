import argparse
import sys
from pathlib import Path

import odb

NAME = "check_clock_trunks"
LOWEST = "Metal4"
THROUGH = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y", "sg13g2_slgcp_": "GCLK", "sg13g2_lgcp_": "GCLK"}


class CannotRun(Exception):
    pass


def through(inst):
    """The output that carries the clock on past an instance, or None where the clock ends."""
    master = inst.getMaster().getName()
    for prefix, pin in THROUGH.items():
        if master.startswith(prefix):
            return inst.findITerm(pin)
    return None


def trunk_nets(block, port):
    """The nets of the tree below a port that feed only buffers, inverters and clock gates."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise CannotRun(f"no net on port {port}")
    trunk, seen, waiting = [], set(), [bterm.getNet()]
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        leaf = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            output = through(iterm.getInst())
            if output is None:
                leaf = True
            elif output.getNet() is not None:
                waiting.append(output.getNet())
        if not leaf:
            trunk.append(net)
    return trunk


def measure(net, lowest, access, units):
    """Problems of one trunk net: wiring below the lowest layer and wiring or a rule under double width."""
    wire = net.getWire()
    if wire is None:
        return ["no detailed wiring"]
    below, narrow, layers = {}, {}, set()
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = shape.layer
            width, length = sorted((box.getDX(), box.getDY()))
            width, length = width / units, length / units
            if layer.getRoutingLevel() < lowest:
                if length > access:
                    below[layer.getName()] = below.get(layer.getName(), 0.0) + length
            elif length > 2 * width:
                layers.add(layer)
                if width < 2 * layer.getWidth() / units - 1e-3:
                    narrow[layer.getName()] = narrow.get(layer.getName(), 0.0) + length
    problems = [f"{length:.1f} um on {name}" for name, length in sorted(below.items())]
    problems += [f"{length:.1f} um at default width on {name}" for name, length in sorted(narrow.items())]
    rule = net.getNonDefaultRule()
    if rule is None:
        problems.append("no non-default rule")
    else:
        for layer in sorted(layers, key=lambda layer: layer.getRoutingLevel()):
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None or layer_rule.getWidth() < 2 * layer.getWidth():
                problems.append(f"rule {rule.getName()} is not double width on {layer.getName()}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="List clock trunk nets routed below Metal4 or at default width.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--access-um", type=float, default=3.0, help="longest wire below Metal4 taken as pin access")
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
        lines, counted = [], 0
        for port in args.clocks:
            nets = trunk_nets(block, port)
            if not nets:
                raise CannotRun(f"no trunk below {port}: the clock tree is not built")
            if all(net.getWire() is None for net in nets):
                raise CannotRun(f"no trunk net below {port} has detailed wiring: the database is not routed")
            counted += len(nets)
            print(f"  {port}: {len(nets)} trunk nets")
            for net in sorted(nets, key=lambda net: net.getName()):
                problems = measure(net, lowest, args.access_um, units)
                if problems:
                    lines.append(f"{block.getName()} {port} {net.getName()}: {'; '.join(problems)}")
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("".join(line + "\n" for line in lines))
    except Exception as error:
        print(f"{NAME}: {args.odb} cannot run: {error}")
        return 2
    for line in lines:
        print(f"  {line}")
    if lines:
        print(f"{NAME}: {block.getName()} FAIL, {len(lines)} of {counted} trunk nets below {LOWEST} or at default width, listed in {args.report}")
        return 1
    print(f"{NAME}: {block.getName()} PASS, {counted} trunk nets on {LOWEST} and above at double width, in {args.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
