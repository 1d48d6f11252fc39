#!/usr/bin/env python3
"""Bit-exact model of the Talus-DPC datapath, dwell schedule and bank swap."""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

DATAPATH_WIDTH = 14
SAMPLE_WIDTH = 12
BLOCK = 128
KEPT = 96
OVERLAP = 32
BEAMS = 4
SCHEDULE_ENTRIES = 256
ONE = (16384, 0)


def bitrev7(value):
    result = 0
    for bit in range(7):
        if value >> bit & 1:
            result |= 1 << (6 - bit)
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# COEFFICIENTS

def coefficient(theta):
    return (math.floor(16384 * math.cos(theta) + 0.5),
            math.floor(16384 * math.sin(theta) + 0.5))


def twiddle(exponent, size):
    return coefficient(-2 * math.pi * exponent / size)


def pack_coefficient(pair):
    return (pair[0] & 0xFFFF) << 16 | (pair[1] & 0xFFFF)


def unpack_coefficient(word):
    return (signed(word >> 16, 16), signed(word, 16))


def stage_exponent(position, size):
    local = position % size
    quarter = size // 4
    k1 = local // (size // 2) & 1
    k2 = local // quarter & 1
    return (local % quarter) * (k1 + 2 * k2)


def twiddle_table():
    return [pack_coefficient(twiddle(stage_exponent(position, BLOCK), BLOCK))
            for position in range(BLOCK)]


# ARITHMETIC

class Arithmetic:
    """The specification's sat, half, cmul and mj at one width, noting every clip."""

    def __init__(self, width=DATAPATH_WIDTH):
        if not 12 <= width <= 16:
            raise ValueError(f"width {width} outside 12 to 16")
        self.width = width
        self.low = -(1 << (width - 1))
        self.high = (1 << (width - 1)) - 1
        self.clipped = False

    def sat(self, value):
        if value < self.low:
            self.clipped = True
            return self.low
        if value > self.high:
            self.clipped = True
            return self.high
        return value

    @staticmethod
    def half(value):
        return (value + 1) >> 1

    def cmul(self, x, c):
        real = (x[0] * c[0] - x[1] * c[1] + 8192) >> 14
        imag = (x[0] * c[1] + x[1] * c[0] + 8192) >> 14
        return (self.sat(real), self.sat(imag))

    def mj(self, x):
        return (x[1], self.sat(-x[0]))

    def turn(self, y, quarters):
        quarters %= 4
        if quarters == 1:
            return (self.sat(-y[1]), y[0])
        if quarters == 2:
            return (self.sat(-y[0]), self.sat(-y[1]))
        if quarters == 3:
            return (y[1], self.sat(-y[0]))
        return y

    def round12(self, value):
        if self.width == SAMPLE_WIDTH:
            return value
        shift = self.width - SAMPLE_WIDTH
        rounded = (value + (1 << (shift - 1))) >> shift
        if rounded < -2048:
            self.clipped = True
            return -2048
        if rounded > 2047:
            self.clipped = True
            return 2047
        return rounded


# FFT

def _butterfly(data, span, rotate, combine, arithmetic):
    offset = span // 2
    for start in range(0, BLOCK, span):
        for index in range(start, start + offset):
            a = data[index]
            b = data[index + offset]
            if rotate and index & span:
                b = arithmetic.mj(b)
            data[index] = (combine(a[0] + b[0]), combine(a[1] + b[1]))
            data[index + offset] = (combine(a[0] - b[0]), combine(a[1] - b[1]))


def _multiply(data, coefficients, arithmetic):
    for position in range(BLOCK):
        data[position] = arithmetic.cmul(data[position], coefficients[position])


def _stage_coefficients(size):
    return [twiddle(stage_exponent(position, size), size) for position in range(BLOCK)]


STAGE2 = _stage_coefficients(32)
STAGE3 = _stage_coefficients(8)


def fft_pipeline(points, scaled, arithmetic, twiddles=None):
    if len(points) != BLOCK:
        raise ValueError("the FFT takes 128 points")
    words = twiddle_table() if twiddles is None else twiddles
    stage1 = [ONE if position < 32 else unpack_coefficient(words[position])
              for position in range(BLOCK)]
    if scaled:
        # The difference of two extreme values rounds up to 2^(W-1), one
        # above the range, so the halved output is saturated like the rest.
        def combine(value):
            return arithmetic.sat(arithmetic.half(value))
    else:
        combine = arithmetic.sat

    data = [(int(re), int(im)) for re, im in points]
    for span, coefficients in ((128, stage1), (32, STAGE2), (8, STAGE3)):
        _butterfly(data, span, False, combine, arithmetic)
        _butterfly(data, span // 2, True, combine, arithmetic)
        _multiply(data, coefficients, arithmetic)
    _butterfly(data, 2, False, combine, arithmetic)
    return data


def fft(points, inverse=False, width=DATAPATH_WIDTH, twiddles=None):
    """128 points in natural order; returns (values in slot order, clipped)."""
    arithmetic = Arithmetic(width)
    if inverse:
        swapped = [(im, re) for re, im in points]
        result = fft_pipeline(swapped, False, arithmetic, twiddles)
        result = [(im, re) for re, im in result]
    else:
        result = fft_pipeline(points, True, arithmetic, twiddles)
    return result, arithmetic.clipped


# BLOCK

def pack_sample(i, q):
    return (i & 0xFFF) << 12 | (q & 0xFFF)


def unpack_sample(word):
    return (signed(word >> 12, 12), signed(word, 12))


def quarter_turns(doppler, block_in_dwell):
    return 3 * doppler * block_in_dwell % 4


def process_block(samples, coefficients, doppler, quarters, width=DATAPATH_WIDTH,
                  twiddles=None):
    """One block of 128 ingress pairs; returns (96 output pairs, clipped)."""
    shift = width - SAMPLE_WIDTH
    points = [(i << shift, q << shift) for i, q in samples]
    forward, clipped = fft(points, False, width, twiddles)

    arithmetic = Arithmetic(width)
    mid = [None] * BLOCK
    for position, value in enumerate(forward):
        bin_index = bitrev7(position)
        product = arithmetic.cmul(value, coefficients[bin_index])
        mid[(bin_index + doppler) % BLOCK] = arithmetic.turn(product, quarters)
    clipped |= arithmetic.clipped

    inverse, inverse_clipped = fft(mid, True, width, twiddles)
    clipped |= inverse_clipped

    natural = [None] * BLOCK
    for position, value in enumerate(inverse):
        natural[bitrev7(position)] = value
    arithmetic = Arithmetic(width)
    output = [(arithmetic.round12(re), arithmetic.round12(im)) for re, im in natural[OVERLAP:]]
    return output, clipped or arithmetic.clipped


# DWELL PLAN

@dataclass
class Dwell:
    length: int                               # blocks
    doppler: tuple                            # bins, one per beam
    bank: list                                # [beam][bin] coefficient pairs
    entry: int = 0
    bank_index: int = 0


@dataclass
class PlanEvents:
    no_commit: list = field(default_factory=list)      # dwells that started without a commit
    refused: list = field(default_factory=list)        # (dwell, index) of refused writes
    bank_indices: list = field(default_factory=list)   # bank of each dwell


def decode_entry(word):
    length = word >> 32 & 0xFFFF
    return {
        "doppler": tuple(word >> (8 * beam) & 0x7F for beam in range(BEAMS)),
        "length": length if length else 1,
        "last": bool(word >> 48 & 1),
    }


def encode_entry(doppler, length, last=False):
    word = 0
    for beam, shift in enumerate(doppler):
        word |= (shift & 0x7F) << (8 * beam)
    return word | (length & 0xFFFF) << 32 | int(last) << 48


def schedule_dwells(entries, blocks):
    """Entry numbers and decoded fields of the dwells that cover the first blocks."""
    dwells = []
    entry = 0
    covered = 0
    while covered < blocks:
        fields = decode_entry(entries[entry])
        dwells.append((entry, fields))
        covered += fields["length"]
        entry = 0 if fields["last"] else (entry + 1) % SCHEDULE_ENTRIES
    return dwells


def build_plan(entries, blocks, commits, banks, writes=None):
    """Dwell plan from the schedule and the host's actions.

    commits[m] is true when the host commits during dwell m, so that dwell
    m + 1 takes the other bank. banks holds the contents of banks 0 and 1 at
    the start, each [beam][bin]. writes maps a dwell m to the coefficient
    writes (index, word) made during it after its release, with index
    beam * 256 + bank * 128 + bin as in the register map.
    """
    writes = writes or {}
    contents = [banks[0], banks[1]]
    plan = []
    events = PlanEvents()
    active = 0
    for number, (entry, fields) in enumerate(schedule_dwells(entries, blocks)):
        if number:
            if number - 1 < len(commits) and commits[number - 1]:
                active ^= 1
            else:
                events.no_commit.append(number)
        plan.append(Dwell(fields["length"], fields["doppler"], contents[active], entry, active))
        events.bank_indices.append(active)

        # copy before writing so that earlier dwells keep what they read
        copied = set()
        for index, word in writes.get(number, []):
            beam, bank, bin_index = index >> 8 & 3, index >> 7 & 1, index & 0x7F
            if bank == active:
                events.refused.append((number, index))
                continue
            if bank not in copied:
                contents[bank] = [list(bins) for bins in contents[bank]]
                copied.add(bank)
            contents[bank][beam][bin_index] = unpack_coefficient(word)
    return plan, events


def block_settings(plan, blocks):
    """Per block: (dwell, index of the block in its dwell)."""
    settings = []
    for dwell in plan:
        for index in range(dwell.length):
            if len(settings) == blocks:
                return settings
            settings.append((dwell, index))
    if len(settings) < blocks:
        raise ValueError(f"plan covers {len(settings)} blocks, input has {blocks}")
    return settings


def run(plan, samples, width=DATAPATH_WIDTH, twiddles=None):
    """samples[beam] is a list of (i, q); returns (outputs[beam], clips[beam][block])."""
    blocks = min(len(lane) for lane in samples) // KEPT
    settings = block_settings(plan, blocks)
    outputs = []
    clips = []
    for beam, lane in enumerate(samples):
        words = []
        flags = []
        overlap = [(0, 0)] * OVERLAP
        for block in range(blocks):
            new = lane[block * KEPT:(block + 1) * KEPT]
            dwell, index = settings[block]
            doppler = dwell.doppler[beam]
            values, clipped = process_block(overlap + list(new), dwell.bank[beam], doppler,
                                            quarter_turns(doppler, index), width, twiddles)
            words.extend(pack_sample(i, q) for i, q in values)
            flags.append(clipped)
            overlap = list(new[KEPT - OVERLAP:])
        outputs.append(words)
        clips.append(flags)
    return outputs, clips


# INGRESS

FRAME = 256
LATENCY = 842


def cadence_stop(valid):
    """Cycle of the first cadence error, counted from the first valid cycle, or None.

    valid holds in_valid from the first valid cycle after arming on. Frame 0
    must hold exactly KEPT valid cycles, which is judged in the first cycle
    of frame 1, and every later cycle must repeat frame 0's pattern.
    """
    for cycle in range(FRAME, len(valid)):
        if cycle == FRAME and sum(valid[:FRAME]) != KEPT:
            return cycle
        if valid[cycle] != valid[cycle % FRAME]:
            return cycle
    return None


def output_cycles(valid):
    """Cycles, counted as in cadence_stop, in which out_valid is high."""
    stop = cadence_stop(valid)
    last = len(valid) + LATENCY if stop is None else stop
    return [cycle + LATENCY for cycle, bit in enumerate(valid[:stop]) if bit and cycle + LATENCY <= last]


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def lanes_from_words(words):
    return [[unpack_sample(word >> (24 * beam) & 0xFFFFFF) for word in words]
            for beam in range(BEAMS)]


def words_from_lanes(lanes):
    words = []
    for index in range(len(lanes[0])):
        word = 0
        for beam in range(BEAMS):
            word |= (lanes[beam][index] & 0xFFFFFF) << (24 * beam)
        words.append(word)
    return words


def banks_from_words(words):
    return [[[unpack_coefficient(words[beam * 256 + bank * 128 + bin_index])
              for bin_index in range(BLOCK)] for beam in range(BEAMS)] for bank in range(2)]


def writes_from_words(words):
    writes = {}
    for word in words:
        writes.setdefault(word >> 48 & 0xFFFF, []).append((word >> 32 & 0x3FF, word & 0xFFFFFFFF))
    return writes


def check_case(directory, width):
    def load(name):
        return read_hex(os.path.join(directory, name))

    lanes = lanes_from_words(load("in_data.hex"))
    blocks = len(lanes[0]) // KEPT
    commits = [bool(word >> 1 & 1) for word in load("dwell.hex")]
    plan, events = build_plan(load("sched.hex"), blocks, commits, banks_from_words(load("coef.hex")),
                              writes_from_words(load("writes.hex")))
    outputs, clips = run(plan, lanes, width, load("twiddle.hex")[:BLOCK])
    words = words_from_lanes(outputs)
    masks = [sum(clips[beam][block] << beam for beam in range(BEAMS)) for block in range(blocks)]

    expected = load("expected.hex")
    errors = 0
    for index, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            errors += 1
            if errors <= 5:
                print(f"sample {index}: model {got:024x}, file {want:024x}")
    if len(words) != len(expected):
        errors += 1
        print(f"model gives {len(words)} samples, file has {len(expected)}")
    if masks != load("sat.hex"):
        errors += 1
        print("saturation masks differ")
    print(f"{directory}: {blocks} blocks, {len(words)} samples, {errors} mismatches")
    return 1 if errors else 0


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=DATAPATH_WIDTH)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("twiddle", help="print multiplier 1's 128 coefficient words")
    transform = commands.add_parser("fft", help="transform 128 're im' lines from stdin")
    transform.add_argument("--inverse", action="store_true")
    case = commands.add_parser("check", help="recompute a case directory and compare")
    case.add_argument("directory")
    arguments = parser.parse_args(argv)

    if arguments.command == "twiddle":
        for word in twiddle_table():
            print(f"{word:08x}")
        return 0
    if arguments.command == "fft":
        points = [tuple(int(value) for value in line.split()[:2])
                  for line in sys.stdin if line.strip()]
        values, clipped = fft(points, arguments.inverse, arguments.width)
        for position, (re, im) in enumerate(values):
            print(f"{position:3d} {bitrev7(position):3d} {re:6d} {im:6d}")
        print(f"clipped {int(clipped)}")
        return 0
    return check_case(arguments.directory, arguments.width)


if __name__ == "__main__":
    sys.exit(main())
