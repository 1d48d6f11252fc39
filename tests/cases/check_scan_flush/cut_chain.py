#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist  # noqa: E402
from check_scan_flush import Level, cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain cut in its middle.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    modules = netlist.read([cell_models(args.work, args.liberty, [])], ports_only=True)
    modules = netlist.read([args.source], modules)
    for master in {master for master, _ in modules[args.top].instances.values()} - modules.keys():
        modules[master] = netlist.Module(master)
    level = Level(args.top, modules)
    flops, net = [], f"scan_in[{args.chain}]"
    while True:
        sinks = [sink for sink in level.sinks(net) if sink[0] == "flop"]
        if len(sinks) != 1:
            break
        flops.append(sinks[0][1])
        net = level.net(sinks[0][1], "Q")
    if len(flops) < 3:
        sys.exit(f"cut_chain: chain {args.chain} of {args.top} has {len(flops)} flops")
    victim = flops[len(flops) // 2]

    # The flop's scan input is tied low, so the chain is open after the flop before it.
    text = args.source.read_text()
    start = re.search(re.escape(victim) + r"\s*\(", text)
    pin = re.compile(r"\.SCD\s*\([^()]*\)").search(text, start.end())
    text = text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():]
    args.copy.write_text(text)
    print(f"cut_chain: {victim}, flop {len(flops) // 2 + 1} of {len(flops)} traced on chain {args.chain}, takes its scan input from 1'b0")


if __name__ == "__main__":
    main()
