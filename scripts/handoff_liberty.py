"""Turns the supply pins of a timing model into pg_pin groups.

    handoff_liberty.py --power VDD --ground VSS RAW_LIB OUT_LIB

write_timing_model lists the supply pins as inputs without timing. They are
written as the primary power and ground pins instead, with a voltage map at
the library's nominal voltage, so that a reader does not take them for data
inputs.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", action="append", required=True)
    parser.add_argument("--ground", action="append", required=True)
    parser.add_argument("raw")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.raw) as file:
        text = file.read()

    voltage = re.search(r"^([ \t]*)nom_voltage\s*:\s*([-0-9.eE+]+)\s*;[ \t]*$", text, re.MULTILINE)
    if not voltage:
        sys.exit(f"handoff_liberty: {args.raw} has no nom_voltage")
    indent = voltage.group(1)
    maps = [f"{indent}voltage_map ({name}, {voltage.group(2)});" for name in args.power]
    maps += [f"{indent}voltage_map ({name}, 0.0);" for name in args.ground]
    text = text[:voltage.end()] + "\n" + "\n".join(maps) + text[voltage.end():]

    for names, kind in ((args.power, "primary_power"), (args.ground, "primary_ground")):
        for name in names:
            pin = re.compile(r'^([ \t]*)pin\("' + re.escape(name) + r'"\)\s*\{\s*direction\s*:\s*input\s*;'
                             r'\s*capacitance\s*:\s*[0-9.]+\s*;\s*\}\n', re.MULTILINE)
            found = pin.findall(text)
            if len(found) != 1:
                sys.exit(f"handoff_liberty: {args.raw} has {len(found)} plain input pins {name}, expected 1")
            text = pin.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                                         f"{match.group(1)}  voltage_name : {name};\n"
                                         f"{match.group(1)}  pg_type : {kind};\n"
                                         f"{match.group(1)}}}\n", text)

    with open(args.out, "w") as file:
        file.write(text)
    print(f"handoff_liberty: wrote {args.out} with supply pins {' '.join(args.power + args.ground)}")


if __name__ == "__main__":
    main()
