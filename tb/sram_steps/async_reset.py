#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with the core reset asserting at once and the single-port "
                                                 "SRAM controls cleared by it, and print the file list.")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    files = json.loads(Path("design.json").read_text())["files"]
    top = Path("rtl/talus_dpc.sv").read_text()
    top, count = re.subn(r"(dpc_reset_sync #\(\s*\.ASYNC_ASSERT\()1'b0(\)\s*\) u_core_reset)", r"\g<1>1'b1\2", top)
    wrapper = Path("rtl/dpc_sram_1p.sv").read_text()
    block = re.search(r"always_ff @\(posedge clk\) begin\n((?:\s+\w+_q <= rst_n & [^;]+;\n)+)\s+end\n", wrapper)
    if count != 1 or block is None:
        sys.exit("async_reset: the core reset synchronizer or the SRAM control registers were not found")
    names = re.findall(r"(\w+_q) <=", block[1])
    clears = "".join(f"      {name} <= 1'b0;\n" for name in names)
    wrapper = wrapper.replace(block[0], f"always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n{clears}"
                                        f"    end else begin\n{block[1]}    end\n  end\n")
    (args.out / "talus_dpc.sv").write_text(top)
    (args.out / "dpc_sram_1p.sv").write_text(wrapper)
    replaced = {"rtl/talus_dpc.sv": args.out / "talus_dpc.sv", "rtl/dpc_sram_1p.sv": args.out / "dpc_sram_1p.sv"}
    print(" ".join(str(replaced.get(name, name)) for name in files))


if __name__ == "__main__":
    main()
