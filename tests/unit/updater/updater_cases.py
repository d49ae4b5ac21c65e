#!/usr/bin/env python3
"""Peaks, lists, tables and expected reserved-tone values for the updater testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import cfr_model as model  # noqa: E402

N = model.N


class Case:
    def __init__(self, name, clip, profile, step, peaks, entries, values, kernel, table):
        """peaks: eight (valid, position, sample); entries: (tone, rank) in merge order."""
        self.name = name
        self.clip = clip
        self.profile = profile
        self.step = step
        self.peaks = peaks
        self.entries = entries
        self.values = values
        self.kernel = kernel
        self.table = table

    def expected(self):
        kept = [(position, model.excess(sample, self.clip)) for valid, position, sample in self.peaks if valid]
        return model.update(self.values, self.entries, kept, self.kernel, self.profile, self.step, self.table)


def merge_order(tones):
    return sorted(tones, key=lambda tone: (tone & 1023, tone >> 10))


def random_map(rng, count, first=0):
    tones = sorted(rng.sample(range(first, N), count))
    return tones


def entries_from_map(tones):
    rank = {tone: k for k, tone in enumerate(tones)}
    return [(tone, rank[tone]) for tone in merge_order(tones)]


def random_kernel(rng, amplitude=600):
    weights = [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                for _ in range(model.MAX_TONES)] for _ in range(4)]
    return model.kernel_words(weights)


def peak_above(rng, clip, amplitude=32767):
    """A sample whose magnitude is above clip**2."""
    while True:
        sample = (rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
        if sample[0] ** 2 + sample[1] ** 2 > clip * clip:
            return sample


def random_peaks(rng, clip, valid=8, amplitude=32767):
    peaks = []
    for slot in range(8):
        if slot < valid:
            peaks.append((1, rng.randrange(N), peak_above(rng, clip, amplitude)))
        else:
            # Empty slots carry whatever the list held, here noise
            peaks.append((0, rng.randrange(N), (rng.randint(-32768, 32767), rng.randint(-32768, 32767))))
    return peaks


def random_values(rng, amplitude=2000):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(model.MAX_TONES)]


def build(seed):
    rng = random.Random(seed)
    standard = model.standard_table()
    cases = []

    clip = 20000
    tones = random_map(rng, 16, first=5)
    cases.append(Case("sixteen tones", clip, 1, 0x4000, random_peaks(rng, clip), entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    tones = random_map(rng, 128)
    cases.append(Case("128 tones", clip, 2, 0x8000, random_peaks(rng, clip), entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    cases.append(Case("no tones", clip, 0, 0x4000, random_peaks(rng, clip), [],
                      random_values(rng), random_kernel(rng), standard))

    tones = random_map(rng, 40, first=300)
    cases.append(Case("three peaks", clip, 3, 0x3000, random_peaks(rng, clip, valid=3), entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    tones = random_map(rng, 24)
    cases.append(Case("no peaks", clip, 1, 0x4000, random_peaks(rng, clip, valid=0), entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    # Tone 1 with a peak at 512 reads the 45-degree point, and so do tones 3, 5 and 7
    peaks = [(1, 512, (30000, -12000))] + random_peaks(rng, clip, valid=1)[:1] + [(0, 0, (0, 0))] * 6
    tones = [1, 3, 5, 7, 1030, 2049, 4095]
    cases.append(Case("45 degrees", clip, 0, 0x7000, peaks, entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    # Every octant with r = 0 and r = 1 from one peak at position 1
    peaks = [(1, 1, (-25000, 21000))] + [(0, 0, (0, 0))] * 7
    tones = sorted({512 * o + r for o in range(8) for r in (0, 1, 511)})
    cases.append(Case("octant edges", clip, 2, 0x6000, peaks, entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    # Full scale: magnitude 2**31, I = -32768, clip 0 and a sample just above clip**2
    clip = 1000
    peaks = [(1, 77, (-32768, -32768)), (1, 1234, (-32768, 0)), (1, 4000, (1000, 1)),
             (1, 2048, (32767, 32767)), (1, 3, (0, -32768)), (1, 1000, (-1000, -1)),
             (1, 2047, (1001, 0)), (1, 4095, (-32768, 32767))]
    tones = random_map(rng, 20, first=64)
    cases.append(Case("full scale", clip, 0, 0x4000, peaks, entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    clip = 0
    peaks = [(1, 5, (-32768, -32768)), (1, 9, (1, 0)), (1, 100, (0, -1)), (1, 3000, (-32768, 32767)),
             (1, 17, (12345, -23456)), (0, 0, (0, 0)), (1, 2222, (-1, -1)), (1, 4094, (32767, -32768))]
    tones = random_map(rng, 12)
    cases.append(Case("clip zero", clip, 3, 0x2000, peaks, entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    # Saturation of delta and of the value: large excess, weight and step
    clip = 2000
    weights = [[(32767 if k % 3 else -32768, -32768 if k % 2 else 32767) for k in range(model.MAX_TONES)]
               for _ in range(4)]
    peaks = [(1, 0, (-32768, -32768))] * 8
    tones = random_map(rng, 32)
    values = [(rng.choice((-32768, -30000, 0, 30000, 32767)), rng.choice((-32768, -30000, 0, 30000, 32767)))
              for _ in range(model.MAX_TONES)]
    cases.append(Case("saturation", clip, 1, 0xFFFF, peaks, entries_from_map(tones),
                      values, model.kernel_words(weights), standard))

    # Arbitrary table contents reach the widest sums
    clip = 500
    table = [(rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
              rng.choice((-32768, 32767, rng.randint(-32768, 32767)))) for _ in range(model.ENTRIES)]
    peaks = [(1, rng.randrange(N), (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))) for _ in range(8)]
    tones = random_map(rng, 128)
    cases.append(Case("arbitrary table", clip, 2, 0xFFFF, peaks, entries_from_map(tones),
                      random_values(rng, 32767), random_kernel(rng, 32767), table))

    # Step zero leaves the values as they are
    clip = 15000
    tones = random_map(rng, 50)
    cases.append(Case("step zero", clip, 0, 0, random_peaks(rng, clip), entries_from_map(tones),
                      random_values(rng), random_kernel(rng), standard))

    # Random cases, with the last one at the full count
    for index in range(6):
        clip = rng.randint(0, 30000)
        count = rng.randint(1, 128) if index < 5 else 128
        tones = random_map(rng, count, first=rng.randint(0, 200))
        cases.append(Case(f"random {index}", clip, rng.randrange(4), rng.randrange(0x10000),
                          random_peaks(rng, clip, valid=rng.randint(0, 8)), entries_from_map(tones),
                          random_values(rng, 20000), random_kernel(rng, rng.choice((300, 1000, 32767))), standard))
    return cases


def saturations(case):
    """Counts of delta and value components that saturate, to show what a case covers."""
    kept = [(position, model.excess(sample, case.clip)) for valid, position, sample in case.peaks if valid]
    delta_count = value_count = 0
    for j, (tone, rank) in enumerate(case.entries):
        acc = model.accumulate(tone, kept, case.table)
        kmu = model.scaled_weight(model.kernel_weight(case.kernel, case.profile, rank), case.step)
        raw = (model.rnd(acc[0] * kmu[0] - acc[1] * kmu[1], 9), model.rnd(acc[0] * kmu[1] + acc[1] * kmu[0], 9))
        for old, part in zip(case.values[j], raw):
            delta = model.sat16(part)
            delta_count += delta != part
            value_count += model.sat16(old - delta) != old - delta
    return delta_count, value_count


def write(cases, folder):
    os.makedirs(folder, exist_ok=True)
    files = {name: open(os.path.join(folder, f"{name}.hex"), "w")
             for name in ("config", "peaks", "list", "values", "expected", "kernel", "phase")}
    files["config"].write(f"{len(cases):016x}\n")
    for case in cases:
        count = len(case.entries)
        files["config"].write(f"{(case.clip << 48) | (count << 32) | (case.profile << 16) | case.step:016x}\n")
        for valid, position, sample in case.peaks:
            files["peaks"].write(f"{(valid << 44) | (position << 32) | model.pack_complex(sample):012x}\n")
        for j in range(model.MAX_TONES):
            tone, rank = case.entries[j] if j < count else (0, 0)
            files["list"].write(f"{(rank << 12) | tone:05x}\n")
        expected = case.expected()
        for j in range(model.MAX_TONES):
            files["values"].write(f"{model.pack_complex(case.values[j]):08x}\n")
            files["expected"].write(f"{model.pack_complex(expected[j]):08x}\n")
        for word in range(256):
            for half in range(2):
                weight = model.unpack_complex(case.kernel[word] >> (32 * half))
                scaled = model.scaled_weight(weight, case.step)
                files["kernel"].write(f"{model.pack_complex(scaled):08x}\n")
        for word in model.phase_words(case.table):
            files["phase"].write(f"{word:016x}\n")
    for handle in files.values():
        handle.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cases = build(arguments.seed)
    write(cases, arguments.folder)
    for index, case in enumerate(cases):
        changed = sum(1 for a, b in zip(case.values, case.expected()) if a != b)
        delta, value = saturations(case)
        print(f"case {index}: {case.name}, clip {case.clip}, {len(case.entries)} tones, "
              f"{sum(p[0] for p in case.peaks)} peaks, {changed} values changed, "
              f"{delta} deltas and {value} values saturated of {2 * len(case.entries)}")


if __name__ == "__main__":
    main()
