#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpc_model as dpc
from dpc_model import BLOCK, OVERLAP, bitrev7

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


# BLOCK MODEL

def unity_bank():
    return [[dpc.ONE] * BLOCK for _ in range(dpc.BEAMS)]


def ramp(delay):
    signed_bins = [b if b < 64 else b - BLOCK for b in range(BLOCK)]
    return [dpc.coefficient(-2 * math.pi * f * delay / BLOCK) for f in signed_bins]


def random_lane(generator, count, amplitude):
    return [(generator.randint(-amplitude - 1, amplitude), generator.randint(-amplitude - 1, amplitude))
            for _ in range(count)]


def output_error(words, reference):
    errors = []
    for word, want in zip(words, reference):
        i, q = dpc.unpack_sample(word)
        errors.append(max(abs(i - want.real), abs(q - want.imag)))
    return errors


def test_unity():
    generator = random.Random(5)
    for width in WIDTHS:
        lanes = [random_lane(generator, 96 * 12, 1000) for _ in range(dpc.BEAMS)]
        plan = [dpc.Dwell(12, (0, 0, 0, 0), unity_bank())]
        outputs, clips = dpc.run(plan, lanes, width)
        assert not any(any(flags) for flags in clips)
        errors = [e for beam in range(dpc.BEAMS)
                  for e in output_error(outputs[beam], [complex(*x) for x in lanes[beam]])]
        exact = sum(e == 0 for e in errors) / len(errors)
        note(f"unity, white input, W={width}: worst error (LSB)", max(errors))
        note(f"unity, white input, W={width}: exact samples (%)", round(100 * exact, 1))
        assert max(errors) <= {12: 24, 13: 12, 14: 6, 15: 3, 16: 1}[width], (width, max(errors))

        tone = [(round(1400 * math.cos(2 * math.pi * 0.0713 * n)),
                 round(1400 * math.sin(2 * math.pi * 0.0713 * n))) for n in range(96 * 12)]
        outputs, clips = dpc.run(plan, [tone] * dpc.BEAMS, width)
        errors = output_error(outputs[0], [complex(*x) for x in tone])
        note(f"unity, off-bin tone, W={width}: worst error (LSB)", max(errors))
        assert max(errors) <= {12: 24, 13: 12, 14: 6, 15: 3, 16: 1}[width], (width, max(errors))

    assert dpc.run(plan, [[(0, 0)] * 192] * dpc.BEAMS)[0][0] == [0] * 192


def test_integer_delay():
    generator = random.Random(6)
    for delay in (1, 5, 20, 32):
        lanes = [random_lane(generator, 96 * 8, 1000) for _ in range(dpc.BEAMS)]
        bank = [ramp(delay)] * dpc.BEAMS
        outputs, clips = dpc.run([dpc.Dwell(8, (0, 0, 0, 0), bank)], lanes)
        for beam in range(dpc.BEAMS):
            reference = [complex(0, 0)] * delay + [complex(*x) for x in lanes[beam]]
            errors = output_error(outputs[beam], reference)
            if delay < 32:
                note("integer delay up to 20, white input, W=14: worst error (LSB)", max(errors))
                assert max(errors) <= 8
            else:
                # The forward rounding bias gathers at time 0 of the block and
                # the ramp moves it to the first kept position.
                head = [e for n, e in enumerate(errors) if n % 96 < 4]
                tail = [e for n, e in enumerate(errors) if n % 96 >= 4]
                note("integer delay 32, W=14: worst error at block positions 32 to 35 (LSB)", max(head))
                note("integer delay 32, W=14: worst error elsewhere (LSB)", max(tail))
                assert max(head) <= 24 and max(tail) <= 8


def tone_reference(amplitude, k, doppler, delay, count, start=0):
    omega = 2 * math.pi / BLOCK
    return [amplitude * cmath.exp(-1j * omega * k * delay) * cmath.exp(1j * omega * doppler * (OVERLAP - start))
            * cmath.exp(1j * omega * (k + doppler) * t) for t in range(count)]


def test_doppler_and_fractional_delay():
    amplitude = 1400
    count = 96 * 10
    for k, doppler, delay in ((9, 5, 3.37), (40, 1, -7.6), (3, 127, 12.25), (20, 64, 0.5), (60, 2, 30.9)):
        tone = [(round(amplitude * math.cos(2 * math.pi * k * n / BLOCK)),
                 round(amplitude * math.sin(2 * math.pi * k * n / BLOCK))) for n in range(count)]
        bank = [ramp(delay)] * dpc.BEAMS
        plan = [dpc.Dwell(10, (doppler,) * dpc.BEAMS, bank)]
        outputs, clips = dpc.run(plan, [tone] * dpc.BEAMS)
        reference = tone_reference(amplitude, k, doppler, delay, count)
        # block 0 starts on zero overlap, so its first samples see the step
        errors = output_error(outputs[0][96:], reference[96:])
        note("tone, Doppler shift and fractional delay, W=14: worst error (LSB)", max(errors))
        assert max(errors) <= 6, (k, doppler, delay, max(errors))


def test_doppler_white():
    generator = random.Random(7)
    lanes = [random_lane(generator, 96 * 9, 1000) for _ in range(dpc.BEAMS)]
    shifts = (0, 1, 37, 126)
    plan = [dpc.Dwell(4, shifts, unity_bank()), dpc.Dwell(5, (3, 2, 1, 64), unity_bank())]
    outputs, clips = dpc.run(plan, lanes)
    omega = 2 * math.pi / BLOCK
    for beam in range(dpc.BEAMS):
        reference = []
        for t, x in enumerate(lanes[beam]):
            block = t // 96
            dwell = plan[0] if block < 4 else plan[1]
            start = 0 if block < 4 else 4
            turn = cmath.exp(1j * omega * dwell.doppler[beam] * (t + OVERLAP - 96 * start))
            reference.append(complex(*x) * turn)
        errors = output_error(outputs[beam], reference)
        # the first 32 outputs of a new dwell hold the transient of the change
        errors = errors[:4 * 96] + errors[4 * 96 + 32:]
        note("Doppler shift, white input, W=14: worst error (LSB)", max(errors))
        assert max(errors) <= 6, (beam, max(errors))


def test_saturation_flags():
    count = 96 * 6
    square = [(2047 if n // 8 % 2 else -2048, 2047 if n // 8 % 2 else -2048) for n in range(count)]
    small = [(i // 4, q // 4) for i, q in square]
    gain = [[(31000, 0)] * BLOCK for _ in range(dpc.BEAMS)]
    plan = [dpc.Dwell(6, (0, 0, 0, 0), gain)]
    outputs, clips = dpc.run(plan, [square, small, small, [(0, 0)] * count])
    assert all(clips[0]) and not any(clips[1]) and not any(clips[3])
    words = [dpc.unpack_sample(word) for word in outputs[0][96:]]
    assert max(i for i, q in words) == 2047 and min(i for i, q in words) == -2048
    outputs, clips = dpc.run([dpc.Dwell(6, (0, 0, 0, 0), unity_bank())], [square] * 4)
    note("full-scale square wave at unity, blocks with a clip (of 6)", sum(clips[0]))


# SCHEDULE

def test_schedule_plan():
    entries = [0] * dpc.SCHEDULE_ENTRIES
    entries[0] = dpc.encode_entry((1, 2, 3, 4), 3)
    entries[1] = dpc.encode_entry((5, 6, 7, 127), 0)
    entries[2] = dpc.encode_entry((9, 9, 9, 9), 2, last=True)
    assert dpc.decode_entry(entries[1]) == {"doppler": (5, 6, 7, 127), "length": 1, "last": False}
    banks = [[[(1, 0)] * BLOCK] * dpc.BEAMS, [[(2, 0)] * BLOCK] * dpc.BEAMS]
    writes = {1: [(beam * 256 + bin_index, dpc.pack_coefficient((3, 0)))
                  for beam in range(dpc.BEAMS) for bin_index in range(BLOCK)] + [(256 + 128, 5)]}
    plan, events = dpc.build_plan(entries, 12, [True, False, True, True], banks, writes)
    assert [d.entry for d in plan] == [0, 1, 2, 0, 1, 2]
    assert [d.length for d in plan] == [3, 1, 2, 3, 1, 2]
    assert events.bank_indices == [0, 1, 1, 0, 1, 1]
    assert events.no_commit == [2, 5]
    assert [d.bank[0][0][0] for d in plan] == [1, 2, 2, 3, 2, 2]
    assert [d.bank[3][127][0] for d in plan] == [1, 2, 2, 3, 2, 2]
    assert events.refused == [(1, 256 + 128)]
    settings = dpc.block_settings(plan, 9)
    assert [index for _, index in settings] == [0, 1, 2, 0, 0, 1, 0, 1, 2]
    assert [dpc.quarter_turns(3, j) for j in range(5)] == [0, 1, 2, 3, 0]


# INGRESS

def repeated(positions, period, frames):
    return [int(cycle % period in positions) for cycle in range(frames * dpc.FRAME)]


def test_cadence_count():
    strobe = repeated((0, 3, 5), 8, 8)
    assert dpc.cadence_stop(strobe) is None
    outputs = dpc.output_cycles(strobe)
    assert outputs[0] == dpc.LATENCY and len(outputs) == sum(strobe)

    # 95 and 97 valid cycles in every frame repeat frame 0 and stop the block
    # at the end of frame 0, before any output
    for change in (-1, 1):
        faulty = list(strobe)
        for frame in range(8):
            position = frame * dpc.FRAME + 8 * 16 + (3 if change < 0 else 2)
            faulty[position] = int(change > 0)
        assert sum(faulty[:dpc.FRAME]) == dpc.KEPT + change
        assert dpc.cadence_stop(faulty) == dpc.FRAME
        assert dpc.output_cycles(faulty) == []

    # a valid cycle moved in frame 5 keeps its count and stops the block there
    sixteen = repeated((0, 2, 4, 6, 9, 13), 16, 8)
    moved = list(sixteen)
    moved[5 * dpc.FRAME + 36] = 0
    moved[5 * dpc.FRAME + 37] = 1
    assert sum(moved[5 * dpc.FRAME:6 * dpc.FRAME]) == dpc.KEPT
    assert dpc.cadence_stop(moved) == 5 * dpc.FRAME + 36
    assert dpc.output_cycles(moved)[-1] <= 5 * dpc.FRAME + 36

    # 96 with the last cycle of frame 0 valid
    exact = repeated((0, 1, 2, 7, 8, 13, 19, 20, 25, 29, 30, 31), 32, 8)
    assert sum(exact[:dpc.FRAME]) == dpc.KEPT and exact[dpc.FRAME - 1]
    assert dpc.cadence_stop(exact) is None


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
