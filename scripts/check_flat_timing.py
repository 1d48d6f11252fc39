#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import parasitics  # noqa: E402

NAME = "check_flat_timing"
SHOWN = 10
TOP, PARTITION = "talus_dpc", "dpc_beam"
KIT = Path("build/kit/lib")
MERGE = Path(__file__).resolve().parent / "merge_spef.py"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
# The SRAMs' only fast view is at -55 C.
CORNERS = {
    "slow_1p08V_125C_aged": "slow_1p08V_125C_aged",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}

# Each session holds one corner, so that no clock latency mixes corners.
SESSION = """
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
report_parasitic_annotation -report_unannotated
puts "ANNOTATION END"

# CLOCK ARRIVAL
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set level top
    foreach instance $::env(INSTANCES) {
      if {[string match $instance/* [get_full_name $pin]]} {
        set level $instance
      }
    }
    dict lappend arrivals $level [get_property $pin arrival_max_rise]
  }
  dict for {level values} $arrivals {
    set timed [lsearch -all -inline -not -regexp $values {^$|INF}]
    set mean [expr {[llength $timed] ? [tcl::mathop::+ 0.0 {*}$timed] / [llength $timed] : "nan"}]
    puts [format "ARRIVAL %s %s %d %d %s" [get_name $clock] $level [llength $values] [llength $timed] $mean]
  }
}

# SLACK
foreach {side word} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "SLACK %s %.4f %.4f %d %d" $word [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {$total * 1e9}] $failing [llength $ends]]
  puts "WORST $word"
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format short
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {input_pin slew cap} -digits 3
}
"""


def merge(args, corner, top_spef, partition_spef):
    merged = args.work / f"merged_{corner}.spef"
    log = merged.with_suffix(".log")
    command = [sys.executable, str(MERGE), "--top", str(top_spef), "--top-netlist", str(args.top_netlist),
               "--partition", str(partition_spef), *args.instances, "--out", str(merged)]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"merging the SPEF of {corner} failed: {log.read_text(errors='replace').strip()[-300:]}")
    return merged, log.read_text().strip()


def annotation(text, where):
    """(drivers without parasitics, {partly annotated driver: loads without}) of the annotation report."""
    section = text.partition("ANNOTATION END")[0]
    match = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers\.\n(.*)",
                      section, re.S | re.M)
    if match is None:
        raise RuntimeError(f"{where}: no parasitic annotation report")
    bare = [line[1:] for line in match[2].splitlines()]
    partial, driver = {}, None
    for line in match[4].splitlines():
        if line.startswith("  ") and driver is not None:
            partial[driver].append(line[2:])
        elif line.startswith(" ") and not line.startswith("  "):
            driver = line[1:]
            partial[driver] = []
        elif line.strip():
            raise RuntimeError(f"{where}: cannot read the annotation line '{line}'")
    if any(not line or line.startswith(" ") for line in bare) or len(bare) != int(match[1]) \
            or len(partial) != int(match[3]):
        raise RuntimeError(f"{where}: the annotation report lists other drivers than it counts")
    return bare, partial


def session(args, mode, corner, spef):
    libs = [KIT / f"sg13g2_stdcell_{corner}.lib"] + [KIT / f"{macro}_{CORNERS[corner]}.lib" for macro in MACROS]
    missing = [str(path) for path in libs if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    log = args.work / f"{mode}_{corner}.log"
    environment = dict(os.environ, LIBS=" ".join(map(str, libs)), TOP=TOP, TOP_NETLIST=str(args.top_netlist),
                       PARTITION_NETLIST=str(args.partition_netlist), SPEF=str(spef),
                       INSTANCES=" ".join(args.instances), SDC=str(args.constraints[mode]))
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(args.work / "flat.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text(errors="replace")
    where = f"{mode} {corner}"
    slacks = {match[1]: (float(match[2]), float(match[3]), int(match[4]), int(match[5]))
              for match in re.finditer(r"^SLACK (\w+) (\S+) (\S+) (\d+) (\d+)$", text, re.M)}
    if result.returncode != 0 or set(slacks) != {"setup", "hold"}:
        raise RuntimeError(f"{where}: sta failed ({result.returncode}), see {log}")
    unmatched = re.findall(r"^(?:Warning|Error)(?: \d+)?: \S+\.spef line \d+.*$", text, re.M)
    if unmatched:
        raise RuntimeError(f"{where}: {len(unmatched)} SPEF lines match nothing in the netlists, first '{unmatched[0]}'")
    if any(slacks[word][3] == 0 for word in slacks):
        raise RuntimeError(f"{where}: no path is timed, see {log}")
    worst = {match[1]: (match[2], match[3]) for match in
             re.finditer(r"^WORST (\w+)\n(?:.*\n)*?Startpoint: (\S+).*\n(?:.*\n)*?Endpoint: (\S+)", text, re.M)}
    slacks = {word: values + worst.get(word, ("", "")) for word, values in slacks.items()}
    arrivals = {}
    for match in re.finditer(r"^ARRIVAL (\S+) (\S+) (\d+) (\d+) (\S+)$", text, re.M):
        arrivals.setdefault(match[1], {})[match[2]] = {"registers": int(match[3]), "timed": int(match[4]),
                                                       "mean_ns": float(match[5])}
    if not arrivals.get("clk") or set(args.instances) - set(arrivals["clk"]):
        raise RuntimeError(f"{where}: no clock arrival at the partitions' registers, see {log}")
    return slacks, annotation(text, where), arrivals


def unannotated_list(path):
    """[(pattern, entry, open)] of the drivers that may go without parasitics."""
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        pattern, _, reason = line.strip().partition(" ")
        open_only = reason.startswith("open ")
        if open_only:
            reason = reason[len("open "):]
        if not reason.strip():
            raise RuntimeError(f"{path} line {number}: '{pattern}' has no reason")
        entries.append((re.compile(".*".join(map(re.escape, pattern.split("*")))), pattern, open_only))
    return entries


CONSTANT = re.compile(r"\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+")
SELECT = re.compile(r"([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(text, vectors, where):
    """The nets of one connection: each net inside a concatenation, each bit of a part or whole vector, no constant."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}") or "{" in text[1:]:
            raise RuntimeError(f"{where}: connection not understood: {text}")
        return [net for element in text[1:-1].split(",") for net in expand(element, vectors, where)]
    if text.startswith("\\"):
        if len(text.split()) != 1:
            raise RuntimeError(f"{where}: connection not understood: {text}")
        return [text]
    if CONSTANT.fullmatch(text):
        return []
    select = SELECT.fullmatch(text)
    if select is None:
        raise RuntimeError(f"{where}: connection not understood: {text}")
    name, msb, lsb = select.groups()
    if msb is not None:
        return bits(name, int(msb), int(lsb if lsb is not None else msb))
    return bits(name, *vectors[name]) if name in vectors else [name]


def connections(netlist, module):
    """(instances, {(instance, pin): [nets]}, {net: count of instance pins, ports and assignments on it}) of one module.

    A net is one bit: a concatenation counts each of its nets, a vector each of its bits, and a port each of its
    bits once, on the pin that it reaches."""
    text = netlist.read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if start is None:
        raise RuntimeError(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = body.partition(";")[2]
    pins, counts, vectors = {}, {}, {}

    def count(nets):
        for net in nets:
            counts[net] = counts.get(net, 0) + 1

    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);",
                                            body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                vectors[name] = (int(msb), int(lsb))
            if kind != "wire":
                count(bits(name, int(msb), int(lsb)) if msb else [name])
    for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        for side in (target, source):
            count(expand(side, vectors, f"{netlist}: assign"))
    instances = set()
    for instance, ports in re.findall(r"^\s*[\w$]+\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        name = instance.lstrip("\\")
        instances.add(name)
        for pin, connection in re.findall(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)", ports):
            if connection:
                nets = expand(connection, vectors, f"{netlist}: {name}/{pin}")
                pins[(name, pin)] = nets
                count(nets)
    return instances, pins, counts


def open_drivers(args, drivers):
    """{driver: pins and ports on its net other than itself} of drivers named as in the annotation report."""
    tables = {}
    result = {}
    for driver in drivers:
        path, _, pin = driver.rpartition("/")
        level, _, instance = path.partition("/")
        netlist, module = (args.partition_netlist, PARTITION) if level in args.instances and instance else \
            (args.top_netlist, TOP)
        if module == TOP:
            instance = path
        if module not in tables:
            tables[module] = connections(netlist, module)
        instances, pins, counts = tables[module]
        name = instance.replace("\\", "")
        if name not in instances:
            raise RuntimeError(f"{driver}: no instance {name} in the {module} netlist")
        result[driver] = sum(counts[net] - 1 for net in pins.get((name, pin), []))
    return result


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, with their parasitics joined at the partition pins.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--top-odb", type=Path, required=True, help="the database that the top's netlist was written from")
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", default=["u_beam0", "u_beam1", "u_beam2", "u_beam3"])
    parser.add_argument("--top-spef", type=Path, help="in place of signoff's or an extraction, at every corner")
    parser.add_argument("--partition-spef", type=Path)
    parser.add_argument("--extracted", action="store_true", help="extract both databases in place of reading signoff's SPEF")
    parser.add_argument("--unannotated", type=Path, default=Path(f"constraints/{TOP}/flat_unannotated.txt"),
                        help="drivers that may go without parasitics, each with its reason")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of the mode's own constraints")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    failures, rows, figures = [], [], {"runs": [], "clock_arrival": {}, "parasitics": {}}
    try:
        for path in (args.top_netlist, args.partition_netlist, args.top_odb, args.partition_odb, args.unannotated):
            if not path.is_file():
                raise RuntimeError(f"{path} not found")
        allowed = unannotated_list(args.unannotated)
        args.constraints = {mode: Path(f"constraints/{TOP}/{mode}.sdc") for mode in args.modes}
        args.constraints |= {mode: Path(path) for mode, _, path in (entry.partition("=") for entry in args.sdc)}
        args.work.mkdir(parents=True, exist_ok=True)
        (args.work / "flat.tcl").write_text(SESSION)
        sources = {}
        for corner in args.corners:
            top = (args.top_spef, "given") if args.top_spef else parasitics.spef(TOP, args.top_odb, corner, args.extracted)
            partition = (args.partition_spef, "given") if args.partition_spef else \
                parasitics.spef(PARTITION, args.partition_odb, corner, args.extracted)
            sources[corner] = (top, partition)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            merged = dict(zip(args.corners, pool.map(lambda corner: merge(args, corner, sources[corner][0][0],
                                                                           sources[corner][1][0]), args.corners)))
        for corner, ((top, top_source), (partition, partition_source)) in sources.items():
            figures["parasitics"][corner] = {"top": [str(top), top_source], "partition": [str(partition), partition_source],
                                             "merged": str(merged[corner][0]), "merge": merged[corner][1]}
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: session(args, *run, merged[run[1]][0]), runs))
    except Exception as error:
        print(f"{NAME}: cannot run: {error}")
        return 2

    # SLACK AND ANNOTATION
    try:
        open_listed = {pin for _, (bare, _), _ in results for pin in bare
                       if any(open_only and expression.fullmatch(pin) for expression, _, open_only in allowed)}
        loads = open_drivers(args, sorted(open_listed))
    except Exception as error:
        print(f"{NAME}: cannot run: {error}")
        return 2
    used = set()
    header = f"  {'mode':5} {'corner':20} {'setup WNS':>9} {'TNS':>8} {'hold WNS':>9} {'TNS':>8}  drivers without parasitics"
    rows.append(header + "\n" + "  " + "-" * (len(header) - 2))
    for (mode, corner), (slacks, (bare, partial), arrivals) in zip(runs, results):
        unlisted, wired = [], []
        matches = {pin: next(((pattern, open_only) for expression, pattern, open_only in allowed
                              if expression.fullmatch(pin)), (None, False)) for pin in bare}
        for pin in bare:
            entry, open_only = matches[pin]
            if entry is None:
                unlisted.append(pin)
            elif open_only and loads[pin]:
                wired.append((pin, entry))
                entry = None
            used.add(entry)
        listed = len(bare) - len(unlisted) - len(wired)
        failures += [f"{mode} {corner} driver without parasitics, not on the list: {pin}" for pin in unlisted[:SHOWN]]
        failures += [f"{mode} {corner} driver without parasitics, listed as open by {entry} but driving "
                     f"{loads[pin]} pins: {pin}" for pin, entry in wired[:SHOWN]]
        failures += [f"{mode} {corner} driver partly annotated: {pin}, {len(loads)} loads outside its network"
                     + (f", first {loads[0]}" if loads else "") for pin, loads in list(partial.items())[:SHOWN]]
        hidden = max(len(unlisted) - SHOWN, 0) + max(len(wired) - SHOWN, 0) + max(len(partial) - SHOWN, 0)
        if hidden:
            failures.append(f"{mode} {corner} {hidden} more drivers without parasitics or partly annotated")
        setup, hold = slacks["setup"], slacks["hold"]
        rows.append(f"  {mode:5} {corner:20} {setup[0]:9.3f} {setup[1]:8.3f} {hold[0]:9.3f} {hold[1]:8.3f}  "
                    f"{len(bare)} ({listed} listed), {len(partial)} partly")
        for word in ("setup", "hold"):
            worst, total, failing, ends, start, end = slacks[word]
            if worst < 0:
                failures.append(f"{mode} {corner} {word} WNS {worst:.3f} ns, TNS {total:.3f} ns, {failing} of {ends} "
                                f"endpoints, worst from {start} to {end}")
        figures["runs"].append({"mode": mode, "corner": corner,
                                **{word: dict(zip(("wns_ns", "tns_ns", "failing", "endpoints", "start", "end"), slacks[word]))
                                   for word in ("setup", "hold")},
                                "unannotated": bare, "partly_annotated": partial})
        figures["clock_arrival"].setdefault(corner, {})[mode] = arrivals
    for _, pattern, _ in allowed:
        if pattern not in used:
            failures.append(f"the list entry {pattern} matches no driver")

    # CLOCK ARRIVAL
    mode = "func" if "func" in args.modes else args.modes[0]
    levels = ["top"] + args.instances
    rows.append(f"\n  Mean clock arrival at the registers, latest rise, {mode} (ns)\n"
                f"  {'corner':20} " + " ".join(f"{level:>8}" for level in levels) + f" {'top reg_clk':>12}")
    for corner in args.corners:
        arrivals = figures["clock_arrival"][corner][mode]
        clk = arrivals["clk"]
        register = arrivals.get("reg_clk", {}).get("top", {}).get("mean_ns", float("nan"))
        rows.append(f"  {corner:20} " + " ".join(f"{clk.get(level, {}).get('mean_ns', float('nan')):8.3f}" for level in levels)
                    + f" {register:12.3f}")

    figures["failures"] = failures
    (args.work / "flat_timing.json").write_text(json.dumps(figures, indent=1) + "\n")
    print("\n".join(rows))
    for failure in failures:
        print(f"  FAIL {failure}")
    elapsed = f"{time.time() - started:.0f} s"
    if failures:
        print(f"{NAME}: {TOP} flat FAIL, {len(failures)} failures in {len(args.modes)} modes at {len(args.corners)} corners; "
              f"paths in {args.work}, {elapsed}")
        return 1
    print(f"{NAME}: {TOP} flat PASS, setup and hold met and every driver annotated or listed in {len(args.modes)} modes "
          f"at {len(args.corners)} corners, {elapsed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
