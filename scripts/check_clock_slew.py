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

NAME = "check_clock_slew"
KIT = Path("build/kit/lib")
MACROS = {
    "dpc_beam": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
    "talus_dpc": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
}
PARTITIONS = {"dpc_beam": [], "talus_dpc": ["dpc_beam"]}
# The SRAMs' only fast view is at -55 C.
CORNERS = {
    "slow_1p08V_125C_aged": ("slow_1p08V_125C_aged", "slow"),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ"),
    "fast_1p32V_m40C": ("fast_1p32V_m55C", "fast"),
}

SESSION = """
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
sta::set_path_divider $::env(DIVIDER)
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated
set count 0
set ports [lmap port [get_ports *] {sta::get_port_pin_error port $port}]
foreach pin [concat $ports [get_pins -hierarchical *]] {
  if {[sta::is_clock $pin]} {
    puts "CLOCK_PIN [get_full_name $pin] [get_property $pin slew_max]"
    incr count
  }
}
puts "CLOCK_PINS $count"
"""


def libraries(level, corner):
    cells, view = CORNERS[corner]
    paths = [KIT / f"sg13g2_stdcell_{corner}.lib"]
    paths += [KIT / f"{macro}_{cells}.lib" for macro in MACROS[level]]
    paths += [Path("build") / partition / f"{partition}_{view}.lib" for partition in PARTITIONS[level]]
    return paths


def session(level, odb, mode, corner, spef, work):
    libs = libraries(level, corner)
    missing = [str(path) for path in libs if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    script = work / "clock_slew.tcl"
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ, LIBS=" ".join(map(str, libs)), ODB=str(odb), SPEF=str(spef),
                       DIVIDER=parasitics.divider(spef), SDC=f"constraints/{level}/{mode}.sdc")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "CLOCK_PINS" not in text:
        raise RuntimeError(f"{mode} {corner}: openroad failed ({result.returncode}), see {log}")
    if not re.search(r"Found \d+ partially unannotated drivers", text):
        raise RuntimeError(f"{mode} {corner}: no parasitic annotation report in {log}")
    listed = re.findall(r"^ (\S+)$", text.split("CLOCK_PIN", 1)[0], re.M)
    pins = {}
    for line in text.splitlines():
        if line.startswith("CLOCK_PIN "):
            _, pin, slew = line.split()
            pins[pin] = float(slew)
        elif line.startswith("Error") or line.startswith("[ERROR"):
            raise RuntimeError(f"{mode} {corner}: {line}")
    count = int(re.search(r"^CLOCK_PINS (\d+)", text, re.M)[1])
    if count != len(pins) or count == 0:
        raise RuntimeError(f"{mode} {corner}: read {len(pins)} of {count} clock pins in {log}")
    return pins, sorted(set(listed) & pins.keys())


def main():
    parser = argparse.ArgumentParser(description="Hold every pin of the clock network to the clock-path slew limit.")
    parser.add_argument("--level", required=True, choices=sorted(MACROS))
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=0.35, help="ns")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--spef", type=Path, help="parasitics for every corner, in place of signoff's or an extraction")
    parser.add_argument("--parasitics-of", type=Path, help="a database with the same nets whose parasitics serve")
    parser.add_argument("--extracted", action="store_true", help="extract the database in place of reading signoff's SPEF")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    over, worst = [], {}
    try:
        if not args.odb.is_file():
            raise RuntimeError(f"{args.odb} not found")
        args.work.mkdir(parents=True, exist_ok=True)
        (args.work / "clock_slew.tcl").write_text(SESSION)
        if args.spef:
            sources = {corner: (args.spef, "given") for corner in args.corners}
        else:
            source = args.parasitics_of or args.odb
            sources = {corner: parasitics.spef(args.level, source, corner, args.extracted) for corner in args.corners}
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: session(args.level, args.odb, *run, sources[run[1]][0], args.work), runs))
        for (mode, corner), (pins, bare) in zip(runs, results):
            pin = max(pins, key=pins.get)
            worst[(mode, corner)] = (pins[pin], pin)
            print(f"  {mode} {corner}: {len(pins)} clock pins, worst {pins[pin]:.3f} ns at {pin} "
                  f"({sources[corner][1]} parasitics)")
            if bare:
                raise RuntimeError(f"{mode} {corner}: {len(bare)} clock drivers, first {bare[0]}, have no or partial parasitics in {sources[corner][0]}")
            over += [(slew, pin, mode, corner) for pin, slew in pins.items() if slew > args.limit]
    except Exception as error:
        print(f"{NAME}: {args.level} cannot run: {error}")
        return 2
    for slew, pin, mode, corner in sorted(over, reverse=True):
        print(f"  OVER {mode} {corner} {pin} {slew:.3f} ns")
    if over:
        print(f"{NAME}: {args.level} FAIL, {len(over)} clock pin slews over {args.limit} ns in {args.odb}")
        return 1
    value, pin = max(worst.values())
    print(f"{NAME}: {args.level} PASS, worst clock slew {value:.3f} ns at {pin}, limit {args.limit} ns, in {args.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
