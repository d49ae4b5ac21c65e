#!/usr/bin/env python3
"""Spectra, twiddle tables and expected outputs for the transform testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import cfr_model as model  # noqa: E402

N = model.N


def random_spectrum(rng, amplitude):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for _ in range(N)]


def extreme_spectrum(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(N)]


def single_tone(tone, value):
    x = [(0, 0)] * N
    x[tone] = value
    return x


def crafted_spectrum(position):
    """Full-scale corners that add up in I at one output position (about 41,700 before saturation)."""
    x = []
    for t in range(N):
        angle = -2 * math.pi * t * position / N
        x.append((32767 if math.cos(angle) >= 0 else -32768, 32767 if math.sin(angle) >= 0 else -32768))
    return x


def perturbed_table(rng):
    table = model.standard_table()
    return [(c + rng.randint(-3, 3), s + rng.randint(-3, 3)) for c, s in table]


def passes(rng):
    """(name, gap before the pass, final, spectrum, second-half spectrum or None).

    A gap of None stands for a pass cut short by a reset before this one."""
    tone_45 = single_tone(512, (20000, -7000))
    return [
        ("random", 12, 0, random_spectrum(rng, 32767), None),
        ("tone_1", 0, 0, single_tone(1, (30000, 12345)), None),
        ("tone_512", 0, 1, tone_45, None),
        ("crafted_0", 5, 0, crafted_spectrum(0), None),
        ("crafted_1234", 0, 0, crafted_spectrum(1234), None),
        ("extremes", 1, 1, extreme_spectrum(rng), None),
        ("halves", 3000, 0, random_spectrum(rng, 32767), random_spectrum(rng, 32767)),
        ("small", 2, 0, random_spectrum(rng, 200), None),
        ("after_reset", None, 0, random_spectrum(rng, 32767), None),
        ("tone_3583", 3, 1, single_tone(3583, (-32768, 32767)), None),
        ("random_gap_4", 4, 0, random_spectrum(rng, 32767), None),
        ("zero", 0, 0, [(0, 0)] * N, None),
        ("random_gap_700", 700, 0, random_spectrum(rng, 32767), None),
    ]


def write_words(path, words, digits):
    with open(path, "w") as f:
        for w in words:
            f.write(f"{w:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the generated files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Two loads: the standard table, then a perturbed one for the last two passes
    standard = model.standard_table()
    perturbed = perturbed_table(rng)
    schedule = passes(rng)
    reload_at = len(schedule)
    schedule += [
        ("perturbed_random", 40, 0, random_spectrum(rng, 32767), None),
        ("perturbed_tone_512", 0, 1, single_tone(512, (-25000, 31000)), None),
    ]

    tables = model.twiddle_words(standard) + model.twiddle_words(perturbed)
    write_words(os.path.join(args.out, "tables.hex"), tables, 16)

    tones = []
    expected = []
    control = []
    for index, (name, gap, final, x, x2) in enumerate(schedule):
        table = standard if index < reload_at else perturbed
        y = model.transform(x, table, x_second_half=x2)
        second = x if x2 is None else x2
        tones += [model.pack_complex(v) for v in x + second]
        for q, value in enumerate(y):
            expected.append((model.bitrev12(q) << 32) | model.pack_complex(value))
        interrupted = gap is None
        gap = 7 if interrupted else gap
        control.append((gap << 4) | (interrupted << 2) | (final << 1) | (1 if index == reload_at else 0))
        peak = max(max(abs(a), abs(b)) for a, b in y)
        print(f"pass {index:2d} {name:20s} gap {gap:5d} final {final} peak output {peak}")

    write_words(os.path.join(args.out, "tones.hex"), tones, 8)
    write_words(os.path.join(args.out, "expected.hex"), expected, 11)
    write_words(os.path.join(args.out, "control.hex"), control, 8)
    with open(os.path.join(args.out, "passes.txt"), "w") as f:
        f.write(f"{len(schedule)}\n")


if __name__ == "__main__":
    main()
