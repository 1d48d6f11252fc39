#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import sys
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dpc_model as dpc  # noqa: E402

BLOCK = dpc.BLOCK
KEPT = dpc.KEPT
BEAMS = dpc.BEAMS


# SIGNALS
# A part maps a sample index and the case's random generator to a complex
# value in 12-bit units.

def tone(cycles, amplitude, phase=0.0):
    return lambda n, generator: amplitude * complex(math.cos(2 * math.pi * cycles * n + phase),
                                                    math.sin(2 * math.pi * cycles * n + phase))


def noise(amplitude):
    return lambda n, generator: complex(generator.uniform(-amplitude, amplitude),
                                        generator.uniform(-amplitude, amplitude))


def square(amplitude, period):
    return lambda n, generator: amplitude * complex(1, 1) * (1 if n // (period // 2) % 2 else -1)


def zero():
    return lambda n, generator: 0j


def mix(*parts):
    return lambda n, generator: sum((part(n, generator) for part in parts), 0j)


# BANKS
# ramp(delay, gain) gives one beam's 128 coefficients for a delay in samples.

def ramp(delay, gain=1.0):
    coefficients = []
    for bin_index in range(BLOCK):
        frequency = bin_index if bin_index < BLOCK // 2 else bin_index - BLOCK
        theta = -2 * math.pi * frequency * delay / BLOCK
        coefficients.append((math.floor(16384 * gain * math.cos(theta) + 0.5),
                             math.floor(16384 * gain * math.sin(theta) + 0.5)))
    return coefficients


def ramps(*delays, gain=1.0):
    return [ramp(delay, gain) for delay in delays]


# CASES

@dataclass
class Case:
    name: str
    seed: int
    blocks: int
    entries: list                    # (Doppler per beam, length in blocks); the last has the last bit
    banks: tuple                     # contents of banks 0 and 1 at the start
    inputs: list                     # per beam, (blocks, signal) segments
    commits: list = field(default_factory=list)   # per dwell: the host commits during it
    reloads: dict = field(default_factory=dict)   # dwell: new contents of the bank it does not use
    reload_bins: tuple = ()                        # bins that a reload writes, all when empty


CASES = [
    Case(
        name="unity",
        seed=1,
        blocks=8,
        entries=[((0, 0, 0, 0), 8)],
        banks=(ramps(0, 0, 0, 0), ramps(0, 0, 0, 0)),
        inputs=[
            [(8, noise(1000))],
            [(8, tone(0.0713, 1400))],
            [(8, mix(tone(-0.21, 700), tone(0.33, 600), noise(200)))],
            [(4, square(1400, 32)), (4, zero())],
        ],
    ),
    Case(
        name="sustained",
        seed=2,
        blocks=146,
        entries=[
            ((0, 3, 17, 126), 4),
            ((5, 64, 1, 90), 66),
            ((2, 7, 127, 33), 66),
            ((1, 1, 100, 45), 6),
        ],
        banks=(ramps(2.5, 7.25, 13.0, 0.0), ramps(11.4, 3.0, 25.5, 6.8)),
        commits=[True] * 5,
        reloads={
            1: ramps(0.3, 19.6, 4.75, 30.0),
            2: ramps(8.0, 1.5, 16.2, 22.9),
        },
        inputs=[
            [(146, mix(tone(0.0117, 600), tone(-0.137, 500), noise(150)))],
            [(146, mix(tone(0.251, 900), noise(300)))],
            [(146, mix(tone(-0.4, 400), tone(0.05, 400), tone(0.3, 300)))],
            [(146, noise(900))],
        ],
    ),
    Case(
        name="saturation",
        seed=3,
        blocks=13,
        entries=[
            ((0, 1, 2, 3), 3),
            ((0, 0, 5, 127), 4),
            ((1, 1, 1, 1), 3),
            ((2, 2, 2, 2), 3),
        ],
        banks=([ramp(4, 1.9), ramp(0), ramp(4, 1.9), ramp(4, 1.9)],
               [ramp(2), ramp(2), ramp(2), ramp(2)]),
        commits=[True, True, False],
        inputs=[
            [(13, tone(0.0713, 1400))],
            [(5, tone(0.1, 600)), (2, square(2047, 16)), (6, tone(0.1, 600))],
            [(13, noise(300))],
            [(13, zero())],
        ],
    ),
    Case(
        name="short_dwells",
        seed=4,
        blocks=12,
        entries=[
            ((1, 2, 3, 4), 1),
            ((5, 6, 7, 8), 0),
            ((9, 10, 11, 12), 2),
            ((13, 14, 15, 16), 1),
        ],
        banks=(ramps(1, 2, 3, 4), ramps(5, 6, 7, 8)),
        commits=[True, False, True, True, False, True, True],
        inputs=[[(12, mix(tone(0.02 * (beam + 1), 700), noise(300)))] for beam in range(BEAMS)],
    ),
    Case(
        name="reload",
        seed=5,
        blocks=26,
        entries=[
            ((3, 1, 126, 64), 6),
            ((7, 0, 2, 33), 2),
            ((1, 5, 9, 127), 6),
            ((64, 32, 96, 0), 3),
        ],
        banks=(ramps(1.5, 4.0, 9.25, 20.0), ramps(6.0, 0.5, 12.0, 3.3)),
        commits=[True, False, True, True, False, True, True],
        reloads={
            0: ramps(14.0, 2.2, 0.75, 31.0),
            2: ramps(3.6, 27.0, 5.5, 1.0),
            4: ramps(0.0, 8.8, 17.1, 12.4),
        },
        reload_bins=(0, 17, 64, 101),
        inputs=[
            [(26, mix(tone(0.031, 700), noise(250)))],
            [(26, mix(tone(-0.18, 800), tone(0.4, 300)))],
            [(26, noise(800))],
            [(13, tone(0.0625, 1200)), (13, mix(tone(-0.011, 600), noise(400)))],
        ],
    ),
    Case(
        name="port",
        seed=6,
        blocks=220,
        entries=[
            ((9, 40, 77, 2), 4),
            ((0, 100, 5, 63), 1),
            ((21, 21, 21, 21), 6),
            ((3, 90, 45, 126), 5),
        ],
        banks=(ramps(2.0, 5.5, 0.25, 9.0), ramps(7.75, 1.0, 3.0, 15.5)),
        commits=[True, False, True, True] * 14,
        inputs=[
            [(220, mix(tone(0.0417, 900), noise(200)))],
            [(220, noise(700))],
            [(220, mix(tone(0.29, 500), tone(-0.33, 500)))],
            [(220, mix(tone(-0.07, 1000), noise(100)))],
        ],
    ),
    Case(
        name="saturation_clear",
        seed=7,
        blocks=20,
        entries=[
            ((0, 3, 5, 0), 4),
            ((2, 0, 9, 1), 4),
        ],
        banks=(ramps(0, 0, 0, 0), ramps(0, 0, 0, 0)),
        commits=[True] * 5,
        inputs=[
            [(20, noise(500))],
            [(20, tone(0.05, 800))],
            [(2, noise(300)), (1, square(2047, 16)), (8, noise(300)), (1, square(2047, 16)),
             (8, noise(300))],
            [(20, tone(-0.2, 900))],
        ],
    ),
]


# GENERATION

def package_width():
    with open(os.path.join(ROOT, "rtl", "dpc_pkg.sv")) as handle:
        match = re.search(r"parameter\s+int\s+DATAPATH_WIDTH\s*=\s*(\d+)", handle.read())
    if not match:
        raise SystemExit("DATAPATH_WIDTH not found in rtl/dpc_pkg.sv")
    return int(match.group(1))


def lane_samples(segments, generator, blocks):
    samples = []
    for count, signal in segments:
        for _ in range(count * KEPT):
            value = signal(len(samples), generator)
            samples.append((min(2047, max(-2048, round(value.real))),
                            min(2047, max(-2048, round(value.imag)))))
    if len(samples) != blocks * KEPT:
        raise ValueError(f"segments give {len(samples) // KEPT} blocks, not {blocks}")
    return samples


def coefficient_words(banks):
    words = [0] * 1024
    for bank in range(2):
        for beam in range(BEAMS):
            for bin_index, pair in enumerate(banks[bank][beam]):
                words[beam * 256 + bank * 128 + bin_index] = dpc.pack_coefficient(pair)
    return words


def build(case, width):
    generator = random.Random(case.seed)
    lanes = [lane_samples(segments, generator, case.blocks) for segments in case.inputs]

    entries = [0] * dpc.SCHEDULE_ENTRIES
    for number, (doppler, length) in enumerate(case.entries):
        entries[number] = dpc.encode_entry(doppler, length, number == len(case.entries) - 1)

    # reloads go to the bank the dwell does not use, which writes cannot change
    _, events = dpc.build_plan(entries, case.blocks, case.commits, case.banks)
    writes = {}
    for number, contents in sorted(case.reloads.items()):
        idle = events.bank_indices[number] ^ 1
        writes[number] = [(beam * 256 + idle * 128 + bin_index, dpc.pack_coefficient(pair))
                          for beam in range(BEAMS) for bin_index, pair in enumerate(contents[beam])
                          if not case.reload_bins or bin_index in case.reload_bins]
    plan, events = dpc.build_plan(entries, case.blocks, case.commits, case.banks, writes)
    if events.refused:
        raise ValueError(f"{case.name}: refused writes {events.refused[:3]}")

    twiddles = dpc.twiddle_table()
    outputs, clips = dpc.run(plan, lanes, width, twiddles)

    dwell_words = []
    first = 0
    for number, dwell in enumerate(plan):
        commit = number < len(case.commits) and case.commits[number]
        dwell_words.append(first << 48 | dwell.length << 32 | dwell.entry << 8
                           | int(number in events.no_commit) << 4 | int(commit) << 1 | dwell.bank_index)
        first += dwell.length

    write_words = [number << 48 | index << 32 | word
                   for number in sorted(writes) for index, word in writes[number]]
    sample_words = dpc.words_from_lanes([[dpc.pack_sample(i, q) for i, q in lane] for lane in lanes])
    files = {
        "in_data.hex": [f"{word:024x}" for word in sample_words],
        "expected.hex": [f"{word:024x}" for word in dpc.words_from_lanes(outputs)],
        "twiddle.hex": [f"{word:08x}" for word in twiddles + [0] * 128],
        "coef.hex": [f"{word:08x}" for word in coefficient_words(case.banks)],
        "sched.hex": [f"{word:016x}" for word in entries],
        "sat.hex": [f"{sum(clips[beam][block] << beam for beam in range(BEAMS)):x}"
                    for block in range(case.blocks)],
        "dwell.hex": [f"{word:016x}" for word in dwell_words],
        "writes.hex": [f"{word:016x}" for word in write_words],
        "size.hex": [f"{value:x}" for value in (case.blocks, len(plan), len(write_words), width)],
    }
    return {name: "".join(line + "\n" for line in lines) for name, lines in files.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--width", type=int, default=None, help="DATAPATH_WIDTH, from dpc_pkg by default")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()

    width = arguments.width or package_width()
    known = {case.name: case for case in CASES}
    names = arguments.cases or list(known)
    failures = 0
    total = 0
    for name in names:
        if name not in known:
            raise SystemExit(f"unknown case {name}; cases are {', '.join(known)}")
        files = build(known[name], width)
        directory = os.path.join(HERE, name)
        if not arguments.check:
            os.makedirs(directory, exist_ok=True)
        for file_name, text in files.items():
            path = os.path.join(directory, file_name)
            total += len(text)
            if arguments.check:
                with open(path) as handle:
                    if handle.read() != text:
                        failures += 1
                        print(f"{name}/{file_name} differs from the generator")
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        masks = files["sat.hex"].split()
        clipped = [index for index, mask in enumerate(masks) if mask != "0"]
        print(f"{name}: {known[name].blocks} blocks, blocks with a clip {clipped or 'none'}")
    print(f"width {width}, {total} bytes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
