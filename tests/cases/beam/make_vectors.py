#!/usr/bin/env python3
"""Writes the partition testbench's runs and the model's expected outputs."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import dpc_model  # noqa: E402

BLOCK = dpc_model.BLOCK
KEPT = dpc_model.KEPT
FRAME = 256
BEAMS = dpc_model.BEAMS

# Frames after the last one that the bench compares: a block's samples
# leave in the frame three after its own.
TAIL = 3


def strobe(phases):
    positions = sorted(8 * group + phase for group in range(32) for phase in phases)
    return [position - positions[0] for position in positions]


def burst(entered):
    remaining = KEPT - entered
    return list(range(remaining)) + list(range(FRAME - entered, FRAME))


def sixteen(rotation):
    base = (0, 2, 4, 6, 9, 13)
    return sorted((16 * group + phase - rotation) % FRAME for group in range(16) for phase in base)


def ramp_bank(delay, gain=1.0):
    """A fractional delay of every bin, as the ramp of a dwell would hold."""
    bank = []
    for bin_index in range(BLOCK):
        frequency = bin_index if bin_index < BLOCK // 2 else bin_index - BLOCK
        bank.append(dpc_model.coefficient(-2 * math.pi * frequency * delay / BLOCK))
    if gain != 1.0:
        bank = [(round(re * gain), round(im * gain)) for re, im in bank]
    return bank


def random_bank(generator, gain):
    bank = []
    for _ in range(BLOCK):
        value = cmath.rect(gain * generator.random(), 2 * math.pi * generator.random())
        bank.append((round(16384 * value.real), round(16384 * value.imag)))
    return bank


def samples(generator, count, scale):
    limit = int(2047 * scale)
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit)) for _ in range(count)]


class Run:
    def __init__(self, name, pattern, dwells, commits, frames):
        assert len(pattern) == KEPT and pattern[0] == 0 and max(pattern) < FRAME
        self.name = name
        self.pattern = pattern
        self.dwells = dwells                  # (length, Doppler shift)
        self.commits = commits
        self.frames = frames
        self.load = None                      # [bank][bin] words written while stopped
        self.updates = []                     # (frame, address, word) written while running
        self.lane = []

    def build(self, memory, width):
        """Runs the model from the bank contents in memory ([bank][bin] pairs); returns the new contents."""
        if self.load is not None:
            memory = [list(bank) for bank in self.load]
        entries = [dpc_model.encode_entry((shift, 0, 0, 0), length, number == len(self.dwells) - 1)
                   for number, (length, shift) in enumerate(self.dwells)]
        entries += [0] * (dpc_model.SCHEDULE_ENTRIES - len(entries))
        banks = [[memory[bank]] * BEAMS for bank in range(2)]
        plan, _ = dpc_model.build_plan(entries, self.frames, self.commits, banks)

        # An update belongs to the dwell of its frame and must come after
        # that dwell's first frame, where the idle bank is released.
        writes = {}
        first = 0
        for number, dwell in enumerate(plan):
            for frame, address, word in self.updates:
                if first < frame < first + dwell.length:
                    writes.setdefault(number, []).append((address, word))
            first += dwell.length
        if sum(len(listed) for listed in writes.values()) != len(self.updates):
            raise ValueError(f"{self.name}: an update falls in the first frame of a dwell")
        plan, events = dpc_model.build_plan(entries, self.frames, self.commits, banks, writes)
        if events.refused:
            raise ValueError(f"{self.name}: updates {events.refused} hit the bank in use")

        self.settings = []
        for number, dwell in enumerate(plan):
            for index in range(dwell.length):
                self.settings.append((index == 0, dwell.bank_index, dwell.doppler[0]))
        self.settings = self.settings[:self.frames]

        outputs, clips = dpc_model.run(plan, [self.lane] * BEAMS, width)
        self.expected = outputs[0][:(self.frames - TAIL) * KEPT]
        self.clips = clips[0]
        self.banks = events.bank_indices
        contents = [list(memory[0]), list(memory[1])]
        for _, address, word in self.updates:
            contents[address >> 7][address & 0x7F] = dpc_model.unpack_coefficient(word)
        return contents

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)

        def lines(name, values, digits):
            with open(os.path.join(directory, name), "w") as handle:
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")

        valid = [0] * FRAME
        for position in self.pattern:
            valid[position] = 1
        lines("pattern.hex", valid, 1)
        lines("input.hex", [dpc_model.pack_sample(i, q) for i, q in self.lane], 6)
        lines("settings.hex", [swap << 8 | bank << 7 | shift for swap, bank, shift in self.settings], 3)
        if self.load is not None:
            lines("load.hex", [dpc_model.pack_coefficient(pair) for bank in self.load for pair in bank], 8)
        lines("updates.hex", [frame << 40 | address << 32 | word for frame, address, word in self.updates], 14)
        lines("expected.hex", self.expected, 6)
        lines("clips.hex", [int(flag) for flag in self.clips], 1)
        with open(os.path.join(directory, "run.hex"), "w") as handle:
            handle.write(f"{self.frames:x}\n{int(self.load is not None):x}\n{len(self.updates):x}\n")


def build_runs(generator):
    runs = []

    # Strobe 3 in 8, three dwells, a partial reload of bank 0 during the second.
    run = Run("strobe", strobe((0, 3, 5)), [(3, 5), (4, 37), (6, 126)], [True, True], 14)
    run.load = [ramp_bank(7.25), random_bank(generator, 0.9)]
    replacement = ramp_bank(-3.5)
    run.updates = [(4, bin_index, dpc_model.pack_coefficient(replacement[bin_index]))
                   for bin_index in (0, 1, 5, 17, 64, 127)]
    run.lane = samples(generator, run.frames * KEPT, 0.4)
    runs.append(run)

    # A burst entered 20 samples in, and a dwell that starts without a commit.
    run = Run("burst", burst(20), [(2, 0), (5, 64), (5, 3)], [True, False], 12)
    run.load = [ramp_bank(31.5), ramp_bank(-12.0)]
    run.lane = samples(generator, run.frames * KEPT, 0.5)
    runs.append(run)

    # The 16-cycle pattern with loud frames and gain above 1, so that blocks clip.
    run = Run("sixteen", sixteen(0), [(4, 127), (4, 1), (4, 96)], [True, True], 12)
    run.load = [ramp_bank(2.0, 1.6), random_bank(generator, 1.2)]
    run.lane = samples(generator, run.frames * KEPT, 0.3)
    for frame in (2, 7):
        run.lane[frame * KEPT:(frame + 1) * KEPT] = samples(generator, KEPT, 1.0)
    runs.append(run)

    # Another strobe phase on the banks left by the previous run.
    run = Run("restart", strobe((2, 5, 7)), [(9, 100)], [], 9)
    run.lane = samples(generator, run.frames * KEPT, 0.45)
    runs.append(run)
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    runs = build_runs(generator)
    memory = None
    for number, run in enumerate(runs):
        memory = run.build(memory, arguments.width)
        run.write(os.path.join(arguments.out, f"run{number}"))
        checked = run.frames - TAIL
        clipped = [block for block in range(checked) if run.clips[block]]
        print(f"run{number} {run.name}: {run.frames} frames, banks {run.banks}, "
              f"{len(run.expected)} samples, clipping blocks {clipped}")
    with open(os.path.join(arguments.out, "runs.hex"), "w") as handle:
        handle.write(f"{len(runs):x}\n")
    with open(os.path.join(arguments.out, "twiddle.hex"), "w") as handle:
        for word in dpc_model.twiddle_table():
            handle.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
