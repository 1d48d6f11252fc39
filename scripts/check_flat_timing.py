#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import parasitics  # noqa: E402

NAME = "check_flat_timing"
TOP, PARTITION = "talus_dpc", "dpc_beam"
KIT = Path("build/kit/lib")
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
foreach {instance spef divider} $::env(PARTITION_SPEFS) {
  sta::set_path_divider $divider
  read_spef -path $instance $spef
}
sta::set_path_divider $::env(TOP_DIVIDER)
read_spef $::env(TOP_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation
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
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3
}
"""


def session(args, mode, corner, spefs):
    libs = [KIT / f"sg13g2_stdcell_{corner}.lib"] + [KIT / f"{macro}_{CORNERS[corner]}.lib" for macro in MACROS]
    missing = [str(path) for path in libs if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    (top_spef, _), (partition_spef, _) = spefs
    partition = " ".join(f"{instance} {partition_spef} {parasitics.divider(partition_spef)}" for instance in args.instances)
    log = args.work / f"{mode}_{corner}.log"
    environment = dict(os.environ, LIBS=" ".join(map(str, libs)), TOP=TOP, TOP_NETLIST=str(args.top_netlist),
                       PARTITION_NETLIST=str(args.partition_netlist), PARTITION_SPEFS=partition, TOP_SPEF=str(top_spef),
                       TOP_DIVIDER=parasitics.divider(top_spef), SDC=str(args.constraints[mode]))
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(args.work / "flat.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text(errors="replace")
    slacks = {match[1]: (float(match[2]), float(match[3]), int(match[4]), int(match[5]))
              for match in re.finditer(r"^SLACK (\w+) (\S+) (\S+) (\d+) (\d+)$", text, re.M)}
    if result.returncode != 0 or set(slacks) != {"setup", "hold"}:
        raise RuntimeError(f"{mode} {corner}: sta failed ({result.returncode}), see {log}")
    unmatched = re.findall(r"^Warning: \S+\.spef line \d+.*$", text, re.M)
    if unmatched:
        raise RuntimeError(f"{mode} {corner}: {len(unmatched)} SPEF lines match nothing in the netlists, first '{unmatched[0]}'")
    annotation = re.search(r"Found (\d+) unannotated drivers.*?Found (\d+) partially unannotated drivers", text, re.S)
    if annotation is None:
        raise RuntimeError(f"{mode} {corner}: no parasitic annotation report in {log}")
    if any(slacks[word][3] == 0 for word in slacks):
        raise RuntimeError(f"{mode} {corner}: no path is timed, see {log}")
    return slacks, int(annotation[1]) + int(annotation[2])


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, with each level's parasitics.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--top-odb", type=Path, required=True, help="the database that the top's netlist was written from")
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", default=["u_beam0", "u_beam1", "u_beam2", "u_beam3"])
    parser.add_argument("--top-spef", type=Path, help="in place of signoff's or an extraction, at every corner")
    parser.add_argument("--partition-spef", type=Path)
    parser.add_argument("--extracted", action="store_true", help="extract both databases in place of reading signoff's SPEF")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of the mode's own constraints")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    failures, rows = [], []
    try:
        for path in (args.top_netlist, args.partition_netlist, args.top_odb, args.partition_odb):
            if not path.is_file():
                raise RuntimeError(f"{path} not found")
        args.constraints = {mode: Path(f"constraints/{TOP}/{mode}.sdc") for mode in args.modes}
        args.constraints |= {mode: Path(path) for mode, _, path in (entry.partition("=") for entry in args.sdc)}
        args.work.mkdir(parents=True, exist_ok=True)
        (args.work / "flat.tcl").write_text(SESSION)
        spefs = {}
        for corner in args.corners:
            top = (args.top_spef, "given") if args.top_spef else parasitics.spef(TOP, args.top_odb, corner, args.extracted)
            partition = (args.partition_spef, "given") if args.partition_spef else \
                parasitics.spef(PARTITION, args.partition_odb, corner, args.extracted)
            spefs[corner] = (top, partition)
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: session(args, *run, spefs[run[1]]), runs))
        for (mode, corner), (slacks, bare) in zip(runs, results):
            sources = "/".join(source for _, source in spefs[corner])
            for word in ("setup", "hold"):
                worst, total, failing, ends = slacks[word]
                rows.append(f"  {mode:5} {corner:20} {word:5} WNS {worst:8.3f} ns  TNS {total:9.3f} ns  {failing} of {ends} endpoints fail")
                if worst < 0:
                    failures.append(f"{mode} {corner} {word} WNS {worst:.3f} ns, TNS {total:.3f} ns")
            rows.append(f"  {mode:5} {corner:20} parasitics: {sources}, {bare} drivers without")
    except Exception as error:
        print(f"{NAME}: cannot run: {error}")
        return 2
    print("\n".join(rows))
    for failure in failures:
        print(f"  FAIL {failure}")
    if failures:
        print(f"{NAME}: {TOP} flat FAIL, negative slack in {len(failures)} of {2 * len(runs)} checks; paths in {args.work}")
        return 1
    print(f"{NAME}: {TOP} flat PASS, setup and hold met in {len(args.modes)} modes at {len(args.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
