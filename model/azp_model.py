# ============================================================================
# azp_model.py : bit-exact model of the AZP engine and top
# ============================================================================

import math
from collections import namedtuple

PHASE_MASK    = (1 << 48) - 1
LINE_SAMPLES  = 136
LINE_BEATS    = 68
GROUP_BEATS   = 272
CELLS         = 128
ENGINES       = 4
STORE_WORDS   = 256
FFT_LENGTHS   = (8, 16, 32)

Parameters = namedtuple("Parameters", "deramp_rate deramp_freq corr_rate walk_rate")

FIELDS = (
    ("deramp_rate", 40, 24),
    ("deramp_freq", 24, 16),
    ("corr_rate",   10, 14),
    ("walk_rate",    0, 10),
)


# ============================================================================
# Integer helpers
# ============================================================================

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def sat15(value):
    return max(-32767, min(32767, value))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ============================================================================
# Parameter word
# ============================================================================

def unpack_word(word):
    return Parameters(*(signed(word >> low, width) for _, low, width in FIELDS))


def pack_word(deramp_rate=0, deramp_freq=0, corr_rate=0, walk_rate=0):
    values = (deramp_rate, deramp_freq, corr_rate, walk_rate)
    word = 0
    for value, (name, low, width) in zip(values, FIELDS):
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError(f"{name} {value} outside {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


# ============================================================================
# Oscillator
# ============================================================================

SINE_TABLE = tuple(round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024))
                   for i in range(256))


def oscillator(phase):
    theta = (phase >> 31) & 0x1FFFF
    quadrant = theta >> 15
    index = (theta >> 7) & 0xFF
    offset = (theta & 0x7F) - 64

    low = SINE_TABLE[index]
    high = SINE_TABLE[255 - index]
    sn = sat15(low + ((high * offset * 1608 + (1 << 24)) >> 25))
    cs = sat15(high - ((low * offset * 1608 + (1 << 24)) >> 25))

    return ((cs, sn), (-sn, cs), (-cs, -sn), (sn, -cs))[quadrant]


def chirp_phases(freq, step, count):
    phase = 0
    for _ in range(count):
        yield phase
        phase = (phase + freq) & PHASE_MASK
        freq = (freq + step) & PHASE_MASK


# ============================================================================
# Deramp
# ============================================================================

def deramp(samples, params, length):
    freq = params.deramp_freq << 32
    step = params.deramp_rate << 18
    phases = chirp_phases(freq, step, LINE_SAMPLES)

    line = []
    for (i, q), phase in zip(samples, phases):
        cos, sin = oscillator(phase)
        line.append((sat16((i * cos + q * sin + (1 << 11)) >> 12),
                     sat16((q * cos - i * sin + (1 << 11)) >> 12)))

    # short FFT_LENGTH drops the tail, long FFT_LENGTH pads with zeros
    line = line[:length]
    return line + [(0, 0)] * (length - len(line))


# ============================================================================
# FFT
# ============================================================================

def halve(value):
    return sat16((value + 1) >> 1)


def add(a, b):
    return (halve(a[0] + b[0]), halve(a[1] + b[1]))


def subtract(a, b):
    return (halve(a[0] - b[0]), halve(a[1] - b[1]))


def minus_j(value):
    return (value[1], sat16(-value[0]))


def twiddle(m, size):
    angle = 2 * math.pi * m / size
    return (round_half_away(32767 * math.cos(angle)),
            round_half_away(-32767 * math.sin(angle)))


def rotate(value, weight):
    a, b = value
    wr, wi = weight
    return (sat16((a * wr - b * wi + (1 << 14)) >> 15),
            sat16((a * wi + b * wr + (1 << 14)) >> 15))


def fft(frame):
    size = len(frame)
    if size == 1:
        return list(frame)
    if size == 2:
        return [add(frame[0], frame[1]), subtract(frame[0], frame[1])]

    half = size // 2
    quarter = size // 4

    first = [None] * size
    for n in range(half):
        first[n] = add(frame[n], frame[n + half])
        first[n + half] = subtract(frame[n], frame[n + half])

    second = [None] * size
    for k1 in range(2):
        base = k1 * half
        for n3 in range(quarter):
            a = first[base + n3]
            b = first[base + quarter + n3]
            if k1:
                b = minus_j(b)
            second[base + n3] = add(a, b)
            second[base + quarter + n3] = subtract(a, b)

    if quarter > 1:
        for k1 in range(2):
            for k2 in range(2):
                for n3 in range(quarter):
                    position = k1 * half + k2 * quarter + n3
                    second[position] = rotate(second[position], twiddle(n3 * (k1 + 2 * k2), size))

    result = []
    for block in range(4):
        result += fft(second[block * quarter:(block + 1) * quarter])
    return result


def natural_order(positions):
    bits = len(positions).bit_length() - 1
    return [positions[bitrev(k, bits)] for k in range(len(positions))]


# ============================================================================
# Stage 1
# ============================================================================

def stage1(line, length):
    hop = length // 2
    subarrays = STORE_WORDS // length
    return [natural_order(fft(line[s * hop:s * hop + length])) for s in range(subarrays)]


# ============================================================================
# Stage 2
# ============================================================================

def walk(s, walk_rate):
    return (128 + walk_rate * s) >> 8


def walk_phase(walk_value, length):
    return walk_value * (length - 1) << (47 - (length.bit_length() - 1))


def correct(value, phase):
    cos, sin = oscillator(phase)
    i, q = value
    return (sat16((i * cos + q * sin + (1 << 14)) >> 15),
            sat16((q * cos - i * sin + (1 << 14)) >> 15))


def corrected_frame(store, b, params, length):
    subarrays = len(store)
    phases = chirp_phases(0, params.corr_rate << 34, subarrays)

    frame = []
    for s, phase in enumerate(phases):
        shift = walk(s, params.walk_rate)
        value = store[s][(b + shift) % length]
        frame.append(correct(value, (phase - walk_phase(shift, length)) & PHASE_MASK))
    return frame


def stage2(store, b, params, length):
    return natural_order(fft(corrected_frame(store, b, params, length)))


# ============================================================================
# Detect
# ============================================================================

def detect(value, shift):
    power = value[0] * value[0] + value[1] * value[1]
    rounding = (1 << (shift - 1)) if shift else 0
    return min(65535, (power + rounding) >> shift)


# ============================================================================
# Output order
# ============================================================================

def bin_order(length):
    return list(range(length // 2, length)) + list(range(length // 2))


def fine_bin(b, offset, subarrays):
    return offset % subarrays if b % 2 == 0 else offset + subarrays // 2


def output_order(length):
    """(coarse bin, fine offset) of cells 0 to 127."""
    subarrays = STORE_WORDS // length
    quarter = subarrays // 4
    centre = length // 2

    order = [(centre, o) for o in range(quarter)]
    for b in bin_order(length)[1:]:
        order += [(b, o) for o in range(-quarter, quarter)]
    order += [(centre, o) for o in range(-quarter, 0)]
    return order


# ============================================================================
# Engine line
# ============================================================================

def line_samples(beats):
    samples = []
    for beat in beats:
        for word in (beat & 0xFFFFFF, beat >> 24):
            samples.append((signed(word, 12), signed(word >> 12, 12)))
    return samples


def process_samples(samples, word, detect_shift, length=16):
    params = unpack_word(word)
    subarrays = STORE_WORDS // length

    line = deramp(samples, params, (subarrays + 1) * length // 2)
    store = stage1(line, length)
    spectra = {b: stage2(store, b, params, length) for b in range(length)}

    return [detect(spectra[b][fine_bin(b, o, subarrays)], detect_shift)
            for b, o in output_order(length)]


def process_line(beats, word, detect_shift, length=16):
    if len(beats) != LINE_BEATS:
        raise ValueError(f"line of {len(beats)} beats")
    return process_samples(line_samples(beats), word, detect_shift, length)


# ============================================================================
# Top group
# ============================================================================

def engine_beats(group_beats, engine):
    return group_beats[engine::ENGINES]


def process_group(group_beats, word, detect_shift, length=16):
    """128 output beats of one range group as (out_first, out_data)."""
    if len(group_beats) != GROUP_BEATS:
        raise ValueError(f"group of {len(group_beats)} beats")
    lanes = [process_line(engine_beats(group_beats, k), word, detect_shift, length)
             for k in range(ENGINES)]

    output = []
    for j in range(CELLS):
        data = 0
        for k in range(ENGINES):
            data |= lanes[k][j] << (16 * k)
        output.append((int(j == 0), data))
    return output


# ============================================================================
# Link packing
# ============================================================================

def pack_sample(i, q):
    return (i & 0xFFF) | (q & 0xFFF) << 12


def pack_beats(samples):
    return [pack_sample(*samples[2 * m]) | pack_sample(*samples[2 * m + 1]) << 24
            for m in range(len(samples) // 2)]


def interleave(lines):
    """Group beats from the four engines' lines of 68 beats."""
    return [lines[k][m] for m in range(LINE_BEATS) for k in range(ENGINES)]
