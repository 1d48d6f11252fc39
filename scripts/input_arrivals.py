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
import check_flat_timing as flat  # noqa: E402
import parasitics  # noqa: E402

NAME = "input_arrivals"
PARTITION_SDC = Path(f"constraints/{flat.PARTITION}/func.sdc")
RUNS = ["func:fast_1p32V_m40C", "shift:fast_1p32V_m40C", "shift:slow_1p08V_125C_aged"]

SESSION = r"""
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

sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  puts [format "CHOSEN %s %s %.6f" [lindex [split $key ,] 0] [get_full_name $pin] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
}

proc level_of {name} {
  foreach instance $::env(INSTANCES) {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The earliest (min) or latest (max) data arrival at a pin from one clock,
# in ns, or "" where that clock launches none. The timer's own property
# takes every clock, and scan_en carries both.
proc data_arrival {pin clock side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex [regexp -all -inline {\S+} $tag] 3] ne $clock || [string match "*(clock *" $tag]} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# Leaf loads inside the instance and leaf drivers of a partition pin's net.
proc pin_net {pin instance} {
  set loads {}
  set drivers {}
  set pins [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other is_hierarchical]} {
      continue
    }
    set name [get_full_name $other]
    if {[get_property $other direction] eq "output" || (![string match */* $name] && [llength [get_ports -quiet $name]])} {
      lappend drivers $other
    } elseif {[string match $instance/* $name]} {
      lappend loads $other
    }
  }
  $pins finish
  list $loads $drivers
}

# Earliest or latest arrival over pins, as {time pin}.
proc extreme {pins clock side} {
  set best {}
  foreach pin $pins {
    set time [data_arrival $pin $clock $side]
    if {$time eq ""} {
      continue
    }
    if {![llength $best] || ($side eq "min" ? $time < [lindex $best 0] : $time > [lindex $best 0])} {
      set best [list $time [get_full_name $pin]]
    }
  }
  return $best
}

# CLOCK REFERENCES
# Midway between the early and late rising arrival at each register, as the
# port budgets take it, and the register nearest that mean, from whose early
# arrival a minimum input delay counts and from whose late one a maximum
# does. SRAMs and clock gates are no sinks of the tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set untimed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match RM_IHPSG13_* $cell] || [string match *lgcp* $cell]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set level [level_of [get_full_name $pin]]
    if {![finite $early] || ![finite $late]} {
      dict incr untimed $level
      continue
    }
    dict lappend times $level [list [get_full_name $pin] $early $late]
  }
  dict for {level registers} $times {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + ([lindex $register 1] + [lindex $register 2]) / 2}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set nearest {}
    foreach register $registers {
      lassign $register pin early late
      set off [expr {abs(($early + $late) / 2 - $mean)}]
      if {![llength $nearest] || $off < [lindex $nearest 0]} {
        set nearest [list $off $pin $early $late]
      }
    }
    set missed [expr {[dict exists $untimed $level] ? [dict get $untimed $level] : 0}]
    puts [format "REFERENCE %s %s %d %d %.6f %s %.6f %.6f" $name $level [llength $registers] $missed $mean \
      {*}[lrange $nearest 1 end]]
  }
}

# PARTITION INPUTS
if {$::env(MODE) eq "func"} {
  foreach instance $::env(INSTANCES) {
    foreach port $::env(INPUTS) {
      set pins [get_pins -quiet $instance/$port]
      if {![llength $pins]} {
        puts "MISSING $instance/$port"
      }
      foreach pin $pins {
        lassign [pin_net $pin $instance] loads drivers
        set bit [string range [get_full_name $pin] [string length $instance/] end]
        set inside [extreme $loads clk min]
        set outside [extreme $drivers clk min]
        if {![llength $inside]} {
          puts "INPUT $instance $bit none [llength $loads] [llength $drivers]"
          continue
        }
        lassign $outside driver_time driver
        puts [format "INPUT %s %s %.6f %s %s %s" $instance $bit {*}$inside \
          [expr {[llength $outside] ? [format %.6f $driver_time] : "none"}] [expr {[llength $outside] ? $driver : "none"}]]
      }
    }
  }
}

# SCAN ENABLE
if {$::env(MODE) eq "shift"} {
  foreach instance $::env(INSTANCES) {
    set pin [get_pins -quiet $instance/scan_en]
    if {![llength $pin]} {
      puts "MISSING $instance/scan_en"
      continue
    }
    set loads [lindex [pin_net $pin $instance] 0]
    set early [extreme $loads clk min]
    set late [extreme $loads clk max]
    if {![llength $early] || ![llength $late]} {
      puts "SCAN_EN $instance clk [llength $loads] none"
      continue
    }
    puts [format "SCAN_EN %s clk %d %.6f %s %.6f %s" $instance [llength $loads] {*}$early {*}$late]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SCE"] {
      if {[level_of [get_full_name $pin]] eq "top"} {
        lappend pins $pin
      }
    }
    set early [extreme $pins $name min]
    set late [extreme $pins $name max]
    if {![llength $early] || ![llength $late]} {
      puts "SCAN_EN top $name [llength $pins] none"
      continue
    }
    puts [format "SCAN_EN top %s %d %.6f %s %.6f %s" $name [llength $pins] {*}$early {*}$late]
  }
}
puts "ARRIVALS END"
"""


def partition_inputs():
    """The port patterns that the partition's constraints give a minimum input delay."""
    text = PARTITION_SDC.read_text()
    match = re.search(r"^set partition_inputs \[get_ports \{([^}]*)\}\]", text, re.M)
    if match is None:
        raise RuntimeError(f"{PARTITION_SDC}: no partition_inputs list")
    return match[1].split()


def session(args, mode, corner, spef, inputs):
    libs = [flat.KIT / f"sg13g2_stdcell_{corner}.lib"] + [flat.KIT / f"{macro}_{flat.CORNERS[corner]}.lib"
                                                          for macro in flat.MACROS]
    missing = [str(path) for path in libs if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    log = args.work / f"{mode}_{corner}.log"
    environment = dict(os.environ, LIBS=" ".join(map(str, libs)), TOP=flat.TOP, TOP_NETLIST=str(args.top_netlist),
                       PARTITION_NETLIST=str(args.partition_netlist), SPEF=str(spef), MODE=mode,
                       INSTANCES=" ".join(args.instances), INPUTS=" ".join(inputs),
                       SDC=str(Path(f"constraints/{flat.TOP}/{mode}.sdc")))
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(args.work / "arrivals.tcl")], stdout=output, stderr=subprocess.STDOUT,
                                env=environment)
    text = log.read_text(errors="replace")
    where = f"{mode} {corner}"
    if result.returncode != 0 or "ARRIVALS END" not in text:
        raise RuntimeError(f"{where}: sta failed ({result.returncode}), see {log}")
    unmatched = re.findall(r"^(?:Warning|Error)(?: \d+)?: \S+\.spef line \d+.*$", text, re.M)
    if unmatched:
        raise RuntimeError(f"{where}: {len(unmatched)} SPEF lines match nothing in the netlists, first '{unmatched[0]}'")
    missing = re.findall(r"^MISSING (\S+)$", text, re.M)
    if missing:
        raise RuntimeError(f"{where}: no pin {missing[0]} in the netlists")

    references = {}
    for match in re.finditer(r"^REFERENCE (\S+) (\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        references.setdefault(match[1], {})[match[2]] = {"registers": int(match[3]), "untimed": int(match[4]),
                                                         "mean_ns": float(match[5]), "nearest": match[6],
                                                         "nearest_early_ns": float(match[7]),
                                                         "nearest_late_ns": float(match[8])}
    levels = ["top"] + args.instances
    if set(references.get("clk", {})) != set(levels):
        raise RuntimeError(f"{where}: no clock arrival at the registers of every level, see {log}")
    chosen = {match[1]: (match[2], float(match[3])) for match in re.finditer(r"^CHOSEN (\S+) (\S+) (\S+)$", text, re.M)}

    inputs_found, scan_enable = [], []
    for match in re.finditer(r"^INPUT (\S+) (\S+) (\S+) (\S+)(?: (\S+) (\S+))?$", text, re.M):
        instance, bit = match[1], match[2]
        if match[3] == "none":
            inputs_found.append({"instance": instance, "pin": bit, "earliest_ns": None})
            continue
        reference = references["clk"][instance]
        inputs_found.append({"instance": instance, "pin": bit, "earliest_ns": float(match[3]), "load": match[4],
                             "from_mean_ns": float(match[3]) - reference["mean_ns"],
                             "from_nearest_ns": float(match[3]) - reference["nearest_early_ns"],
                             "driver": match[6], "driver_from_mean_ns": None if match[5] == "none"
                             else float(match[5]) - reference["mean_ns"]})
    for match in re.finditer(r"^SCAN_EN (\S+) (\S+) (\d+) (\S+)(?: (\S+) (\S+) (\S+))?$", text, re.M):
        level, clock, count = match[1], match[2], int(match[3])
        row = {"level": level, "clock": clock, "pins": count}
        if match[4] != "none":
            reference = references.get(clock, {}).get(level)
            if reference is None:
                raise RuntimeError(f"{where}: no {clock} arrival at the registers of {level}")
            row |= {"earliest_ns": float(match[4]), "earliest_pin": match[5], "latest_ns": float(match[6]),
                    "latest_pin": match[7], "earliest_from_mean_ns": float(match[4]) - reference["mean_ns"],
                    "latest_from_mean_ns": float(match[6]) - reference["mean_ns"],
                    "earliest_from_nearest_ns": float(match[4]) - reference["nearest_early_ns"],
                    "latest_from_nearest_ns": float(match[6]) - reference["nearest_late_ns"]}
        scan_enable.append(row)
    if mode == "func" and not inputs_found:
        raise RuntimeError(f"{where}: no partition input measured, see {log}")
    if mode == "shift" and len(scan_enable) != len(args.instances) + len(references):
        raise RuntimeError(f"{where}: scan_en measured at {len(scan_enable)} places, see {log}")
    return {"references": references, "chosen": chosen, "inputs": inputs_found, "scan_en": scan_enable,
            "annotation": flat.annotation(text, where)}


def main():
    parser = argparse.ArgumentParser(description="Earliest data arrival at each partition's functional inputs, "
                                     "and scan_en's arrival in shift, flat, against the mean clock arrival at "
                                     "the registers of the level that takes them.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--top-odb", type=Path, required=True, help="the database that the top's netlist was written from")
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", default=["u_beam0", "u_beam1", "u_beam2", "u_beam3"])
    parser.add_argument("--top-spef", type=Path, help="in place of an extraction, at every corner")
    parser.add_argument("--extracted", action="store_true", help="extract both databases in place of reading signoff's SPEF")
    parser.add_argument("--unannotated", type=Path, default=Path(f"constraints/{flat.TOP}/flat_unannotated.txt"),
                        help="drivers that may go without parasitics, each with its reason")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="MODE:CORNER; func measures the partition inputs, "
                        "shift measures scan_en")
    parser.add_argument("--floor", type=float, help="ns; fail where a partition input arrives earlier after the mean")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    started = time.time()
    try:
        for path in (args.top_netlist, args.partition_netlist, args.top_odb, args.partition_odb, args.unannotated):
            if not path.is_file():
                raise RuntimeError(f"{path} not found")
        runs = [tuple(run.split(":", 1)) for run in args.runs]
        if any(mode not in ("func", "shift") or corner not in flat.CORNERS for mode, corner in runs):
            raise RuntimeError(f"runs must be func or shift at one of {', '.join(flat.CORNERS)}")
        allowed = flat.unannotated_list(args.unannotated)
        inputs = partition_inputs()
        args.work.mkdir(parents=True, exist_ok=True)
        (args.work / "arrivals.tcl").write_text(SESSION)
        corners = sorted({corner for _, corner in runs})
        sources = {}
        for corner in corners:
            top = (args.top_spef, "given") if args.top_spef else \
                parasitics.spef(flat.TOP, args.top_odb, corner, args.extracted)
            sources[corner] = (top, parasitics.spef(flat.PARTITION, args.partition_odb, corner, args.extracted))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            merged = dict(zip(corners, pool.map(lambda corner: flat.merge(args, corner, sources[corner][0][0],
                                                                          sources[corner][1][0]), corners)))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: session(args, *run, merged[run[1]][0], inputs), runs))
    except Exception as error:
        print(f"{NAME}: cannot run: {error}")
        return 2

    failures, rows = [], []
    figures = {"runs": [], "parasitics": {corner: {"top": [str(path) for path in sources[corner][0]],
                                                   "partition": [str(path) for path in sources[corner][1]],
                                                   "merged": str(merged[corner][0])} for corner in corners}}

    # ANNOTATION
    # An entry marked open accepts only a driver whose net reaches no other pin.
    try:
        open_listed = {pin for result in results for pin in result["annotation"][0]
                       if any(open_only and expression.fullmatch(pin) for expression, _, open_only in allowed)}
        loads = flat.open_drivers(args, sorted(open_listed))
    except Exception as error:
        print(f"{NAME}: cannot run: {error}")
        return 2
    for (mode, corner), result in zip(runs, results):
        bare, partial = result.pop("annotation")
        unlisted = [pin for pin in bare if not any(expression.fullmatch(pin) and not (open_only and loads[pin])
                                                   for expression, _, open_only in allowed)]
        failures += [f"{mode} {corner} driver without parasitics, not on the list: {pin}" for pin in unlisted[:10]]
        failures += [f"{mode} {corner} driver partly annotated: {pin}" for pin in list(partial)[:10]]
        figures["runs"].append({"mode": mode, "corner": corner, **result})

    # PARTITION INPUTS
    # The partition's minimum input delay counts from the early arrival at
    # the register nearest its mean, so that column is the one held to a floor.
    for (mode, corner), result in zip(runs, results):
        if mode != "func":
            continue
        clk = result["references"]["clk"]
        rows.append(f"\n  Earliest data arrival at the partitions' functional inputs, {mode}, {corner} (ns)")
        rows.append(f"  {'instance':9} {'registers':>9} {'mean':>7} {'pins':>5} {'to mean':>8} {'to early':>8}  "
                    f"{'pin':14} {'driver':>7}  driver pin")
        untimed = [row for row in result["inputs"] if row["earliest_ns"] is None]
        for instance in args.instances:
            timed = [row for row in result["inputs"] if row["instance"] == instance and row["earliest_ns"] is not None]
            if not timed:
                failures.append(f"{mode} {corner} no functional input of {instance} has an arrival from clk")
                continue
            first = min(timed, key=lambda row: row["from_nearest_ns"])
            driver = first["driver_from_mean_ns"]
            rows.append(f"  {instance:9} {clk[instance]['registers']:9d} {clk[instance]['mean_ns']:7.3f} {len(timed):5d} "
                        f"{first['from_mean_ns']:+8.3f} {first['from_nearest_ns']:+8.3f}  {first['pin']:14} "
                        f"{'' if driver is None else format(driver, '+7.3f'):>7}  {first['driver']}")
        rows.append("  'to mean' counts from the mean clock arrival at the partition's registers, 'to early' from the early")
        rows.append("  arrival at the register nearest that mean, and 'driver' is the top driver's output against the mean.")
        groups = {}
        for row in result["inputs"]:
            if row["earliest_ns"] is not None:
                groups.setdefault(row["pin"].partition("[")[0], []).append(row)
        rows.append(f"\n  {'to early':12} " + " ".join(f"{instance:>8}" for instance in args.instances))
        for group, members in sorted(groups.items(), key=lambda item: min(row["from_nearest_ns"] for row in item[1])):
            cells = []
            for instance in args.instances:
                values = [row["from_nearest_ns"] for row in members if row["instance"] == instance]
                cells.append(f"{min(values):+8.3f}" if values else f"{'-':>8}")
            rows.append(f"  {group:12} " + " ".join(cells))
        if untimed:
            rows.append(f"  {len(untimed)} input pins have no arrival from clk, first "
                        f"{untimed[0]['instance']}/{untimed[0]['pin']}")
        if args.floor is not None:
            for row in result["inputs"]:
                if row["earliest_ns"] is not None and row["from_nearest_ns"] < args.floor:
                    failures.append(f"{mode} {corner} {row['instance']}/{row['pin']} arrives {row['from_nearest_ns']:+.3f} ns "
                                    f"after the early clock arrival at {clk[row['instance']]['nearest']}, under {args.floor} ns")

    # SCAN ENABLE
    shift = [(corner, result) for (mode, corner), result in zip(runs, results) if mode == "shift"]
    if shift:
        rows.append("\n  scan_en in shift against the clock arrival at the registers of the level that takes it (ns)")
        rows.append(f"  {'corner':20} {'at':18} {'pins':>5} {'mean':>7} {'earliest':>9} {'latest':>8} "
                    f"{'to early':>9} {'to late':>8}  latest at")
        for corner, result in shift:
            for row in result["scan_en"]:
                place = f"{row['level']}/scan_en" if row["level"] != "top" else f"top {row['clock']} SCE"
                if "earliest_ns" not in row:
                    failures.append(f"shift {corner} no arrival of scan_en at {place}")
                    continue
                mean = result["references"][row["clock"]][row["level"]]["mean_ns"]
                rows.append(f"  {corner:20} {place:18} {row['pins']:5d} {mean:7.3f} {row['earliest_from_mean_ns']:+9.3f} "
                            f"{row['latest_from_mean_ns']:+8.3f} {row['earliest_from_nearest_ns']:+9.3f} "
                            f"{row['latest_from_nearest_ns']:+8.3f}  {row['latest_pin']}")
        rows.append("  'earliest' and 'latest' count from the mean, 'to early' and 'to late' from the register nearest it.")

    # PORT REFERENCE
    rows.append("\n  Register that the top's port budgets count from, flat, after the mean of the top's own registers (ns)")
    for (mode, corner), result in zip(runs, results):
        for clock, (pin, midway) in sorted(result["chosen"].items()):
            top = result["references"].get(clock, {}).get("top")
            offset = f"{midway - top['mean_ns']:+.3f}" if top else "-"
            rows.append(f"  {mode:5} {corner:20} {clock:7} {offset:>7}  {pin}")

    figures["failures"] = failures
    (args.work / "input_arrivals.json").write_text(json.dumps(figures, indent=1) + "\n")
    print("\n".join(rows))
    for failure in failures:
        print(f"  FAIL {failure}")
    elapsed = f"{time.time() - started:.0f} s"
    if failures:
        print(f"{NAME}: FAIL, {len(failures)} failures in {len(runs)} runs; logs in {args.work}, {elapsed}")
        return 1
    print(f"{NAME}: measured in {len(runs)} runs, every measured net annotated or listed; logs in {args.work}, {elapsed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
