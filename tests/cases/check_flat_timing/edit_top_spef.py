#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import parasitics  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy the top's SPEF with the net of one partition pin, or a net named, dropped or slowed.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--corner", required=True)
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--pin", help="a partition pin, e.g. u_beam1:tw_data[7]")
    where.add_argument("--net", help="a net of the top by name, only with --drop")
    parser.add_argument("--extracted", action="store_true")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop", action="store_true", help="leave the net out")
    action.add_argument("--add-ohms", type=float, help="in series with the wire into the pin")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    spef, _ = parasitics.spef("talus_dpc", args.odb, args.corner, args.extracted)
    text = spef.read_text()
    head, _, body = text.partition("\n*D_NET ")
    names = {}
    for line in head.partition("*NAME_MAP")[2].splitlines():
        words = line.split()
        if len(words) == 2 and words[0].startswith("*"):
            names[words[1]] = words[0]
    nets = body.split("\n*D_NET ")
    if args.net:
        if not args.drop:
            print("edit_top_spef: --net only drops a net")
            return 1
        key = names.get(args.net, args.net)
        hits = [index for index, net in enumerate(nets) if net.split()[0] == key]
        what = f"net {args.net}"
    else:
        instance, _, port = args.pin.partition(":")
        node = f"{names.get(instance, instance)}:{port}"
        hits = [index for index, net in enumerate(nets) if f"\n*I {node} " in net.partition("*CAP")[0]]
        what = args.pin
    if len(hits) != 1:
        print(f"edit_top_spef: {len(hits)} nets match {what} in {spef}")
        return 1
    net = nets[hits[0]]
    if args.drop:
        del nets[hits[0]]
    else:
        lines = net.split("\n")
        section, changed = None, 0
        for index, line in enumerate(lines):
            words = line.split()
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES" and node in words[1:3]:
                words[3] = f"{float(words[3]) + args.add_ohms:g}"
                lines[index] = " ".join(words)
                changed += 1
        if changed != 1:
            print(f"edit_top_spef: {changed} resistors end at {args.pin}")
            return 1
        nets[hits[0]] = "\n".join(lines)
    args.out.write_text(head + "\n*D_NET " + "\n*D_NET ".join(nets))
    print(f"edit_top_spef: {args.out}: net {net.split()[0]} of {what} " +
          ("dropped" if args.drop else f"with {args.add_ohms:g} ohm more into the pin"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
