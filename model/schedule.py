#!/usr/bin/env python3
"""Cycle model of the partition's SRAM port schedule and holding buffers."""

import argparse
import itertools
import random
import sys

FRAME = 256
BLOCK = 128
KEPT = 96
OVERLAP = 32

# Partition timing, in cycles after the first sample of frame 0 leaves the
# ingress input register. These equal the constants in rtl/dpc_pkg.sv.
FORWARD_START = 162      # first forward read request of block 0
READ_LATENCY = 3         # request cycle to registered SRAM data
MID_WRITE = 157          # forward slot start to first mid write request
INVERSE_READ = 384       # forward slot start to first inverse read request
OUTPUT_WRITE = 539       # forward slot start to first output write request
EGRESS_START = 128       # first output write to first egress read request
EGRESS_SEND = 133        # first output write to sample 0 at the partition pins
INGRESS_DEPTH = 32
EGRESS_DEPTH = 32


def bitrev7(value):
    result = 0
    for bit in range(7):
        if value >> bit & 1:
            result |= 1 << (6 - bit)
    return result


def fixed_traffic(frames):
    """Port requests that the datapath makes in fixed cycles, per SRAM."""
    in_ram = {}
    reorder_ram = {}

    def claim(table, cycle, what):
        table.setdefault(cycle, []).append(what)

    for block in range(frames):
        forward = block * FRAME + FORWARD_START
        for position in range(BLOCK):
            claim(in_ram, forward + position, ("forward_read", block, position))
        mid_ram = in_ram if block % 2 else reorder_ram
        for slot in range(BLOCK):
            claim(mid_ram, forward + MID_WRITE + slot, ("mid_write", block, slot))
            claim(mid_ram, forward + INVERSE_READ + slot, ("mid_read", block, slot))
        for slot in range(BLOCK):
            if bitrev7(slot) >= OVERLAP:
                claim(reorder_ram, forward + OUTPUT_WRITE + slot, ("output_write", block, slot))
    return in_ram, reorder_ram


def arrival_cycles(pattern, frames):
    cycles = []
    for frame in range(frames):
        for position in pattern:
            cycles.append(frame * FRAME + position)
    return cycles


def simulate(pattern, frames=6):
    """Run the schedule for one ingress pattern; return (errors, ingress peak, egress peak)."""
    errors = []
    pattern = sorted(pattern)
    in_ram, reorder_ram = fixed_traffic(frames + 3)
    for table, name in ((in_ram, "u_in_ram"), (reorder_ram, "u_reorder_ram")):
        for cycle, requests in table.items():
            if len(requests) > 2:
                errors.append(f"{name} cycle {cycle}: {len(requests)} fixed requests")

    # INGRESS QUEUE
    arrivals = arrival_cycles(pattern, frames)
    write_cycle = {}
    queue = []
    next_arrival = 0
    ingress_peak = 0
    horizon = (frames + 4) * FRAME
    for cycle in range(horizon):
        busy = len(in_ram.get(cycle, []))
        if queue and busy < 2 and queue[0][1] < cycle:
            sample, _ = queue.pop(0)
            write_cycle[sample] = cycle
        while next_arrival < len(arrivals) and arrivals[next_arrival] == cycle:
            queue.append((next_arrival, cycle))
            next_arrival += 1
        ingress_peak = max(ingress_peak, len(queue))
    if ingress_peak > INGRESS_DEPTH:
        errors.append(f"ingress queue reaches {ingress_peak}")

    # INPUT RING
    for block in range(frames):
        forward = block * FRAME + FORWARD_START
        for position in range(BLOCK):
            sample = block * KEPT - OVERLAP + position
            read = forward + position
            if sample >= 0:
                written = write_cycle.get(sample)
                if written is None or written >= read:
                    errors.append(f"block {block} position {position}: read at {read} before write")
            later = sample + BLOCK
            overwrite = write_cycle.get(later)
            if overwrite is not None and overwrite <= read:
                errors.append(f"block {block} position {position}: overwritten at {overwrite}")

    # EGRESS QUEUE
    sends = []
    for block in range(frames):
        first_write = block * FRAME + FORWARD_START + OUTPUT_WRITE
        for index, position in enumerate(pattern):
            sends.append((block, index, first_write + EGRESS_SEND - 1 + position))
    reader_block, reader_index = 0, 0
    in_flight = []
    fifo = []
    egress_peak = 0
    send_pointer = 0
    for cycle in range(horizon + 2 * FRAME):
        while in_flight and in_flight[0][2] <= cycle:
            fifo.append(in_flight.pop(0)[:2])
        if send_pointer < len(sends) and sends[send_pointer][2] == cycle:
            block, index, _ = sends[send_pointer]
            if not fifo or fifo[0] != (block, index):
                errors.append(f"block {block} sample {index}: not in the egress buffer at {cycle}")
                break
            fifo.pop(0)
            send_pointer += 1
        occupancy = len(fifo) + len(in_flight)
        egress_peak = max(egress_peak, occupancy)
        if reader_block < frames:
            first_write = reader_block * FRAME + FORWARD_START + OUTPUT_WRITE
            busy = len(reorder_ram.get(cycle, []))
            if cycle >= first_write + EGRESS_START and busy < 2 and occupancy < EGRESS_DEPTH:
                position = OVERLAP + reader_index
                written = first_write + bitrev7(position)
                next_write = first_write + FRAME + position
                if cycle <= written:
                    errors.append(f"block {reader_block} sample {reader_index}: read at {cycle} before write")
                    break
                if cycle >= next_write:
                    errors.append(f"block {reader_block} sample {reader_index}: read at {cycle} after overwrite")
                    break
                in_flight.append((reader_block, reader_index, cycle + READ_LATENCY + 1))
                reader_index += 1
                if reader_index == KEPT:
                    reader_block, reader_index = reader_block + 1, 0
    if send_pointer < len(sends) and not errors:
        errors.append("egress did not finish")
    return errors, ingress_peak, egress_peak


def strobe_patterns():
    for phases in itertools.combinations(range(8), 3):
        positions = [8 * group + phase for group in range(32) for phase in phases]
        shift = positions[0]
        yield "3-in-8 " + str(phases), [p - shift for p in positions]


def burst_patterns():
    for remaining in range(1, KEPT + 1):
        positions = list(range(remaining)) + list(range(FRAME - (KEPT - remaining), FRAME))
        yield f"burst entered {KEPT - remaining} samples in", positions


def sixteen_patterns():
    base = [0, 2, 4, 6, 9, 13]
    for rotation in base:
        positions = sorted(((16 * group + phase - rotation) % FRAME) for group in range(16) for phase in base)
        yield f"16-cycle pattern from {rotation}", positions


def random_patterns(count, seed):
    generator = random.Random(seed)
    for number in range(count):
        positions = [0] + sorted(generator.sample(range(1, FRAME), KEPT - 1))
        yield f"random {number}", positions


def two_run_patterns():
    for first in range(1, KEPT):
        for gap in range(1, FRAME - KEPT, 7):
            positions = list(range(first)) + list(range(first + gap, first + gap + KEPT - first))
            yield f"runs of {first} and {KEPT - first} with gap {gap}", positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    families = [strobe_patterns(), sixteen_patterns(), burst_patterns(),
                two_run_patterns(), random_patterns(arguments.random, arguments.seed)]
    failures = 0
    worst_in = worst_out = 0
    count = 0
    for name, pattern in itertools.chain(*families):
        assert len(pattern) == KEPT and pattern[0] == 0 and max(pattern) < FRAME
        errors, ingress_peak, egress_peak = simulate(pattern)
        count += 1
        worst_in = max(worst_in, ingress_peak)
        worst_out = max(worst_out, egress_peak)
        if errors:
            failures += 1
            print(f"FAIL {name}: {errors[0]}")
    latency = FORWARD_START + OUTPUT_WRITE + EGRESS_SEND
    print(f"patterns {count}, ingress peak {worst_in}, egress peak {worst_out}, partition latency {latency}")
    print(f"{count - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
