#!/usr/bin/env python3
"""Writes the FFT unit testbench's slots and the model's expected outputs."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import dpc_model  # noqa: E402

BLOCK = dpc_model.BLOCK

# Slot flags in slots.hex: bit 0 valid, bit 1 inverse, bit 2 data left
# unknown (x in a four-state simulator).
VALID = 1
INVERSE = 2
UNKNOWN = 4


def word(pair):
    return (pair[0] & 0xFFFF) << 16 | (pair[1] & 0xFFFF)


class Slots:
    def __init__(self, width, seed):
        self.width = width
        self.low = -(1 << (width - 1))
        self.high = (1 << (width - 1)) - 1
        self.generator = random.Random(seed)
        self.slots = []

    def uniform(self, scale=1.0):
        low = int(self.low * scale)
        high = int(self.high * scale)
        return [(self.generator.randint(low, high), self.generator.randint(low, high))
                for _ in range(BLOCK)]

    def extremes(self):
        choices = (self.low, self.high)
        return [(self.generator.choice(choices), self.generator.choice(choices))
                for _ in range(BLOCK)]

    def spectrum(self, scale=0.5):
        """The forward transform of a random block, the inverse pass's usual input."""
        values, _ = dpc_model.fft(self.uniform(scale), False, self.width)
        natural = [None] * BLOCK
        for position, value in enumerate(values):
            natural[dpc_model.bitrev7(position)] = value
        return natural

    def add(self, points, inverse, valid=True, unknown=False):
        flags = (VALID if valid else 0) | (INVERSE if inverse else 0) | (UNKNOWN if unknown else 0)
        values, clipped = dpc_model.fft(points, inverse, self.width)
        self.slots.append((flags, points, values, clipped and valid))

    def build(self):
        constant_high = [(self.high, self.high)] * BLOCK
        constant_mixed = [(self.high, self.low)] * BLOCK
        self.add(self.uniform(), False)
        self.add(self.spectrum(), True)
        self.add(self.uniform(), False)
        self.add(self.uniform(), True)
        self.add(self.uniform(), True, valid=False, unknown=True)
        self.add(self.uniform(1 / 16), False)
        self.add(constant_high, True, valid=False)
        self.add(self.spectrum(), True)
        self.add(self.extremes(), False)
        self.add(constant_mixed, True)
        self.add(self.spectrum(0.25), True)
        self.add(self.uniform(), False)
        self.add(self.uniform(), False, valid=False, unknown=True)
        self.add(self.spectrum(), True)
        for index in range(12):
            inverse = self.generator.random() < 0.5
            kind = self.generator.randrange(4)
            if kind == 0:
                points = self.uniform()
            elif kind == 1:
                points = self.extremes()
            elif kind == 2:
                points = self.spectrum(self.generator.choice((0.125, 0.5, 1.0)))
            else:
                points = self.uniform(1 / 64)
            valid = index % 2 == 0
            self.add(points, inverse, valid=valid, unknown=not valid and kind == 0)
        self.add(constant_high, True, valid=False)
        self.add(constant_high, False, valid=False)

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)

        def lines(name, values, digits):
            with open(os.path.join(directory, name), "w") as handle:
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")

        lines("slots.hex", [flags for flags, _, _, _ in self.slots], 1)
        lines("clips.hex", [int(clipped) for _, _, _, clipped in self.slots], 1)
        lines("points.hex", [word(point) for _, points, _, _ in self.slots for point in points], 8)
        lines("expected.hex", [word(value) for _, _, values, _ in self.slots for value in values], 8)
        lines("twiddle.hex", dpc_model.twiddle_table(), 8)
        with open(os.path.join(directory, "count"), "w") as handle:
            handle.write(f"{len(self.slots)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    slots = Slots(arguments.width, arguments.seed)
    slots.build()
    slots.write(arguments.out)
    clipped = sum(1 for _, _, _, flag in slots.slots if flag)
    print(f"{len(slots.slots)} slots, {clipped} valid slots clip, width {arguments.width}")


if __name__ == "__main__":
    main()
