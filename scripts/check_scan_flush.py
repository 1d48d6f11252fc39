#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

NAME = "check_scan_flush"
SCAN_FLOP = "sg13g2_sdf"
BUFFERS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
MARKER = "1110100"
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "reg_rst_n"}
CLOCKS = {"clk", "reg_clk"}

# The kit's clock gates are left out by read_liberty, so they are modelled here.
CLOCK_GATES = """
module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE, CLK;
  output GCLK;
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


class CannotRun(Exception):
    pass


# STRUCTURE

class Level:
    """One module's nets, with loads and drivers of every bit, and its chains as traced."""

    def __init__(self, name, modules):
        self.name = name
        self.modules = modules
        self.module = modules[name]
        self.loads, self.drivers = {}, {}
        for instance, (master_name, connections) in self.module.instances.items():
            master = modules.get(master_name)
            if master is None:
                raise CannotRun(f"no model of {master_name} ({instance} in {name})")
            for pin, nets in connections.items():
                for bit, net in netlist.pin_bits(master, pin, nets).items():
                    table = self.drivers if master.direction(bit) == "output" else self.loads
                    table.setdefault(net, []).append((instance, bit))
        for target, source in self.module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers.setdefault(target, []).append(("assign", source))
        self.cache = {}

    def master(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, bit):
        master_name, connections = self.module.instances[instance]
        for pin, nets in connections.items():
            mapped = netlist.pin_bits(self.modules[master_name], pin, nets)
            if bit in mapped:
                return mapped[bit]
        return None

    def buffer(self, instance):
        master = self.master(instance)
        for prefix, pins in BUFFERS.items():
            if master.startswith(prefix):
                return pins, prefix == "sg13g2_inv_"
        return None, False

    def sinks(self, net):
        """Chain elements reached from a net through buffers and inverters: (kind, instance, bit, inverted)."""
        found, waiting, seen = [], [(net, False)], set()
        while waiting:
            net, inverted = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.direction(net) == "output" and net.startswith("scan_out["):
                found.append(("port", None, net, inverted))
            for instance, bit in self.loads.get(net, []):
                if instance == "assign":
                    waiting.append((bit, inverted))
                    continue
                master = self.master(instance)
                pins, inverting = self.buffer(instance)
                if pins and bit == pins[0]:
                    waiting.append((self.net(instance, pins[1]), inverted != inverting))
                elif master.startswith(SCAN_FLOP) and bit == "SCD":
                    found.append(("flop", instance, bit, inverted))
                elif master in self.modules and self.modules[master].instances and bit.startswith("scan_in["):
                    found.append(("partition", instance, bit, inverted))
        return found

    def source(self, net):
        """The chain element that drives a net through buffers and inverters: (kind, instance, bit, inverted)."""
        inverted = False
        for _ in range(10000):
            if self.module.direction(net) == "input":
                return "port", None, net, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "none", None, net, inverted
            instance, bit = drivers[0]
            if instance == "assign":
                net = bit
                continue
            master = self.master(instance)
            pins, inverting = self.buffer(instance)
            if pins and bit == pins[1]:
                net, inverted = self.net(instance, pins[0]), inverted != inverting
            elif master.startswith(SCAN_FLOP) and bit == "Q":
                return "flop", instance, bit, inverted
            elif master in self.modules and self.modules[master].instances and bit.startswith("scan_out["):
                return "partition", instance, bit, inverted
            else:
                return "logic", instance, bit, inverted
        return "none", None, net, inverted

    def chain(self, index):
        """(flops, inverted, problem) of chain index; an open chain counts flops from both ends."""
        if index in self.cache:
            return self.cache[index]
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if self.module.direction(start) != "input" or self.module.direction(end) != "output":
            raise CannotRun(f"{self.name} has no port {start} or {end}")
        flops, inverted, net, problem = 0, False, start, None
        while problem is None:
            sinks = self.sinks(net)
            if len(sinks) != 1:
                problem = f"open after {flops} flops at net {net} ({len(sinks)} chain elements follow)"
                break
            kind, instance, bit, flipped = sinks[0]
            inverted ^= flipped
            if kind == "port":
                if bit != end:
                    problem = f"reaches port {bit}"
                break
            if kind == "flop":
                flops += 1
                net = self.net(instance, "Q")
            else:
                inner = Level.of(self.master(instance), self.modules).chain(int(bit[8:-1]))
                if inner[2]:
                    problem = f"runs through {instance}, whose {inner[2]}"
                flops += inner[0]
                inverted ^= inner[1]
                net = self.net(instance, "scan_out" + bit[7:])
            if flops > 10 ** 6:
                problem = "loops"
        if problem and problem.startswith("open"):
            flops += self.tail(end)
        self.cache[index] = (flops, inverted, problem)
        return self.cache[index]

    def tail(self, end):
        """Flops between the break and the chain's end, traced back from scan_out."""
        flops, net = 0, end
        for _ in range(10 ** 6):
            kind, instance, bit, _ = self.source(net)
            if kind == "flop":
                flops += 1
                net = self.net(instance, "SCD")
            elif kind == "partition":
                flops += Level.of(self.master(instance), self.modules).chain(int(bit[9:-1]))[0]
                net = self.net(instance, "scan_in" + bit[8:])
            else:
                return flops
        return flops

    levels = {}

    @classmethod
    def of(cls, name, modules):
        if name not in cls.levels:
            cls.levels[name] = cls(name, modules)
        return cls.levels[name]


# MODELS

def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CannotRun(f"{command[0]} failed ({result.returncode}), see {log}: {' | '.join(tail)}")


def cell_models(work, liberty, macros):
    script = work / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {liberty}"]
    lines += [f"read_liberty -lib {macro}" for macro in macros]
    lines += [f"write_verilog -noattr {work / 'cells.v'}", f"write_verilog -noattr -blackboxes {work / 'macros.v'}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log")
    models = work / "cells.v"
    models.write_text(models.read_text() + CLOCK_GATES + (work / "macros.v").read_text())
    return models


def testbench(module, cycles):
    connections = []
    for port, (direction, msb, lsb) in module.ports.items():
        if port in CLOCKS and direction == "input":
            value = "clock"
        elif port in HELD_HIGH and direction == "input":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    width = len(module.port_bits("scan_in"))
    separator = ",\n"
    return f"""module scan_flush_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer response;

  {module.name} dut (
{separator.join(connections)}
  );

  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #5;
      $fwrite(response, "%b\\n", scan_out);
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


# PATTERNS

def pattern(length, cycles):
    fill = ("0011" * (length // 4 + 1))[:length]
    bits = fill + MARKER
    return bits + "0" * (cycles - len(bits))


def judge(chain, length, inverted, sent, received):
    """(problem or None, shifts after which the marker arrived or None)."""
    if inverted:
        received = received.translate(str.maketrans("01", "10"))
    arrived = received[length:]
    wrong = sum(a != b for a, b in zip(sent, arrived))
    where = received.find(MARKER + "0" * 8, 1)
    shifts = where - length if where >= 0 else None
    if wrong == 0:
        return None, shifts
    if shifts is None:
        return f"chain {chain}: the marker never reached scan_out[{chain}] in {len(received)} shifts; {wrong} of {len(arrived)} bits wrong", shifts
    return f"chain {chain}: the marker reached scan_out[{chain}] after {shifts} shifts, expected {length}; {wrong} of {len(arrived)} bits wrong", shifts


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--macro-liberty", type=Path, action="append", default=[])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    problems = []
    try:
        for path in [*args.netlist, args.liberty, *args.macro_liberty]:
            if not path.is_file():
                raise CannotRun(f"{path} not found")
        args.work = args.work.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        models = cell_models(args.work, args.liberty, args.macro_liberty)
        modules = netlist.read([models], ports_only=True)
        modules = netlist.read(args.netlist, modules)
        if args.top not in modules:
            raise CannotRun(f"no module {args.top} in {', '.join(map(str, args.netlist))}")
        top = Level.of(args.top, modules)
        chains = len(top.module.port_bits("scan_in"))

        # structure
        traced = [top.chain(index) for index in range(chains)]
        for index, (flops, inverted, problem) in enumerate(traced):
            print(f"  chain {index}: {flops} flops{', inverted' if inverted else ''}{'; ' + problem if problem else ''}")
            if problem:
                problems.append(f"chain {index} {problem}")
            if flops == 0:
                problems.append(f"chain {index} holds no flop")
        scan_flops = sum(master.startswith(SCAN_FLOP) for master, _ in top.module.instances.values())
        for instance, (master, _) in top.module.instances.items():
            if master in modules and modules[master].instances:
                scan_flops += sum(inner.startswith(SCAN_FLOP) for inner, _ in modules[master].instances.values())
        counted = sum(flops for flops, _, _ in traced)
        if counted != scan_flops:
            problems.append(f"the chains hold {counted} of {scan_flops} scan flops")

        # simulation
        cycles = 2 * max(flops for flops, _, _ in traced) + len(MARKER) + 16
        sent = [pattern(flops, cycles) for flops, _, _ in traced]
        lines = ["".join(sent[index][cycle] for index in reversed(range(chains))) for cycle in range(cycles)]
        (args.work / "stimulus.txt").write_text("\n".join(lines) + "\n")
        (args.work / "scan_flush_tb.sv").write_text(testbench(top.module, cycles))
        build = args.work / "obj"
        command = ["verilator", "--binary", "--top-module", "scan_flush_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Mdir", str(build), "-j", str(args.jobs), "-O1", "--x-assign", "0", "--x-initial", "0",
                   str(models), *map(str, args.netlist), str(args.work / "scan_flush_tb.sv")]
        run(command, args.work / "build.log")
        response = args.work / "response.txt"
        response.unlink(missing_ok=True)
        run([str(build / "Vscan_flush_tb")], args.work / "run.log", cwd=args.work)
        received = response.read_text().split()
        if len(received) != cycles or any(len(line) != chains or set(line) - {"0", "1"} for line in received):
            raise CannotRun(f"{response} holds {len(received)} readable lines, expected {cycles} of {chains} bits")
        for index, (flops, inverted, _) in enumerate(traced):
            bits = "".join(line[chains - 1 - index] for line in received)
            problem, shifts = judge(index, flops, inverted, sent[index], bits)
            print(f"  chain {index}: marker after {shifts if shifts is not None else 'no'} shifts")
            if problem:
                problems.append(problem)
    except (CannotRun, netlist.NetlistError, OSError) as error:
        print(f"{NAME}: {args.top} cannot run: {error}")
        return 2
    except Exception as error:
        print(f"{NAME}: {args.top} cannot run: {error!r}")
        return 2
    for problem in problems:
        print(f"  FAIL {problem}")
    if problems:
        print(f"{NAME}: {args.top} FAIL, {len(problems)} problems in {chains} chains")
        return 1
    print(f"{NAME}: {args.top} PASS, {chains} chains of {[flops for flops, _, _ in traced]} flops flushed in {cycles} shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
