#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpc_model as dpc
from dpc_model import BLOCK, bitrev7

WIDTHS = (12, 13, 14, 15, 16)
FIGURES = {}


def note(name, value):
    FIGURES[name] = max(FIGURES.get(name, 0), value)


def ingress_points(generator, width, scale=2047):
    shift = width - 12
    return [(generator.randint(-scale - 1, scale) << shift, generator.randint(-scale - 1, scale) << shift)
            for _ in range(BLOCK)]


def dft(points, sign=-1):
    result = []
    for k in range(BLOCK):
        total = 0j
        for n, (re, im) in enumerate(points):
            total += complex(re, im) * cmath.exp(sign * 2j * math.pi * n * k / BLOCK)
        result.append(total)
    return result


def natural(values):
    ordered = [None] * BLOCK
    for position, value in enumerate(values):
        ordered[bitrev7(position)] = value
    return ordered


def worst(values, reference):
    return max(max(abs(v[0] - r.real), abs(v[1] - r.imag)) for v, r in zip(values, reference))


# STREAMING PIPELINE
# Delay lines fed one point a cycle, as the hardware runs, so the slot order
# of every stage comes from the stream and not from the array formulation.

def stream_stage(stream, span, rotate, combine, arithmetic):
    delay = deque([(0, 0)] * (span // 2))
    output = []
    for time, x in enumerate(stream + [(0, 0)] * (span // 2)):
        if time % span < span // 2:
            output.append(delay.popleft())
            delay.append(x)
        else:
            a = delay.popleft()
            b = arithmetic.mj(x) if rotate and time % BLOCK & span else x
            output.append((combine(a[0] + b[0]), combine(a[1] + b[1])))
            delay.append((combine(a[0] - b[0]), combine(a[1] - b[1])))
    return output[span // 2:]


def stream_fft(blocks, scaled, width):
    arithmetic = dpc.Arithmetic(width)
    if scaled:
        combine = lambda value: arithmetic.sat(arithmetic.half(value))
    else:
        combine = arithmetic.sat
    words = dpc.twiddle_table()
    stream = [point for block in blocks for point in block]
    for span in (128, 32, 8):
        stream = stream_stage(stream, span, False, combine, arithmetic)
        stream = stream_stage(stream, span // 2, True, combine, arithmetic)
        for time, value in enumerate(stream):
            position = time % BLOCK
            if span == 128:
                c = dpc.unpack_coefficient(words[position]) if position >= 32 else dpc.ONE
            else:
                c = dpc.twiddle(dpc.stage_exponent(position, span), span)
            stream[time] = arithmetic.cmul(value, c)
    stream = stream_stage(stream, 2, False, combine, arithmetic)
    return [stream[start:start + BLOCK] for start in range(0, len(stream), BLOCK)]


# FFT

def test_twiddle_table():
    table = dpc.twiddle_table()
    assert len(table) == BLOCK
    assert all(word == 0x40000000 for word in table[:32])
    assert dpc.unpack_coefficient(table[65]) == (16364, -804)
    assert dpc.unpack_coefficient(table[32 + 16]) == (0, -16384)
    assert dpc.unpack_coefficient(table[96 + 31]) == dpc.twiddle(93, 128)
    for position, word in enumerate(table):
        k1, k2, n = position >> 6 & 1, position >> 5 & 1, position & 31
        angle = -2 * math.pi * n * (k1 + 2 * k2) / 128
        re, im = dpc.unpack_coefficient(word)
        assert abs(re - 16384 * math.cos(angle)) <= 0.5
        assert abs(im - 16384 * math.sin(angle)) <= 0.5


def test_stream_order():
    generator = random.Random(11)
    for width in WIDTHS:
        blocks = [ingress_points(generator, width) for _ in range(3)]
        for scaled in (True, False):
            streamed = stream_fft(blocks, scaled, width)
            for block, result in zip(blocks, streamed):
                if scaled:
                    assert result == dpc.fft(block, False, width)[0]
                else:
                    assert result == dpc.fft_pipeline(block, False, dpc.Arithmetic(width))


def test_forward_against_dft():
    generator = random.Random(1)
    for width in WIDTHS:
        for _ in range(40):
            points = ingress_points(generator, width, 1447)
            values, clipped = dpc.fft(points, False, width)
            assert not clipped
            error = worst(natural(values), [value / BLOCK for value in dft(points)])
            note(f"forward error, W={width} (LSB)", error)
            assert error < 3, (width, error)


def test_forward_full_scale():
    # Full-scale I and Q can exceed the range after multiplier 1's rotation,
    # and such a block must carry the clip flag.
    generator = random.Random(4)
    for width in (12, 14, 16):
        clipped_blocks = 0
        for _ in range(100):
            points = ingress_points(generator, width)
            values, clipped = dpc.fft(points, False, width)
            error = worst(natural(values), [value / BLOCK for value in dft(points)])
            if clipped:
                clipped_blocks += 1
            else:
                assert error < 3, (width, error)
        note(f"full-scale blocks with a forward clip, W={width} (of 100)", clipped_blocks)
        assert clipped_blocks < 10


def test_single_bin():
    for width in WIDTHS:
        amplitude = 0.7 * (1 << (width - 1))
        for k in (0, 1, 5, 37, 64, 100, 127):
            points = [(round(amplitude * math.cos(2 * math.pi * k * n / BLOCK)),
                       round(amplitude * math.sin(2 * math.pi * k * n / BLOCK))) for n in range(BLOCK)]
            values, clipped = dpc.fft(points, False, width)
            assert not clipped
            bins = natural(values)
            peak = bins[k]
            assert abs(peak[0] - amplitude) < 2.5 and abs(peak[1]) < 2.5, (width, k, peak)
            leak = max(max(abs(v[0]), abs(v[1])) for b, v in enumerate(bins) if b != k)
            note(f"single-bin leakage, W={width} (LSB)", leak)
            assert leak <= 2, (width, k, leak)


def test_inverse_against_idft():
    generator = random.Random(2)
    for width in WIDTHS:
        limit = (1 << (width - 1)) // 48
        for _ in range(40):
            points = [(generator.randint(-limit, limit), generator.randint(-limit, limit))
                      for _ in range(BLOCK)]
            values, clipped = dpc.fft(points, True, width)
            assert not clipped
            error = worst(natural(values), dft(points, +1))
            note(f"inverse error against the IDFT, W={width} (LSB)", error)
            assert error < 40, (width, error)


def test_round_trip():
    generator = random.Random(3)
    for width in WIDTHS:
        for _ in range(40):
            points = ingress_points(generator, width, 1000)
            forward, _ = dpc.fft(points, False, width)
            back, clipped = dpc.fft(natural(forward), True, width)
            assert not clipped
            back = natural(back)
            reference = [complex(*point) for point in points]
            kept = worst(back[32:], reference[32:])
            dropped = worst(back[:32], reference[:32])
            note(f"round trip, positions 32 to 127, W={width} (LSB)", kept)
            note(f"round trip, positions 0 to 31, W={width} (LSB)", dropped)
            assert kept <= 24, (width, kept)
            assert dropped <= 96, (width, dropped)


def test_forward_clip_flag():
    width = 14
    tone = [(8191 if n % 2 else -8192, 8191 if n % 4 < 2 else -8192) for n in range(BLOCK)]
    assert dpc.fft([(0, 0)] * BLOCK, False, width) == ([(0, 0)] * BLOCK, False)
    values, clipped = dpc.fft(tone, True, width)
    assert clipped


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"pass {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    for name, value in FIGURES.items():
        print(f"{name}: {value:.2f}" if isinstance(value, float) else f"{name}: {value}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
