#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the top's netlist with one spare inverter's output wired to a new buffer.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    start = re.search(r"^module\s+talus_dpc\b", text, re.M)
    if start is None:
        sys.exit(f"{args.netlist}: no module talus_dpc")
    end = text.index("endmodule", start.end())
    spare = re.search(r"^\s*sg13g2_inv_\d+\s+(spare_g\d+_inv_\d+)\s*\((.*?)\);", text[start.end():end], re.M | re.S)
    output = spare and re.search(r"\.Y\(\s*([^()\s]+)\s*\)", spare[2])
    if output is None:
        sys.exit(f"{args.netlist}: no spare inverter with a net on Y")
    load = f" sg13g2_buf_1 case_spare_load (.A({output[1]}));\n"
    args.out.write_text(text[:end] + load + text[end:])
    print(f"{spare[1]}/Y drives {output[1]}, now loaded by case_spare_load/A")


if __name__ == "__main__":
    main()
