#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import dpc_model as dpc  # noqa: E402
from dpc_model import BEAMS, BLOCK, KEPT, OVERLAP  # noqa: E402

# (delay in samples, Doppler shift in bins), one run of four beams each
SETTINGS = ((0, 0), (5, 1), (3.37, 37), (12.25, 64), (20.75, 127), (30.9, 2))
WHITE_AMPLITUDE = 1000          # I and Q uniform over -1001 to 1000
ROLLOFF = 0.25
SAMPLES_PER_SYMBOL = 4
FILTER_SPAN = 16                # symbols
SEED = 2024


def package_width():
    with open(os.path.join(os.path.dirname(HERE), "rtl", "dpc_pkg.sv")) as handle:
        match = re.search(r"parameter\s+int\s+DATAPATH_WIDTH\s*=\s*(\d+)", handle.read())
    if not match:
        raise SystemExit("DATAPATH_WIDTH not found in rtl/dpc_pkg.sv")
    return int(match.group(1))


# INPUTS

def white(generator, count, amplitude):
    return generator.integers(-amplitude - 1, amplitude + 1, size=(count, 2))


def root_raised_cosine(rolloff, samples_per_symbol, span):
    t = np.arange(-span * samples_per_symbol // 2, span * samples_per_symbol // 2 + 1) / samples_per_symbol
    taps = np.empty(len(t))
    for index, x in enumerate(t):
        if x == 0:
            taps[index] = 1 - rolloff + 4 * rolloff / math.pi
        elif abs(abs(4 * rolloff * x) - 1) < 1e-9:
            taps[index] = rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                                   + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
        else:
            taps[index] = ((math.sin(math.pi * x * (1 - rolloff)) + 4 * rolloff * x * math.cos(math.pi * x * (1 + rolloff)))
                           / (math.pi * x * (1 - (4 * rolloff * x) ** 2)))
    return taps / math.sqrt(np.sum(taps ** 2))


def qpsk(generator, count, rms):
    taps = root_raised_cosine(ROLLOFF, SAMPLES_PER_SYMBOL, FILTER_SPAN)
    symbols = count // SAMPLES_PER_SYMBOL + FILTER_SPAN + 1
    bits = generator.integers(0, 2, size=(symbols, 2))
    impulses = np.zeros(symbols * SAMPLES_PER_SYMBOL, complex)
    impulses[::SAMPLES_PER_SYMBOL] = (2 * bits[:, 0] - 1) + 1j * (2 * bits[:, 1] - 1)
    shaped = np.convolve(impulses, taps)[len(taps):len(taps) + count]
    shaped *= rms / math.sqrt(np.mean(shaped.real ** 2 + shaped.imag ** 2) / 2)
    samples = np.stack([np.round(shaped.real), np.round(shaped.imag)], axis=1).astype(int)
    if samples.min() < -2048 or samples.max() > 2047:
        raise SystemExit("QPSK input exceeds 12 bits; lower its level")
    return samples


# REFERENCE
# The same overlap-save processing in double precision: forward DFT over
# 128, the loaded ramp coefficients taken as exact values, the block's
# quarter turn, the bin shift and the unscaled inverse DFT.

def ramp(delay):
    signed_bins = [b if b < BLOCK // 2 else b - BLOCK for b in range(BLOCK)]
    return [dpc.coefficient(-2 * math.pi * f * delay / BLOCK) for f in signed_bins]


def reference(samples, bank, doppler):
    blocks = len(samples) // KEPT
    lane = samples[:, 0] + 1j * samples[:, 1]
    padded = np.concatenate([np.zeros(OVERLAP), lane[:blocks * KEPT]])
    windows = np.stack([padded[block * KEPT:block * KEPT + BLOCK] for block in range(blocks)])
    coefficients = np.array([complex(re, im) for re, im in bank]) / 16384
    turns = np.array([(1, 1j, -1, -1j)[dpc.quarter_turns(doppler, block)] for block in range(blocks)])
    spectra = np.fft.fft(windows, axis=1) / BLOCK * coefficients * turns[:, None]
    outputs = np.fft.ifft(np.roll(spectra, doppler, axis=1), axis=1) * BLOCK
    return outputs[:, OVERLAP:].reshape(-1)


def check_reference(generator):
    samples = white(generator, 8 * KEPT, WHITE_AMPLITUDE)
    lane = samples[:, 0] + 1j * samples[:, 1]
    unity = [dpc.ONE] * BLOCK
    failures = []
    if np.max(np.abs(reference(samples, unity, 0) - lane)) > 1e-9:
        failures.append("reference at unity gain differs from its input")

    # a shift of d bins turns sample t by 2*pi*d*(t + 32)/128 within a dwell
    doppler = 37
    t = np.arange(len(lane))
    turned = lane * np.exp(2j * math.pi * doppler * (t + OVERLAP) / BLOCK)
    if np.max(np.abs(reference(samples, unity, doppler) - turned)) > 1e-9:
        failures.append("reference with a Doppler shift differs from the turned input")
    return failures


# MEASUREMENT

def measure(lanes, delay, doppler, width):
    bank = ramp(delay)
    blocks = len(lanes[0]) // KEPT
    plan = [dpc.Dwell(blocks, (doppler,) * BEAMS, [bank] * BEAMS)]
    outputs, clips = dpc.run(plan, [[tuple(int(v) for v in row) for row in lane] for lane in lanes], width)
    errors = []
    for beam, lane in enumerate(lanes):
        got = np.array([dpc.unpack_sample(word) for word in outputs[beam]], float)
        want = reference(lane, bank, doppler)
        kept = ~np.repeat(np.array(clips[beam], bool), KEPT)
        errors.append(got[kept, 0] - want.real[kept])
        errors.append(got[kept, 1] - want.imag[kept])
    clipped = sum(sum(flags) for flags in clips)
    return np.concatenate(errors), clipped


def row(signal, delay, doppler, errors, rms_signal, clipped=""):
    if not len(errors):
        return f"{signal:6} {delay:>6} {doppler:>5} {'-':>6} {'-':>6} {'-':>7} {'-':>7} {clipped:>5}"
    rms = math.sqrt(np.mean(errors ** 2))
    return (f"{signal:6} {delay:>6} {doppler:>5} {np.max(np.abs(errors)):6.2f} {rms:6.3f} "
            f"{np.mean(errors):7.3f} {20 * math.log10(rms_signal / rms):7.1f} {clipped:>5}")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=None, help="DATAPATH_WIDTH, from dpc_pkg by default")
    parser.add_argument("--blocks", type=int, default=200, help="blocks per beam and setting")
    parser.add_argument("--white-amplitude", type=int, default=WHITE_AMPLITUDE)
    parser.add_argument("--inputs", nargs="+", choices=("white", "qpsk"), default=["white", "qpsk"])
    parser.add_argument("--setting", nargs=2, type=float, action="append", metavar=("DELAY", "SHIFT"),
                        help="delay in samples and Doppler shift in bins, instead of the standard six")
    parser.add_argument("--exclude-clipped", action="store_true",
                        help="leave blocks with a clip out of the figures instead of failing")
    arguments = parser.parse_args(argv)
    width = arguments.width or package_width()
    settings = SETTINGS
    if arguments.setting:
        settings = [(delay, int(doppler) % BLOCK) for delay, doppler in arguments.setting]
    start = time.time()

    failures = check_reference(np.random.default_rng(SEED))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    white_rms = math.sqrt(((2 * arguments.white_amplitude + 2) ** 2 - 1) / 12)
    count = arguments.blocks * KEPT
    print(f"W={width}, {arguments.blocks} blocks per beam, {BEAMS} beams per setting, seed {SEED}")
    print(f"white: I and Q uniform over {-arguments.white_amplitude - 1} to {arguments.white_amplitude}, "
          f"rms {white_rms:.0f} LSB per component")
    print(f"qpsk: root-raised-cosine, rolloff {ROLLOFF}, {SAMPLES_PER_SYMBOL} samples a symbol, "
          f"span {FILTER_SPAN} symbols, rms {white_rms:.0f} LSB per component")
    print("errors in LSB of the 12-bit output, over I and Q of every output sample")
    print()
    print(f"{'input':6} {'delay':>6} {'shift':>5} {'max':>6} {'rms':>6} {'mean':>7} {'SNR dB':>7} {'clips':>5}")

    clipped_total = 0
    for signal in arguments.inputs:
        generator = np.random.default_rng(SEED + (signal == "qpsk"))
        pooled = []
        peak = 0
        for delay, doppler in settings:
            if signal == "white":
                lanes = [white(generator, count, arguments.white_amplitude) for _ in range(BEAMS)]
            else:
                lanes = [qpsk(generator, count, white_rms) for _ in range(BEAMS)]
            peak = max(peak, max(np.max(np.hypot(lane[:, 0], lane[:, 1])) for lane in lanes))
            errors, clipped = measure(lanes, delay, doppler, width)
            clipped_total += clipped
            pooled.append(errors)
            print(row(signal, delay, doppler, errors, white_rms, clipped))
        print(row(signal, "all", "all", np.concatenate(pooled), white_rms))
        print(f"{signal:6} peak input magnitude {peak:.0f} LSB")

    print()
    print(f"{time.time() - start:.1f} s")
    if clipped_total and not arguments.exclude_clipped:
        print(f"FAIL {clipped_total} blocks clipped, so the error is not quantization alone")
        return 1
    if clipped_total:
        print(f"{clipped_total} blocks clipped and are left out of the figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
