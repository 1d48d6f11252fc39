#!/usr/bin/env python3
"""Antenna ratios of a GDS under the kit's deck made strict about diodes.

    check_antenna_strict.py --gds GDS --top CELL --work DIR [--timeout S]

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
counts a protection diode on a gate's net at every metal, even where only a
higher metal joins the diode to the gate. It therefore passes a gate whose
diode is reached through Metal5 while Metal4 alone collects the charge, and
sign-off's antenna check reads a hardened partition as an abstract without
gate area, so it cannot see the gates behind the partition's pins.

This check runs a copy of the kit's deck, written to DIR, in which a diode
counts only on the layers that already join it to the gate: each layer's
ratio is zero where the net has more than 0.16 um2 of diode up to that layer,
and the deck's own diode flag is off. Every gate that the deck then reports
is listed with its worst ratio, and any report fails the check.

Exits 0 with no report, 1 with a report, and 2 where the check cannot run:
no kit deck, a deck whose text no longer matches the edits, a KLayout error
or time-out, or a report that cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

NAME = "check_antenna_strict"
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
# (pattern, replacement, count expected in the kit's deck)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
RATIO = re.compile(r"^\[#(\w+)\] float: ([-0-9.eE+]+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


class CannotRun(Exception):
    pass


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            raise CannotRun(f"{kit_deck}: '{pattern}' found {count} times, expected {expected}; the deck has changed")
    text, count = SCRIPT_DIR.subn(f"script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        raise CannotRun(f"{kit_deck}: script_dir set {count} times, expected 1")
    out.write_text(text)


def run_deck(deck, gds, top, report, log, timeout):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    try:
        with log.open("w") as file:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"klayout did not finish in {timeout} s ({log})")
    except OSError as error:
        raise CannotRun(f"cannot start klayout: {error}")
    text = log.read_text(errors="replace")
    if status != 0 or re.search(r"^ERROR|\bERROR:", text, re.MULTILINE):
        raise CannotRun(f"klayout exited {status} or reported an error ({log})")
    if "Executing rule Ant.i" not in text:
        raise CannotRun(f"the deck stopped before its last rule ({log})")
    if not report.is_file():
        raise CannotRun(f"klayout wrote no report {report}")


def read_report(report):
    """The reported gates: one entry per gate polygon with its categories and ratios."""
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CannotRun(f"cannot read {report}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise CannotRun(f"{report} has no categories or items")
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon, ratios = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            match = RATIO.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            raise CannotRun(f"{report}: unread value '{text[:80]}' in {category}")
        if polygon is None or not ratios:
            raise CannotRun(f"{report}: an item of {category} has no polygon or no ratios")
        points = [tuple(map(float, point.split(","))) for point in polygon.split(";")]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        key = (round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3))
        gate = gates.setdefault(key, {"categories": set(), "ratios": {}})
        gate["categories"].add(category)
        for name, ratio in ratios.items():
            gate["ratios"][name] = max(ratio, gate["ratios"].get(name, 0.0))
    return gates


def worst(ratios):
    figures = {name: ratio for name, ratio in ratios.items() if name != "has_diode"}
    name = max(figures, key=figures.get)
    return name, figures[name]


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios under the kit's deck made strict about diodes.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    report = args.work / f"{args.top}_antenna.lyrdb"
    report.unlink(missing_ok=True)
    try:
        if not args.gds.is_file():
            raise CannotRun(f"{args.gds} not found")
        kit_deck = Path(os.environ.get("PDK_ROOT", "")) / DECK
        if not kit_deck.is_file():
            raise CannotRun(f"the kit's antenna deck {kit_deck} is missing")
        deck = args.work / "antenna_strict.drc"
        strict_deck(kit_deck, deck)
        run_deck(deck, args.gds.resolve(), args.top, report.resolve(), args.work / f"{args.top}_antenna.log", args.timeout)
        gates = read_report(report)
    except CannotRun as error:
        print(f"{NAME}: {args.top} cannot run: {error}")
        return 2

    rows = []
    for (x0, y0, x1, y1), gate in gates.items():
        name, ratio = worst(gate["ratios"])
        rows.append((ratio, name, x0, y0, x1, y1, sorted(gate["categories"])))
    rows.sort(key=lambda row: (-row[0], row[2], row[3]))
    for ratio, name, x0, y0, x1, y1, categories in rows:
        print(f"  gate at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um: {name} {ratio:.1f}, {', '.join(categories)}")
    if rows:
        print(f"{NAME}: {args.top} FAIL, {len(rows)} gates reported, worst ratio {rows[0][0]:.1f} ({rows[0][1]}), in {report}")
        return 1
    print(f"{NAME}: {args.top} PASS, no gate reported in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
