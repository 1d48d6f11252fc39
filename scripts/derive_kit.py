#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

AGING_FACTOR = 1.05
MAX_TRANSITION_NS = 0.8
MACROS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
CLOCK_RULE_LAYERS = ["Metal4", "Metal5", "TopMetal1"]

# kit corner -> project corner, per library kind
# The SRAMs ship no -40 C view, so the fast corner takes their -55 C one.
CORNERS = [
    {"name": "slow_1p08V_125C_aged", "cells": "slow_1p08V_125C", "macros": "slow_1p08V_125C", "aged": True},
    {"name": "typ_1p20V_25C", "cells": "typ_1p20V_25C", "macros": "typ_1p20V_25C", "aged": False},
    {"name": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "macros": "fast_1p32V_m55C", "aged": False},
    {"name": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "macros": "slow_1p08V_125C", "aged": False},
]

# AGING
# Aging slows every transistor, so the aged corner scales the delay and
# output transition tables. A flop's or an SRAM's setup, hold, recovery,
# removal and pulse-width windows come from its own internal delays, so a
# positive window grows by the same factor. A negative one is kept, because
# scaling it would widen the margin that it gives.
AGED_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
AGED_WINDOWS = ("rise_constraint", "fall_constraint")


def kit_paths():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return pdk / "libs.ref", flow / "platforms" / "ihp-sg13g2"


def liberty_jobs(libs_ref):
    jobs = []
    for corner in CORNERS:
        source = libs_ref / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner['cells']}.lib"
        jobs.append((source, f"sg13g2_stdcell_{corner['name']}", corner["cells"], corner))
        for macro in MACROS:
            kit_corner = corner["name"] if corner["aged"] else corner["macros"]
            source = libs_ref / "sg13g2_sram" / "lib" / f"{macro}_{corner['macros']}.lib"
            jobs.append((source, f"{macro}_{kit_corner}", corner["macros"], corner))
    return jobs


# LIBERTY REWRITE

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
GROUP_OPEN = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{")
MAX_TRANSITION = re.compile(r"^(\s*(?:default_)?max_transition\s*:\s*)(\"?)([-0-9.eE+]+)(\"?)(\s*;.*)$")


def scale_numbers(text, factor, positive_only=False):
    def repl(match):
        value = float(match.group(0))
        if positive_only and value <= 0:
            return match.group(0)
        return format_number(value * factor, match.group(0))
    return re.sub(r"\"[^\"]*\"", lambda m: NUMBER.sub(repl, m.group(0)), text)


def format_number(value, original):
    decimals = len(original.split(".")[1]) if "." in original and "e" not in original.lower() else 4
    return f"{value:.{max(decimals, 4)}f}"


def strip_comments(line, in_comment):
    code = ""
    rest = re.sub(r"\"[^\"]*\"", "\"\"", line)
    while rest:
        if in_comment:
            if "*/" not in rest:
                return code, True
            rest = rest.split("*/", 1)[1]
            in_comment = False
        elif "/*" in rest:
            head, rest = rest.split("/*", 1)
            code += head
            in_comment = True
        else:
            code += rest
            rest = ""
    return code.split("//")[0], in_comment


def rewrite_liberty(text, old_name, new_name, kit_corner, new_corner, aged, counts):
    lines = text.splitlines(keepends=True)
    out = []
    stack = []
    in_values = False
    in_comment = False
    for line in lines:
        body = line

        # library and corner names
        if not stack and GROUP_OPEN.match(line) and GROUP_OPEN.match(line).group(1) == "library":
            body = re.sub(r"\(\s*" + re.escape(old_name) + r"\s*\)", f"({new_name})", body)
            counts["library"] += 1
        if aged:
            match = GROUP_OPEN.match(body)
            if match and match.group(1) == "operating_conditions":
                name = match.group(2).strip().strip("\"")
                body = body.replace(name, name.replace(kit_corner, new_corner), 1)
                counts["operating_conditions"] += 1
            if re.match(r"^\s*default_operating_conditions\s*:", body):
                body = body.replace(kit_corner, new_corner)

        # transition cap
        match = MAX_TRANSITION.match(body.rstrip("\n"))
        if match and float(match.group(3)) > MAX_TRANSITION_NS:
            body = f"{match.group(1)}{match.group(2)}{MAX_TRANSITION_NS}{match.group(4)}{match.group(5)}\n"
            counts["max_transition"] += 1

        # aged tables
        table = stack[-1] if stack else ""
        if aged and table in AGED_TABLES + AGED_WINDOWS and (in_values or re.match(r"^\s*values\s*\(", body)):
            prefix, rest = (body.split("values", 1)[0] + "values", body.split("values", 1)[1]) if not in_values else ("", body)
            body = prefix + scale_numbers(rest, AGING_FACTOR, positive_only=table in AGED_WINDOWS)
            in_values = ");" not in rest
            if not in_values:
                counts["window_tables" if table in AGED_WINDOWS else "delay_tables"] += 1
        out.append(body)

        # brace tracking on the original text
        code, in_comment = strip_comments(line, in_comment)
        for index, char in enumerate(code):
            if char == "{":
                match = re.search(r"([A-Za-z_][A-Za-z0-9_]*)\s*\([^()]*\)\s*$", code[:index])
                stack.append(match.group(1) if match else "")
            elif char == "}":
                if not stack:
                    raise ValueError("unbalanced braces")
                stack.pop()
    if stack:
        raise ValueError("unterminated group")
    return "".join(out)


# CLOCK RULE

def tech_layer_rules(tech_lef):
    rules = {}
    layer = None
    spacing_table = False
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
            rules.setdefault(layer, {})
            spacing_table = False
        elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer is None:
            continue
        elif words[0] == "WIDTH" and len(words) >= 2 and not spacing_table:
            rules[layer]["width"] = float(words[1])
        elif words[0] == "SPACINGTABLE":
            spacing_table = True
        elif spacing_table and words[0] == "WIDTH" and len(words) >= 3 and float(words[1]) == 0.0:
            rules[layer].setdefault("spacing", float(words[2]))
        elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
            rules[layer].setdefault("spacing", float(words[1]))
    return rules


def clock_rule_tcl(tech_lef):
    rules = tech_layer_rules(tech_lef)
    widths = []
    spacings = []
    for layer in CLOCK_RULE_LAYERS:
        rule = rules.get(layer, {})
        if "width" not in rule or "spacing" not in rule:
            raise ValueError(f"{tech_lef}: no default width or spacing for {layer}")
        widths.append(f"{layer} {2 * rule['width']:.3f}")
        spacings.append(f"{layer} {2 * rule['spacing']:.3f}")
    return (
        "# Generated by scripts/derive_kit.py from the kit's technology LEF.\n"
        "# Clock trunks at twice the default width and spacing\n"
        "create_ndr -name clock_double \\\n"
        f"  -width {{{' '.join(widths)}}} \\\n"
        f"  -spacing {{{' '.join(spacings)}}}\n"
    )


# STAMP

def digest(paths):
    sha = hashlib.sha256()
    for path in paths:
        sha.update(path.name.encode())
        sha.update(hashlib.sha256(path.read_bytes()).digest())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the aged, fresh slow, typical and fast views of the kit and the clock rule.")
    parser.add_argument("--out", default="build/kit", type=Path)
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args()

    libs_ref, platform = kit_paths()
    tech_lef = platform / "lef" / "sg13g2_tech.lef"
    jobs = liberty_jobs(libs_ref)
    inputs = [Path(__file__).resolve(), tech_lef] + [job[0] for job in jobs]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        sys.exit("derive_kit: missing kit files:\n  " + "\n  ".join(missing))

    stamp_path = args.out / "kit.stamp"
    outputs = [args.out / "lib" / f"{job[1]}.lib" for job in jobs] + [args.out / "clock_ndr.tcl"]
    stamp = digest(inputs)
    if not args.force and stamp_path.is_file() and all(path.is_file() for path in outputs):
        if json.loads(stamp_path.read_text()).get("inputs") == stamp:
            print(f"derive_kit: {args.out} is up to date")
            return

    (args.out / "lib").mkdir(parents=True, exist_ok=True)
    summary = {}
    for source, new_name, kit_corner, corner in jobs:
        counts = {"library": 0, "operating_conditions": 0, "max_transition": 0, "delay_tables": 0, "window_tables": 0}
        old_name = source.stem
        text = rewrite_liberty(source.read_text(), old_name, new_name, kit_corner, corner["name"], corner["aged"], counts)
        if counts["library"] != 1:
            sys.exit(f"derive_kit: {source}: library group not found")
        if corner["aged"] and counts["delay_tables"] == 0:
            sys.exit(f"derive_kit: {source}: no delay or transition table scaled")
        if corner["aged"] and counts["window_tables"] == 0:
            sys.exit(f"derive_kit: {source}: no setup or hold window scaled")
        target = args.out / "lib" / f"{new_name}.lib"
        header = f"/* Generated by scripts/derive_kit.py from {source.name}"
        header += f", delay and transition tables and positive timing windows x {AGING_FACTOR}" if corner["aged"] else ""
        header += f", max_transition capped at {MAX_TRANSITION_NS} ns"
        if kit_corner != corner["name"] and not corner["aged"]:
            header += f", the kit's only fast view of this macro, used for {corner['name']}"
        header += " */\n"
        write_if_changed(target, header + text)
        summary[new_name] = {"source": str(source), **counts}
        print(f"derive_kit: {target.name}: {counts['delay_tables']} delay and transition tables and "
              f"{counts['window_tables']} timing windows scaled, "
              f"{counts['max_transition']} max_transition capped")

    write_if_changed(args.out / "clock_ndr.tcl", clock_rule_tcl(tech_lef))
    (args.out / "kit.json").write_text(json.dumps(summary, indent=2) + "\n")
    stamp_path.write_text(json.dumps({"inputs": stamp}) + "\n")


def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return
    temporary = path.with_suffix(path.suffix + ".tmp")
    temporary.write_text(text)
    temporary.replace(path)


if __name__ == "__main__":
    main()
