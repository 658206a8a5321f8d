#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : bench cases from the reference model
# ============================================================================

import os
import random
import sys
import textwrap

import azp_model as model

CASES_DIR   = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                           "tests", "cases")
TABLE_WORDS = 256
FULL_SCALE  = (-2048, 2047)

WALK_MIN, WALK_MAX     = -512, 511
CORR_MIN, CORR_MAX     = -8192, 8191
RATE_MIN, RATE_MAX     = -(1 << 23), (1 << 23) - 1
FREQ_MIN, FREQ_MAX     = -(1 << 15), (1 << 15) - 1


# ============================================================================
# Signal synthesis
# ============================================================================

def clip12(value):
    return max(FULL_SCALE[0], min(FULL_SCALE[1], value))


def chirp(amplitude, freq, rate, phase=0, start=0, stop=model.LINE_SAMPLES):
    """Exact integer chirp from the model oscillator, 48-bit words."""
    samples = []
    for n, offset in enumerate(model.chirp_phases(freq & model.PHASE_MASK, rate & model.PHASE_MASK,
                                                  model.LINE_SAMPLES)):
        if start <= n < stop:
            cos, sin = model.oscillator((offset + phase) & model.PHASE_MASK)
            samples.append(((amplitude * cos + (1 << 14)) >> 15, (amplitude * sin + (1 << 14)) >> 15))
        else:
            samples.append((0, 0))
    return samples


def noise(generator, spread):
    def draw():
        return sum(generator.randint(-spread, spread) for _ in range(4))
    return [(draw(), draw()) for _ in range(model.LINE_SAMPLES)]


def full_scale_noise(generator):
    return [(generator.choice(FULL_SCALE), generator.choice(FULL_SCALE))
            for _ in range(model.LINE_SAMPLES)]


def constant(i, q):
    return [(i, q)] * model.LINE_SAMPLES


def mix(*parts):
    return [(clip12(sum(p[n][0] for p in parts)), clip12(sum(p[n][1] for p in parts)))
            for n in range(model.LINE_SAMPLES)]


def point_target(generator, params, length, amplitude):
    """Target whose residual chirp matches the word's correction rate."""
    hop_bits = length.bit_length() - 2
    residual = params.corr_rate << (34 - 2 * hop_bits)
    start = generator.randrange(0, 40)
    stop = min(model.LINE_SAMPLES, start + generator.randrange(96, 137))
    return chirp(amplitude,
                 (params.deramp_freq << 32) + generator.randrange(-(1 << 47), 1 << 47),
                 (params.deramp_rate << 18) + residual,
                 phase=generator.getrandbits(48), start=start, stop=stop)


def scene(generator, word, length, targets, amplitudes, spread):
    params = model.unpack_word(word)
    parts = [point_target(generator, params, length, generator.randint(*amplitudes))
             for _ in range(targets)]
    return mix(noise(generator, spread), *parts)


def scene_group(generator, word, targets, amplitudes, spread):
    lines = [model.pack_beats(scene(generator, word, 16, generator.randint(*targets),
                                    amplitudes, spread))
             for _ in range(model.ENGINES)]
    return model.interleave(lines)


def matched_word(generator, corr_range, rate_range, freq_range):
    corr = generator.randint(*corr_range)
    return model.pack_word(deramp_rate=generator.randint(*rate_range),
                           deramp_freq=generator.randint(*freq_range),
                           corr_rate=corr, walk_rate=round(corr / 32))


def mixed_word(deramp_from, stage2_from):
    """Deramp fields of one word with the correction and walk of another."""
    mask = (1 << 24) - 1
    return (deramp_from & ~mask) | (stage2_from & mask)


# ============================================================================
# Case files
# ============================================================================

def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_config(folder, first, count, detect_shift, items, length):
    write_lines(folder, "config.hex",
                [f"{value:08X}" for value in (first, count, detect_shift, items, length)])


def write_case(name, first_group, words, inputs, detect_shift):
    """Top-level case: one 272-beat input per group from first_group on."""
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    groups = list(range(first_group, first_group + len(words)))

    table = [0] * TABLE_WORDS
    for group, word in zip(groups, words):
        table[group] = word

    expected = [model.process_group(beats, word, detect_shift) for beats, word in zip(inputs, words)]

    write_lines(folder, "params.hex", [f"{word:016X}" for word in table])
    write_lines(folder, "input.hex", [f"{beat:012X}" for beats in inputs for beat in beats])
    write_lines(folder, "expect.hex",
                [f"{first:X}{data:016X}" for output in expected for first, data in output])
    write_lines(folder, "groups.hex", [f"{group:02X}" for group in groups])
    write_config(folder, first_group, len(groups), detect_shift, len(groups), 16)
    return expected


def write_engine_case(name, length, lines, detect_shift):
    """Engine-level case: (samples, word) per line."""
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)

    beats = [model.pack_beats(samples) for samples, _ in lines]
    cells = [model.process_line(line, word, detect_shift, length)
             for line, (_, word) in zip(beats, lines)]

    write_lines(folder, "line_input.hex", [f"{beat:012X}" for line in beats for beat in line])
    write_lines(folder, "line_params.hex", [f"{word:016X}" for _, word in lines])
    write_lines(folder, "line_expect.hex", [f"{cell:04X}" for line in cells for cell in line])
    write_config(folder, 0, len(lines), detect_shift, len(lines), length)
    return cells


def differing_beats(first, second):
    return sum(a != b for a, b in zip(first, second))


def saturated_cells(expected):
    cells = [(data >> (16 * k)) & 0xFFFF for output in expected for _, data in output
             for k in range(model.ENGINES)]
    return cells.count(0xFFFF), len(cells)


# ============================================================================
# Top-level cases
# ============================================================================

def workload():
    generator = random.Random(101)
    words, inputs = [], []
    for _ in range(20):
        word = matched_word(generator, (-320, 320), (150000, 170000), (-2000, 2000))
        words.append(word)
        inputs.append(scene_group(generator, word, (1, 3), (150, 400), 15))
    write_case("workload", 0, words, inputs, 8)


def params_change():
    generator = random.Random(102)
    corr = (-200, 1536, 150, 1600, -350, 1480)
    walk = (0, 48, 0, 48, 0, 48)
    words, inputs = [], []
    for g in range(6):
        word = model.pack_word(deramp_rate=generator.randint(-400000, 400000),
                               deramp_freq=generator.randint(-8000, 8000),
                               corr_rate=corr[g], walk_rate=walk[g])
        words.append(word)
        inputs.append(scene_group(generator, word, (2, 3), (200, 400), 15))
    expected = write_case("params", 0, words, inputs, 8)

    # the case must tell a group's own correction and walk from its neighbours'
    for g, (beats, word) in enumerate(zip(inputs, words)):
        for other in (g - 1, g + 1):
            if 0 <= other < len(words):
                wrong = model.process_group(beats, mixed_word(word, words[other]), 8)
                assert differing_beats(wrong, expected[g]) >= 64, f"params group {g}"
    return words, inputs, expected


def tones():
    words, inputs = [], []
    for bins in (0, 1, 2, 1.5):
        lines = []
        for k, amplitude in enumerate((1800, 1400, 1000, 600)):
            samples = chirp(amplitude, round(bins / 16 * (1 << 48)), 0, phase=k << 45)
            lines.append(model.pack_beats(samples))
        words.append(0)
        inputs.append(model.interleave(lines))
    write_case("tones", 0, words, inputs, 12)


def extremes():
    generator = random.Random(104)
    fields = (
        (RATE_MIN, FREQ_MIN, CORR_MIN, WALK_MIN),
        (RATE_MAX, FREQ_MAX, CORR_MAX, WALK_MAX),
        (RATE_MAX, FREQ_MIN, CORR_MIN, WALK_MAX),
        (RATE_MIN, FREQ_MAX, CORR_MAX, WALK_MIN),
    )
    words, inputs = [], []
    for deramp_rate, deramp_freq, corr_rate, walk_rate in fields:
        word = model.pack_word(deramp_rate, deramp_freq, corr_rate, walk_rate)
        params = model.unpack_word(word)
        lines = [
            constant(FULL_SCALE[0], FULL_SCALE[0]),
            constant(FULL_SCALE[1], FULL_SCALE[0]),
            full_scale_noise(generator),

            # own chirp, clipped at full scale
            mix(chirp(2900, params.deramp_freq << 32, params.deramp_rate << 18)),
        ]
        words.append(word)
        inputs.append(model.interleave([model.pack_beats(line) for line in lines]))
    expected = write_case("extremes", 0, words, inputs, 6)

    saturated, total = saturated_cells(expected)
    assert 0 < saturated < total // 2, f"extremes saturate {saturated} of {total} cells"


def table_b(params_words, params_inputs, params_expected):
    generator = random.Random(105)
    words = []
    for word in params_words[:3]:
        fields = model.unpack_word(word)
        words.append(model.pack_word(deramp_rate=-fields.deramp_rate,
                                     deramp_freq=fields.deramp_freq + generator.randint(1000, 3000),
                                     corr_rate=-fields.corr_rate,
                                     walk_rate=-fields.walk_rate))
    expected = write_case("table_b", 0, words, params_inputs[:3], 8)

    for g in range(3):
        assert differing_beats(expected[g], params_expected[g]) >= 64, f"table_b group {g}"


def resume():
    generator = random.Random(106)
    words, inputs = [], []
    for _ in range(10):
        word = matched_word(generator, (-320, 320), (-170000, -150000), (-2000, 2000))
        words.append(word)
        inputs.append(scene_group(generator, word, (1, 3), (150, 400), 15))
    write_case("resume", 0x20, words, inputs, 8)


# ============================================================================
# Engine-level cases
# ============================================================================

def engine_case(length, seed):
    generator = random.Random(seed)
    subarrays = model.STORE_WORDS // length

    # walk of three bins over the line, correction matched to it
    walk_rate = 3 * 256 // subarrays
    walking = model.pack_word(deramp_rate=generator.randint(100000, 200000),
                              deramp_freq=generator.randint(-4000, 4000),
                              corr_rate=32 * walk_rate, walk_rate=walk_rate)
    extreme = model.pack_word(RATE_MIN, FREQ_MAX, CORR_MAX, WALK_MIN)

    lines = [
        (mix(chirp(300, 3 << 43, 0), noise(generator, 15)), 0),
        (scene(generator, walking, length, 3, (200, 400), 15), walking),
        (full_scale_noise(generator), extreme),
    ]
    write_engine_case(f"engine_n{length}", length, lines, 8)


# ============================================================================
# Index
# ============================================================================

DESCRIPTIONS = (
    ("workload", "20 groups of one to three point targets in noise, parameters varying mildly "
                 "from group to group, for the sustained full-rate run"),
    ("params", "6 groups, every word different, walk rate 0 and 48 alternating with correction "
               "and deramp fields changing, so a group focused with a neighbour's word fails"),
    ("tones", "4 groups of one tone per engine at 0, fs/16, 2fs/16 and 1.5fs/16, walk and chirp 0, "
              "peaks at beats 64, 72, 80 and 76"),
    ("extremes", "4 groups with walk, deramp and correction rates at their most negative and most "
                 "positive codes, full-scale inputs, detect saturating in part of the cells"),
    ("table_b", "3 groups of table B, with the inputs of groups 0 to 2 of params and different "
                "words, for a swap at a pass boundary after a pass of params groups 0 to 2"),
    ("resume", "10 groups from group 0x20 for power-down, power-good loss and reset runs"),
    ("engine_n8", "3 lines at FFT_LENGTH 8: tone at 1.5fs/16, walking targets, full-scale "
                  "noise with extreme word"),
    ("engine_n16", "3 lines at FFT_LENGTH 16, built as engine_n8"),
    ("engine_n32", "3 lines at FFT_LENGTH 32, built as engine_n8"),
)

README_HEAD = """\
..
   ===========================================================================
   README.rst : bench cases
   ===========================================================================

###########
Bench Cases
###########

Every case in this folder is generated by ``model/gen_cases.py`` from the
reference model, with fixed seeds, and is committed with it. The files are
never edited by hand. Run the following from the repository root to
regenerate all of them::

   python3 model/gen_cases.py

1. Top-Level Cases
==================

A top-level case is made for ``FFT_LENGTH`` 16 and holds the files in the
following table, all plain hex for ``$readmemh`` with one item per line.

============== ===================================================================
File           Content
============== ===================================================================
``params.hex`` 256 words of 16 digits, line ``g`` the parameter word of group ``g``
``input.hex``  272 beats of 12 digits (``in_data``) per group, in the order of ``groups.hex``
``expect.hex`` 128 beats of 17 digits per group: ``out_first``, then ``out_data``
``groups.hex`` group numbers of the case (2 digits), in order
``config.hex`` 8-digit words: first_group, group_count, detect_shift, groups in the files, ``FFT_LENGTH``
============== ===================================================================

The output of a group depends only on its 272 input beats and its word, so
every delivered group can be checked against ``expect.hex`` wherever passes,
power cycles or resets place it. Words of groups outside a case are 0.

2. Engine-Level Cases
=====================

An engine case ``engine_n<N>`` is made for ``FFT_LENGTH`` ``N`` and holds
``line_input.hex`` (68 beats of 12 digits per line), ``line_params.hex``
(one 16-digit word per line), ``line_expect.hex`` (128 cells of 4 digits per
line) and ``config.hex`` as above, with word 1 and word 3 the line count.

3. Cases
========

The cases are listed in the following table.

"""


def write_readme():
    width = max(len(name) for name, _ in DESCRIPTIONS) + 4
    rule = "=" * width + " " + "=" * 70
    rows = [rule, f"{'Case':<{width}} Content", rule]
    for name, text in DESCRIPTIONS:
        for n, line in enumerate(textwrap.wrap(text, 70)):
            label = f"``{name}``" if n == 0 else ""
            rows.append(f"{label:<{width}} {line}")
    rows.append(rule)
    write_lines(CASES_DIR, "README.rst", [README_HEAD + "\n".join(rows)])


def main():
    workload()
    params_words, params_inputs, params_expected = params_change()
    tones()
    extremes()
    table_b(params_words, params_inputs, params_expected)
    resume()
    for length, seed in ((8, 201), (16, 202), (32, 203)):
        engine_case(length, seed)
    write_readme()
    print(f"cases written to {CASES_DIR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
