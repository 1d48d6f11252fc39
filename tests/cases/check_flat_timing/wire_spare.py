#!/usr/bin/env python3
"""Bad-case netlists for the flat timing check: one open spare inverter of the top wired by a fix.

By default its output drives a new buffer's input; with --bus it drives one bit of a new SRAM macro's address bus,
written as the netlist writer writes bus pins, a concatenation of one net per bit, and nothing else."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the top's netlist with one open spare inverter's output wired.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--bus", action="store_true", help="wire it to one bit of a macro's bus pin")
    args = parser.parse_args()

    text = args.netlist.read_text()
    start = re.search(r"^module\s+talus_dpc\b", text, re.M)
    if start is None:
        sys.exit(f"{args.netlist}: no module talus_dpc")
    end = text.index("endmodule", start.end())
    spare = next((match for match in re.finditer(r"^\s*sg13g2_inv_\d+\s+(spare_g\d+_inv_\d+)\s*\((.*?)\);",
                                                 text[start.end():end], re.M | re.S)
                  if not re.search(r"\.Y\s*\(", match[2])), None)
    if spare is None:
        sys.exit(f"{args.netlist}: no spare inverter with its output open")
    net = "case_spare_net"
    at = start.end() + spare.end(2)
    text = text[:at] + f",\n    .Y({net})" + text[at:]
    end = text.index("endmodule", start.end())
    if args.bus:
        load = (f" RM_IHPSG13_1P_256x32_c2_bm_bist case_bus_load (.A_ADDR({{{net},\n"
                f"    7'b0000000}}));\n")
        where = "bit 7 of case_bus_load/A_ADDR"
    else:
        load = f" sg13g2_buf_1 case_spare_load (.A({net}));\n"
        where = "case_spare_load/A"
    args.out.write_text(text[:end] + load + text[end:])
    print(f"{spare[1]}/Y now drives {net}, loaded by {where} alone")


if __name__ == "__main__":
    main()
