#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.70
SRAM_HALO_UM = 12.0
BEAM_CHAINS = 4
BEAM_SIGNAL_LAYERS = ["Metal2", "Metal5"]
BEAM_SUPPLY_LAYER = "TopMetal1"
BEAM_GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
CLOCK_WINDOW_WEST_UM = 2.88
CLOCK_WINDOW_SIDE_UM = 0.84
BEAM_SRAMS = {
    "u_in_ram": ("west", "north", "R0"),
    "u_delay_ram": ("west", "south", "MX"),
    "u_coef_ram": ("east", "north", "R0"),
    "u_reorder_ram": ("east", "south", "MX"),
}
# The L's size follows from the partition's: three columns and two rows of
# partitions, two channels across and one up, the east margin and an edge
# margin on the other three sides.
TOP_EDGE_MARGIN_UM = 20.0
TOP_SIZE_TOLERANCE = 0.02
TOP_NOTCH_FRACTION = ((0.30, 0.40), (0.35, 0.45))
TOP_CHANNEL_UM = 40.0
TOP_EAST_MARGIN_UM = 100.0
TOP_STRIP_UM = 200.0
TOP_SIGNAL_LAYERS = ["Metal2", "TopMetal1"]
TOP_SUPPLY_LAYER = "TopMetal2"
MOUTH_USE_MAX = 0.60
WEST_PORTS = re.compile(r"^(clk|rst_n|reg_.*|scan_.*|test_mode)(\[\d+\])?$")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EPSILON = 0.01


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.passes = 0

    def expect(self, condition, topic, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(f"{topic}: {message}")
        return condition

    def note(self, topic, message):
        print(f"  {topic}: {message}")


# GEOMETRY

def polygon_points(points):
    points = [tuple(point) for point in points]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    return points


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def polygon_area(points):
    area = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def touches_edge(box, points):
    """The die edges that a pin box lies on, as (orientation, coordinate, low, high)."""
    found = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if abs(x0 - x1) < EPSILON:
            low, high = sorted((y0, y1))
            if (abs(box[0] - x0) < EPSILON or abs(box[2] - x0) < EPSILON) and box[1] >= low - EPSILON and box[3] <= high + EPSILON:
                found.append(("vertical", x0, low, high))
        else:
            low, high = sorted((x0, x1))
            if (abs(box[1] - y0) < EPSILON or abs(box[3] - y0) < EPSILON) and box[0] >= low - EPSILON and box[2] <= high + EPSILON:
                found.append(("horizontal", y0, low, high))
    return found


def center(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


# NETS

def resolver(report):
    drivers = {}
    for source, sink in report.get("buffers", []) + report.get("clock_gates", []):
        drivers[sink] = source

    def resolve(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net = drivers[net]
        return net
    return resolve


def port_nets(report):
    nets = {}
    for pin in report["pins"]:
        nets[pin["name"]] = pin["net"]
    return nets


def trace_chains(report, check, clocks):
    """clocks gives each chain's clock port; partitions' own chains count as links."""
    chains = len(clocks)
    resolve = resolver(report)
    ports = port_nets(report)
    cells = report.get("scan_cells", [])
    if not check.expect(len(cells) > 0, "chains", "no scan cells"):
        return
    links = list(cells)
    for block in report.get("scan_blocks", []):
        for index, (scan_in, scan_out) in enumerate(block["chains"]):
            links.append({"name": f"{block['name']}/chain{index}", "scan_in": scan_in, "out": scan_out, "block_chain": index})
    by_input = {}
    for link in links:
        by_input.setdefault(resolve(link["scan_in"]), []).append(link)
    enable = ports.get("scan_en")
    bad_enable = [cell["name"] for cell in cells if resolve(cell["scan_enable"]) != enable]
    check.expect(not bad_enable, "chains", f"{len(bad_enable)} scan cells not enabled by scan_en (first {bad_enable[:3]})")
    clock_nets = {ports.get(clock): clock for clock in set(clocks)}
    bad_clock = [cell["name"] for cell in cells if resolve(cell["clock"]) not in clock_nets]
    check.expect(not bad_clock, "chains", f"{len(bad_clock)} scan cells not clocked from {sorted(set(clocks))} (first {bad_clock[:3]})")

    visited = set()
    lengths = []
    for chain, clock_port in enumerate(clocks):
        start = ports.get(f"scan_in[{chain}]")
        end = ports.get(f"scan_out[{chain}]")
        if not check.expect(start is not None and end is not None, "chains", f"no scan_in[{chain}] or scan_out[{chain}] port"):
            continue
        end = resolve(end)
        current = resolve(start)
        length = 0
        while True:
            following = by_input.get(current, [])
            if len(following) != 1:
                check.expect(False, "chains", f"chain {chain} breaks after {length} cells at net {current} ({len(following)} cells follow)")
                break
            cell = following[0]
            if cell["name"] in visited:
                check.expect(False, "chains", f"chain {chain} loops at {cell['name']}")
                break
            visited.add(cell["name"])
            if "block_chain" in cell:
                check.expect(cell["block_chain"] == chain, "chains", f"chain {chain} runs through {cell['name']}")
            else:
                length += 1
                check.expect(clock_nets.get(resolve(cell["clock"])) == clock_port, "chains",
                             f"chain {chain} takes {cell['name']}, which is not clocked from {clock_port}")
            current = resolve(cell["out"])
            if current == end:
                lengths.append(length)
                break
    missing = len(links) - len(visited)
    check.expect(missing == 0, "chains", f"{missing} scan cells or partition chains on no chain")
    if len(lengths) == chains:
        same_clock = [lengths[index] for index, clock in enumerate(clocks) if clock == clocks[0]]
        spread = max(same_clock) - min(same_clock)
        check.expect(spread <= max(2, 0.02 * max(same_clock)), "chains", f"chain lengths {lengths} are unbalanced")
        check.note("chains", f"{chains} chains of {lengths} own cells")


# PARTITION

def check_beam(report, check, args):
    die = polygon_points(report["die"])
    die_box = bounds(die)
    core = report["core"]
    core_area = box_area(core)
    macros = report["macros"]
    macro_area = sum(box_area(macro["box"]) for macro in macros)
    utilization = (report["cell_area_um2"] + macro_area) / core_area
    check.note("utilization", f"{utilization:.3f} of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core")
    if report["stage"] == "floorplan":
        check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                     f"{utilization:.3f} is not {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    else:
        check.expect(utilization <= PLACED_UTILIZATION_MAX, "utilization", f"{utilization:.3f} over {PLACED_UTILIZATION_MAX}")

    # macros
    check.expect(len(macros) == len(BEAM_SRAMS), "macros", f"{len(macros)} macros, expected {len(BEAM_SRAMS)}")
    middle_x = (die_box[0] + die_box[2]) / 2.0
    middle_y = (die_box[1] + die_box[3]) / 2.0
    for pattern, (side, edge, orient) in BEAM_SRAMS.items():
        found = [macro for macro in macros if pattern in macro["name"]]
        if not check.expect(len(found) == 1, "macros", f"{len(found)} macros match {pattern}"):
            continue
        macro = found[0]
        x, y = center(macro["box"])
        check.expect(macro["orient"] == orient, "orientation", f"{macro['name']} is {macro['orient']}, expected {orient}")
        check.expect((x < middle_x) == (side == "west"), "macros", f"{macro['name']} is not at the {side}")
        check.expect((y < middle_y) == (edge == "south"), "macros", f"{macro['name']} is not on the {edge} edge")
        on_edge = abs(macro["box"][3] - core[3]) < EPSILON if edge == "north" else abs(macro["box"][1] - core[1]) < EPSILON
        check.expect(on_edge, "macros", f"{macro['name']} does not sit on the core's {edge} edge")

    # keep-outs
    south = [macro["box"] for macro in macros if center(macro["box"])[1] < middle_y]
    north = [macro["box"] for macro in macros if center(macro["box"])[1] >= middle_y]
    band_low = max((box[3] for box in south), default=core[1]) + SRAM_HALO_UM
    band_high = min((box[1] for box in north), default=core[3]) - SRAM_HALO_UM
    intruders = [box for box in report["cells"] if box[1] < band_low - EPSILON or box[3] > band_high + EPSILON]
    check.expect(not intruders, "keep-outs", f"{len(intruders)} cells in the SRAM rows or their {SRAM_HALO_UM} um halo")

    # pins
    signal_pins = report["pins"]
    field_low = band_high - 200.0
    for pin in signal_pins:
        edges = touches_edge(pin["box"], die)
        on_east = any(kind == "vertical" and abs(coordinate - die_box[2]) < EPSILON for kind, coordinate, _, _ in edges)
        check.expect(on_east, "pins", f"{pin['name']} is not on the east edge")
        y = center(pin["box"])[1]
        check.expect(field_low <= y <= band_high, "pins",
                     f"{pin['name']} at y {y:.1f} is outside the field at the north end of the logic band ({field_low:.1f} to {band_high:.1f})")
        expected = "Metal4" if pin["name"] == "clk" else None
        if expected:
            check.expect(pin["layer"] == expected, "pins", f"{pin['name']} is on {pin['layer']}, expected {expected}")
    names = {pin["name"] for pin in signal_pins}
    check.expect("clk" in names, "pins", "no clk pin")

    # Metal5 window above the clock pin, out to the east edge
    for pin in signal_pins:
        if pin["name"] != "clk":
            continue
        x0, y0, _, y1 = pin["box"]
        window = (x0 - CLOCK_WINDOW_WEST_UM, y0 - CLOCK_WINDOW_SIDE_UM, die_box[2], y1 + CLOCK_WINDOW_SIDE_UM)
        covered = any(obstruction["layer"] == "Metal5" and all(
            abs(a - b) < EPSILON for a, b in zip(obstruction["box"], window)) for obstruction in report["obstructions"])
        check.expect(covered, "pins", f"no Metal5 window of {window} over the clk pin")

    check_layers(report, check, BEAM_SIGNAL_LAYERS, BEAM_SUPPLY_LAYER, BEAM_GRID_LAYERS)
    check_supply(report, check)
    if report["stage"] != "floorplan":
        trace_chains(report, check, ["clk"] * BEAM_CHAINS)


# TOP

def check_top(report, check, args):
    die = polygon_points(report["die"])
    lx, ly, ux, uy = bounds(die)
    width, height = ux - lx, uy - ly
    check.note("outline", f"{width:.1f} x {height:.1f} um, {len(die)} corners")

    # partitions
    blocks = {macro["name"]: macro for macro in report["macros"] if macro["master"] == "dpc_beam"}
    expected = ["u_beam0", "u_beam1", "u_beam2", "u_beam3"]
    if not check.expect(sorted(blocks) == expected, "macros", f"partitions {sorted(blocks)}, expected {expected}"):
        return
    for name, block in blocks.items():
        check.expect(block["orient"] == "R0", "orientation", f"{name} is {block['orient']}, expected R0")
    b0, b1, b2, b3 = (blocks[name]["box"] for name in expected)
    partition_width, partition_height = b0[2] - b0[0], b0[3] - b0[1]
    for name, block in blocks.items():
        box = block["box"]
        check.expect(abs(box[2] - box[0] - partition_width) < EPSILON and abs(box[3] - box[1] - partition_height) < EPSILON,
                     "macros", f"{name} is not the size of u_beam0")

    # outline, from the partition's size
    target_width = 3 * partition_width + 2 * TOP_CHANNEL_UM + TOP_EDGE_MARGIN_UM + TOP_EAST_MARGIN_UM
    target_height = 2 * partition_height + TOP_CHANNEL_UM + 2 * TOP_EDGE_MARGIN_UM
    target_notch = (partition_width + TOP_EAST_MARGIN_UM, partition_height + TOP_CHANNEL_UM + TOP_EDGE_MARGIN_UM - TOP_STRIP_UM)
    check.note("outline", f"partition {partition_width:.2f} x {partition_height:.2f} um gives "
               f"{target_width:.1f} x {target_height:.1f} um, notch {target_notch[0]:.1f} x {target_notch[1]:.1f} um")
    for value, target, label in ((width, target_width, "width"), (height, target_height, "height")):
        check.expect(abs(value - target) <= TOP_SIZE_TOLERANCE * target, "outline",
                     f"{label} {value:.1f} um is not within {TOP_SIZE_TOLERANCE:.0%} of {target:.1f} um")
    notch = None
    if check.expect(len(die) == 6, "outline", f"the die has {len(die)} corners, not the 6 of an L"):
        inner = [point for point in die if lx < point[0] < ux and ly < point[1] < uy]
        if check.expect(len(inner) == 1, "outline", "no single inner corner"):
            notch = inner[0]
            notch_width = (ux - notch[0]) / width
            notch_height = (uy - notch[1]) / height
            check.note("outline", f"notch {ux - notch[0]:.1f} x {uy - notch[1]:.1f} um at the north-east")
            check.expect(not any(abs(x - ux) < EPSILON and abs(y - uy) < EPSILON for x, y in die), "outline", "the notch is not at the north-east")
            for value, target, label in ((ux - notch[0], target_notch[0], "width"), (uy - notch[1], target_notch[1], "height")):
                check.expect(abs(value - target) <= TOP_SIZE_TOLERANCE * target, "outline",
                             f"notch {label} {value:.1f} um is not within {TOP_SIZE_TOLERANCE:.0%} of {target:.1f} um")
            (low_w, high_w), (low_h, high_h) = TOP_NOTCH_FRACTION
            check.expect(low_w <= notch_width <= high_w, "outline", f"notch width is {notch_width:.0%} of the block")
            check.expect(low_h <= notch_height <= high_h, "outline", f"notch height is {notch_height:.0%} of the block")

    # channels
    check.expect(b0[1] == b1[1] == b2[1] and b3[1] > b0[3], "macros", "u_beam0 to u_beam2 do not form the south row under u_beam3")
    check.expect(abs(b3[0] - b0[0]) < EPSILON, "macros", "u_beam3 is not above u_beam0")
    for label, gap in (("u_beam0 to u_beam1", b1[0] - b0[2]), ("u_beam1 to u_beam2", b2[0] - b1[2]), ("u_beam0 to u_beam3", b3[1] - b0[3])):
        check.expect(TOP_CHANNEL_UM - 0.5 <= gap <= TOP_CHANNEL_UM + EPSILON, "channels",
                     f"{label} channel is {gap:.2f} um, not at most {TOP_CHANNEL_UM} and within 0.5 um of it")
    check.expect(abs(ux - b2[2] - TOP_EAST_MARGIN_UM) <= 5.0, "channels", f"east margin is {ux - b2[2]:.1f} um")
    if notch:
        strip = notch[1] - b2[3]
        check.expect(abs(strip - TOP_STRIP_UM) <= 0.1 * TOP_STRIP_UM, "channels", f"strip above u_beam2 is {strip:.1f} um")
        check.expect(notch[0] >= b2[0] - TOP_CHANNEL_UM - EPSILON, "outline", "the notch reaches over u_beam1's column")

    # top SRAMs
    cell = (b1[0], b3[1], b1[2], b3[3])
    for macro in report["macros"]:
        if macro["master"] == "dpc_beam":
            continue
        box = macro["box"]
        inside = box[0] >= cell[0] - EPSILON and box[2] <= cell[2] + EPSILON and box[1] >= cell[1] - EPSILON and box[3] <= cell[3] + EPSILON
        check.expect(inside, "macros", f"{macro['name']} is outside the north-middle cell")
        lower = center(box)[1] < (cell[1] + cell[3]) / 2.0
        orient = "MX" if lower else "R0"
        check.expect(macro["orient"] == orient, "orientation", f"{macro['name']} is {macro['orient']}, expected {orient} to face the logic")

    # pins
    for pin in report["pins"]:
        name = pin["name"]
        x, y = center(pin["box"])
        edges = touches_edge(pin["box"], die)
        if name.startswith("in_"):
            ok = notch and any(kind == "horizontal" and abs(coordinate - notch[1]) < EPSILON for kind, coordinate, _, _ in edges)
            check.expect(bool(ok) and x >= notch[0] - EPSILON, "pins", f"{name} is not on the notch's south-facing edge")
        elif name.startswith("out_"):
            ok = any(kind == "horizontal" and abs(coordinate - ly) < EPSILON for kind, coordinate, _, _ in edges)
            check.expect(ok and x >= b2[2] - EPSILON, "pins", f"{name} is not on the south edge at the south-east corner")
        elif WEST_PORTS.match(name):
            ok = any(kind == "vertical" and abs(coordinate - lx) < EPSILON for kind, coordinate, _, _ in edges)
            check.expect(ok and b0[3] - EPSILON <= y <= b3[1] + EPSILON, "pins", f"{name} is not on the west edge in the u_beam0 to u_beam3 channel")
        else:
            check.expect(False, "pins", f"{name} belongs to no pin group")
        if name == "clk":
            check.expect(pin["layer"] == "Metal5", "pins", f"clk is on {pin['layer']}, expected Metal5")

    check_layers(report, check, TOP_SIGNAL_LAYERS, TOP_SUPPLY_LAYER, {"TopMetal2"})
    for pin in report["supply_pins"]:
        check.expect(bool(touches_edge(pin["box"], die)), "supply", f"{pin['name']} pin at {pin['box']} is not on the outline")
    check_supply(report, check)
    check_mouths(report, check, args)
    if report.get("scan_stitched"):
        trace_chains(report, check, ["clk"] * 4 + ["reg_clk"])
    else:
        check.expect(args.allow_unstitched, "chains", "the top's chains are not stitched")


def check_mouths(report, check, args):
    mouths = report.get("mouths", [])
    if not check.expect(len(mouths) > 0, "mouths", "the report defines no channel mouths"):
        return
    guides = Path(report["guides"]) if report.get("guides") else None
    counts = {}
    if guides is not None:
        if not check.expect(guides.is_file(), "mouths", f"route guides {guides} not found"):
            return
        counts = count_guides(guides, mouths)
    overflow = congestion_boxes(report, check)
    for mouth in mouths:
        crowded = [box for box in overflow if crosses(box, mouth) or overlaps(box, mouth_area(mouth))]
        check.expect(not crowded, "mouths", f"{mouth['name']} has {len(crowded)} global route overflow markers")
        nets = counts.get(mouth["name"], mouth.get("estimate", 0)) if guides else mouth.get("estimate", 0)
        use = nets / mouth["tracks"]
        source = "global route" if guides else "pin estimate"
        check.note("mouths", f"{mouth['name']}: {nets} nets on {mouth['tracks']} tracks ({use:.0%}, {source})")
        check.expect(use < MOUTH_USE_MAX, "mouths", f"{mouth['name']} carries {nets} nets on {mouth['tracks']} tracks ({use:.0%})")


BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")


def congestion_boxes(report, check):
    """Overflow markers of the global route; a congestion report that was asked for must exist."""
    if not report.get("congestion"):
        return []
    path = Path(report["congestion"])
    if not check.expect(path.is_file(), "mouths", f"congestion report {path} not found"):
        return []
    boxes = [[float(value) for value in match.groups()] for match in BBOX.finditer(path.read_text())]
    check.note("mouths", f"{len(boxes)} global route overflow markers in {path}")
    return boxes


def mouth_area(mouth):
    x0, y0, x1, y1 = mouth["box"]
    if mouth["axis"] == "horizontal":
        return [x0, y0 - 1.0, x1, y1 + 1.0]
    return [x0 - 1.0, y0, x1 + 1.0, y1]


def count_guides(path, mouths):
    counts = {mouth["name"]: set() for mouth in mouths}
    net = None
    unit = 1000.0
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and net:
            box = [float(value) / unit for value in words[:4]]
            layer = words[4]
            for mouth in mouths:
                if layer in mouth["layers"] and crosses(box, mouth):
                    counts[mouth["name"]].add(net)
    return {name: len(nets) for name, nets in counts.items()}


def crosses(box, mouth):
    """A guide crosses a mouth when it spans the mouth's line inside its extent."""
    x0, y0, x1, y1 = mouth["box"]
    if mouth["axis"] == "horizontal":
        return box[1] < y0 < box[3] and box[0] < x1 and box[2] > x0
    return box[0] < x0 < box[2] and box[1] < y1 and box[3] > y0


# COMMON

def check_layers(report, check, signal, supply_layer, grid_required):
    check.expect(report["signal_layers"] == signal, "layers", f"signal layers {report['signal_layers']}, expected {signal}")
    top = LAYER_ORDER.index(signal[1])
    for pin in report["pins"]:
        check.expect(pin["layer"] in LAYER_ORDER[1:top + 1], "layers", f"{pin['name']} is on {pin['layer']}")
    for pin in report["supply_pins"]:
        check.expect(pin["layer"] == supply_layer, "layers", f"supply pin {pin['name']} is on {pin['layer']}, expected {supply_layer}")
    check.expect(len(report["supply_pins"]) > 0, "layers", "no supply pins")
    for net, layers in report["grid_layers"].items():
        missing = grid_required - set(layers)
        check.expect(not missing, "layers", f"{net} grid lacks {sorted(missing)}")
        above = [layer for layer in layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_layer)]
        check.expect(not above, "layers", f"{net} grid uses {above} above {supply_layer}")


def check_supply(report, check):
    open_pins = report.get("open_supply_pins", [])
    check.expect(not open_pins, "supply", f"{len(open_pins)} supply pins on no net (first {open_pins[:3]})")
    if report["stage"] != "floorplan":
        check.expect(report.get("unplaced", 0) == 0, "placement", f"{report.get('unplaced')} instances unplaced")


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplan report to the floorplan and scan targets.")
    parser.add_argument("report", type=Path)
    parser.add_argument("--allow-unstitched", action="store_true", help="the top's chains are not stitched at this stage")
    args = parser.parse_args()
    try:
        report = json.loads(args.report.read_text())
        check = Checker(report["design"])
        print(f"check_floorplan: {report['design']} at {report['stage']} ({args.report})")
        if report["design"] == "dpc_beam":
            check_beam(report, check, args)
        elif report["design"] == "talus_dpc":
            check_top(report, check, args)
        else:
            check.expect(False, "design", f"no targets for {report['design']}")
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"check_floorplan: cannot read {args.report}: {error!r}")
        return 2
    for failure in check.failures:
        print(f"  FAIL {failure}")
    print(f"check_floorplan: {check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
