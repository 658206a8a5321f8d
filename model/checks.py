#!/usr/bin/env python3
# ============================================================================
# checks.py : reference model against the mathematics
# ============================================================================

import argparse
import cmath
import math
import sys

import numpy as np

import azp_model as model

FFT_TOLERANCE        = 3.0
OSCILLATOR_TOLERANCE = 1.5
DERAMP_TOLERANCE     = 8.0
REFERENCE_TOLERANCE  = 0.01
ALIAS_LIMIT          = 0.2
FOCUS_COHERENCE      = 0.998
FOCUS_STEP_DEGREES   = 5.0

results = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")
    results.append(passed)


def tone(amplitude, freq, count=model.LINE_SAMPLES, rate=0.0, phase=0.0):
    samples = []
    for n in range(count):
        angle = 2 * math.pi * (phase + freq * n + rate * n * n / 2)
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def peak_cell(cells):
    return max(range(len(cells)), key=lambda j: cells[j])


def wrap_degrees(value):
    return (value + 180.0) % 360.0 - 180.0


# ============================================================================
# Table sizes
# ============================================================================

def check_tables():
    table = model.SINE_TABLE
    sized = (len(table) == 256
             and all(0 < value <= 32767 for value in table)
             and all(a < b for a, b in zip(table, table[1:])))
    report("sine table 256 x 16 bit", sized, f"T[0] = {table[0]}, T[255] = {table[255]}")

    width = sum(w for _, _, w in model.FIELDS)
    bits = set()
    for _, low, w in model.FIELDS:
        bits |= set(range(low, low + w))
    report("parameter fields", width == 64 and bits == set(range(64)), f"{width} bits")

    worst = 0.0
    for theta in range(1 << 17):
        cos, sin = model.oscillator(theta << 31)
        angle = 2 * math.pi * theta / (1 << 17)
        worst = max(worst, abs(cos - 32767 * math.cos(angle)), abs(sin - 32767 * math.sin(angle)))
    report("oscillator, 17 phase bits", worst <= OSCILLATOR_TOLERANCE, f"max error {worst:.3f} LSB")

    for length in model.FFT_LENGTHS:
        subarrays = model.STORE_WORDS // length
        order = model.output_order(length)
        cells = [(b * subarrays // 2 + o + 64) % model.CELLS for b, o in order]
        kept = {b: sorted(model.fine_bin(b, o, subarrays) for bb, o in order if bb == b)
                for b in range(length)}
        sized = (subarrays * length == model.STORE_WORDS
                 and cells == list(range(model.CELLS))
                 and all(len(set(bins)) == subarrays // 2 for bins in kept.values()))
        report(f"store and output order, N = {length}", sized,
               f"S = {subarrays}, {len(order)} cells in ascending frequency")


# ============================================================================
# FFT recursion
# ============================================================================

def check_fft():
    generator = np.random.default_rng(7)
    for size in (2, 4, 8, 16, 32):
        bits = size.bit_length() - 1
        worst = 0.0
        for _ in range(300):
            radius = 32000 * np.sqrt(generator.random(size))
            angle = 2 * np.pi * generator.random(size)
            values = np.round(radius * np.exp(1j * angle))
            frame = [(int(v.real), int(v.imag)) for v in values]

            result = model.fft(frame)
            expected = np.fft.fft(values) / size
            for p in range(size):
                k = model.bitrev(p, bits)
                worst = max(worst, abs(result[p][0] - expected[k].real),
                            abs(result[p][1] - expected[k].imag))
        report(f"FFT recursion, M = {size}", worst <= FFT_TOLERANCE,
               f"max error {worst:.2f} LSB against numpy.fft / M")


# ============================================================================
# Deramp
# ============================================================================

def check_deramp():
    word = model.pack_word(deramp_rate=-150000, deramp_freq=5000)
    params = model.unpack_word(word)
    amplitude = 1800

    # the accumulators give n (n - 1) / 2, the chirp above n^2 / 2
    samples = tone(amplitude, params.deramp_freq / 2**16 - params.deramp_rate / 2**31,
                   rate=params.deramp_rate / 2**30)

    line = model.deramp(samples, params, model.LINE_SAMPLES)
    level = amplitude * 32767 / 4096
    worst = max(abs(complex(*value) - level) for value in line)
    report("deramp removes its own chirp", worst <= DERAMP_TOLERANCE,
           f"max deviation {worst:.2f} LSB from {level:.0f}")


# ============================================================================
# Tones (each cell once, in order)
# ============================================================================

def check_tones():
    for length in model.FFT_LENGTHS:
        for bins in (0, 1, 2, 1.5):
            freq = bins / 16
            cells = model.process_samples(tone(1800, freq), 0, 14, length)
            expected = 64 + round(128 * freq)
            peak = peak_cell(cells)
            alias = max(cells[j] for j in range(model.CELLS) if j != peak)
            passed = peak == expected and alias <= ALIAS_LIMIT * cells[peak]
            report(f"tone {bins} fs/16, N = {length}", passed,
                   f"cell {peak} (expected {expected}), {cells[peak]}, next {alias}")


# ============================================================================
# Whole line against floating point
# ============================================================================

def float_line(samples, params, length, shift):
    subarrays = model.STORE_WORDS // length
    hop = length // 2

    phases = model.chirp_phases(params.deramp_freq << 32, params.deramp_rate << 18,
                                model.LINE_SAMPLES)
    angle = np.array([2 * np.pi * p / 2**48 for p in phases])
    line = np.array([complex(*x) for x in samples]) * np.exp(-1j * angle) * 32767 / 4096
    used = (subarrays + 1) * hop
    line = np.concatenate([line, np.zeros(max(0, used - len(line)))])[:used]

    store = [np.fft.fft(line[s * hop:s * hop + length]) / length for s in range(subarrays)]
    phases = list(model.chirp_phases(0, params.corr_rate << 34, subarrays))

    spectra = {}
    for b in range(length):
        frame = []
        for s in range(subarrays):
            shift_bins = model.walk(s, params.walk_rate)
            phi = (phases[s] - model.walk_phase(shift_bins, length)) % 2**48
            frame.append(store[s][(b + shift_bins) % length] * cmath.exp(-2j * math.pi * phi / 2**48))
        spectra[b] = np.fft.fft(np.array(frame) * 32767 / 32768) / subarrays

    return [abs(spectra[b][model.fine_bin(b, o, subarrays)])**2 / 2**shift
            for b, o in model.output_order(length)]


def check_reference():
    word = model.pack_word(deramp_rate=90000, deramp_freq=-3000, corr_rate=700, walk_rate=-37)
    params = model.unpack_word(word)
    generator = np.random.default_rng(11)
    for length in model.FFT_LENGTHS:
        samples = [(0.0, 0.0)] * model.LINE_SAMPLES
        for _ in range(4):
            target = tone(generator.uniform(100, 500), generator.uniform(-0.5, 0.5),
                          rate=generator.uniform(-4e-4, 4e-4), phase=generator.random())
            samples = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(samples, target)]
        samples = [(int(i), int(q)) for i, q in samples]

        # shift for a peak between 2^14 and 2^15 to resolve the error
        shift = max(0, math.ceil(math.log2(max(float_line(samples, params, length, 0)) / 32768)))
        cells = model.process_samples(samples, word, shift, length)
        expected = float_line(samples, params, length, shift)
        scale = max(expected)
        worst = max(abs(a - b) for a, b in zip(cells, expected)) / scale
        report(f"whole line vs float, N = {length}", worst <= REFERENCE_TOLERANCE and scale < 65535,
               f"max error {100 * worst:.3f} % of peak {scale:.0f}")


# ============================================================================
# Walk across a bin in mid-line
# ============================================================================

def walk_target(length):
    """Target that moves from coarse bin 3 to 4 at subarray S / 2."""
    subarrays = model.STORE_WORDS // length
    walk_rate = 256 // subarrays
    corr = length / 512
    rate = 2 / (256 * length)

    # frequency at the centre of subarray s is (start + s / S) bins, placed so
    # that the focused response sits on a cell
    start = 3 - corr
    freq = start / length - rate * (length - 1) / 2
    word = model.pack_word(corr_rate=round(corr * 2**14), walk_rate=walk_rate)
    return tone(1500, freq, rate=rate), word


def check_walk():
    for length in model.FFT_LENGTHS:
        subarrays = model.STORE_WORDS // length
        samples, word = walk_target(length)
        params = model.unpack_word(word)

        line = model.deramp(samples, params, (subarrays + 1) * length // 2)
        store = model.stage1(line, length)
        frame = [complex(*x) for x in model.corrected_frame(store, 3, params, length)]
        spectrum = np.fft.fft(frame)
        coherence = np.max(np.abs(spectrum)) / np.sum(np.abs(frame))

        walks = [model.walk(s, params.walk_rate) for s in range(subarrays)]
        halves = walks == [0] * (subarrays // 2) + [1] * (subarrays // 2)

        # step at the walk jump against the mean of its neighbours
        steps = [math.degrees(cmath.phase(frame[s + 1] / frame[s])) for s in range(subarrays - 1)]
        jump = subarrays // 2 - 1
        before = steps[jump - 1]
        anomaly = wrap_degrees(steps[jump] - before) - wrap_degrees(steps[jump + 1] - before) / 2

        cells = model.process_samples(samples, word, 14, length)
        expected = 64 + 3 * subarrays // 2
        peak = peak_cell(cells)
        alias = max(cells[j] for j in range(model.CELLS) if j != peak)
        steady = max(model.process_samples(tone(1500, 3 / length), 0, 14, length))

        passed = (halves and peak == expected and alias <= ALIAS_LIMIT * cells[peak]
                  and coherence >= FOCUS_COHERENCE and abs(anomaly) <= FOCUS_STEP_DEGREES)
        report(f"walk 3 to 4 in mid-line, N = {length}", passed,
               f"cell {peak} (expected {expected}), coherence {coherence:.4f}, "
               f"phase step {anomaly:+.1f} deg, next cell {alias / max(cells[peak], 1):.3f}, "
               f"{cells[peak] / max(steady, 1):.2f} of a steady tone")


# ============================================================================
# Faults
# ============================================================================

def negate_walk_phase():
    original = model.walk_phase
    model.walk_phase = lambda walk_value, length: -original(walk_value, length)


def drop_walk_phase():
    model.walk_phase = lambda walk_value, length: 0


def conjugate_twiddle():
    original = model.twiddle
    model.twiddle = lambda m, size: (original(m, size)[0], -original(m, size)[1])


def swap_kept_bins():
    original = model.fine_bin
    model.fine_bin = lambda b, offset, subarrays: original(b + 1, offset, subarrays)


FAULTS = {
    "walk-sign": negate_walk_phase,
    "walk-term": drop_walk_phase,
    "twiddle":   conjugate_twiddle,
    "kept-bins": swap_kept_bins,
}


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against the mathematics.")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="perturb one model operation; the checks must then fail")
    args = parser.parse_args()
    if args.fault:
        FAULTS[args.fault]()
        print(f"fault inserted: {args.fault}")

    check_tables()
    check_fft()
    check_deramp()
    check_tones()
    check_reference()
    check_walk()

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
